// APB master of the royston_ser testbench
`timescale 1ns / 1ps

module royston_tb_apb (
  input  logic        pclk,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import royston_tb_pkg::*;

  real drive_delay_ns = 2.5;
  realtime free_at = -1.0;

  initial begin
    apb_paddr = 12'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
  end

  // Requests are served by one process, so each call site stays small
  bit request = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int request_wait_limit;
  logic [31:0] response_data;
  bit response_error;
  int response_waits;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int wait_limit, output logic [31:0] read_data, output bit error,
                        output int waits);
    wait (!request);
    request_write = write;
    request_address = address;
    request_data = data;
    request_wait_limit = wait_limit;
    request = 1;
    wait (!request);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
  endtask

  // One transfer. A request made in the cycle where the previous transfer ended starts its setup
  // phase at once, so two requests in a row give back-to-back transfers.
  initial begin
    forever begin
      wait (request);
      if ($realtime != free_at) begin
        @(posedge pclk);
        #(drive_delay_ns);
      end

      // setup phase
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : 32'hDEADBEEF;
      @(posedge pclk);
      #(drive_delay_ns);

      // access phase
      apb_penable = 1'b1;
      response_waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1)
          break;
        response_waits++;
        if (response_waits > request_wait_limit) begin
          fail($sformatf("APB %s of 0x%03h has no pready after %0d wait states",
                         request_write ? "write" : "read", request_address, response_waits));
          break;
        end
      end
      response_data = apb_prdata;
      response_error = (apb_pslverr === 1'b1);
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        fail($sformatf("APB access to 0x%03h returns unknown bits", request_address));

      @(posedge pclk);
      #(drive_delay_ns);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      free_at = $realtime;
      request = 0;
    end
  end

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge pclk);
    #(drive_delay_ns);
    free_at = $realtime;
  endtask

endmodule

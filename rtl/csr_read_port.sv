// Far end of the counter read handshake, on the clk_lane branch.
// When the synchronized request rises we take all 32 bits of the selected counter in one clk_lane
// cycle and raise the acknowledge, and we hold both until the request falls.
// The port has no reset. Its acknowledge follows the request, which presetn clears, and leaving
// core_reset out means a core reset can never change the data while pclk samples it.

module csr_read_port (
    input  logic        clk,
    input  logic        request,
    input  logic [3:0]  counter_select,
    input  logic [31:0] frames_released,
    input  logic [31:0] frames_sent,
    input  logic [31:0] fill_slots,
    input  logic [31:0] metaframes,
    input  logic [31:0] realigns,
    input  logic [127:0] group_discards,
    input  logic [127:0] group_missing,
    output logic        acknowledge,
    output logic [31:0] read_data
);

    logic        request_sync;
    logic        capture;
    logic [2:0]  group;
    logic [31:0] selected;

    sync_bits #(.WIDTH(1), .STAGES(2)) u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Counter select
    assign group = counter_select[2:0];

    always_comb begin
        if (counter_select[3]) begin
            selected = {group_missing[16 * group +: 16], group_discards[16 * group +: 16]};
        end else if (!counter_select[2]) begin
            selected = realigns;
        end else begin
            case (counter_select[1:0])
                2'd0:    selected = frames_released;
                2'd1:    selected = frames_sent;
                2'd2:    selected = fill_slots;
                default: selected = metaframes;
            endcase
        end
    end

    // Handshake
    assign capture = request_sync && !acknowledge;

    always_ff @(posedge clk) begin
        acknowledge <= request_sync;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            read_data <= selected;
        end
    end

endmodule

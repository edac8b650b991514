# Release 2.2: release 2.1 with its defects repaired, in the same footprint, with the same limits
name = "royston_ser-22"
include = "signoff/royston_ser.limits.toml"
design = "build/r22/design.json"
patience = 4

[files]
synth = "build/r22/flow/synth.v"
odb = "build/r22/flow/9_final.odb"
gds = "build/r22/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/royston_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/royston_ser_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# Drivers and loads as the SDC states them (the locked budgets give none)
[[timing.port]]
name = "lane_*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Functional mode: the tester holds the scan ports, timed with no outside delay
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Shift mode: the tester drives and strobes every port on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[power]
mode = "func"
workload = "test=workload"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed, so the byte lane bits of the address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits of CTRL and SOFT_RESET, which no register stores"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_rst.u_reset_sync_core.stage[*]_reg"]
reason = "asynchronous core reset, released to the clk_lane branch by its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_rst.u_reset_sync_smp.stage[*]_reg", "u_clk_rst.u_reset_sync_enc.stage[*]_reg",
      "u_clk_rst.u_reset_sync_lane.stage[*]_reg"]
reason = "asynchronous core reset at the divided domains, whose clocks stop while it is asserted, released to each domain's own clock by its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_csr_apb.u_reset_sync.stage[*]_reg"]
reason = "asynchronous APB reset, released to pclk by its own reset synchronizer"

# pclk control and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_apb.ctrl_acq_run_reg", "u_csr_apb.ctrl_fec_run_reg", "u_csr_apb.ctrl_lane_mode[*]_reg",
        "u_csr_apb.ctrl_group_enable[*]_reg", "u_csr_apb.soft_reset_smp_reg",
        "u_csr_apb.soft_reset_enc_reg", "u_csr_apb.soft_reset_lane_reg"]
to = ["u_clk_rst.u_sync_control.stage[*]_reg"]
reason = "CTRL and SOFT_RESET levels into the clk_lane branch through two flops a bit, and the lane mode is taken only once both bits agree for two cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.aligned_reg", "u_clk_rst.acq_running_reg", "u_clk_rst.fec_running_reg",
        "u_clk_rst.core_in_reset_reg", "u_clk_rst.smp_in_reset_reg", "u_clk_rst.enc_in_reset_reg",
        "u_clk_rst.lane_in_reset_reg", "u_clk_rst.realign_busy_reg", "u_train_seq.lane_mode_now[*]_reg"]
to = ["u_csr_apb.u_sync_status.stage[*]_reg"]
reason = "STATUS levels from registers of the core domains into pclk, two flops a bit, and the two lane mode bits are taken only once two samples agree"

# Counter read handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_apb.request_reg"]
to = ["u_csr_apb.u_read_port.u_sync_request.stage[*]_reg"]
reason = "four-phase request of a counter read into the clk_lane branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_apb.acknowledge_reg"]
to = ["u_csr_apb.u_sync_acknowledge.stage[*]_reg"]
reason = "acknowledge of a counter read back into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_apb.counter_select_held[*]_reg"]
to = ["u_csr_apb.read_data[*]_reg"]
reason = "the counter select is loaded as the request rises and held while it is high, and read_data loads only on the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_apb.read_data[*]_reg"]
to = ["u_csr_apb.apb_prdata[*]_reg"]
reason = "read_data is loaded with the acknowledge and held while it is high, and apb_prdata takes it only once the synchronized acknowledge is seen"

include = "signoff/royston_ser.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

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

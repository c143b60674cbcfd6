# dsctx sign-off configuration
include = "signoff/dsctx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dsctx/results/1_2_yosys.v"
odb = "build/dsctx/results/6_final.odb"
gds = "build/dsctx/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/macros/fakeram7_64x21.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# power
[power]
workload = "test=workload"

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# hresetn is timed as an AHB-Lite input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

# in shift the tester drives and strobes every pin on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

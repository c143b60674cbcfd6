# dsctx ECO 1 sign-off configuration
include = ["signoff/dsctx.limits.toml", "signoff/dsctx.common.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
odb = "build/eco1/flow/results/6_final.odb"
gds = "build/eco1/flow/results/6_final.gds"

[files]
synth = "build/eco1/flow/results/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# release 1.0's final database, which the ECO starts from
[frozen]
start = "build/dsctx/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb/profile_written*"]
reason = "the ECO adds the 48 written flags, which join the hclk tree as new sinks"

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1200

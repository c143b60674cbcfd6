# dsctx ECO 2 sign-off configuration
include = ["signoff/dsctx.limits.toml", "signoff/dsctx.common.toml"]
design = "build/eco2/design.json"
patience = 4

[vars]
odb = "build/eco2/flow/results/6_final.odb"
gds = "build/eco2/flow/results/6_final.gds"

[files]
synth = "build/eco2/flow/results/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# release 1.2's final database, which the ECO starts from
[frozen]
start = "build/eco1/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO removes the gates of the response registers' old cones, which drive nothing once the new cones are in"

# The ECO's own bounds, set from the cones before the first run. The cones
# of the six changed response registers hold 301 gates, each driving a new
# net, and reach 73 register or macro outputs and 23 ports. Cells added: the
# 301 gates and up to 39 hold buffers (ECO 1's repair added 3 to 554 cells).
# Nets rerouted: the 301 new nets, the 96 nets that gain a cone pin, the six
# data nets and the nets of the old cones' swept gates (ECO 1 swept 30), and
# the routed nets that the new cells block, which the held route releases
# (ECO 1: 493 for 557 new cells, so about 270 here): about 730, so at most
# 800.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "nets_rerouted"
max = 800

# power on the workload run, named as the bench's runs are named
[power]
workload = "test=workload,cases=cases"

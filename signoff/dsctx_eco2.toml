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
except = [
  "u_ahb/eco1_3150_",
  "u_ahb/eco1_4434_",
  "u_ahb/eco1_4435_",
  "u_ahb/eco1_4436_",
  "u_ahb/eco1_4437_",
  "u_ahb/eco1_4438_",
  "u_ahb/eco1_4447_",
  "u_ahb/eco1_4472_",
  "u_ahb/eco1_4473_",
  "u_ahb/eco1_4474_",
  "u_ahb/eco1_4475_",
  "u_ahb/eco1_4476_",
  "u_ahb/eco1_4477_",
  "u_ahb/eco1_4479_",
  "u_ahb/eco1_4480_",
  "u_ahb/eco1_4481_",
  "u_ahb/eco1_4482_",
  "u_ahb/eco1_4483_",
  "u_ahb/eco1_4484_",
  "u_ahb/eco1_4485_",
  "u_ahb/eco1_4486_",
  "u_ahb/eco1_4487_",
  "u_ahb/eco1_4488_",
  "u_ahb/eco1_4489_",
  "u_ahb/eco1_4490_",
  "u_ahb/eco1_4491_",
  "u_ahb/eco1_4492_",
  "u_ahb/eco1_4493_",
  "u_ahb/eco1_4494_",
  "u_ahb/eco1_4495_",
  "u_ahb/eco1_4496_",
  "u_ahb/eco1_4497_",
  "u_ahb/eco1_4498_",
  "u_ahb/eco1_4499_",
  "u_ahb/eco1_4500_",
  "u_ahb/eco1_4501_",
  "u_ahb/eco1_4513_",
  "u_ahb/eco1_4562_",
  "u_ahb/eco1_4738_",
  "u_ahb/eco1_4889_",
  "u_ahb/eco1_5995_",
  "u_ahb/eco1_5996_",
  "u_ahb/eco1_5997_",
  "u_ahb/eco1_5998_",
  "u_ahb/eco1_6001_",
  "u_ahb/eco1_6003_",
  "u_ahb/eco1_6004_",
  "u_ahb/eco1_6005_",
  "u_ahb/eco1_6006_",
  "u_ahb/eco1_6007_",
  "u_ahb/eco1_6008_",
  "u_ahb/eco1_6018_",
  "u_ahb/eco1_6020_",
  "u_ahb/eco1_6021_",
  "u_ahb/eco1_6023_",
  "u_ahb/eco1_6024_",
  "u_ahb/eco1_6025_",
  "u_ahb/eco1_6026_",
  "u_config/eco1_5033_"]
reason = "the ECO removes the gates of the response registers' old cones (58 gates that ECO 1 copied into the AHB bank and one in the configuration unit), which drive nothing once the new cones are in"

# The ECO's own bounds, set from the cones before the first run. The cones
# of the six changed response registers hold 301 gates, each driving a new
# net, and reach 73 register or macro outputs and 23 ports; one more gate
# puts the quiet count into CORE_BUSY. Cells added: the 302 gates and up to
# 38 hold buffers (ECO 1's repair added 3 to 554 cells). Nets rerouted: the
# 302 new nets, the 96 nets that gain a cone pin, the six data nets and the
# nets of the old cones' swept gates (ECO 1 swept 30), and the routed nets
# that the new cells block, which the held route releases (ECO 1: 493 for
# 557 new cells, so about 270 here): about 730, so at most 800.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "nets_rerouted"
max = 800

# power on the workload run, named as the bench's runs are named
[power]
workload = "test=workload,cases=cases"

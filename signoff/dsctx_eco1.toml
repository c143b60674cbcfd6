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
except = ["u_ahb/profile_written*", "eco1_clock_leaf_*",
  "u_ahb._5383_",
  "u_ahb._5384_",
  "u_ahb._5385_",
  "u_ahb._5386_",
  "u_ahb._5387_",
  "u_ahb._5388_",
  "u_ahb._5389_",
  "u_ahb._5390_",
  "u_ahb._5391_",
  "u_ahb._5392_",
  "u_ahb._5393_",
  "u_ahb._5394_",
  "u_ahb._5395_",
  "u_ahb._5403_",
  "u_ahb._5404_",
  "u_ahb._5405_",
  "u_ahb._5406_",
  "u_ahb._5407_",
  "u_ahb._5408_",
  "u_ahb._5409_",
  "u_ahb._5410_",
  "u_ahb._5411_",
  "u_ahb._5412_",
  "u_ahb._5413_",
  "u_ahb._5414_",
  "u_ahb._5415_",
  "u_ahb._5416_",
  "u_ahb._5417_",
  "u_ahb._5418_",
  "u_ahb._5419_"]
reason = "the ECO adds the 48 written flags, which join the hclk tree as new sinks on six new leaf buffers, and removes the 30 gates of the response registers' old cones, which drive nothing once the new cones are in"

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1200

# power on the workload run, named as the bench's runs are named
[power]
workload = "test=workload,cases=cases"

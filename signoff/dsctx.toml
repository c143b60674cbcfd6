# dsctx sign-off configuration
include = ["signoff/dsctx.limits.toml", "signoff/dsctx.common.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/dsctx/results/6_final.odb"
gds = "build/dsctx/results/6_final.gds"

[files]
synth = "build/dsctx/results/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# power on the workload run, named as the bench's runs are named
[power]
workload = "test=workload"

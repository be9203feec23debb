include = ["signoff/colusa_bpd.limits.toml", "signoff/colusa_bpd_shared.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/colusa_bpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/colusa_bpd/base/6_final.odb"
gds = "build/flow/results/asap7/colusa_bpd/base/6_final.gds"


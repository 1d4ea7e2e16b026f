include = ["signoff/sogamoso_dfe.limits.toml", "signoff/sogamoso_dfe_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sogamoso_dfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sogamoso_dfe/base/6_final.odb"
gds = "build/flow/results/asap7/sogamoso_dfe/base/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/sogamoso_dfe.lef"
built = "build/handoff/sogamoso_dfe.lef"

[[rebuilt]]
committed = "views/sogamoso_dfe_*.lib"
built = "build/handoff/views/sogamoso_dfe_*.lib"

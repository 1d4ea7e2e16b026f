include = ["signoff/sogamoso_dfe_eco1.limits.toml", "signoff/sogamoso_dfe_common.toml", "signoff/sogamoso_dfe_eco1_frozen.toml"]
design = "build/eco1/src/design.json"
patience = 4

# The patched copy's synthesis is the reference for equivalence, and the database is the ECO's,
# made on the release's final database.
[files]
synth = "build/flow/results/asap7/sogamoso_dfe/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/sogamoso_dfe/eco1/6_final.odb"
gds = "build/flow/results/asap7/sogamoso_dfe/eco1/6_final.gds"

# CROSSINGS ADDED BY THE ECO
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.flush_level", "u_reg_port.u_sync_flush.q"]
reason = "register port flush, raised by the cfg_clk reset into core_clk and answered back into cfg_clk, each level through its own sync_bit"

# ECO GOALS
# From the netlist patch before the database run: 115 new cells and 101 removed, with room for
# the buffers that repair adds. The 321 nets that the patch touches, the neighbours' nets that lose
# their wires for pin access and the router's own rip-up of nearby nets are rerouted. A trial of a
# larger patch (173 cells added) rerouted 930.
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_removed"
max = 105

[[goal]]
figure = "nets_rerouted"
max = 1200

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/sogamoso_dfe.lef"
built = "build/handoff/eco1/sogamoso_dfe.lef"

[[rebuilt]]
committed = "views/eco1/sogamoso_dfe_*.lib"
built = "build/handoff/eco1/views/sogamoso_dfe_*.lib"

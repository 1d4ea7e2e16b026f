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
# From the netlist patch before the routed run: 10,927 new cells and 3,103 removed, 407 of the new
# cells flops. The skew statistic takes most of them: the cubic residual's carry-save rows and
# prefix adders for the eight samples of a cycle, the registers of its partial sums and of the word
# before, and the skew counters' next state for the group of four windows, a cycle after the table
# counters. The register port's flush and the rounding term take about 1,100 new cells, as in the
# first build of the ECO. Logic that random patterns leave at one level almost always is copied
# from the patched netlist instead of taken from the release, and so is a match that reads other
# registers (about 400 cells more than run 032's patch, whose equivalence failed). The placement
# stage puts about 1,220 buffers between released drivers and their new loads, and repair may add
# up to 400 more. The 16,938 nets that the patch touches and their neighbours that lose wires for
# pin access (47,053 nets at placement) are rerouted.
[[goal]]
figure = "cells_added"
max = 13000

[[goal]]
figure = "cells_removed"
max = 3600

[[goal]]
figure = "nets_rerouted"
max = 65000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/sogamoso_dfe.lef"
built = "build/handoff/eco1/sogamoso_dfe.lef"

[[rebuilt]]
committed = "views/eco1/sogamoso_dfe_*.lib"
built = "build/handoff/eco1/views/sogamoso_dfe_*.lib"

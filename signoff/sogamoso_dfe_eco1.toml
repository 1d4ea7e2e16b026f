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
# From the netlist patch and the placement stage before the routed run: 15,248 new cells and 6,763
# removed, 599 of the new cells flops. The skew statistic takes most of the new cells: the cubic
# residual's carry-save rows and prefix adders for the eight samples of a cycle, the registers of
# its partial sums and of the word before, and the skew counters' next state for the group of four
# windows. The register port's flush and the rounding term take about 1,100. Counting the window's
# last word changes the enable of all five counter banks, whose next-state logic synthesis merges
# with it, so about 4,000 gates of the release's counters are replaced. Logic that random patterns
# leave at one level almost always is copied from the patched netlist instead of taken from the
# release, and so is a match that reads other registers. The placement stage puts about 2,300
# buffers between released drivers and their new loads, and repair added 372 more (17,917 new
# cells legalized). The 23,020 nets that the patch and repair touch and their neighbours that lose
# wires for pin access (58,771 nets at placement) are rerouted.
[[goal]]
figure = "cells_added"
max = 18500

[[goal]]
figure = "cells_removed"
max = 7000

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

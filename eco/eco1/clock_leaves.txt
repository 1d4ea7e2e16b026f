# Written by the eco-vt step of flow/Makefile: the leaf buffers swapped to SLVT, which the
# [frozen] table lists.
clkbuf_leaf_103_core_clk_root_regs
clkbuf_leaf_147_core_clk_root_regs
clkbuf_leaf_148_core_clk_root_regs
clkbuf_leaf_17_core_clk_root_regs
clkbuf_leaf_228_core_clk_root_regs
clkbuf_leaf_229_core_clk_root_regs
clkbuf_leaf_230_core_clk_root_regs
clkbuf_leaf_235_core_clk_root_regs
clkbuf_leaf_236_core_clk_root_regs
clkbuf_leaf_237_core_clk_root_regs
clkbuf_leaf_240_core_clk_root_regs
clkbuf_leaf_243_core_clk_root_regs
clkbuf_leaf_252_core_clk_root_regs
clkbuf_leaf_254_core_clk_root_regs

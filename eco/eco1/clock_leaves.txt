# Written by the eco-vt step of flow/Makefile: the leaf buffers swapped to another Vt, which the
# [frozen] table lists.
clkbuf_leaf_103_core_clk_root_regs
clkbuf_leaf_104_core_clk_root_regs
clkbuf_leaf_106_core_clk_root_regs
clkbuf_leaf_107_core_clk_root_regs
clkbuf_leaf_111_core_clk_root_regs
clkbuf_leaf_127_core_clk_root_regs
clkbuf_leaf_128_core_clk_root_regs
clkbuf_leaf_137_core_clk_root_regs
clkbuf_leaf_140_core_clk_root_regs
clkbuf_leaf_147_core_clk_root_regs
clkbuf_leaf_148_core_clk_root_regs
clkbuf_leaf_149_core_clk_root_regs
clkbuf_leaf_17_core_clk_root_regs
clkbuf_leaf_198_core_clk_root_regs
clkbuf_leaf_228_core_clk_root_regs
clkbuf_leaf_235_core_clk_root_regs
clkbuf_leaf_236_core_clk_root_regs
clkbuf_leaf_237_core_clk_root_regs
clkbuf_leaf_238_core_clk_root_regs
clkbuf_leaf_240_core_clk_root_regs
clkbuf_leaf_243_core_clk_root_regs
clkbuf_leaf_253_core_clk_root_regs
clkbuf_leaf_254_core_clk_root_regs
clkbuf_leaf_25_core_clk_root_regs
clkbuf_leaf_268_core_clk_root_regs
clkbuf_leaf_26_core_clk_root_regs
clkbuf_leaf_317_core_clk_root_regs
clkbuf_leaf_319_core_clk_root_regs
clkbuf_leaf_33_core_clk_root_regs
clkbuf_leaf_65_core_clk_root_regs
clkbuf_leaf_72_core_clk_root_regs
clkbuf_leaf_75_core_clk_root_regs
clkbuf_leaf_9_core_clk_root_regs

# Written by flow/scripts/eco_netlist.py for eco1 from the release's netlists and the
# patched RTL's synthesis. Do not edit: make the ECO's netlist step again.
[frozen]
start = "build/flow/results/asap7/sogamoso_dfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_092765_",
    "_092766_",
    "_092770_",
    "_092771_",
    "_092772_",
    "_092773_",
    "_092774_",
    "_092775_",
    "_092776_",
    "_092777_",
    "_092779_",
    "_092780_",
    "_092781_",
    "_092782_",
    "_092783_",
    "_092784_",
    "_092785_",
    "_092786_",
    "_092787_",
    "_092788_",
    "_092790_",
    "_092791_",
    "_092792_",
    "_092793_",
    "_092794_",
    "_092795_",
    "_092796_",
    "_092797_",
    "_092798_",
    "_092799_",
    "_092801_",
    "_092802_",
    "_092803_",
    "_092804_",
    "_092805_",
    "_092806_",
    "_092807_",
    "_092808_",
    "_092809_",
    "_092810_",
    "_092812_",
    "_092813_",
    "_092814_",
    "_092815_",
    "_092816_",
    "_092817_",
    "_092818_",
    "_092819_",
    "_092820_",
    "_092821_",
    "_092823_",
    "_092824_",
    "_092825_",
    "_092826_",
    "_092827_",
    "_092828_",
    "_092829_",
    "_092830_",
    "_092831_",
    "_092832_",
    "_092834_",
    "_092835_",
    "_092836_",
    "_092837_",
    "_092838_",
    "_092839_",
    "_092840_",
    "_092841_",
    "_092842_",
    "_092843_",
    "_092845_",
    "_092846_",
    "_092847_",
    "_092848_",
    "_092849_",
    "_092850_",
    "_092851_",
    "_092852_",
    "_092853_",
    "_092854_",
    "_092855_",
    "_092856_",
    "_092857_",
    "_092858_",
    "_092859_",
    "_092860_",
    "_138530_",
    "_138531_",
    "_138565_",
    "_138566_",
    "_138588_",
    "_138589_",
    "_138594_",
    "_138598_",
    "_138614_",
    "_138615_",
    "_141877_",
    "_141878_",
    "_141882_",
    "_141883_",
    "place8486",
    "u_reg_port.draining$_SDFFE_PP1P_",
    "u_reg_port.flush_level$_SDFFE_PP1P_",
    "u_reg_port.u_sync_flush.first$_DFF_P_",
    "u_reg_port.u_sync_flush.q$_DFF_P_",
    "u_reg_port.u_sync_flush_seen.first$_DFF_P_",
    "u_reg_port.u_sync_flush_seen.q$_DFF_P_",
]
reason = "101 gates of the release lose their loads to the patch and are removed, and 6 new registers join the cfg_clk and core_clk trees"

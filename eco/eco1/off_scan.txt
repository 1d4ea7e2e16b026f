u_reg_port.flush_level$_SDFFE_PP1P_
u_reg_port.draining$_SDFFE_PP1P_
u_reg_port.u_sync_flush.first$_DFF_P_
u_reg_port.u_sync_flush.q$_DFF_P_
u_reg_port.u_sync_flush_seen.first$_DFF_P_
u_reg_port.u_sync_flush_seen.q$_DFF_P_

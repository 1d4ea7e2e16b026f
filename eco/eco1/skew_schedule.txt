# core_clk skew schedule of ECO 1: each group's intended arrival, in ps from the mean arrival of the
# core_clk flops outside every group. Members are instance-name patterns, separated by commas
# where there are several, in which \[ matches a bracket.
# group           offset_ps  members                          reason
table_rams        -60        g_lane*.u_table_*.u_macro        read data feeds the correction multiply and the step adder, while the address and write inputs have slack
snapshot_rams     0          u_snapshot.u_buffer_*.u_macro    capture and readback paths are not critical
gain_ratio        0          u_fusion.u_gain_track.*_acc*     one-cycle loop, so an offset only moves its input and output paths
lms_counters      0          u_lms.g_conv\[?\].hits\[*,u_lms.g_conv\[?\].ofs\[*,u_lms.g_conv\[?\].slp\[*,u_lms.g_conv\[?\].skw\[*,u_lms.g_conv\[?\].skw_hits\[*  sign counters of each sub-ADC, one-cycle counting loops behind the counters' clock gates
pending_updates   0          g_lane*.pend*                    local loop with the table read
skew_coefficients 0          u_lms.skew\[*                    each coefficient takes itself plus the step, saturated, in one cycle
lms_sequence      0          u_lms.g_conv\[?\].window_timer\[*,u_lms.g_conv\[?\].window_count\[*,u_lms.g_conv\[?\].wait_timer\[*,u_lms.g_conv\[?\].decide_step\[*,u_lms.g_conv\[?\].pointer\[*,u_lms.g_conv\[?\].state\[*,u_lms.init_entry\[*,u_lms.init_busy*  window and wait timers, window count, decision step, pointer and state of each converter, and the table init sequence, one-cycle loops through their own bits

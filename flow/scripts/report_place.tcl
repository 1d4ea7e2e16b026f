# PLACED TIMING
# Setup at the slow corner with the SDC's derates, hold over both corners, clocks still ideal.
# Setup is worst at the slow corner, so the totals over both corners are the slow ones.
set summary $::env(REPORTS_DIR)/3_place_timing.rpt
set paths $::env(REPORTS_DIR)/3_place_paths.rpt

report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $summary
report_design_area >> $summary

# Endpoint tables first, then the full paths, 20 per clock group.
foreach clock {core_clk adc_a_clk adc_b_clk cfg_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 >> $summary
}
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $paths
foreach clock {adc_a_clk adc_b_clk cfg_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $paths
}

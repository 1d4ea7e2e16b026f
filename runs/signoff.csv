name,figure,value
sogamoso_dfe,bench_latency_cycles,16.94
sogamoso_dfe,bench_output_gsps,4.5045
sogamoso_dfe,cell_area_um2,10645
sogamoso_dfe,core_area_um2,27436.6
sogamoso_dfe,die_area_um2,29276.8
sogamoso_dfe,die_aspect,1.6
sogamoso_dfe,excepted_endpoints,1112
sogamoso_dfe,exceptions,24
sogamoso_dfe,hold_slack_ns,0.00466
sogamoso_dfe,max_delays_ns,0.888
sogamoso_dfe,period_ns,0.888
sogamoso_dfe,power_mw,125.858
sogamoso_dfe,setup_slack_ns,0.001602
sogamoso_dfe,synth_cells,81528
sogamoso_dfe,timed_endpoints,35442
sogamoso_dfe,wire_length_um,392113
sogamoso_dfe_eco1,bench_latency_cycles,16.94
sogamoso_dfe_eco1,bench_output_gsps,4.5045
sogamoso_dfe_eco1,cell_area_um2,11904.8
sogamoso_dfe_eco1,core_area_um2,27436.6
sogamoso_dfe_eco1,die_area_um2,29276.8
sogamoso_dfe_eco1,die_aspect,1.6
sogamoso_dfe_eco1,excepted_endpoints,1186
sogamoso_dfe_eco1,exceptions,24
sogamoso_dfe_eco1,hold_slack_ns,0.004898
sogamoso_dfe_eco1,max_delays_ns,0.888
sogamoso_dfe_eco1,period_ns,0.888
sogamoso_dfe_eco1,power_mw,130.049
sogamoso_dfe_eco1,setup_slack_ns,0.003436
sogamoso_dfe_eco1,synth_cells,89742
sogamoso_dfe_eco1,timed_endpoints,36640
sogamoso_dfe_eco1,wire_length_um,462933

name,figure,value
sogamoso_dfe,bench_latency_cycles,16.94
sogamoso_dfe,bench_output_gsps,4.5045
sogamoso_dfe,cell_area_um2,10645
sogamoso_dfe,core_area_um2,27436.6
sogamoso_dfe,die_area_um2,29276.8
sogamoso_dfe,die_aspect,1.6
sogamoso_dfe,excepted_endpoints,764
sogamoso_dfe,exceptions,22
sogamoso_dfe,hold_slack_ns,0.00466
sogamoso_dfe,max_delays_ns,0.888
sogamoso_dfe,period_ns,0.888
sogamoso_dfe,power_mw,125.858
sogamoso_dfe,setup_slack_ns,0.001602
sogamoso_dfe,synth_cells,81528
sogamoso_dfe,timed_endpoints,35268
sogamoso_dfe,wire_length_um,392113
sogamoso_dfe_eco1,bench_latency_cycles,16.94
sogamoso_dfe_eco1,bench_output_gsps,4.5045
sogamoso_dfe_eco1,cell_area_um2,11745.8
sogamoso_dfe_eco1,core_area_um2,27436.6
sogamoso_dfe_eco1,die_area_um2,29276.8
sogamoso_dfe_eco1,die_aspect,1.6
sogamoso_dfe_eco1,excepted_endpoints,772
sogamoso_dfe_eco1,exceptions,22
sogamoso_dfe_eco1,hold_slack_ns,0.005323
sogamoso_dfe_eco1,max_delays_ns,0.888
sogamoso_dfe_eco1,period_ns,0.888
sogamoso_dfe_eco1,power_mw,129.744
sogamoso_dfe_eco1,setup_slack_ns,0.003712
sogamoso_dfe_eco1,synth_cells,89809
sogamoso_dfe_eco1,timed_endpoints,36433
sogamoso_dfe_eco1,wire_length_um,452654

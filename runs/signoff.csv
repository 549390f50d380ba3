name,figure,value
ragusa_rca,bench_cycles,25051
ragusa_rca,bench_grants_per_us,3563
ragusa_rca,cell_area_um2,13780.2
ragusa_rca,core_area_um2,35292.9
ragusa_rca,die_area_um2,36158.4
ragusa_rca,excepted_endpoints,3832
ragusa_rca,exceptions,12
ragusa_rca,hold_slack_ns,0.008474
ragusa_rca,max_delays_ns,10.8928
ragusa_rca,period_ns,0.8928
ragusa_rca,power_mw,118.889
ragusa_rca,setup_slack_ns,0.049404
ragusa_rca,synth_cells,88142
ragusa_rca,timed_endpoints,69058
ragusa_rca,wire_length_um,801985
ragusa_rca-b,bench_cycles,25051
ragusa_rca-b,bench_grants_per_us,3563
ragusa_rca-b,bench_ignored_raises,7635
ragusa_rca-b,cell_area_um2,13780.2
ragusa_rca-b,core_area_um2,35292.9
ragusa_rca-b,die_area_um2,36158.4
ragusa_rca-b,excepted_endpoints,3836
ragusa_rca-b,exceptions,12
ragusa_rca-b,hold_slack_ns,0.008473
ragusa_rca-b,max_delays_ns,10.8928
ragusa_rca-b,period_ns,0.8928
ragusa_rca-b,power_mw,118.894
ragusa_rca-b,setup_slack_ns,0.020139
ragusa_rca-b,synth_cells,88757
ragusa_rca-b,timed_endpoints,69060
ragusa_rca-b,wire_length_um,803786

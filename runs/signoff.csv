name,figure,value
ragusa_rca,bench_cycles,25051
ragusa_rca,bench_grants_per_us,3563
ragusa_rca,cell_area_um2,13799.3
ragusa_rca,core_area_um2,33514.5
ragusa_rca,die_area_um2,34426.9
ragusa_rca,excepted_endpoints,27342
ragusa_rca,exceptions,10
ragusa_rca,hold_slack_ns,0.002815
ragusa_rca,max_delays_ns,10.8928
ragusa_rca,period_ns,0.8928
ragusa_rca,power_mw,280.076
ragusa_rca,setup_slack_ns,0.040723
ragusa_rca,synth_cells,87365
ragusa_rca,timed_endpoints,68925
ragusa_rca,wire_length_um,814080

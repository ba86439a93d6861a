name,figure,value
ime,bench_block_cycles,2387
ime,bench_block_interval_cycles,2372
ime,cell_area_um2,10944.3
ime,core_area_um2,68349.6
ime,die_area_um2,69515.6
ime,excepted_endpoints,794
ime,exceptions,10
ime,hold_slack_ns,0.000795
ime,max_delays_ns,10.8928
ime,period_ns,0.8928
ime,power_mw,113.94
ime,setup_slack_ns,0.012926
ime,synth_cells,62173
ime,timed_endpoints,62607
ime,wire_length_um,825989

name,figure,value
ime,bench_block_cycles,2387
ime,bench_block_interval_cycles,2372
ime,cell_area_um2,11044.5
ime,core_area_um2,68349.6
ime,die_area_um2,69515.6
ime,excepted_endpoints,798
ime,exceptions,10
ime,hold_slack_ns,0.004767
ime,max_delays_ns,10.8928
ime,period_ns,0.8928
ime,power_mw,114.36
ime,setup_slack_ns,0.011382
ime,synth_cells,63720
ime,timed_endpoints,62613
ime,wire_length_um,836427
ime-fast,bench_block_cycles,2387
ime-fast,bench_block_interval_cycles,2372
ime-fast,cell_area_um2,10957.9
ime-fast,core_area_um2,68349.6
ime-fast,die_area_um2,69515.6
ime-fast,excepted_endpoints,802
ime-fast,exceptions,10
ime-fast,hold_slack_ns,0.005002
ime-fast,max_delays_ns,10.8333
ime-fast,period_ns,0.8333
ime-fast,power_mw,119.258
ime-fast,setup_slack_ns,0.005096
ime-fast,synth_cells,63434
ime-fast,timed_endpoints,62624
ime-fast,wire_length_um,827916
ime-framing,bench_block_cycles,2387
ime-framing,bench_block_interval_cycles,2372
ime-framing,cell_area_um2,11053.2
ime-framing,core_area_um2,68349.6
ime-framing,die_area_um2,69515.6
ime-framing,excepted_endpoints,806
ime-framing,exceptions,10
ime-framing,hold_slack_ns,0.005004
ime-framing,max_delays_ns,10.8576
ime-framing,period_ns,0.8576
ime-framing,power_mw,117.415
ime-framing,setup_slack_ns,0.004693
ime-framing,synth_cells,63562
ime-framing,timed_endpoints,62630
ime-framing,wire_length_um,838413
ime-step,bench_block_cycles,2387
ime-step,bench_block_interval_cycles,2372
ime-step,cell_area_um2,11044.5
ime-step,core_area_um2,68349.6
ime-step,die_area_um2,69515.6
ime-step,excepted_endpoints,798
ime-step,exceptions,10
ime-step,hold_slack_ns,0.004767
ime-step,max_delays_ns,10.8576
ime-step,period_ns,0.8576
ime-step,power_mw,117.398
ime-step,setup_slack_ns,0.005049
ime-step,synth_cells,63720
ime-step,timed_endpoints,62613
ime-step,wire_length_um,836427

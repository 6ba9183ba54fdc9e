name,figure,value
rishi_acq,bench_block_cycles,46805
rishi_acq,cell_area_um2,698230
rishi_acq,core_area_um2,2.3661e+06
rishi_acq,die_area_um2,2.43719e+06
rishi_acq,excepted_endpoints,896
rishi_acq,exceptions,10
rishi_acq,hold_slack_ns,0.029842
rishi_acq,max_delays_ns,7.3
rishi_acq,period_ns,7.3
rishi_acq,power_mw,28.9336
rishi_acq,setup_slack_ns,0.100172
rishi_acq,synth_cells,38643
rishi_acq,timed_endpoints,24162
rishi_acq,wire_length_um,3.46426e+06
rishi_acq_eco,bench_block_cycles,46805
rishi_acq_eco,cell_area_um2,705484
rishi_acq_eco,core_area_um2,2.3661e+06
rishi_acq_eco,die_area_um2,2.43719e+06
rishi_acq_eco,excepted_endpoints,896
rishi_acq_eco,exceptions,10
rishi_acq_eco,hold_slack_ns,0.03865
rishi_acq_eco,max_delays_ns,7.3
rishi_acq_eco,period_ns,7.3
rishi_acq_eco,power_mw,36.6077
rishi_acq_eco,setup_slack_ns,0.137663
rishi_acq_eco,synth_cells,40157
rishi_acq_eco,timed_endpoints,23856
rishi_acq_eco,wire_length_um,3.49721e+06
rishi_acq_l2,bench_block_cycles,45854
rishi_acq_l2,cell_area_um2,860624
rishi_acq_l2,core_area_um2,2.58926e+06
rishi_acq_l2,die_area_um2,2.66362e+06
rishi_acq_l2,excepted_endpoints,896
rishi_acq_l2,exceptions,10
rishi_acq_l2,hold_slack_ns,0.025611
rishi_acq_l2,max_delays_ns,7.3
rishi_acq_l2,period_ns,7.3
rishi_acq_l2,power_mw,42.9321
rishi_acq_l2,setup_slack_ns,0.037777
rishi_acq_l2,synth_cells,48517
rishi_acq_l2,timed_endpoints,28154
rishi_acq_l2,wire_length_um,4.58234e+06

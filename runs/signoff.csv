name,figure,value
rishi_acq,bench_block_cycles,46805
rishi_acq,cell_area_um2,667188
rishi_acq,core_area_um2,2.30233e+06
rishi_acq,die_area_um2,2.37247e+06
rishi_acq,excepted_endpoints,896
rishi_acq,exceptions,10
rishi_acq,hold_slack_ns,-0.253256
rishi_acq,max_delays_ns,7.3
rishi_acq,period_ns,7.3
rishi_acq,power_mw,40.5711
rishi_acq,setup_slack_ns,-2.29154
rishi_acq,synth_cells,38388
rishi_acq,timed_endpoints,21760
rishi_acq,wire_length_um,3.62749e+06

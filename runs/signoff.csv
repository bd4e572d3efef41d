name,figure,value
lirone_pri,bench_sweep_cycles,128
lirone_pri,bench_write_latency_cycles,9
lirone_pri,cell_area_um2,6842.45
lirone_pri,core_area_um2,15213.6
lirone_pri,die_area_um2,16692.6
lirone_pri,excepted_endpoints,388
lirone_pri,exceptions,22
lirone_pri,hold_slack_ns,0.003239
lirone_pri,max_delays_ns,5
lirone_pri,multicycles,7
lirone_pri,period_ns,1
lirone_pri,power_mw,104.838
lirone_pri,setup_slack_ns,0.004044
lirone_pri,synth_cells,42979
lirone_pri,timed_endpoints,26530
lirone_pri,wire_length_um,239068
lirone_pri_eco,bench_sweep_cycles,128
lirone_pri_eco,bench_write_latency_cycles,9
lirone_pri_eco,cell_area_um2,6869.95
lirone_pri_eco,core_area_um2,15213.6
lirone_pri_eco,die_area_um2,16692.6
lirone_pri_eco,excepted_endpoints,388
lirone_pri_eco,exceptions,22
lirone_pri_eco,hold_slack_ns,0.002552
lirone_pri_eco,max_delays_ns,5
lirone_pri_eco,multicycles,7
lirone_pri_eco,period_ns,1
lirone_pri_eco,power_mw,104.805
lirone_pri_eco,setup_slack_ns,0.003984
lirone_pri_eco,synth_cells,42915
lirone_pri_eco,timed_endpoints,26660
lirone_pri_eco,wire_length_um,241007
lirone_pri_spares,bench_sweep_cycles,128
lirone_pri_spares,bench_write_latency_cycles,9
lirone_pri_spares,cell_area_um2,6932.94
lirone_pri_spares,core_area_um2,15213.6
lirone_pri_spares,die_area_um2,16692.6
lirone_pri_spares,excepted_endpoints,388
lirone_pri_spares,exceptions,22
lirone_pri_spares,hold_slack_ns,0.00242
lirone_pri_spares,max_delays_ns,5
lirone_pri_spares,multicycles,7
lirone_pri_spares,period_ns,1
lirone_pri_spares,power_mw,104.806
lirone_pri_spares,setup_slack_ns,0.003983
lirone_pri_spares,synth_cells,42915
lirone_pri_spares,timed_endpoints,26660
lirone_pri_spares,wire_length_um,241392

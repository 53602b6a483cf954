name,figure,value
pdsch_rx,bench_latency_cycles,12
pdsch_rx,bench_subframe_cycles,518
pdsch_rx,cell_area_um2,619569
pdsch_rx,core_area_um2,4.04299e+06
pdsch_rx,die_area_um2,4.08592e+06
pdsch_rx,excepted_endpoints,1112
pdsch_rx,exceptions,24
pdsch_rx,hold_slack_ns,0.113113
pdsch_rx,max_delays_ns,28.776
pdsch_rx,period_ns,12.5
pdsch_rx,power_mw,62.2032
pdsch_rx,setup_slack_ns,0.167447
pdsch_rx,synth_cells,41739
pdsch_rx,timed_endpoints,37801
pdsch_rx,wire_length_um,2.61885e+06

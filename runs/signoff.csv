name,figure,value
pdsch_rx,bench_latency_cycles,12
pdsch_rx,bench_subframe_cycles,518
pdsch_rx,cell_area_um2,619878
pdsch_rx,core_area_um2,4.04299e+06
pdsch_rx,die_area_um2,4.08592e+06
pdsch_rx,excepted_endpoints,1116
pdsch_rx,exceptions,25
pdsch_rx,hold_slack_ns,0.113109
pdsch_rx,max_delays_ns,35.026
pdsch_rx,period_ns,12.5
pdsch_rx,power_mw,62.2242
pdsch_rx,setup_slack_ns,0.16713
pdsch_rx,synth_cells,42590
pdsch_rx,timed_endpoints,37807
pdsch_rx,wire_length_um,2.62e+06

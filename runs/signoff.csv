name,figure,value
ulsc,bench_beats_per_cycle,1
ulsc,bench_command_latency_cycles,16
ulsc,cell_area_um2,605825
ulsc,core_area_um2,2.90409e+06
ulsc,die_area_um2,2.97932e+06
ulsc,excepted_endpoints,820
ulsc,exceptions,12
ulsc,hold_slack_ns,0.126073
ulsc,max_delays_ns,32.554
ulsc,period_ns,7.518
ulsc,power_mw,20.9615
ulsc,setup_slack_ns,0.223055
ulsc,synth_cells,29395
ulsc,timed_endpoints,19512
ulsc,wire_length_um,2.90046e+06
ulsc_prod,bench_beats_per_cycle,1
ulsc_prod,bench_command_latency_cycles,16
ulsc_prod,cell_area_um2,606559
ulsc_prod,core_area_um2,2.90409e+06
ulsc_prod,die_area_um2,2.97932e+06
ulsc_prod,eco_changed_cells,123
ulsc_prod,excepted_endpoints,820
ulsc_prod,exceptions,12
ulsc_prod,hold_slack_ns,0.089874
ulsc_prod,max_delays_ns,32.554
ulsc_prod,period_ns,7.518
ulsc_prod,power_mw,20.963
ulsc_prod,setup_slack_ns,0.483907
ulsc_prod,synth_cells,29395
ulsc_prod,timed_endpoints,19512
ulsc_prod,wire_length_um,2.89924e+06

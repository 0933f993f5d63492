name,figure,value
ulsc,bench_beats_per_cycle,1
ulsc,bench_command_latency_cycles,16
ulsc,cell_area_um2,613463
ulsc,core_area_um2,2.90409e+06
ulsc,die_area_um2,2.97932e+06
ulsc,excepted_endpoints,932
ulsc,exceptions,12
ulsc,hold_slack_ns,0.123812
ulsc,max_delays_ns,32.554
ulsc,period_ns,7.518
ulsc,power_mw,21.5911
ulsc,setup_slack_ns,0.164932
ulsc,synth_cells,29414
ulsc,timed_endpoints,19629
ulsc,wire_length_um,2.94105e+06
ulsc_150,bench_beats_per_cycle,1
ulsc_150,bench_command_latency_cycles,16
ulsc_150,cell_area_um2,636127
ulsc_150,core_area_um2,2.90409e+06
ulsc_150,die_area_um2,2.97932e+06
ulsc_150,excepted_endpoints,932
ulsc_150,exceptions,12
ulsc_150,hold_slack_ns,0.123931
ulsc_150,max_delays_ns,29.998
ulsc_150,period_ns,6.666
ulsc_150,power_mw,24.5594
ulsc_150,setup_slack_ns,0.161968
ulsc_150,synth_cells,29764
ulsc_150,timed_endpoints,19629
ulsc_150,wire_length_um,3.00006e+06
ulsc_480,bench_beats_per_cycle,1
ulsc_480,bench_command_latency_cycles,16
ulsc_480,cell_area_um2,615437
ulsc_480,core_area_um2,4.12281e+06
ulsc_480,die_area_um2,4.21235e+06
ulsc_480,excepted_endpoints,3210
ulsc_480,exceptions,14
ulsc_480,hold_slack_ns,0.034964
ulsc_480,max_delays_ns,32.554
ulsc_480,multicycles,3
ulsc_480,period_ns,7.518
ulsc_480,power_mw,21.5683
ulsc_480,setup_slack_ns,0.441884
ulsc_480,synth_cells,29424
ulsc_480,timed_endpoints,19785
ulsc_480,wire_length_um,3.02759e+06
ulsc_compact,bench_beats_per_cycle,1
ulsc_compact,bench_command_latency_cycles,16
ulsc_compact,cell_area_um2,623148
ulsc_compact,core_area_um2,2.32573e+06
ulsc_compact,die_area_um2,2.3931e+06
ulsc_compact,excepted_endpoints,932
ulsc_compact,exceptions,12
ulsc_compact,hold_slack_ns,0.035084
ulsc_compact,max_delays_ns,32.554
ulsc_compact,period_ns,7.518
ulsc_compact,power_mw,21.6199
ulsc_compact,setup_slack_ns,0.35759
ulsc_compact,synth_cells,29414
ulsc_compact,timed_endpoints,19597
ulsc_compact,wire_length_um,2.9181e+06
ulsc_lp,bench_beats_per_cycle,1
ulsc_lp,bench_command_latency_cycles,16
ulsc_lp,cell_area_um2,602421
ulsc_lp,core_area_um2,2.90409e+06
ulsc_lp,die_area_um2,2.97932e+06
ulsc_lp,excepted_endpoints,958
ulsc_lp,exceptions,12
ulsc_lp,hold_slack_ns,0.027218
ulsc_lp,max_delays_ns,32.554
ulsc_lp,period_ns,7.518
ulsc_lp,power_mw,11.6621
ulsc_lp,setup_slack_ns,0.522325
ulsc_lp,synth_cells,30544
ulsc_lp,timed_endpoints,19679
ulsc_lp,wire_length_um,3.11924e+06
ulsc_prod,bench_beats_per_cycle,1
ulsc_prod,bench_command_latency_cycles,16
ulsc_prod,cell_area_um2,614225
ulsc_prod,core_area_um2,2.90409e+06
ulsc_prod,die_area_um2,2.97932e+06
ulsc_prod,eco_changed_cells,143
ulsc_prod,excepted_endpoints,932
ulsc_prod,exceptions,12
ulsc_prod,hold_slack_ns,0.069195
ulsc_prod,max_delays_ns,32.554
ulsc_prod,period_ns,7.518
ulsc_prod,power_mw,21.5922
ulsc_prod,setup_slack_ns,0.161016
ulsc_prod,synth_cells,29414
ulsc_prod,timed_endpoints,19629
ulsc_prod,wire_length_um,2.94019e+06
ulsc_prod_m1,bench_beats_per_cycle,1
ulsc_prod_m1,bench_command_latency_cycles,16
ulsc_prod_m1,cell_area_um2,614225
ulsc_prod_m1,core_area_um2,2.90409e+06
ulsc_prod_m1,die_area_um2,2.97932e+06
ulsc_prod_m1,excepted_endpoints,932
ulsc_prod_m1,exceptions,12
ulsc_prod_m1,hold_slack_ns,0.069204
ulsc_prod_m1,max_delays_ns,32.554
ulsc_prod_m1,metal_cell_changes,0
ulsc_prod_m1,period_ns,7.518
ulsc_prod_m1,power_mw,21.5928
ulsc_prod_m1,setup_slack_ns,0.161015
ulsc_prod_m1,synth_cells,29464
ulsc_prod_m1,timed_endpoints,19631
ulsc_prod_m1,wire_length_um,2.94118e+06

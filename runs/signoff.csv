name,figure,value
ulsc,bench_beats_per_cycle,1
ulsc,bench_command_latency_cycles,16
ulsc,cell_area_um2,608954
ulsc,core_area_um2,2.90409e+06
ulsc,die_area_um2,2.97932e+06
ulsc,excepted_endpoints,820
ulsc,exceptions,12
ulsc,hold_slack_ns,0.050229
ulsc,max_delays_ns,32.554
ulsc,period_ns,7.518
ulsc,power_mw,21.433
ulsc,setup_slack_ns,0.259763
ulsc,synth_cells,29395
ulsc,timed_endpoints,19628
ulsc,wire_length_um,2.94013e+06
ulsc_150,bench_beats_per_cycle,1
ulsc_150,bench_command_latency_cycles,16
ulsc_150,cell_area_um2,633774
ulsc_150,core_area_um2,2.90409e+06
ulsc_150,die_area_um2,2.97932e+06
ulsc_150,excepted_endpoints,820
ulsc_150,exceptions,12
ulsc_150,hold_slack_ns,0.114292
ulsc_150,max_delays_ns,29.998
ulsc_150,period_ns,6.666
ulsc_150,power_mw,24.5994
ulsc_150,setup_slack_ns,0.137389
ulsc_150,synth_cells,29627
ulsc_150,timed_endpoints,19628
ulsc_150,wire_length_um,2.91739e+06
ulsc_480,bench_beats_per_cycle,1
ulsc_480,bench_command_latency_cycles,16
ulsc_480,cell_area_um2,624190
ulsc_480,core_area_um2,4.12281e+06
ulsc_480,die_area_um2,4.21235e+06
ulsc_480,excepted_endpoints,3096
ulsc_480,exceptions,14
ulsc_480,hold_slack_ns,0.121264
ulsc_480,max_delays_ns,32.554
ulsc_480,multicycles,3
ulsc_480,period_ns,7.518
ulsc_480,power_mw,21.615
ulsc_480,setup_slack_ns,0.513398
ulsc_480,synth_cells,29326
ulsc_480,timed_endpoints,19786
ulsc_480,wire_length_um,3.04049e+06
ulsc_compact,bench_beats_per_cycle,1
ulsc_compact,bench_command_latency_cycles,16
ulsc_compact,cell_area_um2,620804
ulsc_compact,core_area_um2,2.32573e+06
ulsc_compact,die_area_um2,2.3931e+06
ulsc_compact,excepted_endpoints,820
ulsc_compact,exceptions,12
ulsc_compact,hold_slack_ns,0.021856
ulsc_compact,max_delays_ns,32.554
ulsc_compact,period_ns,7.518
ulsc_compact,power_mw,21.3536
ulsc_compact,setup_slack_ns,0.147931
ulsc_compact,synth_cells,29395
ulsc_compact,timed_endpoints,19596
ulsc_compact,wire_length_um,3.08408e+06
ulsc_lp,bench_beats_per_cycle,1
ulsc_lp,bench_command_latency_cycles,16
ulsc_lp,cell_area_um2,617286
ulsc_lp,core_area_um2,2.90409e+06
ulsc_lp,die_area_um2,2.97932e+06
ulsc_lp,excepted_endpoints,842
ulsc_lp,exceptions,12
ulsc_lp,hold_slack_ns,0.123584
ulsc_lp,max_delays_ns,32.554
ulsc_lp,period_ns,7.518
ulsc_lp,power_mw,12.0872
ulsc_lp,setup_slack_ns,0.294604
ulsc_lp,synth_cells,30623
ulsc_lp,timed_endpoints,19677
ulsc_lp,wire_length_um,3.10022e+06
ulsc_prod,bench_beats_per_cycle,1
ulsc_prod,bench_command_latency_cycles,16
ulsc_prod,cell_area_um2,609758
ulsc_prod,core_area_um2,2.90409e+06
ulsc_prod,die_area_um2,2.97932e+06
ulsc_prod,eco_changed_cells,144
ulsc_prod,excepted_endpoints,820
ulsc_prod,exceptions,12
ulsc_prod,hold_slack_ns,0.030285
ulsc_prod,max_delays_ns,32.554
ulsc_prod,period_ns,7.518
ulsc_prod,power_mw,21.4344
ulsc_prod,setup_slack_ns,0.279232
ulsc_prod,synth_cells,29395
ulsc_prod,timed_endpoints,19628
ulsc_prod,wire_length_um,2.93919e+06
ulsc_prod_m1,bench_beats_per_cycle,1
ulsc_prod_m1,bench_command_latency_cycles,16
ulsc_prod_m1,cell_area_um2,609758
ulsc_prod_m1,core_area_um2,2.90409e+06
ulsc_prod_m1,die_area_um2,2.97932e+06
ulsc_prod_m1,excepted_endpoints,820
ulsc_prod_m1,exceptions,12
ulsc_prod_m1,hold_slack_ns,0.030285
ulsc_prod_m1,max_delays_ns,32.554
ulsc_prod_m1,metal_cell_changes,0
ulsc_prod_m1,period_ns,7.518
ulsc_prod_m1,power_mw,21.4356
ulsc_prod_m1,setup_slack_ns,0.279232
ulsc_prod_m1,synth_cells,29380
ulsc_prod_m1,timed_endpoints,19630
ulsc_prod_m1,wire_length_um,2.94018e+06

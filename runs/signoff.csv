name,figure,value
wus_asap7,bench_decision_cycles,429
wus_asap7,bench_lanes,2
wus_asap7,bench_symbol_cycles,384
wus_asap7,cell_area_um2,9776.56
wus_asap7,core_area_um2,15019.1
wus_asap7,decision_margin_cycles,45
wus_asap7,die_area_um2,15790.1
wus_asap7,excepted_endpoints,1954
wus_asap7,exceptions,5
wus_asap7,hold_slack_ns,0.005954
wus_asap7,lane_symbol_cycles,768
wus_asap7,max_delays_ns,5.50863
wus_asap7,period_ns,1.01725
wus_asap7,power_mw,16.5241
wus_asap7,setup_slack_ns,0.01569
wus_asap7,synth_cells,57106
wus_asap7,timed_endpoints,58219
wus_asap7,wire_length_um,339638
wus_asap7_eco,bench_decision_cycles,429
wus_asap7_eco,bench_lanes,2
wus_asap7_eco,bench_symbol_cycles,384
wus_asap7_eco,cell_area_um2,9776.56
wus_asap7_eco,core_area_um2,15019.1
wus_asap7_eco,decision_margin_cycles,45
wus_asap7_eco,die_area_um2,15790.1
wus_asap7_eco,excepted_endpoints,1954
wus_asap7_eco,exceptions,5
wus_asap7_eco,hold_slack_ns,0.005034
wus_asap7_eco,lane_symbol_cycles,768
wus_asap7_eco,max_delays_ns,5.50863
wus_asap7_eco,period_ns,1.01725
wus_asap7_eco,power_mw,16.0419
wus_asap7_eco,setup_slack_ns,0.005217
wus_asap7_eco,synth_cells,57106
wus_asap7_eco,timed_endpoints,58219
wus_asap7_eco,wire_length_um,339638
wus_sg13g2,bench_decision_cycles,429
wus_sg13g2,bench_lanes,2
wus_sg13g2,bench_symbol_cycles,384
wus_sg13g2,cell_area_um2,1.33693e+06
wus_sg13g2,core_area_um2,1.96565e+06
wus_sg13g2,decision_margin_cycles,45
wus_sg13g2,die_area_um2,2.04788e+06
wus_sg13g2,excepted_endpoints,2034
wus_sg13g2,exceptions,5
wus_sg13g2,hold_slack_ns,0.035667
wus_sg13g2,lane_symbol_cycles,768
wus_sg13g2,max_delays_ns,22.7127
wus_sg13g2,period_ns,5.42534
wus_sg13g2,power_mw,75.0677
wus_sg13g2,setup_slack_ns,0.03612
wus_sg13g2,synth_cells,56900
wus_sg13g2,timed_endpoints,58594
wus_sg13g2,wire_length_um,4.30972e+06

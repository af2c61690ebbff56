name,figure,value
humpback_tr,bench_block_cycles,192.57
humpback_tr,cell_area_um2,975924
humpback_tr,core_area_um2,2.79553e+06
humpback_tr,die_area_um2,2.8244e+06
humpback_tr,excepted_endpoints,15396
humpback_tr,exceptions,10
humpback_tr,hold_slack_ns,0.080515
humpback_tr,max_delays_ns,8
humpback_tr,period_ns,8.474
humpback_tr,power_mw,76.4333
humpback_tr,setup_slack_ns,0.425666
humpback_tr,synth_cells,53927
humpback_tr,timed_endpoints,46477
humpback_tr,wire_length_um,3.91332e+06
humpback_tr_final,bench_block_cycles,192.57
humpback_tr_final,cell_area_um2,1.05293e+06
humpback_tr_final,core_area_um2,2.79553e+06
humpback_tr_final,die_area_um2,2.8244e+06
humpback_tr_final,excepted_endpoints,17900
humpback_tr_final,exceptions,10
humpback_tr_final,hold_slack_ns,0.014667
humpback_tr_final,max_delays_ns,8
humpback_tr_final,period_ns,8.474
humpback_tr_final,power_mw,81.221
humpback_tr_final,setup_slack_ns,0.568702
humpback_tr_final,synth_cells,57899
humpback_tr_final,timed_endpoints,50875
humpback_tr_final,wire_length_um,4.12362e+06
humpback_tr_final_eco1,bench_block_cycles,192.57
humpback_tr_final_eco1,cell_area_um2,1.06743e+06
humpback_tr_final_eco1,core_area_um2,2.79553e+06
humpback_tr_final_eco1,die_area_um2,2.8244e+06
humpback_tr_final_eco1,excepted_endpoints,18100
humpback_tr_final_eco1,exceptions,10
humpback_tr_final_eco1,hold_slack_ns,0.014923
humpback_tr_final_eco1,max_delays_ns,8
humpback_tr_final_eco1,period_ns,8.474
humpback_tr_final_eco1,power_mw,82.0512
humpback_tr_final_eco1,setup_slack_ns,0.401824
humpback_tr_final_eco1,synth_cells,57742
humpback_tr_final_eco1,timed_endpoints,51275
humpback_tr_final_eco1,wire_length_um,4.15785e+06
humpback_tr_final_fast,bench_block_cycles,192.57
humpback_tr_final_fast,cell_area_um2,1.0225e+06
humpback_tr_final_fast,core_area_um2,2.79553e+06
humpback_tr_final_fast,die_area_um2,2.8244e+06
humpback_tr_final_fast,excepted_endpoints,21182
humpback_tr_final_fast,exceptions,10
humpback_tr_final_fast,hold_slack_ns,0.094853
humpback_tr_final_fast,max_delays_ns,7
humpback_tr_final_fast,period_ns,7.407
humpback_tr_final_fast,power_mw,73.1126
humpback_tr_final_fast,setup_slack_ns,0.108315
humpback_tr_final_fast,synth_cells,45910
humpback_tr_final_fast,timed_endpoints,54339
humpback_tr_final_fast,wire_length_um,4.0375e+06
humpback_tr_final_lp,bench_block_cycles,192.57
humpback_tr_final_lp,cell_area_um2,1.01161e+06
humpback_tr_final_lp,core_area_um2,2.79553e+06
humpback_tr_final_lp,die_area_um2,2.8244e+06
humpback_tr_final_lp,excepted_endpoints,21280
humpback_tr_final_lp,exceptions,10
humpback_tr_final_lp,hold_slack_ns,0.091777
humpback_tr_final_lp,max_delays_ns,8
humpback_tr_final_lp,period_ns,8.474
humpback_tr_final_lp,power_mw,63.4893
humpback_tr_final_lp,setup_slack_ns,0.556931
humpback_tr_final_lp,synth_cells,45657
humpback_tr_final_lp,timed_endpoints,54437
humpback_tr_final_lp,wire_length_um,3.94588e+06
humpback_tr_final_spares,bench_block_cycles,192.57
humpback_tr_final_spares,cell_area_um2,1.06743e+06
humpback_tr_final_spares,core_area_um2,2.79553e+06
humpback_tr_final_spares,die_area_um2,2.8244e+06
humpback_tr_final_spares,excepted_endpoints,18096
humpback_tr_final_spares,exceptions,10
humpback_tr_final_spares,hold_slack_ns,0.014795
humpback_tr_final_spares,max_delays_ns,8
humpback_tr_final_spares,period_ns,8.474
humpback_tr_final_spares,power_mw,82.0482
humpback_tr_final_spares,setup_slack_ns,0.568771
humpback_tr_final_spares,synth_cells,57899
humpback_tr_final_spares,timed_endpoints,51267
humpback_tr_final_spares,wire_length_um,4.15289e+06

name,figure,value
humpback_tr,bench_block_cycles,192.54
humpback_tr,cell_area_um2,977054
humpback_tr,core_area_um2,2.79553e+06
humpback_tr,die_area_um2,2.8244e+06
humpback_tr,excepted_endpoints,15394
humpback_tr,exceptions,10
humpback_tr,hold_slack_ns,0.040841
humpback_tr,max_delays_ns,8
humpback_tr,period_ns,8.474
humpback_tr,power_mw,76.4584
humpback_tr,setup_slack_ns,0.70353
humpback_tr,synth_cells,54032
humpback_tr,timed_endpoints,46473
humpback_tr,wire_length_um,3.99256e+06
humpback_tr_final,bench_block_cycles,192.55
humpback_tr_final,cell_area_um2,1.06106e+06
humpback_tr_final,core_area_um2,2.79553e+06
humpback_tr_final,die_area_um2,2.8244e+06
humpback_tr_final,excepted_endpoints,17898
humpback_tr_final,exceptions,10
humpback_tr_final,hold_slack_ns,0.029212
humpback_tr_final,max_delays_ns,8
humpback_tr_final,period_ns,8.474
humpback_tr_final,power_mw,81.3659
humpback_tr_final,setup_slack_ns,0.587115
humpback_tr_final,synth_cells,57720
humpback_tr_final,timed_endpoints,50871
humpback_tr_final,wire_length_um,4.21437e+06

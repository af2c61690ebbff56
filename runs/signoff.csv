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

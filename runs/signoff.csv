name,figure,value
fctx,bench_lclk_per_frame,272
fctx,bench_rrdy_to_sof_lclk,5
fctx,cell_area_um2,8471.87
fctx,core_area_um2,21472.8
fctx,die_area_um2,22792.7
fctx,excepted_endpoints,25528
fctx,exceptions,18
fctx,hold_slack_ns,0.005886
fctx,max_delays_ns,17
fctx,period_ns,1
fctx,power_mw,101.899
fctx,setup_slack_ns,0.048863
fctx,synth_cells,46785
fctx,timed_endpoints,74414
fctx,wire_length_um,321764

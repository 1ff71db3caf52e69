name,figure,value
region_extractor,bench_cycles,34512
region_extractor,bench_patch_interval_cycles,2288
region_extractor,bench_pix_stall_cycles,1502
region_extractor,cell_area_um2,1.18845e+06
region_extractor,core_area_um2,7.52195e+06
region_extractor,die_area_um2,7.73766e+06
region_extractor,excepted_endpoints,1250
region_extractor,exceptions,12
region_extractor,hold_slack_ns,0.027618
region_extractor,max_delays_ns,10
region_extractor,period_ns,10
region_extractor,power_mw,109.635
region_extractor,setup_slack_ns,0.082203
region_extractor,synth_cells,29389
region_extractor,timed_endpoints,57267
region_extractor,wire_length_um,5.54013e+06
tile_labeler,bench_pixel_read_latency_cycles,3
tile_labeler,bench_tile_interval_cycles,2144
tile_labeler,cell_area_um2,338761
tile_labeler,core_area_um2,1.36036e+06
tile_labeler,die_area_um2,1.38032e+06
tile_labeler,excepted_endpoints,0
tile_labeler,exceptions,4
tile_labeler,hold_slack_ns,0.03751
tile_labeler,period_ns,10
tile_labeler,power_mw,19.4812
tile_labeler,setup_slack_ns,0.259833
tile_labeler,synth_cells,9007
tile_labeler,timed_endpoints,15762
tile_labeler,wire_length_um,1.33505e+06

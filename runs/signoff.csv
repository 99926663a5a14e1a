name,figure,value
lsp_fit,bench_line_cycles,512
lsp_fit,cell_area_um2,7301.37
lsp_fit,core_area_um2,17915.3
lsp_fit,die_area_um2,18502
lsp_fit,excepted_endpoints,2476
lsp_fit,exceptions,12
lsp_fit,hold_slack_ns,0.006696
lsp_fit,max_delays_ns,0.941
lsp_fit,period_ns,0.941
lsp_fit,power_mw,29.8446
lsp_fit,setup_slack_ns,0.008108
lsp_fit,synth_cells,47874
lsp_fit,timed_endpoints,21486
lsp_fit,wire_length_um,256669
lsp_lane,bench_line_cycles,512
lsp_lane,cell_area_um2,2932.11
lsp_lane,core_area_um2,15266.7
lsp_lane,die_area_um2,15805.4
lsp_lane,excepted_endpoints,2328
lsp_lane,exceptions,12
lsp_lane,hold_slack_ns,0.014076
lsp_lane,max_delays_ns,0.941
lsp_lane,period_ns,0.941
lsp_lane,power_mw,29.5871
lsp_lane,setup_slack_ns,0.032368
lsp_lane,synth_cells,17698
lsp_lane,timed_endpoints,12818
lsp_lane,wire_length_um,99008
lsp_top,bench_line_cycles,512
lsp_top,cell_area_um2,2518.42
lsp_top,core_area_um2,102336
lsp_top,die_area_um2,104204
lsp_top,excepted_endpoints,360
lsp_top,exceptions,17
lsp_top,hold_slack_ns,0.007351
lsp_top,max_delays_ns,20.941
lsp_top,period_ns,0.941
lsp_top,power_mw,150.277
lsp_top,setup_slack_ns,0.001309
lsp_top,synth_cells,8438
lsp_top,timed_endpoints,14026
lsp_top,wire_length_um,316683

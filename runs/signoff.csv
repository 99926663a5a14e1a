name,figure,value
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

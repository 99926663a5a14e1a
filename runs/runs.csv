run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,core_um2,cells,note
fit-ppc8-place,fa9f764,lsp_fit,detailed placement,-144.1,-15512.9,,0,,21563.8,71260,PIXELS_PER_CYCLE 8; array products ys_low to ys_pair limit
fit-ppc4-place,a5602f9,lsp_fit,placement repair,-0.3,-1.1,,0,,16858.4,48572,PIXELS_PER_CYCLE 4
lane-place,a5602f9,lsp_lane,placement repair,43.0,0.0,,0,,14669.3,17612,read-port output registers to lb_rd_data limit
top-place,a5602f9,lsp_top,placement repair,93.3,0.0,,0,,104573.2,7914,partitions as placed abstracts; res_ready to NO_TRIG_COUNT limits
top-place-2,9e340a1,lsp_top,placement repair,30.7,0.0,,0,,98891.9,8758,fit outline at 4 pixels a cycle; scan_in to u_lane0 (200 ps func budget) limits
lane-route-1,9c56677,lsp_lane,signoff (routed),26.2,0.0,12.1,0,0,15266.7,21441,scan_en unbuffered (81 ns slew); IR 0.74%; crossings unlisted
fit-route-1,9c56677,lsp_fit,signoff (routed; run stopped before power),-5.5,-5.5,,0,,17915.3,,scan_en unbuffered; one setup miss in u_array
lane-route-2,c097140,lsp_lane,signoff (routed),32.4,0.0,14.1,0,0,15266.7,21569,SIGNOFF PASS once mutants reached 27/30 (c260911)
fit-route-2,bd697c7,lsp_fit,signoff (routed),-19.1,-43.5,9.1,0,0,17915.3,58068,u_reference/square_index to u_array/cc_pair carry chain
top-route-1,c260911,lsp_top,global route (stopped),-204.3,,-362.7,about 10000 gcells,,102336.2,,abstracts block M1-M6; GRT-0228 after 45 min; setup-only repair after the tree
top-route-2,faaa613,lsp_top,global route (stopped),-204.3,,-362.7,7714 (M6 over lane 2),,102336.2,,real abstract obstructions; GRT-0116 then EST-0005
top-fence-grt,34328cb,lsp_top,global route,12.4,0.0,10.0,0,,102336.2,,logic fenced above lanes 0 and 1; own clock trunk; hold repair limit 40%
top-route-3,34328cb,lsp_top,detailed route,,,,0,4 shorts,102336.2,,rd_data[124] and rd_data[126] through lane 1 on M4 and M5; route fix stopped on DRT-1231
fit-eco,ff78117,lsp_fit,signoff (7_eco),8.1,0.0,6.7,0,0,17915.3,58078,useful skew on 7 pair-sum registers; SIGNOFF PASS at b5492af
top-route-4,b5492af,lsp_top,signoff (routed),,,-4.4,0,0 router violations,102336.2,13299,M2-M5 blocked over partitions; fails electrical slack clocks equiv rtl ir (signoff/pending)

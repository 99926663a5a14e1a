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
top-eco-test,7b5fb42 (working tree),lsp_top,ECO on the routed top of b5492af (stopped),22.2,,-4.5,,,102336.2,,repair_design 61 -> 8 slew pins and hold to +10 ps estimated; stopped in detailed route to free the cores
top-south-grt,d7ce65a,lsp_top,global route,-11.6,-11.6,10.0,0,,102336.2,,south rows for 200 pixel-port buffers; ring fence; ties beside lane_id; scan_in[1] to lane 0 limits (200 ps func budget)
top-route-5,d7ce65a,lsp_top,detailed route and final report,32.4,,-7.9,0,0 router violations,102336.2,,38 slew pins over (lane 2 bus at lb2 up to 97.5 ps; scan ports); 6 iterations in 36.8 min
top-eco-1,7b5fb42 (working tree),lsp_top,ECO one round (stopped at DRT-1231),,,,,,102336.2,,pin u_stamps/g_spot[2].u_fifo/g_slot[0].stamp[25]/SE without access point beside a moved cell
top-eco-2,7b5fb42 (working tree),lsp_top,ECO one round with neighbours rerouted; signoff --out top-eco1,-56.4,-56.4,9.1,0,0,102336.2,,BUFx2 repeaters on scan_in[1] 190 ps slow once routed; scan_out[8] 604 ps slew; 2 clock pins 74 ps at TT; scan_out[15] net name kept by lane 0's net (structure and equiv fail)
top-eco-3,d7ce65a,lsp_top,ECO in two rounds; signoff stopped after routing,17.5,,9.0,0,about 13000 markers (Min_Area M2-M6),102336.2,,4 port buffers and 12 clock buffers; 104 repeaters and 246 hold buffers; extraction before writing dropped the router's patches
release-lane,3404568,lsp_lane,signoff (routed),32.4,0.0,14.1,0,0,15266.7,21569,make signoff on an emptied build; SIGNOFF PASS and --release PASS; same figures as lane-route-2
release-fit,3404568,lsp_fit,signoff (routed; setup ECO),8.1,0.0,6.7,0,0,17915.3,58078,make signoff; SIGNOFF PASS and --release PASS; same figures as fit-eco
release-top-eco,3404568,lsp_top,repair ECO (two rounds),17.5,,9.0,0,,102336.2,13964,FLW-0990; before: +32.4/-7.9 with 38 slew pins; each round written before its extraction
release-top,3404568,lsp_top,signoff (routed; repair ECO),7.3,0.0,9.0,0,0,102336.2,13964,make signoff; SIGNOFF PASS and --release PASS; static drop 1.07%
release-flat,3404568,all,flat timing (func and shift; SS and FF),-42.6,-42.6,6.4,,,,,scan_in[1] to lane 0's chain head in func; views' setup arcs assume an ideal edge (make view-slew)
views-probe,fec6f18,lsp_top,signoff --only timing (release top's 7_eco with the new views),-46.0,-46.0,9.0,,,,,scan_in[1] to u_lane0 in func at SS; the old views gave +7.3 and flat timing -42.6 (runs/views.rst)
top-views-grt,fec6f18,lsp_top,global route after repair,-31.4,-50.5,10.0,0,,,,views against slew: 2 endpoints miss (u_lane1/scan_in[0] and u_lane0/scan_in[1]); scan nets mostly on M2
top-late2-grt,fec6f18-dirty,lsp_top,global route after repair,-13.1,-13.1,10.0,0,,,,lanes 0 and 1 two trunk buffers later (46.9 ps); before repair -101.6 on u_lane0/scan_in[0]
top-late3-grt,fec6f18-dirty,lsp_top,global route after repair,-45.2,-45.2,10.0,0,,,,lane 0 three buffers later (70.3 ps); scan_out[0] -65 ps at the tree; rejected
top-res-grt,fec6f18-dirty,lsp_top,global route after repair,-15.2,-15.2,10.0,0,,,,resistance-aware routing (1% critical nets) without late taps; -18.1 before repair
top-late2-res-grt,fec6f18-dirty,lsp_top,global route after repair,12.2,0.0,10.0,0,,,,late taps and resistance-aware routing as in 111719c; +5.2 before repair; 16 hold buffers at global route
views-run-lane,38da717,lsp_lane,signoff (routed),32.4,0.0,14.1,0,0,15266.7,21569,make signoff on an emptied build (started at 9dcf981; flow stages kept by keys); SIGNOFF PASS; same figures as release-lane
views-run-fit,38da717,lsp_fit,signoff (routed; setup ECO),8.1,0.0,6.7,0,0,17915.3,58078,make signoff; SIGNOFF PASS; same figures as release-fit
views-run-top-grt,38da717,lsp_top,global route after repair,12.2,0.0,10.0,0,,,,as top-late2-res-grt; 2843 hold buffers after the tree
views-run-top-route,38da717,lsp_top,routed (6_final; ECO's own extraction),30.8,,-10.7,0,0,,,0 router violations; 0 shorts against partitions; 38 slew pins before the ECO
views-run-flat-pre-eco,38da717,all,flat timing (flow netlist and parasitics of 6_final),8.1,0.0,-7.0,,,,,func SS setup +8.1 (release -42.6); shift SS +156.5; hold -7.0 at FF before the ECO's hold repair; 2 nets without parasitics in the flow's files
views-run-top-eco,38da717,lsp_top,repair ECO round 1,,,,,,,,stopped: DRT-1231 on u_stamps/delay_stamp[15]$_DFF_P_/SI after 391 new or resized cells and 3245 nets to reroute
views-run-top-eco-retry,022fdac,lsp_top,repair ECO round 1 again,,,,,,,,DRT-1231 on the same pin again; retry routed the round again after taking 159 nets' wires; stopped in its second routing pass
eco-trial-a,(working tree),lsp_top,repair ECO rounds 1-2 (changed cells' nets alone; retry in the same session),-77.9,,-2.0,,544,,,round 1 DRT-1231 on u_stamps/g_spot[1].u_fifo/g_slot[3].stamp[62]$_DFF_P_/SE; retry left 544 router violations in every later pass; round 1 extracted 10 slew misses; stopped in round 3
eco-trial-b,984f816,lsp_top,repair ECO round 1 (tries in sessions of their own),,,,,,,,try 0 DRT-1231 on stamp[62]/SE (as trial A); try 1 with the 123 nets within 2 um rerouted DRT-1231 on u_stamps/delay_stamp[15]$_DFF_P_/SI; stopped in try 2
eco-trial-c-r1,7451828,lsp_top,repair ECO round 1 extracted (every net routed from its guides),-65.7,,-2.3,,0,,,391 new or resized cells; router 7435 after pass 0 and 0 at its end in 53 min; scan_out[0] behind a port buffer at 396 ps of slew; 6 slew misses; round 2 not finished
eco-trial-d-grt,80e6040,lsp_top,global route after repair (SLEW_MARGIN 30),12.2,0.0,10.0,0,,,,352 buffers on 196 nets (112 on 68 before); 15 hold buffers; views run's tree
eco-trial-d-route,80e6040,lsp_top,routed (6_final; ECO's own extraction),46.7,,-13.0,0,0,,,22 slew pins before the ECO (38 before); lane 2 offer bus 5-31 ps and scan_out[8] 115 ps over; none on the read data
eco-trial-d-r1,3a8879a,lsp_top,repair ECO round 1 extracted (every net routed from its guides),-2.9,,-1.4,,0,,,trial D top (SLEW_MARGIN 30 at global route); 363 new or resized cells; scan_out[1] behind a port buffer at 358 ps of slew; 2 slew misses; round 2 not finished
eco-trial-e-r1,3c972af,lsp_top,repair ECO round 1 extracted (new and changed nets estimated as placed),31.2,,9.0,,0,,,trial D top; 380 new or resized cells; router 0 at its end in 55 min; 1 slew miss u_fit/lb2_offer_flags[2] 329.3 ps on an untouched net (262.9 ps before)
eco-trial-e-signoff,3c972af,lsp_top,signoff run --only parasitics slack clocks electrical on trial E round 1,20.8,,9.1,,,,,slack clocks parasitics PASS; electrical FAIL on u_fit/lb2_offer_flags[2] (0.3293 ns); no sign-off
eco-trial-e-flat,3c972af,flat,make flat-timing on trial E round 1 (top's signoff-run parasitics),8.1,,6.7,,,,,PASS func and shift at SS and FF; shift setup +179.1 ps; 376 s
eco-trial-f-r1,b97e703,lsp_top,repair ECO round 1 extracted (slew margin 30%),28.5,,2.2,,0,,,trial D top; 514 new or resized cells; 1 slew miss u_lane2/ring_in_data[2] 345.6 ps on an untouched net (221.5 ps before; ratio 1.56); round 2 stopped
eco-trial-g-r1,bd34966,lsp_top,repair ECO round 1 extracted (BUFx4 beside 116 partition outputs),30.2,,2.0,,0,,,trial D top; 492 new or resized cells; 0 slew and 0 capacitance misses; router 0 at its end in 62 min; round 2 found nothing to repair
eco-trial-g-signoff,bd34966,lsp_top,signoff run (own --out) on trial G's ECO result,19.5,,7.9,,0,,,28 passed; levels FAIL (the lane run beside it judged another stream of the lane GDS) and record FAIL (power without the lanes 31.6 mW; cell area 2343.3 um2); drc lvs slack electrical clocks ir PASS
eco-trial-g-flat,bd34966,flat,make flat-timing on trial G's ECO result (top's signoff-run parasitics),8.1,,6.5,,,,,PASS func and shift at SS and FF; shift setup +167.4 ps; 431 s
eco-run-lane,414e5da,lsp_lane,signoff (routed),32.4,0.0,14.1,0,0,15266.7,21569,make signoff on an emptied build (flow stages from b97e703 and bd34966 kept by keys); SIGNOFF PASS 28 passed; same figures as views-run-lane
eco-run-fit,414e5da,lsp_fit,signoff (routed; setup ECO),8.1,0.0,6.7,0,0,17915.3,58078,make signoff; SIGNOFF PASS 29 passed; same figures as views-run-fit
eco-run-top,414e5da,lsp_top,signoff (routed; repair ECO one round),19.5,0.0,7.9,0,0,102336.2,14358,make signoff; SIGNOFF PASS 29 passed; trial G's netlist and parasitics; power 149.9 mW; static drop 1.07%; drc 2268 s
eco-run-flat,414e5da,all,flat timing (func and shift; SS and FF),8.1,0.0,6.5,,,,,make signoff; PASS; setup +8.1 inside u_fit; shift SS +167.4; hold +6.5 at pix3_data[37] into u_lane3; 393 s
eco-run-ir-sum,414e5da,all,summed static drop per partition and rail,,,,,,,,make signoff; PASS; at most 1.29% VDD (u_lane0) and 1.14% VSS (u_lane2)
eco-run-handoff,414e5da,all,make handoff on the ECO run's databases and sign-off runs,,,,,,,,PASS; 31 files; 902 s; top models written one session a corner
eco-run-lane-release,414e5da,lsp_lane,signoff --release (own --out),32.4,0.0,14.1,0,0,15266.7,21569,SIGNOFF PASS 29 passed; record 16 of 16 against runs/signoff.csv
eco-run-fit-release,414e5da,lsp_fit,signoff --release (own --out),8.1,0.0,6.7,0,0,17915.3,58078,SIGNOFF PASS 30 passed; record 16 of 16
eco-run-top-release,414e5da,lsp_top,signoff --release (own --out),19.5,0.0,7.9,0,0,102336.2,14358,SIGNOFF PASS 30 passed; record 16 of 16; release 1.1
view-derate-lane,3770a32,lsp_lane,make view-derate on the ECO run's lane (SS),,,,,,,,write_timing_model less own paths: with derates setup -21.5 to -8.3 (median -13.5) hold -16.5 to -7.3 (median -13.8); without derates 0.0 at all 336 checks; the model file is the same in both sessions
eco-run-drc-seeds,414e5da,all,signoff --only drc --seed 2 and --seed 3 on the ECO run's GDS (own --out),,,,,0,,,PASS at every level in both draws; lane 37 of 182 windows; fit 42 of 208; top 219 of 1095 (2135 and 2182 s)
mutant-proof-10,8bd30c9,lsp_fit,make mutant-proof-10 (sby abc pdr),,,,,,,,survivor 10 (fit scheduler 'left' reset value 8): proved; every scheduler output equal; 147 s
mutant-proof-test,8bd30c9,all,make mutant-proof-test (sby abc pdr),,,,,,,,bad (left counted down by 2): counterexample at step 5; bad104 (node bank 6 loaded on every beat): counterexample (step 10 to 21 between runs)
mutant-proof-104-free,8bd30c9,lsp_lane,scripts/mutant_proof/run.sh survivor104 with free clocks and resets,,,,,,,,counterexamples outside the specification: a ring reset that no clk edge samples (step 38); a core reset with clk stopped (step 38)
mutant-proof-104,8bd30c9,lsp_lane,make mutant-proof-104 (sby abc pdr; clk at least 2 rises a ring_clk period; resets at least 4 edges of each clock),,,,,,,,proved in 3655 s with a 7200 s time-out; at 900 s no verdict (two attempts)
rebuild-top-grt-probe,715824b,lsp_top,make partition-outputs on the rebuild run's 5_1_grt (placement parasitics WC and BC),,,,0,,,13871,925 partition-output nets; 70 over 205.1 ps (fit 17 lane0 0 lane1 6 lane2 38 lane3 9); worst 270.8 ps; placement repair 1691 buffers in 587 nets
trial-lane-bufx4-top-grt,db83fd2,lsp_top,top to global route on a lane with BUFx4 port buffers (BUFFER_PORTS_ARGS; not committed),,,,0,,,13625,925 partition-output nets; 102 over 205.1 ps (fit 18 lane0 26 lane1 1 lane2 56 lane3 1); worst 319.4 ps; placement repair 1216 buffers in 460 nets; runs/port-buffer-trial.rst
rebuild-lane,715824b,lsp_lane,signoff (routed) in make signoff on an empty build on a new machine,32.4,0.0,14.1,0,0,15266.7,,SIGNOFF PASS 27 passed (lock not applicable; PASS alone); runs/signoff.csv rows equal the committed ones; runs/rebuild-run.rst
rebuild-fit,715824b,lsp_fit,signoff (routed; setup ECO) in the same run,8.1,0.0,6.7,0,0,17915.3,,SIGNOFF PASS 29 passed; runs/signoff.csv rows equal the committed ones
rebuild-top-grt,715824b,lsp_top,global route in the same run,,,,0,,,13871,no overflow; M2 25.00% M4 27.30% as in the ECO run
rebuild-top-route,715824b,lsp_top,detailed route and GDS in the rebuild run,,,,0,0,,,0 router violations
rebuild-top-eco-r1-repair,715824b,lsp_top,top ECO round 1 repair in the rebuild run (estimated),12.5,,10.0,,,,,116 partition outputs and 5 output ports and 12 clock pins buffered; 492 new or resized cells; as in the ECO run; the run was stopped in round 1's routing
stamp-lane,cc33070,lsp_lane,signoff (routed) on an empty build on a new machine,32.4,0.0,14.1,0,0,15266.7,,SIGNOFF PASS 28 passed; runs/signoff.csv rows equal the committed ones; runs/stamp-run.rst
stamp-fit,cc33070,lsp_fit,signoff (routed; setup ECO) in the same run,8.1,0.0,6.7,0,0,17915.3,,SIGNOFF PASS 29 passed; rows equal the committed ones
stamp-top-grt,718927a,lsp_top,global route (new stamp lookup; 12 threads),10.3,0.0,,0,,,15539,no overflow; M2 25.93% M4 27.84%; setup after the flow's repair with its 10 ps margin
stamp-top-route,718927a,lsp_top,detailed route,,,,0,1,,,one metal spacing marker on M5 at lane 1's north edge (req_addr[13]); left to the ECO by route_fix at 947f33d
stamp-top-eco-r1,947f33d,lsp_top,top ECO round 1 routed and extracted,-23.3,,-0.9,,0,,,before the ECO -45.2 / -7.9 ps; 606 new or resized cells; 0 router violations
stamp-top-eco-r2-repair,947f33d,lsp_top,top ECO round 2 repair (estimated),11.8,,10.0,,,,,161 new or resized cells; the run was stopped in round 2's routing
stamp-top-eco-r2,947f33d,lsp_top,top ECO round 2 routed and extracted,-1.4,,8.5,,0,,,161 new or resized cells; the same figures in the run's first attempt and its repeat
stamp-top-eco-r3,947f33d,lsp_top,top ECO round 3 routed and extracted,12.3,,9.0,,0,,,31 new or resized cells; 0 router violations; the ECO's result
stamp-top-signoff,464acad,lsp_top,signoff (routed; partitions as Liberty views),26.3,0.0,0.0,0,0,102340,15752,SIGNOFF PASS 29 passed (hold +0.025 ps); the shift SDC's false-path reason line added before the run; runs/stamp-run.rst
stamp-top-flat,464acad,lsp_top,flat timing (all partitions as routed netlists),8.1,0.0,-1.4,,,,,FAIL: hold -1.4 ps at FF on pix3_data[30] into u_lane3 (func and shift)
stamp-top-eco2-r1,164d54c,lsp_top,top ECO round 1 routed and extracted (constraints read after the parasitics),-12.1,,1.2,,0,,,before the ECO -45.2 / -7.7 ps; 606 new or resized cells; 0 router violations
stamp-top-eco2-r2,164d54c,lsp_top,top ECO round 2 routed and extracted,1.3,,7.4,,0,,,203 new or resized cells; round 3 found nothing to repair; the ECO's result
stamp-top-signoff2,164d54c,lsp_top,signoff (routed; partitions as Liberty views),1.3,0.0,7.4,0,0,102336,15769,SIGNOFF PASS 29 passed; runs/stamp-run.rst
stamp-top-flat2,164d54c,lsp_top,flat timing (all partitions as routed netlists),1.3,0.0,6.0,,,,,PASS; hold +6.0 ps at FF on pix0_data[19] into u_lane0 (func and shift); runs/stamp-flat-timing.rst
stamp-lane-signoff3,2e2b780,lsp_lane,signoff (routed) with the cases that check SHORT_COUNT exactly,32.4,0.0,14.1,0,0,15266.7,,SIGNOFF PASS 28 passed; runs/signoff.csv rows unchanged; drc --seed 2 and --seed 3 PASS; runs/stamp-run.rst
stamp-fit-signoff3,2e2b780,lsp_fit,signoff (routed; setup ECO) with the same cases,8.1,0.0,6.7,0,0,17915.3,,SIGNOFF PASS 29 passed; rows unchanged; drc --seed 2 and --seed 3 PASS
stamp-top-signoff3,2e2b780,lsp_top,signoff (routed; partitions as Liberty views) with the same cases,1.3,0.0,7.4,0,0,102336,15769,SIGNOFF PASS 29 passed; rows unchanged; drc --seed 2 and --seed 3 PASS; runs/stamp-run.rst

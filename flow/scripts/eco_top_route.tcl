# Route step of one round of the top's ECO (eco_top.sh): detailed routing of
# 7_eco_rN_placed.odb, fill, and the round's result 7_eco_rN.{odb,def,v,spef}
# with its extracted timing.
#
# Every net is routed again from its global route guides, as in the flow's
# detailed routing, since the router kept stopping when it routed only the
# nets of the changed cells around the wires of the others: it then finds no
# access point on a pin (DRT-1231) that a routing worker takes in because the
# pin's shape reaches into the worker's box while the pin's access points lie
# outside it. SDFHx1's SE and SI pins are M2 bars across the cell. The views
# run stopped so five times, always in the second pass of a first round and
# on cells in u_stamps that the round had not changed: twice on
# delay_stamp[15]$_DFF_P_/SI with the neighbours' nets rerouted too, once on
# g_spot[1].u_fifo/g_slot[3].stamp[62]$_DFF_P_/SE with the changed cells'
# nets alone, and in new sessions once on each of the two again, the second
# time after the wires within 2 um of the first pin had been taken off. A
# second detailed_route in the same session after such a stop routed from
# the stopped router's state and ended with 544
# violations that 20 further passes did not change. The flow's full
# detailed routing of the same top never stopped so, and the whole route
# takes about as long as the incremental one did (48 and 40 minutes).

set eco_db 7_eco_r$::env(LSP_ECO_ROUND)_placed
source [file dirname [info script]]/eco_top_common.tcl
set out $::env(RESULTS_DIR)/7_eco_r$round
foreach ext {odb def v spef} {
  file delete -force $out.$ext
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 987 "Round $round: the wires of $rerouted nets taken off; every net is routed from its guides."

set drc $::env(REPORTS_DIR)/7_eco_r${round}_drc.rpt
file delete -force $drc
detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 992 "Round $round left unrouted nets."
}
# The router's last count of violations, from its report
if {![file readable $drc]} {
  utl::error FLW 989 "Round $round: the router wrote no report $drc"
}
set channel [open $drc]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
if {$markers} {
  utl::error FLW 988 "Round $round: the router left $markers violations ($drc)"
}

# The round's result, written ahead of its extraction, which drops the
# router's patches: a database written after it had 11,291 Min_Area markers
# on M2 alone
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
deleteRoutingObstructions
write_db $out.odb
write_def $out.def
write_verilog $out.v -remove_cells [find_physical_only_masters]
remove_fillers

# Extracted timing of the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out.spef
}
eco_constraints
report_state "Round $round, extracted"
report_final

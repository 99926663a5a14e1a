# Route step of one round of the top's ECO (eco_top.sh): detailed routing of
# 7_eco_rN_placed.odb, fill, and the round's result 7_eco_rN.{odb,def,v,spef}
# with its extracted timing.
#
# The router can stop on a pin for which it finds no access point
# (DRT-1231): a routing worker takes the pin in, since its shape reaches into
# the worker's box, while every access point of the pin lies outside that
# box. SDFHx1's SE and SI pins are M2 bars across the cell, and the views
# run stopped so on u_stamps/delay_stamp[15]$_DFF_P_/SI and, without the
# neighbours' rip-up, on u_stamps/g_spot[1].u_fifo/g_slot[3].stamp[62]$_DFF_P_/SE,
# both in the second pass of the first round, on cells that the round had
# not changed. A second detailed_route in the same session after that stop
# routes from the first one's broken state: it ended with 544 violations
# (M1 and M2 spacing at u_stamps' slot clocks) that 20 further passes did
# not change. So eco_top.sh starts this step again in a new session, with
# the pins named in 7_eco_rN_retry_pins.txt: every cell within 2 um of such
# a pin loses its signal wires, they are routed globally again, and then
# the round is routed.

set eco_db 7_eco_r$::env(LSP_ECO_ROUND)_placed
source [file dirname [info script]]/eco_top_common.tcl
set out $::env(RESULTS_DIR)/7_eco_r$round
foreach ext {odb def v spef} {
  file delete -force $out.$ext
}

set pins_file $::env(RESULTS_DIR)/7_eco_r${round}_retry_pins.txt
if {[file exists $pins_file]} {
  set channel [open $pins_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  set reach [ord::microns_to_dbu 2.0]
  set nets {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 998 "DRT-1231 names $pin, whose cell is not in the database"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$::lsp_res_aware
  utl::warn FLW 999 "No access point on [join $pins {, }] in an earlier try: [llength $nets] nets within 2 um of those cells routed again."
}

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
report_state "Round $round, extracted"
report_final

# Shorts against a partition's obstructions
#
# The top's router may run wires over a partition on the tracks that its
# abstract leaves free. Where it ended with a short against the abstract's
# obstructions (4 shorts on two wires of lane 0's read bus over lane 1), the
# nets named in the router's report lose their wires, a routing obstruction
# of 2 um around each short keeps them out, and they are routed again. The
# fix reads 5_3_fillcell.odb and writes 5_route.odb, so it can run again.
#
# A metal spacing violation against a partition's edge is left to the top's
# ECO, which routes every net again from its guides and stops on any marker
# that its router leaves. The one seen (req_addr[13] on M5 at lane 1's north
# edge) lay among lane 1's read-data pins, 0.1 um apart, where an obstruction
# of 2 um took the access of about 30 pins: the reroute then stopped on a pin
# without an access point (DRT-1231) with 448 violations.

# Global routing weighs layer resistance as the flow's does (ENABLE_RESISTANCE_AWARE)
set ::lsp_res_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Shorts and spacing violations between a net and a block, from the router's report
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set report [read $channel]
close $channel
set nets {}
set boxes {}
foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
  if {![regexp {^\s*([^\n]*\S)} $entry -> type]} {
    utl::error FLW 980 "Unreadable entry in the router's report: $entry"
  }
  if {![regexp {srcs:([^\n]*)} $entry -> sources]
      || ![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $entry \
        -> x0 y0 x1 y1 layer]} {
    utl::error FLW 980 "Unreadable entry in the router's report: $entry"
  }
  set on_block 0
  set entry_nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^inst:(.*)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set on_block 1
      }
    } elseif {[regexp {^net:(.*)$} $source -> name]} {
      lappend entry_nets $name
    }
  }
  if {$type ni {Short {Metal Spacing}} || !$on_block || ![llength $entry_nets]} {
    utl::error FLW 981 "The router left a $type that this fix does not cover: $entry"
  }
  if {$type ne "Short"} {
    utl::warn FLW 979 "Left to the ECO's routing: $type at [string trim $sources] on $layer ($x0 $y0 $x1 $y1)"
    continue
  }
  lappend nets {*}$entry_nets
  lappend boxes [list $layer $x0 $y0 $x1 $y1]
}
set nets [lsort -unique $nets]
utl::info FLW 982 "[llength $boxes] shorts against partitions on [llength $nets] nets"

if {[llength $nets]} {
  global_route -start_incremental
  set obstructions {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [ord::microns_to_dbu [expr {$x0 - 2}]] [ord::microns_to_dbu [expr {$y0 - 2}]] \
      [ord::microns_to_dbu [expr {$x1 + 2}]] [ord::microns_to_dbu [expr {$y1 + 2}]]]
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 983 "No net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$::lsp_res_aware
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed]} {
    utl::error FLW 984 "Nets left unrouted after the fix"
  }
  if {[file size $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt] > 0} {
    utl::error FLW 985 "Router violations left after the fix (5_4_route_fix_drc.rpt)"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Repair step of one round of the top's ECO (eco_top.sh): slew, capacitance,
# hold and setup with the routed parasitics of LSP_ECO_IN, the changed cells
# legalized, the wires of their nets taken off and those nets routed
# globally again; the result, ready for detailed routing, is
# 7_eco_rN_placed.odb. A round that finds nothing to repair writes
# 7_eco_rN_none instead.

set eco_db $::env(LSP_ECO_IN)
source [file dirname [info script]]/eco_top_common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_db.spef
}
eco_constraints
set placed $::env(RESULTS_DIR)/7_eco_r${round}_placed
set none $::env(RESULTS_DIR)/7_eco_r${round}_none
file delete -force $placed.odb $none

proc nothing_left {message} {
  global none
  utl::info FLW 993 $message
  report_state "After the ECO, extracted"
  report_final
  close [open $none w]
  exit 0
}

if {$round == 1} {
  report_state "Before the ECO"
} elseif {![needs_repair]} {
  nothing_left "Round $round: nothing left to repair."
}

# Chain 15's stitching moved scan_out[15] off the net that lane 0's ring
# chain drives, and that net kept the port's name, which a netlist reads as a
# second driver of the port
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    utl::info FLW 994 "Net [$net getName] renamed lsp_port_named_$renamed, since the port is on [[$bterm getNet] getName]"
    $net rename lsp_port_named_$renamed
    incr renamed
  }
}

# The top's routes stay off the partitions as in the flow's global route;
# the route step removes the obstructions ahead of writing its result
remove_fillers
source $::env(LSP_SCRIPTS)/grt_pre_top.tcl

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {$round == 1} {
  # An output port at the end of a long wire gets a buffer beside its pin:
  # repair_design left scan_out[8] at 604 ps while its wire ended at the port
  set ported 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew < 0.8 * $::env(LSP_ECO_MAX_SLEW)} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name eco_port_$ported -net_name eco_port_net_$ported
    incr ported
  }

  # A partition's output drives the top's wire through the partition's own
  # port buffer (BUFx2 in the lane), which the top cannot resize, so the
  # wire's slew follows its capacitance, much of it to the wires beside it.
  # Routed again, such nets came out at up to 1.56 times their slew
  # (u_lane2/ring_in_data[2], 221.5 to 345.6 ps with the slew margin at 30%),
  # so a net from a partition's output at more than 320/1.56 = 205 ps gets
  # a stronger buffer beside the partition's pin, and the partition's
  # buffer drives only the stub to it. 128 nets of the views run's top with
  # global route 30% under the limit were over 200 ps.
  set drive_limit [expr {$::env(LSP_ECO_MAX_SLEW) / 1.56}]
  set driven 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} {
        utl::error FLW 998 "No timing net for [$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set worst 0
      foreach load [concat [get_pins -quiet -of_objects $sta_net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $sta_net -filter "direction == output"]] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $drive_limit} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$driven -net_name eco_drive_net_$driven
      incr driven
    }
  }

  # A register far from its clock leaf's buffer gets a buffer of its own
  # beside it: a leaf of the register tree reached two flip-flops 47 and
  # 86 um away, whose clock pins came out at 75 ps of slew at TT
  set far [ord::microns_to_dbu $::env(LSP_ECO_CLOCK_REACH)]
  set reached 0
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![dict exists $clock_pins $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [dict get $clock_pins $iterm] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_$reached -net_name eco_clock_net_$reached
      incr reached
    }
  }
  utl::info FLW 995 "$ported output ports, $driven partition outputs and $reached clock pins got buffers of their own."
}

# Nets that the repair makes or changes are estimated as placed from here
# on, and every other net keeps its extracted parasitics. With the
# extraction as the only source, the repair had no parasitics for its new
# nets (EST-0027: the kit's libraries have no wire load), and a net that it
# split kept its whole extracted wire: in both first rounds on the views
# run's top, a port buffer's input came out at 358 and 396 ps of slew once
# routed, and a scan hop lost 11 to 12 ps of hold from the repair's figure
# to the extraction's. The nets on this round's own buffers are estimated
# here; the resizer estimates those of its own edits as it makes them.
# (estimate_parasitics -placement ahead of the extraction instead stopped
# the round's first insert_buffer with EST-0104, inconsistent parasitics
# state.)
est::set_parasitics_src placement
set estimated 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} {
        utl::error FLW 997 "Round $round: no timing net for [$net getName] on [$inst getName]"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
}
utl::info FLW 996 "Round $round: $estimated nets on the round's own buffers estimated as placed."

# Slew and capacitance, then hold at the fast corner and setup at the slow
# one. New nets are estimated as placed, which reads a routed net in the
# band up to 60% short, so repair_design may not use the weakest buffers:
# BUFx2 repeaters that it put on a 360 um scan net came out 190 ps slow
# once routed. scan_en and test_mode are held by case analysis in func, so
# repair_design would leave their nets alone; they are freed for it.
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(LSP_ECO_SLEW_MARGIN) -cap_margin $::env(LSP_ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
unset_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $::env(DONT_USE_CELLS)
report_state "Round $round, after repair_design"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
report_state "Round $round, after repair_timing, new nets estimated"

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {![llength $changed]} {
  global_route -end_incremental {*}$::lsp_res_aware
  nothing_left "Round $round changed no cell."
}

# Legalize the changed cells alone
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on a changed cell are routed globally again; the route step then
# routes every net from its guides (eco_top_route.tcl).
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "Round $round: [llength $changed] new or resized cells, [llength $touched] nets to reroute."
global_route -end_incremental {*}$::lsp_res_aware
write_db $placed.odb

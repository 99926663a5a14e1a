# Setup ECO on a routed level: useful skew at the capture registers
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LSP_ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The level's own SDC on the built tree, with the routed parasitics at both corners
set ::clock_tree_built 1
source $::env(LSP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LSP_ECO_IN).spef
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set block [ord::get_db_block]

proc worst_slack {delay scene args} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_slack {stage} {
  global slow fast
  utl::info FLW 970 [format "%s: setup %.1f ps (TNS %.1f) at %s, hold %.1f ps at %s" $stage \
    [worst_slack max $slow] [total_negative_slack -max] $slow [worst_slack min $fast] $fast]
}

report_slack "Before the ECO"
set hold_floor [expr {min([worst_slack min $fast], $::env(HOLD_SLACK_MARGIN))}]

# Register pins by instance
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [$pin instance]] $pin
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [get_full_name [$pin instance]] $pin
}

# Fillers go first, so that the new buffers find room
remove_fillers
global_route -start_incremental

# Useful skew
# Each round delays the clock of every register whose setup slack at the slow
# corner is under the margin by one more buffer on its own clock pin. A
# register is delayed only while the paths that it launches have 50 ps of setup
# slack beyond the margin, which covers three buffers, and at most three deep.
set margin $::env(LSP_ECO_SETUP_MARGIN)
set headroom 50
set buffer_cell $::env(LSP_ECO_BUFFER)
set skewed [dict create]
set added {}
set count 0
for {set round 0} {$round < 3} {incr round} {
  set late {}
  foreach end [find_timing_paths -path_delay max -scenes $slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set register [get_full_name [[get_property $end endpoint] instance]]
    if {[dict exists $clock_pin $register] && $register ni $late} {
      lappend late $register
    }
  }
  set delayed 0
  foreach register $late {
    set depth [expr {[dict exists $skewed $register] ? [dict get $skewed $register] : 0}]
    if {$depth >= 3} continue
    set pin [dict get $clock_pin $register]
    set launched [worst_slack max $slow -from $pin]
    if {$launched < $margin + $headroom} {
      utl::warn FLW 971 [format "%s launches paths with %.1f ps of setup slack, so it is not delayed" $register $launched]
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_skew_$count -net_name eco_skew_net_$count
    incr count
    dict set skewed $register [incr depth]
    incr delayed
  }
  if {!$delayed} break
  report_slack "Useful skew, round $round"
}
utl::info FLW 972 "[dict size $skewed] registers delayed by $count buffers."

# Hold at the delayed registers
# Their data and scan inputs now close later, so a buffer goes ahead of each
# one whose hold slack at the fast corner falls under what the level had
# before, or under the flow's hold margin, whichever is less.
set count 0
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach register [dict keys $skewed] {
    foreach pin [dict get $data_pins $register] {
      if {[worst_slack min $fast -to $pin] >= $hold_floor} continue
      if {[worst_slack max $slow -to $pin] < $margin + $headroom} {
        utl::warn FLW 973 "[get_full_name $pin] misses hold but has no setup slack to spare"
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
      incr delayed
    }
  }
  if {!$delayed} break
}
utl::info FLW 974 "$count hold buffers."
report_slack "After the edits, new nets without parasitics"

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net on a new cell
set touched {}
foreach inst $added {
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
utl::info FLW 975 "[llength $added] new cells, [llength $touched] nets to reroute."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 976 "The ECO left unrouted nets."
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Results
set out $::env(RESULTS_DIR)/$::env(LSP_ECO_OUT)
write_db $out.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out.def
write_verilog $out.v -remove_cells [find_physical_only_masters]

# Extracted timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out.spef
}
report_slack "After the ECO, extracted"
report_checks -path_delay max -scenes $slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes $fast -format full_clock_expanded -digits 1

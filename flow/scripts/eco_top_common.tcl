# Shared by the steps of the top's repair ECO (eco_top.sh): the database
# named by eco_db with the libraries, the func constraints (eco_constraints)
# and the helpers that report the state of a round

# Global routing weighs layer resistance as the flow's does (ENABLE_RESISTANCE_AWARE)
set ::lsp_res_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_db.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The func constraints, read once the parasitics are: the port budgets
# refer to the register nearest the mean clock arrival (at_mean_arrival),
# which is chosen as the SDC is read. Ahead of the parasitics it would be
# chosen on the pins' capacitance alone: on the stamp run's top that was
# u_stamps/trig_seen[2], at 298.7 ps (BC) once extracted, where sign-off
# chooses a register at 273.5 ps, and hold at the pixel ports then read
# 25 ps better than in sign-off (pix3_data[30]: +25.3 against +0.0 ps).
proc eco_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 {source $::env(LSP_SDC)}
  set_propagated_clock [all_clocks]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    utl::info FLW 963 "Port budgets of [lindex [split $key ,] 0] refer to [lindex [split $key ,] 1]"
  }
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set block [ord::get_db_block]
set round $::env(LSP_ECO_ROUND)

# Routing obstructions: the proc that removes them ahead of writing a result
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

proc worst_slack {delay scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_state {stage} {
  global slow fast
  utl::info FLW 990 [format "%s: setup %.1f ps at %s, hold %.1f ps at %s, %d slew and %d capacitance violations" \
    $stage [worst_slack max $slow] $slow [worst_slack min $fast] $fast \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc needs_repair {} {
  global slow fast
  return [expr {[worst_slack max $slow] < 0 || [worst_slack min $fast] < 0
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

proc report_final {} {
  global slow fast
  report_checks -path_delay max -scenes $slow -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $fast -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# ECO on the routed database: cells on setup paths that miss, or pass by less
# than LSP_ECO_MARGIN ps at the slow corner, move from LVT to their SLVT twin.
# The twins share the footprint and pins, so no wire changes and the
# extracted parasitics stay valid; only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set margin $::env(LSP_ECO_MARGIN)
set slow [lindex $::env(CORNERS) 0]

proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The clock tree stays as built: its buffers lie on the paths too
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} break
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      incr count
    }
  }
  utl::info FLW 960 "Round $round: [llength $ends] endpoints under $margin ps, $count cells to SLVT."
  incr swapped $count
  if {!$count} break
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -path_group clk -format full_clock_expanded -digits 1 -fields {capacitance slew fanout}
utl::info FLW 961 "$swapped cells swapped to SLVT."

if {$swapped} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}

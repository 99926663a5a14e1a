# Setup repair at the slow corner after detailed placement. Hold is repaired
# once the clock tree exists.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Port buffers where the flow left none: scan outputs get their driver only at
# stitching, and the top keeps its pixel inputs unbuffered (LSP_UNBUFFERED_PORTS)
set block [ord::get_db_block]
set unbuffered [expr {[info exists ::env(LSP_UNBUFFERED_PORTS)] ? $::env(LSP_UNBUFFERED_PORTS) : {}}]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk ring_clk}} continue
  set skip 0
  foreach pattern $unbuffered {
    if {[string match $pattern [$bterm getName]]} {
      set skip 1
    }
  }
  if {$skip} continue
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
  if {![llength $cells]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name lsp_port_buffer_$added -net_name lsp_port_net_$added
  incr added
}
utl::info FLW 941 "Inserted $added port buffers."

# scan_en and test_mode are held by case analysis in func, so repair_design
# would leave the scan enable's net, which reaches every flip-flop, unbuffered.
# They are freed for this repair only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
write_db $::env(RESULTS_DIR)/3_place.odb

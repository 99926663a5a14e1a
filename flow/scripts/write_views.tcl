# Views of the routed partition for the top: Liberty at this session's corner
# and, at the slow corner, the abstract LEF. The constraints are read without
# the input drivers, which the timing model would otherwise count into every
# arc, the clock's too. LSP_VIEWS_FROM names the routed result (6_final by
# default, 7_eco after an ECO).
set from 6_final
if {[info exists ::env(LSP_VIEWS_FROM)]} {
  set from $::env(LSP_VIEWS_FROM)
}
set sdc [open $::env(RESULTS_DIR)/$from.sdc]
set views_sdc [open $::env(RESULTS_DIR)/${from}_views.sdc w]
foreach line [split [read $sdc] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $views_sdc $line
  }
}
close $sdc
close $views_sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design $from.odb ${from}_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$from.spef

set name $::env(DESIGN_NAME)
set views $::env(LSP_VIEWS_DIR)
if {$::env(CORNER) eq "WC"} {
  write_timing_model -library_name ${name}_slow -cell_name $name $views/${name}_slow.lib
  write_abstract_lef $views/$name.lef
} elseif {$::env(CORNER) eq "TC"} {
  write_timing_model -library_name ${name}_typical -cell_name $name $views/${name}_typical.lib
} else {
  write_timing_model -library_name ${name}_fast -cell_name $name $views/${name}_fast.lib
}

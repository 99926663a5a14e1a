# write_timing_model against the partition's own paths, with the constraints'
# timing derates and without them (make view-derate). The partition alone at
# SS, its inputs at an ideal edge, as its views are written. Prints each
# session's figures by scripts/view_derate.py; no verdict.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set results [input VIEW_RESULTS]
set level [input VIEW_LEVEL]
set out [input VIEW_OUT]
file mkdir $out

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $libs/*_${vt}_SS_*.lib*] { read_liberty $file }
}
foreach file [input VIEW_MACRO_LIBS] { read_liberty $file }

read_verilog $results/6_final.v
link_design $level
read_sdc $results/6_final_views_WC.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
source [file dirname [file normalize [info script]]]/../flow/scripts/view_model.tcl

set_input_transition 0 [all_inputs -no_clocks]
# view_checks leaves the uncertainty to the level above; the model is
# written with it and does not read it (runs/views.rst)
write_timing_model -library_name derated -cell_name $level $out/derated.lib
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
view_checks $out/derated.tsv
unset_timing_derate
write_timing_model -library_name plain -cell_name $level $out/plain.lib
view_checks $out/plain.tsv
exec python3 [file dirname [file normalize [info script]]]/view_derate.py $out >@ stdout 2>@ stderr

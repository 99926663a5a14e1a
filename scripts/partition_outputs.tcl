# Slew of the top's nets from partition outputs, the quantity by which the
# top's ECO (flow/scripts/eco_top_repair.tcl) puts a BUFx4 beside a
# partition's pin: the worst slew at a net's loads over LSP_ECO_MAX_SLEW /
# 1.56. Read here on a placed or globally routed top (LSP_PROBE_DB, default
# 5_1_grt.odb) with placement parasitics at both corners, so that two tops
# can be compared before detailed routing; the ECO itself reads the routed
# parasitics. Prints a count for each partition instance and writes every
# net to LSP_PROBE_CSV. Stops on a partition output without a timing net or
# load, or on a database without a partition (lsp_lane or lsp_fit).

source $::env(SCRIPTS_DIR)/load.tcl
set db_file [expr {[info exists ::env(LSP_PROBE_DB)] ? $::env(LSP_PROBE_DB) : "5_1_grt.odb"}]
load_design $db_file [file rootname $db_file].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set limit [expr {$::env(LSP_ECO_MAX_SLEW) / 1.56}]
set block [ord::get_db_block]
set out [open $::env(LSP_PROBE_CSV) w]
puts $out "instance,pin,net,loads,worst_slew_ps"
set counts [dict create]
set nets 0
foreach inst [$block getInsts] {
  # the partitions only: an SRAM is a block too
  if {[[$inst getMaster] getName] ni {lsp_lane lsp_fit}} continue
  set name [$inst getName]
  dict set counts $name [list 0 0 0.0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      utl::error FLW 960 "No timing net for [$net getName] at $name/[[$iterm getMTerm] getName]"
    }
    set loads [concat [get_pins -quiet -of_objects $sta_net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $sta_net -filter "direction == output"]]
    if {[llength $loads] == 0} {
      utl::error FLW 961 "No load on [$net getName] from $name/[[$iterm getMTerm] getName]"
    }
    set worst 0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    lassign [dict get $counts $name] all over top
    dict set counts $name [list [expr {$all + 1}] [expr {$over + ($worst > $limit)}] [expr {max($top, $worst)}]]
    puts $out [format "%s,%s,%s,%d,%.1f" $name [[$iterm getMTerm] getName] [$net getName] [llength $loads] $worst]
    incr nets
  }
}
close $out
if {[dict size $counts] == 0 || $nets == 0} {
  utl::error FLW 962 "No partition outputs in $db_file"
}
set total 0
dict for {name figures} $counts {
  lassign $figures all over top
  incr total $over
  puts [format "partition-outputs: %-8s %4d nets, %3d over %.1f ps, worst %.1f ps" $name $all $over $limit $top]
}
puts [format "partition-outputs: %d nets, %d over %.1f ps (%s)" $nets $total $limit $db_file]

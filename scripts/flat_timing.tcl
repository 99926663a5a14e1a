# Flat timing of lsp_top with its partitions, one mode and corner per sta session

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} { error "$name: $path is missing" }
  return $path
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc figure {name value} {
  puts "FIGURE flat_$name $value"
}

proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Reports that sta prints only as text, read back as a string
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set out [input FLAT_OUT]
set session "${mode}_$corner"
set partitions {u_lane0 lsp_lane u_lane1 lsp_lane u_lane2 lsp_lane u_lane3 lsp_lane u_fit lsp_fit}

if {[catch {
  file mkdir $out/liberty

  # Liberty, LVT and SLVT at the corner
  # The ICG's falling GCLK arc is conditional on "ENA + !ENA * SE". With scan_en
  # held at 1 in shift mode that condition is constant 1, and OpenSTA then drops
  # the unconditional arc that carries the rising edge, so every gated register
  # would lose its clock. We read a copy of the sequential library without that
  # condition.
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} { error "expected one $group $vt $corner library, found [llength $found]" }
      set library [lindex $found 0]
      if {$group eq "SEQ"} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {![regsub -all $pattern $text {\1} text]} { error "no ICG arc to mend in $library" }
        set library $out/liberty/[file tail $library]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $library
    }
  }
  foreach library [lsort [glob $kit/fakeram_256x*.lib]] { read_liberty $library }

  # Netlists
  read_verilog [input_file FLAT_TOP_NETLIST]
  read_verilog [input_file FLAT_LANE_NETLIST]
  read_verilog [input_file FLAT_FIT_NETLIST]
  set linking [captured {link_design -no_black_boxes lsp_top}]
  puts -nonewline $linking
  if {[regexp -line {module (\S+) not found for instance (\S+?)\.?$} $linking -> module instance]} {
    error "$instance: module $module is in no netlist"
  }
  if {![sta::network_is_linked]} { error "lsp_top did not link" }
  foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
      error "$instance is not linked to the $module netlist"
    }
    if {![llength [get_cells -quiet $instance/*]]} { error "$instance has no cells" }
  }
  puts "linked [expr {[llength [get_cells -hierarchical *]] - [llength $partitions] / 2}] cells"

  # Parasitics
  read_spef [input_file FLAT_TOP_SPEF]
  foreach {instance module} $partitions {
    set name [expr {$module eq "lsp_lane" ? "FLAT_LANE_SPEF" : "FLAT_FIT_SPEF"}]
    read_spef -path $instance [input_file $name]
  }

  # Drivers without parasitics
  # The tree builder's dummy loads (clkload*) and unused input ports drive no
  # pin and have no routed net, so only drivers with a load are counted.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
  }
  set unannotated {}
  set unloaded 0
  regsub {Found \d+ partially.*} $annotation {} listing
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [has_load $pin]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  if {$unloaded + [llength $unannotated] != $listed} {
    error "read [expr {$unloaded + [llength $unannotated]}] of the $listed unannotated drivers listed"
  }
  puts "$unloaded unannotated drivers have no load"
  figure unannotated_${session} [expr {[llength $unannotated] + $partial}]

  # Constraints
  # The SDC places its port budgets with at_mean_arrival, which needs the
  # propagated tree; here it takes the mean over every register of the flat
  # design, partitions included.
  set ::clock_tree_built 1
  read_sdc [input_file FLAT_SDC]
  set_propagated_clock [all_clocks]

  # The top's SDC has no SRAM, so the 10% derate that each partition's SDC
  # gives its single typical SRAM view is set again here.
  set sram_cells [get_lib_cells -quiet */fakeram_256x*]
  if {[llength $sram_cells] != 2} { error "expected the two SRAM cells, found [llength $sram_cells]" }
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells

  foreach name [array names ::clock_arrival::chosen] {
    puts "port budgets from [lindex [split $name ,] 1]"
  }

  # Registers that no rising clock edge reaches
  set register_pins [all_registers -clock_pins]
  set unclocked {}
  set clocked {}
  foreach pin $register_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend clocked $pin
    }
  }
  figure unclocked_${session} [llength $unclocked]

  # Slack
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  if {abs($setup_worst) > 1 || abs($hold_worst) > 1} { error "no constrained path" }
  figure setup_wns_${session}_ps [ps $setup_worst]
  figure setup_tns_${session}_ps [ps [sta::total_negative_slack_cmd max]]
  figure hold_wns_${session}_ps [ps $hold_worst]
  figure hold_tns_${session}_ps [ps [sta::total_negative_slack_cmd min]]

  # Worst paths
  set paths $out/paths.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 >> $paths
  foreach side {max min} check {setup hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts [format "%-5s %8.1f ps  %s -> %s" $check [get_property $end slack] $start $finish]
    }
  }

  # Clock insertion delay
  # Each register's latency is the mean of its early and late arrival, which
  # takes the OCV derates out.
  set latencies {}
  set shared 0
  foreach pin $clocked {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      incr shared
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $edge}]
    set group top
    foreach {instance module} $partitions {
      if {[string match $instance/* [get_full_name $pin]]} { set group $instance }
    }
    dict lappend latencies [list $clock $group] $latency
    dict lappend latencies [list $clock all] $latency
  }
  if {$shared} { puts "$shared registers have more than one clock and are left out of the latencies" }
  set table [list [format "%-9s %-8s %9s %9s %9s %9s %9s %9s" clock group registers min mean max skew offset]]
  foreach clock [lsort -unique [lmap key [dict keys $latencies] { lindex $key 0 }]] {
    set top_mean ""
    foreach group [concat top [dict keys $partitions] all] {
      if {![dict exists $latencies [list $clock $group]]} continue
      set values [dict get $latencies [list $clock $group]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$group eq "top"} { set top_mean $mean }
      set offset [expr {$top_mean eq "" ? 0 : $mean - $top_mean}]
      lappend table [format "%-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" \
        $clock $group [llength $values] $low $mean $high [expr {$high - $low}] $offset]
      set key ${session}_${clock}_$group
      figure latency_min_${key}_ps [format %.1f $low]
      figure latency_mean_${key}_ps [format %.1f $mean]
      figure latency_max_${key}_ps [format %.1f $high]
      figure skew_${key}_ps [format %.1f [expr {$high - $low}]]
      if {$group ni {top all}} { figure offset_${key}_ps [format %.1f $offset] }
    }
  }
  set channel [open $out/latency.rpt w]
  puts $channel [join $table \n]
  close $channel
  puts [join $table \n]
} message]} {
  puts "Error: [regsub {^Error: } $message {}]"
  puts "flat timing $session: CANNOT RUN"
  exit 2
}

# Verdict
set misses {}
if {[llength $unannotated] + $partial} {
  lappend misses "[expr {[llength $unannotated] + $partial}] nets without parasitics, first [lindex $unannotated 0]"
}
if {[llength $unclocked]} { lappend misses "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]" }
if {$setup_worst < 0} { lappend misses "setup slack [ps $setup_worst] ps" }
if {$hold_worst < 0} { lappend misses "hold slack [ps $hold_worst] ps" }
if {[llength $misses]} {
  puts "flat timing $session: FAIL ([join $misses {, }])"
  exit 1
}
puts "flat timing $session: PASS"
exit 0

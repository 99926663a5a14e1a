# Clock gates against the ungated registers
#
# The builder leaves each gated branch as deep as its own subtree, and the
# gates differ in their own delay (22 to 68 ps for ICGx1 here), so gated
# registers came up to 100 ps away from the ungated ones. With every gate on
# clk_regs (cts_move_gates.tcl) its registers come early, and each gate gets
# delay buffers of its own ahead of its clock pin, one (BUFx4, about 45 ps at
# the slow corner) for every 45 ps that they come early. Moving gates between
# nets of the tree instead changed those nets' loads, and the arrivals swung
# from pass to pass. Then the delay chain is sized against the partitions
# (cts_trunk.tcl).
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers below a clock net, through buffers
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]/CLK
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set regs_net [$block findNet clk_regs]
if {$regs_net eq "NULL"} {
  utl::error FLW 975 "No register tree clk_regs to balance the clock gates against"
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated {}
foreach gate $gates {
  lappend gated {*}[registers_below [[$gate findITerm GCLK] getNet]]
}
set ungated {}
foreach pin [registers_below $regs_net] {
  if {$pin ni $gated} {
    lappend ungated $pin
  }
}
if {![llength $ungated]} {
  utl::error FLW 976 "No ungated register below clk_regs"
}

# Delay buffers ahead of early gates
estimate_parasitics -placement
set target [mean_arrival $ungated]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delays 0
set delayed 0
foreach gate $gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set early [expr {$target - [mean_arrival $registers]}]
  if {$early <= 25} continue
  set clock_pin [$gate findITerm CLK]
  set input [$clock_pin getNet]
  lassign [$gate getLocation] x y
  for {set n 0} {$n < round($early / 45.0)} {incr n} {
    set name gate_delay_[incr delays]
    set inst [odb::dbInst_create $block $delay_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_clk]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  $clock_pin disconnect
  $clock_pin connect $input
  incr delayed
}
utl::info FLW 977 [format "%d clock gates delayed by %d buffers, ungated registers at %.1f ps" \
  $delayed $delays $target]

estimate_parasitics -placement
set spread {}
foreach gate $gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $registers]} {
    lappend spread [expr {[mean_arrival $registers] - [mean_arrival $ungated]}]
  }
}
utl::info FLW 978 [format "Gated registers from %.1f to %.1f ps against the ungated ones" \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

lsp_size_delay_chain

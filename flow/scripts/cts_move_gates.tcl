# Clock gates: the tree builder hangs them on the macro branch, ahead of the
# delay that it puts in front of the register tree, and does not balance the
# subtrees behind them. In the top the gated registers then came up to 300 ps
# away from the ungated ones. Each gate's clock pin is moved onto the register
# tree of its nearest ungated register, as many buffer levels above that
# register's leaf as the gate's own subtree is deep, plus one for the gate.
proc buffer_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set depth [expr {max($depth, 1 + [buffer_depth $output])}]
    }
  }
  return $depth
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Ungated registers: clock net driven by a tree buffer
set block [ord::get_db_block]
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [string match *clk_regs* [$net getName]]} {
    lassign [$inst getLocation] x y
    lappend ungated [list $x $y $net]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || ![llength $ungated]} continue
  lassign [$inst getLocation] gx gy
  set best ""
  set best_distance inf
  foreach entry $ungated {
    lassign $entry x y net
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set net $best
  set levels [expr {[buffer_depth $gated] + 1}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    if {![string match *_regs* [$above getName]]} break
    set net $above
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
}
utl::info FLW 955 "$moved clock gates moved onto the register tree."

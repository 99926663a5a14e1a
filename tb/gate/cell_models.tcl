# Functional models of the ASAP7 LVT and SLVT cells, run as yosys -c with
# GATE_CELLS set to the output file
set kit $::env(FLOW_HOME)/platforms/asap7
set out_file $::env(GATE_CELLS)

# Logic and flip-flops from the slow-corner Liberty
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $out_file

# Every state bit starts unknown. With GATE_RANDOM_INIT defined it starts at
# a random 0 or 1 instead, as silicon does at power-up.
set in [open $out_file]
set text [read $in]
close $in
set init "\\1reg \\2;\n`ifdef GATE_RANDOM_INIT\n\\1initial \\2 = \$random;\n`endif"
set count [regsub -all -line {^(\s*)reg (\S+);$} $text $init text]
if {$count == 0} {
  error "no state bits in the flip-flop models"
}
set out [open $out_file w]
puts -nonewline $out $text

# Clock gates, which read_liberty leaves out. The latch is open while CLK is
# low, so an enable that changes after the rising edge waits for the next
# cycle, as in the cell.
foreach library $libraries {
  if {![string match *_SEQ_* $library]} {
    continue
  }
  set in [open $library]
  set text [read $in]
  close $in
  foreach {match cell} [regexp -all -inline {cell \((ICG[A-Za-z0-9_]*)\)} $text] {
    puts $out "module $cell (CLK, ENA, SE, GCLK);"
    puts $out "  input CLK, ENA, SE;"
    puts $out "  output GCLK;"
    puts $out "  reg enable_latch;"
    puts $out "`ifdef GATE_RANDOM_INIT"
    puts $out "  initial enable_latch = \$random;"
    puts $out "`endif"
    puts $out "  always @(CLK or ENA or SE)"
    puts $out "    if (CLK == 1'b0)"
    puts $out "      enable_latch = ENA | SE;"
    puts $out "  assign GCLK = CLK & enable_latch;"
    puts $out "endmodule"
  }
}

# Physical-only cells (taps, fillers, decaps) have supply pins alone
foreach lef [glob $kit/lef/asap7sc7p5t_28_L_1x_*.lef $kit/lef/asap7sc7p5t_28_SL_1x_*.lef] {
  set in [open $lef]
  set macro ""
  set signal_pins 0
  while {[gets $in line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set signal_pins 0
    } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      if {$pin ni {VDD VSS}} {
        incr signal_pins
      }
    } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
      if {$signal_pins == 0} {
        puts $out "module $macro ();"
        puts $out "endmodule"
      }
      set macro ""
    }
  }
  close $in
}

close $out

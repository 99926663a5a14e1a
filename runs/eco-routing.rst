The top's repair ECO: routing
=============================

The views run's top (``runs/signoff-run.rst``) routed clean, and its repair
ECO then stopped in detailed routing. This record follows the ECO's routing
from that stop to the scheme that ``make top-eco`` uses now. Every trial
starts from the views run's routed top (``6_final``, the same database each
time, with the partitions as built in that run) unless it says otherwise, on
8 threads, as ``make top-eco``. The trials ran side by side with one
another and with other runs, so their times are longer than a run alone.

Before the ECO, by the ECO's own extraction: setup +30.8 ps at WC, hold
-10.7 ps at BC, 38 pins over the slew limit (``7_eco.log``).

The stops
---------

Every first try of a round's detailed routing that kept the wires of the
nets it did not reroute stopped in the router's second pass with DRT-1231,
a pin without an access point:

.. list-table::
   :header-rows: 1

   * - trial
     - nets rerouted in round 1
     - router's count after passes 0 and 1
     - stopped on
   * - views run (neighbours' nets too, commit 38da717)
     - 3,245
     - 8,158 / 721
     - ``u_stamps/delay_stamp[15]$_DFF_P_/SI``
   * - the same again (022fdac)
     - 3,245
     - 8,158 / 721
     - the same pin
   * - A: changed cells' nets alone, retry in the same session
     - 743
     - 4,065 / 544
     - ``u_stamps/g_spot[1].u_fifo/g_slot[3].stamp[62]$_DFF_P_/SE``
   * - B: as A, each try in a session of its own (984f816), try 0
     - 743
     - 4,065 / 544
     - the same pin as A
   * - B, try 1: the signal wires of the 123 nets within 2 um of that pin's
       cell taken off as well
     - 866
     - 4,247 / 550
     - ``u_stamps/delay_stamp[15]$_DFF_P_/SI``

Both pins are SDFHx1 scan inputs (SE, SI) in ``u_stamps``, on cells that the
round had not changed; on SDFHx1 both are M2 bars across the cell. The
router raises DRT-1231 when a routing worker takes in a pin whose shape
reaches into the worker's box while none of the pin's access points lies
inside it, so whether it stops depends on where an iteration's worker grid
falls. The flow's own detailed routing of the same top, every net from its
guides, never stopped so (release run, views run, trial D below).

A second ``detailed_route`` in the same session after such a stop (trial A)
routed from the stopped router's state: the retry went 8,209, 1,355, 1,078,
574 and then 544 violations in every one of its further 20 passes. The
script of that time did not read the router's count, so the round went on
with them: round 1 extracted gave setup -77.9 ps at WC, hold -2.0 ps at BC
and 10 slew misses; round 2 (140 cells, 279 nets) ended with the same 544;
the trial was stopped in round 3. Its router report held 332 Metal Spacing,
127 Lef58CutSpacingTable, 38 Short, 35 Lef58EolKeepOut, 9
Lef58SpacingEndOfLine and 3 Cut Short markers, at the clock nets of the slot
gates in ``u_stamps`` (``clknet_0_u_stamps/g_spot[*].u_fifo/g_slot[*].slot_clk``).

The scheme now
--------------

``flow/scripts/eco_top.sh`` runs each round as two OpenROAD sessions:
``eco_top_repair.tcl`` repairs on the previous round's extraction, legalizes
the changed cells and routes their nets globally again, and
``eco_top_route.tcl`` takes the wires off every net and routes them all from
their guides, writes the round's result and extracts it. A route step whose
router report holds any violation stops the ECO (``FLW-0988``); that count
read 544 from trial A's report and 0 from the flow's clean
``5_route_drc.rpt``.

Trial C: the scheme on the views run's top
------------------------------------------

``make top-eco`` at commit 7451828 (3a8879a changes only a comment) on the
views run's build, started at 04:26 UTC:

::

  Before the ECO: setup 30.8 ps at WC, hold -10.7 ps at BC, 38 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 30.8 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 391 new or resized cells, 743 nets to reroute.
  Round 1: the wires of 14298 nets taken off; every net is routed from its guides.
  Round 1, extracted: setup -65.7 ps at WC, hold -2.3 ps at BC, 6 slew and 0 capacitance violations

The router's count went 7,435 after its first pass and 0 at its end, with no
stop; its detailed routing took 53 minutes beside trial D and other runs.

The round's extraction then missed:

- setup by 65.7 ps at ``scan_out[0]``: the round had put a BUFx4
  (``eco_port_05135``) beside the port, since the port's slew was 336 ps,
  and the long wire that had ended at the port then ended at that buffer's
  input, at 396 ps of slew and 230.8 ps of the buffer's delay. repair_design
  had judged the new net with no wire at all (EST-0027: new nets have no
  parasitics, and the kit's Liberty files define no wire load), so it saw no
  slew to mend there. ``eco_port_35138`` (365 ps) is the same case, and the
  other four misses are at the fit engine's ``lb2_`` pins (4 to 11 ps);
- hold by 2.3 ps at ``u_record/drop_pending$_SDFFE_PN0P_/SI``, a scan hop
  from ``u_record/g_entry[1].word[8]`` through three hold buffers, whose two
  flip-flops hang on different clock gates; estimated +10.0 ps before the
  round's routing. The same endpoint missed by 2.0 ps after trial A's first
  round.

Round 2 (118 new or resized cells on round 1's extraction: 23 slew buffers,
one cell to a faster Vt, 94 hold buffers; estimated setup +10.2 ps and hold
+10.0 ps; then the whole route again) was stopped at 06:06 UTC in its
router's third pass (8,296 and 838 violations after the first two), so this
trial has not given an ECO result, and the top's sign-off has not run on one.

Trial D: global route 30% under the slew limit
----------------------------------------------

The top's global route repaired slew with no margin, and the routed top
missed the limit on 38 pins, by up to 85 ps at the fit engine's ``lb2_``
pins at the end of lane 2's read bus. With ``SLEW_MARGIN`` = 30 in the
top's global route alone (``grt_pre_top.tcl``, commit 80e6040), run on a
copy of the views run's build from the top's tree onwards:

- Global route: repair_design put 352 buffers on 196 nets (112 on 68
  before); setup +12.2 ps after repair, 15 hold buffers (16 before), no
  overflow.
- Detailed routing: 0 violations after its passes, 0 shorts against the
  partitions (``5_4_route_fix.log``); 55 minutes beside the other trials.
- Before the ECO: setup +46.7 ps at WC, hold -13.0 ps at BC, 22 slew misses
  (38 before): lane 2's offer bus at the fit engine (``lb2_offer_start``,
  ``lb2_offer_pairs``, ``lb2_offer_pos``, 5 to 31 ps over), ``scan_out[8]``
  (115 ps over), ``scan_out[3]`` (60), ``scan_out[1]`` and ``scan_out[2]``,
  and ``u_record/result_flags[0]`` and ``[2]`` (18 and 3). None is on the read
  data any more.
- A hold margin of 25 ps at global route (against 10) was tried first and
  stopped at once: it found 3,353 endpoints to buffer.

The ECO (the scheme above, commit 3a8879a) on this top:

::

  Before the ECO: setup 46.7 ps at WC, hold -13.0 ps at BC, 22 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 28.6 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 363 new or resized cells, 685 nets to reroute.
  Round 1: the wires of 14565 nets taken off; every net is routed from its guides.
  Round 1, extracted: setup -2.9 ps at WC, hold -1.4 ps at BC, 2 slew and 0 capacitance violations

The router ended with 0 violations and no stop (55 minutes beside trial C).
The setup miss is again at a port buffer that the round added,
``eco_port_45377`` on ``scan_out[1]`` (358 ps of slew at its input); the
hold miss is at the same scan hop as in trials A and C
(``u_record/drop_pending$_SDFFE_PN0P_/SI``), and the other slew miss at
``u_fit/lb2_rd_data[11]`` (4 ps). Round 2 was stopped at 06:06 UTC in its
router's second pass.

Neither trial C nor trial D has given an ECO result to the top's sign-off,
the own checks or flat timing. Each round of the scheme costs a whole detailed route
(about 50 minutes on 8 threads), so what decides the time of a full
``make signoff`` is how many rounds the ECO needs. Two causes of the second
round are known from trials C and D: repair_design judges a new net with no
wire, so the port buffers that the first round adds at long output wires
move the wire's slew to the buffer's input unseen (the setup miss of both
first rounds), and the hold repair's estimate at the scan hop into
``u_record/drop_pending`` came out 11 to 12 ps high in each of trials A, C
and D.

Both round-1 misses came from the round's own buffers. The capture clock of
the hold miss passes through ``eco_clock_15379``, a BUFx4 that the round had
put beside ``u_record/drop_pending`` because the register lay more than 40 um
from its clock leaf's buffer; it takes 33.6 ps at BC, and the repair had
judged its new net with no wire. The port buffers' input nets were likewise
new and without parasitics.

Trial E: new and changed nets estimated as placed
-------------------------------------------------

In the repair step the extraction stays the source for every net as routed,
and the nets that the repair makes or changes are estimated as placed
(``est::set_parasitics_src placement``; the nets on the round's own port and
clock buffers are estimated by ``est::estimate_parasitic_net`` before
``repair_design``). Commit 3c972af, slew margin 10% as before, on trial D's
routed top (the same ``6_final``), 8 threads, beside other runs:

::

  Before the ECO: setup 46.7 ps at WC, hold -13.0 ps at BC, 22 slew and 0 capacitance violations
  Round 1: 34 nets on the round's own buffers estimated as placed.
  Round 1, after repair_design: setup -28.4 ps at WC, hold -13.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 15.3 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 380 new or resized cells, 714 nets to reroute.
  Round 1: the wires of 14549 nets taken off; every net is routed from its guides.
  Round 1, extracted: setup 31.2 ps at WC, hold 9.0 ps at BC, 1 slew and 0 capacitance violations

With the port buffers' input nets estimated, repair_design now sees the
setup they cost (-28.4 ps) and repair_timing mends it. The router went
7,239, 973, 675 and 18 violations after its first four passes and 0 at its
end, with no stop, in 55 minutes. The worst paths after the round: setup
+31.2 ps from ``res_ready`` to ``u_regs/no_trig_count[13]``, hold +9.0 ps
from ``timebase[14]`` to ``u_stamps/timebase_q[14]``; the scan hop into
``u_record/drop_pending`` no longer binds.

The one slew miss is ``u_fit/lb2_offer_flags[2]`` at 329.3 ps, on a net
that the round had not touched: in ``6_final`` it read 262.9 ps, under the
repair's target of 288 ps, with the same wire (the same DEF route on M5 and
M6, 1,853 ohm); its capacitance rose from 32.5 to 40.2 fF by the wires
that the round laid beside it. Over the 1,475 input pins above 150 ps on
nets present before and after the round, the slew after the round was at
most 1.36 times that before (median 1.00, 99th percentile 1.11), read in
``sta`` from both databases' netlists and parasitics at WC. The ECO's slew
margin is therefore 30% from commit b97e703 (224 ps, which 1.36 times
leaves at 305 ps); 270 pins of ``6_final`` lie above 224 ps, against 44
above 288.

On trial E's round-1 result (``7_eco.*`` as the make target writes it with
one round):

- ``signoff run --only parasitics,slack,clocks,electrical`` (own ``--out``):
  slack PASS (30 of 30; setup +20.8 ps, hold +9.1 ps), clocks PASS (16 of
  16), parasitics PASS; electrical FAIL on that one pin in func and shift
  at SS (0.3293 ns, at most 0.32). That is no sign-off: the other checks
  did not run.
- ``make flat-timing`` with that run's netlist and parasitics for the top
  and the partitions' sign-off runs of the views run: PASS in both modes at
  SS and FF; setup +8.1 ps at SS in func (+179.1 in shift), hold +6.7 ps at
  FF (+23.9 at SS), 376 s.

Trial F: slew margin 30%
------------------------

Commit b97e703 (trial E's repair step with the slew margin at 30%), on the
same ``6_final``:

::

  Round 1, after repair_design: setup -23.4 ps at WC, hold -13.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 12.5 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 514 new or resized cells, 911 nets to reroute.
  Round 1: the wires of 14485 nets taken off; every net is routed from its guides.
  Round 1, extracted: setup 28.5 ps at WC, hold 2.2 ps at BC, 1 slew and 0 capacitance violations

The router went 7,720, 951, 637 and 14 violations after its first four
passes and 0 at its end, in 52 minutes. The worst hold path is now a pixel
port, ``pix3_data[37]`` into ``u_lane3`` (+2.2 ps). The one slew miss moved
to ``u_lane2/ring_in_data[2]`` (345.6 ps), again on a net that the round had
not touched: 221.5 ps in ``6_final``, just under the new target of 224 ps.
Over the 1,321 pins above 150 ps on nets present before and after, the
ratio was at most 1.56 (median 1.00, 99th percentile 1.17); the next
largest were 1.28 and 1.26, on the fit engine's ``lb1_offer_`` pins. Round 2
(59 cells, hold buffers to the 10 ps margin and the slew pin) was stopped in
its routing once the cause was clear.

Every net over the limit after a round in trials C to F was driven by a
partition's output (the lanes' offer buses and ring data into the fit
engine and lane 2, and the lanes' scan outputs), whose port buffer in the
partition is a BUFx2 that the top cannot resize. Such a net's slew follows
its capacitance, and with a weak driver the capacitance to the wires beside
it, which a round's new routing changes, decides whether it stays under the
limit.

Trial G: a buffer beside each weakly driven partition output
------------------------------------------------------------

In round 1 a net from a partition's output whose slowest load reads over
320/1.56 = 205 ps gets a BUFx4 beside the partition's pin, so that the
partition's BUFx2 drives only the stub to it (commit bd34966, on the same
``6_final``, slew margin 30%):

::

  Before the ECO: setup 46.7 ps at WC, hold -13.0 ps at BC, 22 slew and 0 capacitance violations
  5 output ports, 116 partition outputs and 12 clock pins got buffers of their own.
  Round 1: 266 nets on the round's own buffers estimated as placed.
  Round 1, after repair_design: setup -23.4 ps at WC, hold -13.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 12.5 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 492 new or resized cells, 924 nets to reroute.
  Round 1: the wires of 14485 nets taken off; every net is routed from its guides.
  Round 1, extracted: setup 30.2 ps at WC, hold 2.0 ps at BC, 0 slew and 0 capacitance violations
  Round 2: nothing left to repair.

The legalizer moved the new cells by 18.4 um at most. The router went
7,196, 952, 582 and 18 violations after its first four passes and 0 at its
end, in 62 minutes beside the clean run's top. Round 1 is the ECO's result:
round 2's repair step found nothing to repair and ended the ECO. The worst
paths: setup +30.2 ps from ``res_ready`` to ``u_regs/no_trig_count[13]``,
hold +2.0 ps from ``pix3_data[37]`` into ``u_lane3``.

On trial G's result (``7_eco.*`` as ``make top-eco`` writes it):

- ``signoff run signoff/lsp_top.toml`` with its own ``--out``, without
  ``--record``, beside the partitions' sign-off runs of the views run:
  ``SIGNOFF FAIL lsp_top (not signed off): 28 passed; failed: levels,
  record``. Every check of the layout, timing, function and decks passed:
  slack (30 of 30; setup +19.5 ps, hold +7.9 ps), electrical (13 of 13),
  clocks, routing, lvs, drc (2,749 s), ir, power and the rest. ``levels``
  failed because the lane's sign-off run beside it had judged another copy
  of the lane's GDS (SHA-256 d26f3658 against e399d53c, the same layout
  streamed again in another build folder), and with that the top's power
  counted no lane (31.6 mW against the release run's 149.9), which
  ``record`` then failed with the cell area (2,343.3 um2 against 2,285.8,
  the round's 492 cells). Both come from the trial's build folder, not from
  the layout; the clean run below judges each partition's own GDS.
- ``make flat-timing`` with that run's netlist and parasitics for the top
  and the views run's partition runs: PASS in both modes at SS and FF;
  setup +8.1 ps at SS in func (+167.4 in shift), hold +6.5 ps at FF
  (+23.6 at SS), 431 s.
- ``make handoff`` ran on trial E's result (31 files, PASS in 1,102 s), not
  on trial G's.

The top's global route, tree and routing are deterministic at a fixed
thread count: the clean run's ``4_cts.odb`` at bd34966 equals trial D's
byte for byte, and its ``6_final.v`` and ``6_final.spef`` equal trial D's
but for the SPEF's date line.

The ECO run's top (``runs/eco-run.rst``) came out of its ECO with trial G's
netlist and parasitics byte for byte, and its ``make signoff`` gave SIGNOFF
PASS at the top with the lanes' and the fit engine's own GDS beside it
(power 149.9 mW with the lanes, ``levels`` passing, its figures written to
``runs/signoff.csv``), and flat timing passed with the same figures as
here.

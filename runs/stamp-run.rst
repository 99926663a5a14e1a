The stamp run
=============

The top looked up a record's stamp entry by the line's 8-bit sequence
number alone, when the fit result arrived. A lane can open a line in every
cycle, so 256 more lines can open before the lookup, and a newer line with
the same number was matched. The errors case now ends with rounds that show
it: full lines on all four lanes closing together, then a one-beat line on
lane 3 in every cycle. On the RTL before commit efcbe5e the case fails on
lane 3's records::

   FAIL clk cycle 22798: wrong record: got spot 3 seq 6 beat0 6177d6bca58c9e2d ... expected beat0 0000000000000000
   FAIL clk cycle 24050: wrong record: got spot 3 seq 7 beat0 6177d6bca58cacd9 beat1 03072e2c00b66880 ... expected ... beat1 43072e2c00b66880
   FAIL clk cycle 30300: extra record: spot 3 seq 119 beat0 6177d6bca58cf665 ...

The first two are full lines that took the stamp of the one-beat line opened
256 lines later, once with ``no_trigger`` set and once with it clear. The
third is the one-beat line that the lane kept, which took the stamp of the
line opened 256 after it. The only place where the RTL names a line by its
sequence number after that many opens is the stamp FIFO; the lanes and the
fit engine carry the number as data.

The fix stays in the top. A lane offers the first line that closes after
its previous offer, so when fewer than 128 lines have opened since that
offer, the offered line's number is unique among the spot's four entries,
and from 128 on its entry is long overwritten. Each entry is bound to its
line at the offer and tagged with the offer's count. Results come in offer
order, so a lookup takes the entry bound to the oldest unanswered offer. On
the new RTL every bench run passes, the errors case included.

A random probe outside the repository drove the RTL with traffic from the
reference model on all four lanes: complete, lost, short, long and slow
lines, runs of up to 300 one-beat lines, beats without ``sol``, triggers
from every cycle to none for 3,000 cycles, 154 core resets, ``res_ready``
held low until the output FIFO dropped records, ``WIN_LEN`` from 64 to
0xFFFF, and the errors case's rounds on lane 3. All 495 cases (10,244,817
cycles, 68,956 records) passed, and a second reader of every record that
left the top found none with another line's stamp and none with stamp 0
where the model keeps the line's entry. The RTL before efcbe5e failed 9 of
55 of those cases. The probe could not predict which lines lanes 0 to 2
drop in such runs, so most of its records were optional, and no held line
met 128 opens since the previous offer.

The shift constraints gave both reset ports a false hold path and a 5 ns
bound, on the grounds that they pass two-flop synchronizers. With
``test_mode`` high in shift they bypass them. The ports now have the 2 ns of
every other port, and only their paths into scan flip-flops' D pins are
false, since scan_en holds every scan mux on SI. ``make scan-sim`` toggles
both reset ports at random while it shifts. On the lane's routed netlist
its three chains shift clean with the toggling resets; with the ``SE`` pin
of the lane's reset register tied low, chain 1 fails (13 errors in 38 bits,
``scan_lane_chains_failing 1``).

The run
-------

Every level was rebuilt on an empty cache folder as ``build/`` on a new
machine (15 cores, 47 GB). The partitions' flows and sign-offs ran as ``make
-j2 signoff-lsp_lane signoff-lsp_fit`` from commit cc33070 on, whose
partition inputs are those of every later commit. The top followed with
``make top-eco`` on 12 threads, its sign-off with ``--record`` and the own
checks.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - ``lsp_lane`` to GDS and views
     - 04:29
     - views in one session a corner
   * - ``signoff run --record``, ``lsp_lane``
     - 04:40
     - SIGNOFF PASS, 28 passed; setup +32.4 ps (SS), hold +14.1 ps (FF),
       17,698 synthesized cells, 29.6 mW; the rows written to
       ``runs/signoff.csv`` equal the committed ones
   * - ``lsp_fit`` to GDS and its setup ECO
     - 05:46
     - GDS 04:55, the ECO from 04:55
   * - ``signoff run --record``, ``lsp_fit``
     - 06:00
     - SIGNOFF PASS, 29 passed (``lock`` included); setup +8.1 ps (SS), hold
       +6.7 ps (FF), 47,874 synthesized cells, 29.8 mW; the rows written to
       ``runs/signoff.csv`` equal the committed ones
   * - ``lsp_top`` global route
     - 06:12
     - no overflow on any layer (M2 25.93%, M4 27.84% used, against 25.00%
       and 27.30% in the ECO run); 15,539 nets; setup met with the flow's
       10 ps margin after repair, 3,340 hold buffers after the tree (2,843
       in the ECO run)
   * - ``lsp_top`` detailed route
     - 06:41
     - 30 minutes on 12 threads; 6,500, 870, 719 violations in the first
       passes and 1 at the end, a metal spacing violation on M5 between
       lane 1's abstract and ``req_addr[13]`` at the lane's north edge
   * - ``route_fix.tcl``, first form
     - 06:41
     - stopped on FLW-0981: it took only shorts
   * - ``route_fix.tcl``, spacing as shorts
     - 07:16
     - the 2 um obstruction around the marker covered about 30 of lane 1's
       read-data pins (0.1 um apart); the reroute had 448 violations and
       stopped on DRT-1231 (``u_record/g_entry[3].stamp[36]$_DFF_P_/SI``
       without an access point)
   * - ``route_fix.tcl``, spacing left to the ECO
     - 07:22
     - FLW-0979 names the marker; 0 shorts; final stage and GDS
   * - top ECO, round 1 repair
     - 07:28
     - before the ECO setup -45.2 ps at WC (the record unit's stamp entries,
       ``u_record/g_entry[0].stamp[42]``), hold -7.9 ps at BC, 18 slew
       violations; 4 output ports, 110 partition outputs and 68 clock pins
       buffered; 606 new or resized cells, 1,182 nets to reroute; estimated
       setup +10.3 ps and hold +10.0 ps
   * - top ECO, round 1 route and extraction
     - 08:06
     - every net routed again from its guides: 8,839, 1,083, 769, 41, 2, 1,
       1 and 0 violations, so the spacing marker at lane 1's edge is gone;
       extracted setup -23.3 ps at WC (``u_regs/no_trig_count[14]`` and the
       record unit's stamp entries), hold -0.9 ps at BC, no slew or
       capacitance miss
   * - top ECO, round 2 repair
     - 08:09
     - 161 new or resized cells, 324 nets to reroute; estimated setup
       +11.8 ps and hold +10.0 ps
   * - stopped in round 3's routing
     - 09:29
     - the run's stop at its landing time; round 2's extraction had given
       setup -1.4 ps at WC and hold +8.5 ps at BC, and round 3's repair
       31 new or resized cells (estimated +12.5 / +10.0 ps)
   * - ``make top-eco`` again, from round 1
     - 11:55
     - the ECO stage restarts as a whole; on 12 threads it repeated the
       first attempt's figures at every step (round 1 -23.3 / -0.9 ps,
       round 2 -1.4 / +8.5 ps extracted); round 3 routed with 0
       violations and extracted setup +12.3 ps at WC, hold +9.0 ps at BC,
       no slew or capacitance miss; the three rounds took 2 h 2 min
   * - lane sign-off with the unmasked register bits
     - 11:29
     - ``signoff run --record`` on 3 cores beside the ECO: SIGNOFF PASS,
       28 passed, +32.4 / +14.1 ps; its rows equal the committed ones
   * - own checks on the new top
     - 12:05
     - ``make flow-check-final`` passes (SLVT 0.38%, 2.81%, 0.75%);
       ``make scan-sim``: 16 chains of the chip, 19,362 flip-flops, none
       failing, longest 1,309, with both reset ports toggling while they
       shift; ``make xcheck-sim``: no unknown output or partition control;
       ``make read-latency``: 5 cycles at every lane
   * - ``signoff run --record``, ``lsp_top``, first
     - 12:32
     - SIGNOFF FAIL, 28 passed: ``exceptions`` found no reason beside the
       new false path of the reset ports in shift
       (``constraints/lsp_top.shift.sdc``, line 75), whose comment was a
       paragraph above the loop that builds its pin list; setup +26.3 ps
       (SS), hold +0.0 ps (FF)
   * - ``make flat-timing``
     - 12:39
     - FAIL: hold -1.4 ps at FF in func and in shift, ``pix3_data[30]``
       into ``u_lane3/u_framing/pix_data_q[30]``; the next four are
       -0.9 to -0.7 ps on lane 3's pixel ports; setup +8.1 ps (SS, func,
       inside the fit engine)
   * - ``make ir-sum``
     - 12:39
     - PASS: summed drop at most 1.289% (VDD) and 1.138% (VSS)
   * - ``signoff run --record``, ``lsp_top``, second
     - 14:57
     - with the false path's reason beside it: SIGNOFF PASS, 29 passed;
       setup +26.3 ps (SS), hold +0.025 ps (FF), both modes, extracted,
       partitions as their Liberty views; bench, gatesim, coverage (98.5% /
       97.6%), mutants (28 of 30, 19 of 20), lvs, drc (219 of 1,095
       windows) and levels pass; 8,438 synthesized cells, 7,822 logic
       cells, 150.3 mW; ``make block-picture`` from its databases
   * - fit engine sign-off with the unmasked register bits
     - 15:14
     - ``signoff run --record`` on 8 cores: SIGNOFF PASS, 29 passed,
       +8.1 / +6.7 ps; its rows equal the committed ones
   * - ``make top-eco`` from round 1, constraints read after the
       parasitics (commits 71d12c4, 164d54c), round 1 repair
     - 16:48
     - the port budgets refer to
       ``u_stamps/g_spot[0].u_fifo/g_slot[3].stamp[29]``; before the ECO
       setup -45.2 ps at WC, hold -7.7 ps at BC; 4 output ports, 110
       partition outputs and 68 clock pins buffered; 606 new or resized
       cells, 1,182 nets to reroute; estimated +10.2 / +10.0 ps
   * - round 1 route and extraction
     - 17:22
     - 8,745, 1,156, 717, 8, 2, 2 and 0 violations; extracted setup
       -12.1 ps at WC, hold +1.2 ps at BC
   * - round 2 repair, route and extraction
     - 17:56
     - 203 new or resized cells, 404 nets; 8,690 violations in the first
       pass and 0 at the end; extracted setup +1.3 ps at WC
       (``u_record/lookup_spot[0]`` into ``u_record/g_entry[0].stamp[22]``),
       hold +7.4 ps at BC (``pix0_data[19]`` into ``u_lane0``), no slew or
       capacitance miss
   * - round 3 repair
     - 17:56
     - nothing left to repair; round 2's result is the ECO's; 1 h 09 min
       for the ECO on 12 threads
   * - own checks on the new top
     - 18:07
     - ``make flow-check-final`` passes (SLVT 0.38%, 2.81%, 0.72%);
       ``make scan-sim``: 16 chains, 19,362 flip-flops, none failing,
       longest 1,309; ``make xcheck-sim`` and ``make read-latency``
       (5 cycles at every lane) pass
   * - ``signoff run --record``, ``lsp_top``, third
     - 18:29
     - SIGNOFF PASS, 29 passed; setup +1.3 ps (SS), hold +7.4 ps (FF),
       both modes, on the same two paths as the ECO's extraction; 8,438
       synthesized cells, 7,822 logic cells, 150.3 mW; coverage, mutants,
       lvs and drc (219 of 1,095 windows) as in the second run
   * - ``make flat-timing``
     - 18:35
     - PASS: setup +1.3 ps (SS, func, the same path), +143.8 ps in shift;
       hold +6.0 ps at FF in both modes (``pix0_data[19]`` into
       ``u_lane0/u_framing/pix_data_q[19]``), lane 3's pixel ports at
       +7.1 ps and more (``runs/stamp-flat-timing.rst``)
   * - ``make ir-sum``
     - 18:35
     - PASS: summed drop at most 1.289% (VDD) and 1.138% (VSS)
   * - ``make handoff``
     - 18:54
     - PASS, 31 files in ``build/handoff/MANIFEST.txt`` in 742 s; the top's
       timing models read worst setup +1.3 ps (slow) and hold +7.5 ps (fast)
   * - ``signoff run --release``, ``lsp_top``, with its own ``--out``
     - 19:15
     - SIGNOFF PASS, 30 passed, its ``record`` check matching
       ``runs/signoff.csv``; no release was made from it (release 1.1 stays
       the ECO run's)
   * - ``make top-eco`` again at 26302ed (a comment changed in
       ``eco_top_common.tcl``)
     - 20:36
     - the same figures at every step (round 1 -12.1 / +1.2 ps, round 2
       +1.3 / +7.4 ps, round 3 nothing to repair); ``7_eco.v`` and
       ``7_eco.def`` byte for byte equal to the first result's; the SPEF's
       hash differs, and its ``*DATE`` line changes with each write (the
       first SPEF was not kept, so the rest was not compared)

Where it stands
---------------

The partitions are signed off on this machine with figures equal to the
committed ones. The new top routes globally with no overflow and in detail
with one marker, which the ECO's full reroute clears. Its timing is what
changed: the paths from the fit result through the stamp FIFOs into the
record unit's entries (and the no-trigger counter behind the output
register) were at +10 ps at global route, came out at -45.2 ps after
detailed routing and at -23.3 ps after the first ECO round, where the ECO
run's top had +46.7 ps and +30.2 ps (the first ECO; the figures of the
ECO that the top now has are in the last rows of the table).

Where the cells sit was read from the routed top before the ECO (``6_final.odb``, worst path at WC with its parasitics, in a
one-thread OpenROAD session outside the flow). The worst path, -45.2 ps,
starts at the record unit's ``lookup_spot[0]`` at x 269 um, beside the
fit engine's west edge (x 285 um) that delivers the results. An
``INVx1_ASAP7_75t_SL`` with 11 loads drives it at a 147 ps slew into the
spot select at x 230 to 245 um, then through spot 0's FIFO at x 110 to
136 um and back to the entry register ``u_record/g_entry[0].stamp[22]`` at
x 185 um: about 235 um of wire across the band and back within one
cycle. The FIFOs sit over lanes 0 and 1 (mean x 131, 158, 187 and 192 um
for spots 0 to 3), so the offers from lanes 2 and 3 do not pull them
east. The distance is between the lookup register at
the east end of the record unit and spot 0's FIFO at its west end.

The port budgets at the top refer to the register nearest the mean clock
arrival, which ``at_mean_arrival`` chooses as the constraints are read. The
ECO's steps used to read them ahead of the parasitics, so the choice was
made on the pins' capacitance alone: ``u_stamps/trig_seen[2]``, at
298.7 ps at BC once extracted, where sign-off, reading them after the
parasitics, chooses ``u_record/g_entry[7].word[63]`` at 273.5 ps. The ECO
therefore read hold at the pixel ports 25 ps better than sign-off did: on
the first ECO's result, ``pix3_data[30]`` into ``u_lane3`` had +25.3 ps in
the ECO's own session and +0.0 ps in sign-off, with the same lane view
and capture clock, and was never repaired. Flat timing, which times the lane
as its routed netlist, read 1.4 ps less again (-1.4 ps). Read after the
parasitics in each repair step and after each extraction, the ECO chooses
on the extracted clock tree as sign-off does (a register nearest the mean
at both of its corners, where sign-off chooses one a corner:
``u_record/g_entry[1].stamp[24]`` in the ECO's last extraction,
``g_entry[3].stamp[24]`` at SS and ``g_entry[6].stamp[31]`` at FF in
sign-off), and its figures equal sign-off's: round 2's
extraction and the top's sign-off both have setup +1.3 ps and hold
+7.4 ps, and flat timing +1.3 ps and +6.0 ps.

The new ECO ended after two rounds, since it repairs while a slack is
negative and round 2's extraction left none; its thinnest setup is the
stamp path above at +1.3 ps. The first ECO's third round ended at +12.3 ps
(+26.3 ps in sign-off) on the same path, after a second round at -1.4 ps.

The flow's own steps before the ECO (the top's repair after the tree and
the stock stages) read the constraints ahead of the parasitics as well, so
their port budgets refer to a register chosen on the pins' capacitance;
only the ECO and sign-off choose on the extracted clock tree.

Register bits that no table lists
---------------------------------

The interface has every register bit that no table lists read as zero, and
the bench used to mask them: bits 15 to 3 of a read's status beat and of
``NODE_INFO``, bits 15 to 2 of ``NODE_STATUS``. The reference model now
expects them as zero (``model/lsp_ring.py``), and ``make cases`` wrote the
ring expectations of the ten cases that read those registers again; nothing
else in the cases changed. On the RTL all ten pass (Verilator, outside the
sign-off command). Three copies of the RTL, each with one such bit set in
``lsp_ring_node.sv``, pass the ring case with the old expectations and fail
it with the new ones:

.. list-table::
   :header-rows: 1

   * - bit set
     - first miss with the new expectations
   * - status beat, bit 3
     - ring cycle 388: ``ring_out_data 0008, expected 0000 under mask ffff``
   * - ``NODE_INFO``, bit 15
     - ring cycle 791: ``ring_out_data 8000, expected 0000 under mask ffff``
   * - ``NODE_STATUS``, bit 2
     - ring cycle 854: ``ring_out_data 0004, expected 0000 under mask ffff``

With the new expectations the sign-offs of ``lsp_lane`` (11:29), ``lsp_top``
(14:57) and ``lsp_fit`` (15:14) in the table above passed, bench and gatesim
included.

Short lines that are dropped
----------------------------

The RTL counts a short line in ``SHORT_COUNT`` also when the lane drops it,
and the reference model did not, so the cases masked the low bits of
``SHORT_COUNT`` wherever such a line might have come before a read. The
interface now says that every line closed short is counted, the model counts
it so (commit b8b520f), and ``make cases`` wrote new ring expectations for
the centroid case (eight reads, mask ``fff0`` to ``ffff``, value ``0008``)
and the errors case (one read). Nothing else in the cases changed.

The three levels were then signed off again on the same databases, each with
``--record``, and every row of ``runs/signoff.csv`` came out unchanged:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - wall time
   * - ``lsp_lane`` (``-j 4``)
     - SIGNOFF PASS, 28 passed, bench 16 of 16 and gatesim 24 of 24
     - 13 min 16 s
   * - ``lsp_fit`` (``-j 4``)
     - SIGNOFF PASS, 29 passed
     - 21 min 56 s
   * - ``lsp_top`` (``-j 10``)
     - SIGNOFF PASS, 29 passed, setup +1.3 ps and hold +7.4 ps as before
     - 21 min 48 s

The lane and fit runs shared the machine with the two drc draws below.

Further drc draws
-----------------

``signoff run signoff/LEVEL.toml --only drc`` with ``--seed 2`` and with
``--seed 3`` (each ``-j 3`` and its own ``--out``) ran the kit's deck on two
more draws of windows at every level: 219 of the top's 1,095 (57 and 59
minutes, beside the partitions' sign-offs), and the partitions' sampled
windows (lane 5 minutes, fit engine 8 minutes a draw). All six passed, with
no marker beyond the rules that stock blocks break, so three draws have
passed at each level on the stamp run's layouts. No run covered every window.

The ECO run
===========

``make signoff`` on an emptied ``build/`` (a new cache folder) in a clean
clone, 15 cores, the flow's thread counts as committed (lane 4, fit engine
and top 8). It began as ``make -j3 top-final`` at commit 061b82c at 06:23
UTC, was stopped at 08:13 in the fit engine's setup ECO and started again
as ``make signoff`` at commit b97e703, with the stages already done kept by
their keys (the fit engine's ECO ran again from its start). Commit bd34966,
which changes only the top's ECO repair step, came into the clone at 10:06,
before the top's ECO started. The ECO trials of ``runs/eco-routing.rst``
ran beside it until 11:00. The run was stopped once, at 12:10 in the top's
sign-off, and ``make signoff`` was started again on the same build at
12:24, which kept every flow stage by its key and ran the sign-offs, the
own checks, flat timing and the summed drop.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - ``lsp_lane`` to GDS and views
     - 07:10
     - routed; views in one session a corner
   * - ``signoff run --record``, ``lsp_lane``
     - 08:29
     - SIGNOFF PASS, 28 passed; setup +32.4 ps, hold +14.1 ps, 17,698
       synthesized cells, 29.6 mW; the figures written to ``runs/signoff.csv``
       equal the views run's
   * - ``lsp_fit`` to GDS, setup ECO and views
     - 09:43
     - ECO from 08:13 to 09:20
   * - ``signoff run --record``, ``lsp_fit``
     - 09:52
     - SIGNOFF PASS, 29 passed; setup +8.1 ps, hold +6.7 ps, 47,874
       synthesized cells, 29.8 mW; the same figures as the views run's
   * - ``lsp_top`` synthesis to routed ``6_final``
     - 10:52
     - global route 09:55 with no overflow on any layer (M2 25.0%, M4
       27.3% used), detailed route 10:49 with 0 violations;
       ``4_cts.odb`` equals trial D's byte for byte, ``6_final.v`` and
       ``6_final.spef`` equal trial D's but for the SPEF's date line
   * - top ECO, round 1 repair
     - 10:53
     - the same figures as trial G: 116 partition outputs buffered, 492 new
       or resized cells, estimated setup +12.5 ps and hold +10.0 ps
   * - top ECO, round 1 route and extraction
     - 11:59
     - router 7,196, 952, 582, 18, 3, 3 and 0 violations, as trial G's;
       extracted setup +30.2 ps at WC, hold +2.0 ps at BC, no slew or
       capacitance miss; ``7_eco_r1.v`` equals trial G's byte for byte and
       ``7_eco_r1.spef`` equals it but for the date line
   * - top ECO, round 2 repair (ends the ECO when nothing is left)
     - 12:03
     - nothing left to repair: round 1 is the ECO's result
   * - stopped at 12:10 in the top's sign-off, to be started again
     - 12:10
     - 22 checks of the top had passed (slack with hold +7.9 ps at FF,
       electrical, clocks, power, ir); no sign-off of the top, no own check
       and no flat timing had reported
   * - ``make signoff`` again on the same build, at commit 414e5da (commits
       since bd34966 change records and documents only); every flow stage,
       the top's ECO included, kept by its key
     - 12:24 (start)
     - ``synth`` to ``eco`` of every level: ``inputs unchanged``
   * - ``signoff run --record``, ``lsp_lane``
     - 12:38
     - SIGNOFF PASS, 28 passed; setup +32.4 ps, hold +14.1 ps, 29.6 mW;
       the same figures as before the stop
   * - ``signoff run --record``, ``lsp_fit``
     - 12:42
     - SIGNOFF PASS, 29 passed; setup +8.1 ps, hold +6.7 ps, 29.8 mW;
       the same figures as before the stop
   * - own checks: floorplan, scan and SLVT (``flow-check-final``), scan
       shift, four-state reset, read latency
     - 12:31 to 12:45
     - every one passed: 16 chains, none failing (scan shift 333 s); no
       control output unknown; read latency 5 cycles in every lane
   * - ``signoff run --record``, ``lsp_top``
     - 13:20
     - SIGNOFF PASS, 29 passed; setup +19.5 ps at SS, hold +7.9 ps at FF,
       149.9 mW with the four lanes and the fit engine, static drop 1.07%
       on VDD and 0.93% on VSS, lvs and drc (2268 s) passed
   * - flat timing (``make flat-timing``)
     - 13:27
     - PASS in func and shift at SS and FF: setup +8.1 ps (func, SS,
       inside the fit engine), shift +167.4 ps, hold +6.5 ps (FF,
       ``pix3_data[37]`` into ``u_lane3``), 393 s (``runs/flat-timing.rst``)
   * - summed static drop (``make ir-sum``)
     - 13:27
     - PASS: at most 1.29% on VDD (``u_lane0``) and 1.14% on VSS
       (``u_lane2``) (``runs/ir.rst``)

``make signoff`` ended with ``make signoff: every level and own check
passed``. ``make handoff`` then ran on the same build (13:27 to 13:42): PASS,
31 files in ``build/handoff/MANIFEST.txt`` in 902 s; the top's timing
models were written one session a corner, as listed::

   handoff: worst slack of lsp_top_slow, setup 29.9 ps and hold 23.6 ps
   handoff: worst slack of lsp_top_typical, setup 166.2 ps and hold 15.5 ps
   handoff: worst slack of lsp_top_fast, setup 240.0 ps and hold 6.6 ps
   handoff: 31 files in build/handoff/MANIFEST.txt
   handoff: PASS in 902 s

These slacks are the model-writing sessions' own, with the SDC's driving
cells left out (305 ``set_driving_cell`` lines) as the views need, so they
differ from sign-off's.

The figures of ``runs/signoff.csv`` are written by these three
sign-off runs with ``--record``; the top's rows changed from the release
run's (setup +7.3 to +19.5 ps, hold +9.0 to +7.9 ps, cell area 2285.8 to
2343.3 um2; the release run's ECO and this one repaired different nets,
and this one adds 116 BUFx4 beside partition outputs), and the
partitions' rows are unchanged.

``signoff run --release`` then ran at each level on the same databases,
each with its own ``--out`` (the lane and the top from 13:34, the fit
engine from 13:42, beside ``make handoff`` and the CI trial):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - ended (UTC)
   * - ``lsp_lane``
     - SIGNOFF PASS, 29 passed; ``record`` 16 of 16 against ``runs/signoff.csv``
     - 13:47
   * - ``lsp_fit``
     - SIGNOFF PASS, 30 passed; ``record`` 16 of 16
     - 14:06
   * - ``lsp_top``
     - SIGNOFF PASS, 30 passed; ``record`` 16 of 16
     - 14:15

Sign-off's drc check runs the kit's deck on a draw of windows (lane 37 of
182, fit engine 42 of 208, top 219 of 1,095). Two further draws ran on the
same GDS with ``signoff run --only drc --seed 2`` and ``--seed 3``, each
with its own ``--out``, from 14:08 (partitions) and 14:24 (top) to 15:00:
every one passed (lane 616 and 656 s, fit engine 998 and 954 s, top 2,135
and 2,182 s). Their unjudged markers in the rules that stock blocks break
differ from draw to draw (top 183,050 and 184,594 against 185,423), so the
windows differ; how many windows the three draws cover together was not
counted.

The top's sign-off, as printed by the run (notes shortened to those on
the judged items)::

   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 64 s
   PASS  slack        30 of 30 items passed, 65 s
           note: timed by the project's Liberty views as given, not flat: lsp_lane, lsp_fit
   PASS  crossings    6 of 6 items passed, 68 s
   PASS  corners      11 of 11 items passed, 70 s
   PASS  clocks       16 of 16 items passed, 244 s
   PASS  bench        16 of 16 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 273 s
   PASS  constrained  19 of 19 items passed, 277 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 279 s
   PASS  sdc          21 of 21 items passed, 280 s
   PASS  macros       11 of 11 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  rtl          7 of 7 items passed, 335 s
           note: not a full proof: 4 of 9501 compare points rest on 20000 random cycles (u_ring_root.acc_op[1], u_ring_root.acc_space[0], u_ring_root.acc_space[1] and 1 more)
   PASS  ir           2 of 2 items passed, 378 s
           note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 780 s
           note: survivor 10 (all): rtl/lsp_fit_scheduler.sv:211: bit 3 of the value after 'left <= 7'd0;' inverted, in the logic of u_fit.u_scheduler.left (Yosys's $mux, pin Y, bit 3 of 7)
           note: survivor 20 (all): rtl/lsp_sram_256x128.sv:11: u_lane1.u_calib.u_gain.enable stuck at 1 at pin ce_in of u_lane1.u_calib.u_gain.u_ram
           note: survivor 104 (control): rtl/lsp_ring_node.sv:228: 'next_index == 4'(i + 1)' stuck at 1, in the logic of u_lane1.u_node.wdata
   PASS  routing      6 of 6 items passed, 811 s
   PASS  lvs          7 of 7 items passed, 1095 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 2268 s
           note: the deck ran on 219 of the die's 1095 windows; --seed draws others
           note: 185423 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the three mutant survivors, the gain SRAM's enable held at 1 is one
that no port can show (``runs/mutants.rst``). Survivor 10 makes the reset
value of the scheduler's pair count ``left`` 8 instead of 0; ``left`` is
loaded at the start of every window before an issue reads it, and ``make
mutant-proof-10`` later proved that no output of the scheduler changes
(``runs/mutants.rst``, Proofs of survivors). Survivor 104 holds the beat
compare of the ring node's write-data load at 1 for bank 7
(``acc_wdata[127:112]``, named by the draw's mutated netlist, from a
mutants-only run at the same sources), the survivor that
``runs/mutants.rst`` lists as one that no port can show; ``make
mutant-proof-104`` later proved it invisible at the node's outputs
whenever a table write is presented, under the specified clocks and reset
lengths. No test was added for either.

The drc check judged 219 of the top's 1,095 windows, which signoff draws;
two further draws passed as well (above), and no run covered every window.
The rtl check rests four of
its 9,501 compare points, all in the ring root's accumulator, on 20,000
random cycles rather than a proof; it passes on them.

The top's routed result is the layout that trial G's sign-off run and flat
timing judged (``runs/eco-routing.rst``): the same netlist and parasitics,
and the same slack and flat timing figures (trial G's drop counted no lane,
since its lane run judged another stream of the lane's GDS). The pictures in
``runs/pictures`` (``make pictures``, ``make block-picture``) are drawn
from this run's databases; the block picture equals trial G's byte for
byte.

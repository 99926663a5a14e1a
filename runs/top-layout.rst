Top layout and the fit engine's setup ECO
=========================================

The first full pass left the top unrouted: its global route overflowed by
7,714 gcells of M6 above lane 2, and its clock tree left its registers about
200 ps apart (``runs/first-full-pass.rst``). This pass moved the top's logic,
replaced the top's clock tree around the partitions by a trunk of our own,
routed the top, and closed the fit engine's setup miss by an ECO on its routed
database. Figures come from the flow's logs under ``build/flow/LEVEL/logs``
unless a line names a sign-off run.

Floorplan of the top's logic
----------------------------

Every lane has its read port at its east end (x 90 to 111 um in the lane), so
lane 3's bus crosses the whole band above lane 2, and lane 2's bus its west
part: about 360 wires. The top's logic (7,785 cells, 1,605 um2 after repair)
sat in the same band at 60% density, where its own wiring took M2 and M4. The
band above lane 0 carries no bus and the band above lane 1 only lane 0's.

The floorplan now draws a fence over the band above lanes 0 and 1 and the
channel east of lane 1 (1.08 to 283.2 um), and every cell of the top joins it
after scan replacement. The time base, trigger and result pins moved above the
fence. The fence holds through global placement only: the detailed placer
keeps every cell that is not in a fence out of it, and the buffers of repair
and the tree join no group, so it is released once the chains are stitched.
Timing-driven global placement is off at the top, since its buffers were left
heaped about the core's middle, 450 um from the east-edge ports they drive.

.. list-table::
   :header-rows: 1

   * - global route
     - logic above lane 2
     - logic fenced above lanes 0 and 1
   * - overflow, gcells
     - 7,714 (M6 7,547)
     - 0
   * - usage
     - 9.9%
     - 7.6%
   * - run time
     - 16 min 14 s, then EST-0005
     - 4 min 18 s with repair

The picture of the placed top is ``build/flow/lsp_top/reports/place.png``
(the logic between x 120 and 283 um, the bus buffers above lanes 2 and 3).

Clock tree
----------

With the partitions' clock pins on the tree, the builder put the 27 clock
gates on the partitions' branch, balanced that branch against the views'
insertion delays (about 206 ps in a lane, 299 ps in the fit engine) and put
15 delay buffers ahead of the registers. The top's registers came at about
690 ps at SS, with the 5% derate on every path's unshared part, and hold
repair stopped at 2,216 buffers (RSZ-0060) with 2,256 endpoints failing.

Now the partitions' clock pins are held off the tree (``cts_pre.tcl``) and the
builder clocks the top's own registers only. ``cts_trunk.tcl`` then builds the
trunk: a root under the clk pin, BUFx12 chains west and east every 75 um, a
tap above each partition pin, and extra buffers ahead of the taps of early
partitions (14, mostly ahead of the fit engine, whose pin is nearest the
root). ``cts_balance_gates.tcl`` gives 19 early clock gates 37 delay buffers
of their own, and a delay chain ahead of the top's tree is grown until the
top's registers are clocked with the partitions' (7 buffers). With a
tolerance of 12 ps between partitions, each extra buffer (about 25 ps)
overshot and made the others early in turn: 42 went in and the insertion rose
by 120 ps, so the tolerance is now 20 ps.

.. list-table:: Clock arrival at SS, placement parasitics (FLW-0971 to 0978)
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - lane 0 to lane 3 pins
     - 298.8, 284.0, 282.8, 296.9
   * - fit engine pin
     - 186.9
   * - lane registers (pin and 206.4 ps of the view)
     - 489.2 to 505.2
   * - fit engine registers (pin and 305.6 ps of the view)
     - 492.5
   * - top registers, mean
     - 496.9
   * - gated against ungated top registers
     - -21.1 to +11.9

Hold repair after the tree then took 2,818 buffers (the limit was raised
to 40% of the instances) and reached setup +0.6 ps and hold +8.9 ps at
placement. Moving the gates between nets of the register tree was tried first
and dropped, because each move changed the nets' loads and the arrivals swung
by up to 100 ps from pass to pass.

Routing
-------

The first route of this pass left the top's wires free to cross the
partitions on every layer that their abstracts leave open. Global routing had
no overflow, and detailed routing took 55 min on 8 threads, from 5,365
violations after the first pass to 4 after the seventh, where it stayed to the
64th. The 4 were shorts of two bits of lane 0's read bus (``rd_data[124]``,
``rd_data[126]``) with lane 1's own wiring on M4 and M5 at x 233.6, y 110 um.
Routing them again on the routed database (``route_fix.tcl``) stopped after
9 min with DRT-1231 on a pin that the fix had not touched.

The top now blocks M2 to M5 over every partition but for a strip of 1.5 um
along its pin edges (``grt_pre_top.tcl``), so its wires cross the partitions
on M6 and M7 only, and the routing ends after 24 passes at most.
``route_fix.tcl`` stays between the route and the final stage for any short
against a partition that is left. The top was then built again from
synthesis on the fit engine's views after its ECO.

.. list-table:: Routing of the final top
   :header-rows: 1

   * - step
     - result
   * - global route (3 min 36 s)
     - no overflow; after repair setup +12.1 ps, hold +10.0 ps, 354 hold buffers
   * - detailed route (44 min 39 s, 8 threads)
     - 6,197, 801, 422, 5, 2, 2 and 0 violations after passes 1 to 7
   * - route fix
     - no short against a partition

The routed picture is ``runs/pictures/lsp_top_route.png``.

Fit engine setup ECO
--------------------

The fit engine missed setup at SS by 19.1 ps on three endpoints of the array
(``u_reference/square_index`` to ``u_array/cc_pair[0][21]``), a 20-stage carry
already mostly in SLVT. The registers behind them launch paths with about
700 ps of slack, so ``eco_fit_setup.tcl`` (``make fit-eco``) delays their clock
by BUFx2 cells on their own clock pins (useful skew), puts a hold buffer ahead
of any of their inputs that would fall under the hold floor, and routes the
touched nets again on the routed database. It writes ``results/7_eco.*``
beside ``6_final.*``, and the fit engine's views, its sign-off and its place in
the top's GDS come from it.

.. list-table:: Fit engine, ``signoff run`` before the ECO (c054832) and after it (b5492af)
   :header-rows: 1

   * - figure
     - 6_final
     - 7_eco
   * - setup, func, SS
     - -19.1 ps (3 endpoints)
     - +8.1 ps
   * - hold, FF
     - +9.1 ps
     - +6.7 ps
   * - cells added
     -
     - 10 BUFx2 (9 on 7 clock pins, 1 hold)
   * - cell area
     - 7,300.6 um2
     - 7,301.4 um2

The ECO's routing runs on 4 threads (57 min), at which its result was signed
off. Its hold step aims at the lower of the old worst hold and the margin, so
two scan inputs of the delayed registers ended at +6.7 and +9.4 ps after
routing. Aiming the hold step at the 18 ps margin would likely keep the old
+9.1 ps; it has not been run.

Sign-off of the top
-------------------

``signoff run signoff/lsp_top.toml`` at b5492af, on the routed top with the
signed-off lane and fit engine::

   FAIL  electrical   slew/func/SS: 61 pins over; worst u_lane3/lane_id[1] 0.9187 ns (at most 0.32)
                      port_buffers: 200 ports meet logic with no buffer or pad between: pix0_data[0], ...
   FAIL  slack        hold/func/TT: -0.004438 ns (at least 0), line_trig to u_stamps/trig_q$_SDFF_PN0_/D
                      hold/shift/SS: -0.048321 ns (at least 0), rst_n to u_reset/u_core_reset_sync/rst_sync_meta$_DFF_P_/D
   FAIL  crossings    qualified/u_ring_root.acc_addr: u_ring_root.acc_wdata: matches no crossing ...
   FAIL  equiv        macros: 1 of 1074 macro inputs differ from the synthesised netlist: u_lane3/scan_in[2]
   FAIL  clocks       slew/func/TT: 115.07 ps (at most 60), u_ring_root/ring_out_data[8]$_SDFF_PP0_/CLK; 87 of 2770 pins over
   FAIL  rtl          registers: 4 of 2784 registers' next states are undecided ...
   FAIL  ir           drop/VDD: 2.2374 % (at most 1.5), 15.7 mV at u_lane2 (514.467, 59.757)
   FAIL  drc          rule/M6.AUX.3: 4 of 'M6 may not bend' at (503.53, 23.34) in lsp_top, (503.63, 23.34) in lsp_top, (109.33, 66.25) in lsp_top and 1 more
   PASS  lvs, routing, levels, gatesim, bench, coverage, mutants, corners, macros, power, sdc, exceptions, constrained

Setup passed with +22.2 ps at SS. The run took 36 min on 8 cores, DRC alone
most of it (219 windows).

The shift SDC then got the same reset exceptions as the functional one (both
reset ports pass two-flop synchronizers), and the ring root's crossing entry
lost ``acc_wdata``, which the top's ring root does not have. A run of only
``slack``, ``sdc``, ``exceptions``, ``constrained`` and ``crossings`` after
that (``build/signoff/top-sdc``) passed all but the hold on ``line_trig``
(-4.4 ps at TT and FF, in both modes). The rest is in ``signoff/pending``.

Own checks on the routed top (b5492af):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - 16 chains, 19,206 flip-flops, none failing (274 s)
   * - ``make xcheck-sim``
     - no unknown control output or partition control
   * - ``make read-latency``
     - 5 cycles for lanes 0 to 3 (limit 6)
   * - ``make flow-check-final``
     - pass; SLVT lane 0.4%, fit engine 2.8%, top 0.7%
   * - ``make flat-timing``
     - fails on hold at input ports: line_trig -21.7 ps, timebase[6] -13.5 ps,
       pix0_data[30] -11.4 ps at FF, and rst_n -68.1 ps in shift at SS (run
       with the shift SDC before its reset exceptions). Setup +8.1 ps at SS
       and hold at least +9.0 ps at FF on every internal path.

Flat clock latency at SS, mean over each group's registers with the routed
parasitics (``build/flat/run/func_SS/latency.rpt``):

.. list-table::
   :header-rows: 1

   * - registers
     - mean (ps)
     - offset from the top's (ps)
   * - top
     - 458.3
     -
   * - lanes 0 to 3
     - 446.9, 439.3, 429.1, 433.6
     - -11.4, -19.0, -29.2, -24.7
   * - fit engine
     - 420.5
     - -37.8

The partitions come 11 to 38 ps early against the placement estimate of the
trunk, which balanced them within 16 ps of the top's registers.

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

Global routing with repair: no overflow, setup +12.4 ps and hold +10.0 ps
after 370 more hold buffers. Detailed routing took 55 min on 8 threads and
went from 5,365 violations after the first pass to 4 after the seventh, where
it stayed to the 64th. The 4 were shorts of two bits of lane 0's read bus
(``rd_data[124]``, ``rd_data[126]``) with lane 1's obstructions on M4 and M5 at
x 233.6, y 110 um. ``route_fix.tcl`` now routes the nets named in such shorts
again, with a routing obstruction of 2 um around each short, between the
route and final stages.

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

.. list-table:: Fit engine, ``signoff run`` before and after the ECO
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

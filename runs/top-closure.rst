Top closure run
===============

The first routed top (commit b5492af, run ``top-route-4``) failed sign-off on
eight checks. This run took the top once more from its floorplan with every
fix that changes the floorplan, the grid, the scan chains or the tree, and
added a repair ECO on the routed database (``make top-eco``). The partitions
were not rebuilt: their keys were current, and the lane's clock-tree stage ran
again only to write its key, with the same result. Figures come from the
flow's logs under ``build/flow/lsp_top/logs`` unless a line names a sign-off
run.

Floorplan
---------

The partitions moved north by 6 rows (1.62 um). The 4 rows under them hold
one ``BUFx2`` for each of the 200 pixel ports, right under the lane's pixel
pin, and a gap of 2 rows keeps them off the partitions. The band gave up
those rows and is 18.9 um high now. The placement repair put in 380 port
buffers (200 of them on the pixel ports), all legal in their rows.

Synthesis shares one ``TIEHI`` and one ``TIELO`` among the four lanes'
``lane_id`` pins, and global placement put them with the fenced logic, up to
400 um from lanes 2 and 3. After global placement each of the 8 pins now gets
a tie cell of its own at the pin, which the detailed placer puts on the
nearest free site in the band, 2.2 um above the partition (``FLW-0919``).

The top's ring domain (449 cells, 98 of them flip-flops) now has its own
fence at the east end of the band, next to the ring pins, instead of sitting
with the rest of the top's logic above lane 1. Its register tree covers
20 by 12 um, with 10.9 um of wire to each sink on average (``CTS-0101``),
against 131.9 um before.

The global route of the band still has no overflow (``GRT-0096``):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              686617        182464           26.57%             0 /  0 /  0
  M4              632094        171138           27.07%             0 /  0 /  0
  M6             1167486        100901            8.64%             0 /  0 /  0
  Total          4986910        537139           10.77%             0 /  0 /  0

Scan order
----------

Chain 15 now runs as the RTL orders it. ``scan_in[15]`` keeps its connection
to lane 3's ring chain, and the top's 98 ring flip-flops follow lane 0's ring
chain (``u_lane0/scan_out[2]``) ahead of ``scan_out[15]``. The stitching
script still stitches the top's flip-flops from ``scan_in[15]``; the top's
placement hook then moves the chain's head onto lane 0's output
(``LSP_CHAIN_SOURCES``, ``FLW-0936``), and the chain report names that pin as
the chain's start.

Power grid and DRC
------------------

The four M6.AUX.3 markers of the first run were not signal wires. pdngen had
put the top's M5 and M6 straps into the tracks that the partitions'
abstracts leave free, and two of its V5 vias over lanes 0 and 2 left M6 ends
2 nm outside their strap. The grid script now puts routing obstructions on M5
and M6 over each partition while pdngen runs and removes them afterwards,
so no top strap or V5 via stands over a partition.

The grid was sized with ``scripts/ir_grid.tcl`` on the floorplan database,
with the partitions at their sign-off power (29.6 mW a lane, 29.8 mW for the
fit engine) and the M9 straps as sources (``doc/plan.rst``, Power grid):

.. list-table:: Static drop at the worst partition, by grid
   :header-rows: 1

   * - M7, M8, M9 pitch (um)
     - VDD
     - VSS
   * - 10.8, 21.6, 43.2 (first run)
     - 2.24%
     - 2.14%
   * - 5.4, 21.6, 43.2
     - 1.83%
     - 1.67%
   * - 10.8, 10.8, 43.2
     - 1.75%
     - 1.69%
   * - 10.8, 21.6, 21.6
     - 1.84%
     - 1.77%
   * - 10.8, 10.8, 21.6
     - 1.48%
     - 1.44%
   * - 5.4, 10.8, 21.6 (this run)
     - 1.07%
     - 0.93%

The first row matches the first run's sign-off figure (2.24% at lane 2), so
the analysis models the drop as sign-off does.

Clock tree
----------

.. list-table:: Clock arrival at SS after the tree, placement parasitics (``FLW-0972``)
   :header-rows: 1

   * - partition
     - clock pin
     - registers
   * - lane 0
     - 298.3 ps
     - 504.7 ps
   * - lane 1
     - 283.5 ps
     - 489.9 ps
   * - fit engine
     - 186.4 ps
     - 492.0 ps
   * - lane 2
     - 282.3 ps
     - 488.7 ps
   * - lane 3
     - 296.4 ps
     - 502.8 ps

The delay chain ahead of the top's own tree took 6 buffers (top registers at
500.0 ps), and 27 clock gates got 45 delay buffers. Hold repair after the tree
put in 2,715 buffers (2,818 in the first run).

Routing
-------

Global routing repaired 68 slew violations and 119 hold endpoints and left
one setup miss of -11.6 ps, ``scan_in[1]`` to lane 0's scan input (the
nominal 200 ps budget of a scan port in func). Detailed routing ended with no
violation after 6 passes in 36.8 minutes on 8 threads. The final report then
read setup +32.4 ps at SS and hold -7.9 ps at FF with the extracted
parasitics, and 38 pins over the 320 ps slew limit:

::

  Pin                                   Limit   Slew  Slack
  u_lane0/scan_in[1]                    320.0  696.5 -376.5 (VIOLATED)
  scan_out[8]                           320.0  567.3 -247.3 (VIOLATED)
  scan_out[1]                           320.0  421.7 -101.7 (VIOLATED)
  u_fit/lb2_rd_data[24]                 320.0  417.5  -97.5 (VIOLATED)

The ends of lane 2's read bus at the fit engine's ``lb2`` pins had 237 to
294 ps at global route and 335 to 417 ps once routed: the routed wires in
the band are up to 60% slower than the global route's estimate, and no row
over the fit engine can hold a repeater near those pins. The scan ports'
nets already missed at global route, where ``repair_design`` left repeaters
360 um from their loads.

Repair ECO
----------

``make top-eco`` (``eco_top.tcl``) works on the routed database with its
extracted parasitics at SS and FF. A round repairs slew and capacitance, then
setup and hold, legalizes the new and resized cells alone, deletes the wires
of their nets and of their neighbours' signal nets, and routes those again
incrementally. Its extraction then decides whether another round follows (at
most 3). Three attempts went before the stage that stands:

.. list-table:: ECO attempts
   :header-rows: 1

   * - attempt
     - what happened
     - change that followed
   * - one round, touched nets only
     - the router stopped with DRT-1231: ``u_stamps/g_spot[2].u_fifo/g_slot[0].stamp[25]$_DFF_P_/SE`` had no access point beside a moved cell
     - the neighbours' signal nets are routed again too (clock nets keep their wires)
   * - one round with neighbours (signed off with ``--out build/signoff/top-eco1``)
     - setup -56.4 ps: ``repair_design`` had put two ``BUFx2`` on the 360 um net to lane 0's ``scan_in[1]``, 190 ps slow once routed; ``scan_out[8]`` 604 ps of slew, since its wire ended at the port; 2 clock pins at 74 ps at TT, on a leaf that reached flip-flops 47 and 86 um away; ``structure`` and ``equiv`` failed on ``scan_out[15]``, because lane 0's net kept the port's name after the stitching moved the port
     - ``BUFx2`` and ``BUFx3`` are not used for ``repair_design``; a long output wire gets a buffer at its port; a flip-flop more than 40 um from its leaf buffer gets a clock buffer beside it; the net that kept a port's name is renamed; rounds on the extraction
   * - rounds (this result)
     - see below
     -

.. list-table:: The ECO that stands (``FLW-0990``, SS setup and FF hold)
   :header-rows: 1

   * - step
     - setup
     - hold
     - slew violations
   * - routed, extracted
     - +32.4 ps
     - -7.9 ps
     - 38
   * - round 1: 4 port buffers, 12 clock buffers, 90 repeaters, 151 hold buffers; 3,888 nets routed again
     - +23.3 ps
     - -12.3 ps
     - 5
   * - round 2: 14 repeaters, 95 hold buffers; 2,367 nets routed again
     - +17.5 ps
     - +9.0 ps
     - 0

The first round's hold, +10.0 ps with its new nets estimated, came out at
-12.3 ps once its 3,888 nets were routed again, so a second round followed.
The two rounds took 69 minutes on 8 threads.

The first sign-off of this result failed ``routing`` on about 13,000
markers, most of them Min_Area on M2 to M6 (11,291 on M2). The extraction
that decides each round drops the router's patches, and ``eco_top.tcl``
wrote its result after one. A last detailed route over the stored result,
tried as a stage of its own, stopped at 621,568 markers after its first pass,
since the global route that it rebuilt from the database did not match the
wires. Each round now writes its database right after its detailed route and
fill, ahead of its extraction, and the next round starts from that state.

Sign-off
--------

The release run rebuilt this top from its floorplan with the same inputs and
got the same figures up to the ECO (``runs/release-run.rst``). Its sign-off
gives SIGNOFF PASS: setup +7.3 ps at SS and hold +9.0 ps at FF in both
modes, no slew, capacitance or clock-slew violation, the static drop 1.07%
on VDD, and no DRC marker beyond the stock block's. Every check
that failed on the first routed top passes there.

.. list-table:: The first routed top against the release run
   :header-rows: 1

   * - check
     - first routed top (b5492af)
     - release run
   * - ``electrical``
     - tie nets of lanes 2 and 3 (919 ps), ends of lane 2's bus at ``lb2`` (up to 106 ps over), 200 unbuffered pixel ports
     - pass
   * - ``slack``
     - hold -4.4 ps at TT and FF on ``line_trig``
     - pass, hold +9.0 ps at FF
   * - ``clocks``
     - 87 ``ring_clk`` pins at 115 ps of slew at TT
     - pass
   * - ``equiv``, ``rtl``
     - ``u_lane3/scan_in[2]`` rewired, four ring-root registers undecided
     - pass
   * - ``ir``
     - 2.24% on VDD at lane 2
     - pass, 1.07%; summed with each partition's own at most 1.29%
   * - ``drc``
     - 4 markers of M6.AUX.3
     - pass

The release run's top sign-off rests on partition views that are now known
to be optimistic (``runs/views.rst``). The ECO run (``runs/eco-run.rst``)
built the top again with the corrected views and the reworked repair ECO,
and its sign-off passes each of these checks as well (hold +7.9 ps at FF,
setup +19.5 ps at SS, static drop 1.07% on VDD, summed at most 1.29%), with
flat timing passing (``runs/flat-timing.rst``).

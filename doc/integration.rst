Wanaka-LSP integration notes
============================

Wanaka-LSP is a hard block of 722.736 x 144.18 um in ASAP7. It sits in a
strip of the chip between the four sensor receivers to the south and the host
interface to the north, takes four pixel streams at 1.0625 GHz and sends one
128-bit record per spot and line to the host. Inside it, four spot lanes and
a fit engine are hardened partitions placed by the top. This note is for the
chip team that places, powers, clocks, resets and tests the block. What the
ports do is specified in the interface document (``doc/interface.rst``), and
the floorplan, clocking and budgets in the plan (``doc/plan.rst``).

Outline and pins
----------------

The die is 722.736 x 144.18 um (104,204 um2, 5.01:1) with its origin at the
lower left corner, frozen with the RTL (plan, RTL freeze). The core sits
1.08 um inside the die on every side, and that margin holds only the pins. The
partitions stand in one row near the south edge (lane 0, lane 1, the fit
engine, lane 2 and lane 3, west to east, all R0), and a band of 18.9 um along
the north edge holds the top's own logic and the wiring between partitions.
The block has no pins on its west edge.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - south
     - M5
     - ``pix0_*`` to ``pix3_*``, each group under its lane, west to east
   * - north
     - M5
     - ``clk`` at the middle of the edge; ``rst_n``, ``line_trig``, ``timebase[63:0]``, ``res_ready``, ``res_valid``, ``res_last`` and ``res_data[63:0]`` above lanes 0 and 1
   * - east
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, all beside the band
   * - west
     -
     - none

Every pin is 0.024 um wide, reaches 0.192 um into the die from its edge and
stands on a track of its layer. Each ``pixN_`` pin stands at exactly the x of
the same pin of lane N, so the receiver's wires run straight up on M5 into the
lane, and within each group x rises with the bit index: ``data[0]`` to
``data[47]``, then ``valid`` and ``sol``. Pixel 0 of a beat is therefore
westmost. The receivers must present their pins in this order and at these
positions, about 1.25 um apart. ``make top-check`` and
``make top-check-final`` fail when a pixel pin leaves its lane, its order or
the x of the lane's pin, and when any port is on another edge than the table
above gives. Every position is in the pin plan at the end of this note.

Layers and power
----------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
chip's power: the top's grid puts VDD and VSS straps in pairs on both layers,
and its supply pins are the vertical M9 straps, which the chip feeds from its
bumps or its own grid. The chip routes no signal across the block on any
layer. Inside the block, M7 straps at a pitch of 5.4 um cross the partitions
and connect to their supply pins, which are horizontal M6 straps 0.288 um wide
at a pitch of 5.4 um (listed in the pin plan). The top's own M5 and M6 straps
serve only its rows. In the current grid the M8 straps are 1.6 um wide at a
pitch of 10.8 um and the M9 straps 1.6 um at 21.6 um (plan, Power grid).

The static drop is held to 2% per rail, shared as 0.5% inside each partition
and 1.5% at the top. The analysis takes every M9 strap as an ideal source, so
the chip's own drop down to those straps comes on top of the block's 2% and
must be budgeted by the chip.

.. list-table:: Power and static drop
   :header-rows: 1

   * - figure
     - value
     - from
   * - power in the sustained workload
     - 149.9 mW, of which 148.2 mW in the partitions
     - the top's sign-off in the ECO run (``runs/eco-run.rst``)
   * - power of one partition
     - lane 29.6 mW, fit engine 29.8 mW
     - the partitions' sign-off in the same run
   * - drop inside a partition
     - lane 0.22%, fit engine 0.17%
     - the same runs
   * - drop in the top's grid
     - 1.07% (VDD, at lane 0) and 0.93% (VSS, at lane 2)
     - the top's sign-off in the same run
   * - drop of top and partition added
     - at most 1.29% (VDD, lane 0) and 1.14% (VSS, lane 2)
     - ``make ir-sum`` on those runs (``runs/ir.rst``)

The SRAMs are counted at 3 mW for each ``fakeram_256x128`` and 2 mW for each
``fakeram_256x64`` at full rate, which are estimates.

Clocks
------

``clk`` is the core clock, 941 ps at SS, 0.63 V, 100 C, with an uncertainty of
28 ps for setup and 8 ps for hold and 5% on-chip variation. Its pin is at the
middle of the north edge. The block balances its whole tree itself: the top's
trunk runs along the band and drops to each partition's clock pin earlier than
to the top's own flip-flops by that partition's insertion delay, and a delay
chain ahead of the top's tree brings the top's flip-flops to the partitions'
(plan, Clock tree and budgets). The chip therefore sees a single sink at
``clk``, with the insertion delay below, and must balance its tree to that
pin. The partitions' clock pins are inside the block and need nothing from the
chip.

Every port budget counts from the mean clock arrival at the block's registers.
The chip must therefore clock the registers of the receivers, the timer and
the host interface at the block's insertion delay after the edge reaches
``clk``, or take the difference out of the port budgets below.

.. list-table:: Insertion delay of the block, mean clock arrival at its registers (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 458.5
     - 344.8
     - 280.3
   * - ``ring_clk``
     - 505.7
     - 372.6
     - 297.8

These figures come from the top's sign-off in the ECO run
(``runs/eco-run.rst``).

.. list-table:: Insertion delay of the partitions, rising edge (ps)
   :header-rows: 1

   * - partition
     - clock
     - corner
     - shortest and longest path in the view
     - mean arrival in sign-off
   * - ``lsp_lane``
     - ``clk``
     - SS / TT / FF
     - 148.4 to 199.0 / 111.9 to 151.9 / 90.9 to 126.2
     - 202.2 / 148.8 / 118.5
   * - ``lsp_lane``
     - ``ring_clk``
     - SS / TT / FF
     - 83.0 to 92.4 / 62.7 to 70.3 / 51.1 to 57.7
     - 105.7 / 78.0 / 62.0
   * - ``lsp_fit``
     - ``clk``
     - SS / TT / FF
     - 213.1 to 289.4 / 159.4 to 216.6 / 128.7 to 174.9
     - 272.3 / 200.5 / 159.7
   * - ``lsp_fit``
     - ``ring_clk``
     - SS / TT / FF
     - 89.4 to 113.2 / 69.7 to 89.7 / 58.2 to 76.4
     - 129.2 / 95.5 / 76.1

The paths in the view are the clock tree paths of the partitions' Liberty
views (``build/flow/lsp_lane/views/lsp_lane_{slow,typical,fast}.lib`` from the
lane's routed database of run ``lane-route-2``, and
``build/flow/lsp_fit/views/lsp_fit_*.lib`` from the fit engine's setup ECO,
run ``fit-eco``). The mean arrivals are those of the partitions' sign-off runs
in the ECO run, which gave the same figures as the release run's
(``runs/eco-run.rst``). The sign-off figure counts from the
port with its input driver, and the views are written without it, so the mean
can exceed the view's longest path. The lanes and the fit engine differ by
about 70 ps, and the top's trunk makes up the difference.

``ring_clk`` is the configuration ring's clock, 20 ns (50 MHz) and
asynchronous to ``clk``, with its pin on the east edge. Every crossing between
the two clocks is a four-phase handshake inside the block, so the chip needs
no phase relation between them. A ring beat leaves ``ring_out_*`` exactly 7
``ring_clk`` cycles after it entered ``ring_in_*``, and the frame rules are in
the interface document (Configuration ring). The ring ports have 9 ns each
way, counted from the mean ``ring_clk`` arrival above.

Resets
------

``rst_n`` resets the core logic and ``ring_rst_n`` the ring, both active low
and asynchronous at their pins. Each pin is sampled by two plain flip-flops on
its own clock (``lsp_reset_sync``), then passes one distribution register in
the top and one register at the edge of every partition (``lsp_top_reset``),
so every partition leaves reset on the same edge. No flip-flop has an
asynchronous reset, so both clocks must run while a reset is held, and a pulse
shorter than a clock period can be missed.

If ``rst_n`` is first sampled low at ``clk`` edge ``L``, the core logic is in
reset from edge ``L + 4``. If it is first sampled high at edge ``E``, the core
takes its first pixel beat at edge ``E + 4`` and ignores the beats of edges
``E`` to ``E + 3``. ``ring_rst_n`` behaves the same in ``ring_clk`` edges.
While the core logic is in reset, ``res_valid`` is low, pixel beats are
ignored and core accesses from the ring are answered with an error status.

Each reset must be held low for at least 4 ``ring_clk`` cycles (80 ns) and at
least 86 ``clk`` cycles (80.9 ns), with both clocks running. This is what
each reset needs to clear both halves of every crossing through the other
clock's synchronizers (interface, Resets). The two resets may overlap in
any way.

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - every core register and the configuration, the line buffers' state, offers and FIFOs, and both halves of every ring crossing
     - the calibration and height tables, ``FRAME_ERRORS`` and the ring pipeline
   * - ``ring_rst_n``
     - the ring and node registers, frames in flight, and both halves of every ring crossing
     - the configuration registers, the tables and line processing

In functional mode the reset pins are timed as asynchronous inputs: the path
from each pin to its synchronizer is bounded by one period of its clock
(941 ps and 20 ns) and has no hold check, so the chip may drive them from any
source. With ``test_mode`` high the synchronizers are bypassed, and a reset
pin reaches the flip-flops through the two distribution registers alone. In
shift mode the reset pins are therefore synchronous test inputs with the 2 ns
budgets of every port. Their paths end only at D pins of scan flip-flops,
which capture nothing while ``scan_en`` is high, so those paths are false in
shift, and ``make scan-sim`` toggles both pins at random while it shifts.

Scan
----

Every flip-flop of the block is a scan flip-flop (SDFH) on one of 16 chains,
each chain in one clock domain. ``scan_en`` high shifts every chain and makes
every clock gate transparent, and ``test_mode`` high bypasses the reset
synchronizers. In shift mode both are 1 and both clocks run at 5 ns (200 MHz).
In functional mode both must be held at 0. SDFH has only an inverted output,
and each one drives the next scan input directly, so a chain inverts once per
flip-flop: a chain of odd length delivers its input inverted.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - path from ``scan_in`` to ``scan_out``
   * - ``2k`` (k = 0 to 3)
     - ``clk``
     - 1,308
     - lane k's chain 0
   * - ``2k + 1``
     - ``clk``
     - 1,309
     - lane k's chain 1
   * - 8, 9, 10
     - ``clk``
     - 1,249 each
     - the fit engine's chains 0, 1 and 2
   * - 11
     - ``clk``
     - 1,250
     - the fit engine's chain 3
   * - 12
     - ``clk``
     - 890
     - the top's own flip-flops
   * - 13, 14
     - ``clk``
     - 891 each
     - the top's own flip-flops
   * - 15
     - ``ring_clk``
     - 1,069
     - lane 3's ring chain (207), lane 2's (207), the fit engine's (143), lane 1's (207), lane 0's (207), then the top's ring flip-flops (98)

The lengths are those of the ECO run's scan stitching
(``build/flow/LEVEL/reports/scan_chains.txt``), and its ``make scan-sim``
shifted every chain at these lengths (``runs/eco-run.rst``).
The block has 19,206 scan flip-flops. The longest chain takes 1,309 shift
cycles, 6.5 us at 200 MHz. ``make scan-sim`` shifts every chain of the
assembled netlists and compares length and polarity. No test patterns are
delivered with the block.

Port budgets
------------

Each budget is the share of the period outside the block, counted from the
mean clock arrival at the block's registers. An input delay is the time the
chip may take to bring a new value to the pin, and an output delay the time
the chip needs after the pin. The minimum delay is 0 on every clocked port,
so the chip must hold each input until the clock edge has reached the block's
registers.

.. list-table:: Functional mode (``constraints/lsp_top.func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``pix0_*`` to ``pix3_*``
     - ``clk``
     - 376 ps
     -
   * - ``timebase[63:0]``, ``line_trig``
     - ``clk``
     - 518 ps
     -
   * - ``res_ready``
     - ``clk``
     - 423 ps
     -
   * - ``res_data[63:0]``, ``res_valid``, ``res_last``
     - ``clk``
     -
     - 423 ps
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - ``ring_clk``
     - 9 ns
     -
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 9 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 200 ps
     - 200 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 200 ps
     - 200 ps
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - one period to the synchronizer, no hold check
     -

The scan ports only carry a nominal 200 ps in functional mode, since
``scan_en`` = 0 holds every chain. In shift mode every port has 2 ns in and
out at the 5 ns period (``constraints/lsp_top.shift.sdc``). In both modes
every input is driven by a ``BUFx2_ASAP7_75t_L``, every output drives 4 fF,
and no net may have a slew over 320 ps. A larger load needs the chip's own
buffer next to the pin.

Inside the block, every crossing between partitions is budgeted as 30% of the
period in the driving partition (282 ps), 40% in the top (376 ps) and 30% in
the receiving partition (282 ps). The lanes' pixel inputs come straight from
the top's pins and carry the top's 376 ps plus 47 ps for the run from pin to
lane (plan, Clock tree and budgets). None of this is the chip's to meet.

Models and estimates
--------------------

The top is built and signed off with its partitions as models. Each partition
has an abstract LEF that keeps its real obstructions and Liberty timing views
at the slow, typical and fast corners, written by OpenROAD from the routed
partition with its extracted parasitics (``make lane-views``,
``make fit-views``). The top's own sign-off times the partitions through these
views, so its figures at the partition pins are estimates. Flat timing
(``make flat-timing``) times both levels together with every instance's
netlist and parasitics, at SS and FF in both modes.

The SRAMs are the kit's ``fakeram_256x128`` (four in each lane) and
``fakeram_256x64`` (four in the fit engine). Each has an abstract LEF and a
single Liberty file at 25 C and 0.7 V, which every corner uses unchanged, so
every path through an SRAM at SS and FF is timed with typical figures, derated
by 10% each way instead of 5% in the partitions' SDC files, and is an
estimate. Their layout is empty in the GDS. The chip must put in real memories
of the same size and pins and time the block again with their models. The
SRAM power above is an estimate as well.

ASAP7 has one set of RC rules, so the slow, typical and fast extractions are
the same, and the corners differ in the cells alone. The static drop puts each
partition's whole current into its supply pins at the top, as one load per
partition.

Sign-off
--------

The current top (new stamp lookup and shift-mode reset constraints) gives
SIGNOFF PASS at every level in the stamp run (``runs/stamp-run.rst``), and
its flat timing passes (setup +1.3 ps at SS, hold +6.0 ps at FF,
``runs/stamp-flat-timing.rst``), and ``make handoff`` passes on its
databases; release 1.1 is the ECO run's. In the ECO run (``runs/eco-run.rst``), one ``make signoff`` on an
emptied build gives SIGNOFF PASS at ``lsp_lane``, ``lsp_fit`` and ``lsp_top`` with
``--record``, and every own check passes: flat timing of the assembly with
each partition's own netlist and parasitics (setup +8.1 ps at SS, hold
+6.5 ps at FF, ``runs/flat-timing.rst``), scan shift, four-state reset,
read latency, the floorplan, scan and SLVT check and the summed drop. The
drc check runs the kit's deck on windows that the sign-off tool draws (the
top's 219 of 1,095); three draws passed at each level, and no run covered
every window. The release run's top sign-off rested on views that ignored the slew
at the partition pins (``runs/views.rst``); the views are now tables on the
pin's slew, valued from the partitions' own paths, and the block's own
timing models for the chip are written the same way. The status table of
the README lists every target with its measured figure and the run that
gave it.

Hand-off views
--------------

``make handoff`` writes the views for the chip into ``build/handoff`` from
the routed databases and the sign-off runs as they stand. It runs neither the
flow nor sign-off, and it stops when an input is missing or an output comes
out empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``gds/lsp_top.gds``
     - the assembled top with the four lanes' and the fit engine's layouts, the GDS that sign-off judges
   * - ``lef/lsp_top.lef``
     - abstract of the top for the chip, with VDD and VSS pins on M8 and M9
   * - ``lef/lsp_lane.lef``, ``lef/lsp_fit.lef``
     - the partitions' abstracts that the top was built with
   * - ``lib/lsp_top_slow.lib``, ``_typical``, ``_fast``
     - timing models of the top at SS, TT and FF, each written in a session of its own from the routed parasitics and an SDC without driving cells; setup and hold of each input are tables on the slew at the pin (0 to 320 ps), from the top's own worst path to a register of the same clock, except the setup of ``rst_n`` and ``ring_rst_n``, which run under ``set_max_delay`` and keep OpenSTA's model figure
   * - ``lib/lsp_lane_*.lib``, ``lib/lsp_fit_*.lib``
     - the partitions' timing models that the top was built with
   * - ``netlist/LEVEL.v``
     - each level's routed netlist with its supply connections, for LVS at the chip
   * - ``spef/LEVEL_slow.spef``, ``_typical``, ``_fast``
     - sign-off's extraction of each level under each corner's name (ASAP7 has one set of RC rules, so the three are one extraction)
   * - ``sdc/LEVEL.MODE.sdc``
     - each level's constraints in ``func`` and ``shift`` as sign-off read them
   * - ``MANIFEST.txt``
     - every file with its size and SHA-256, the inputs and the commit

The timing models' delay arcs (clock to output, input to output) carry no
on-chip variation of their own, since OpenSTA's ``write_timing_model`` does
not apply ``set_timing_derate`` (``runs/views.rst``): the chip's derate on
cell delays must cover them, as the top's does for the partitions' views.
Their setup and hold tables come from the block's own derated paths and
take no further derate.

The SDCs place their port budgets with ``at_mean_arrival`` from the sign-off
tool's ``sdc.tcl``. A chip flow without it needs the budgets resolved against
the block's clock insertion delay (Clocks above). The netlists keep the
decap, tap and filler cells for LVS, and no Liberty describes those.

Pin plan
--------

.. pin plan begin (generated by make pin-plan from scripts/pin_plan.tcl; do not edit)

This section is generated by ``make pin-plan`` (``scripts/pin_plan.tcl``)
from ``build/flow/lsp_top/results/7_eco.odb`` in the checkout at commit bd34966.
Positions are the centres of the pin shapes in um, from the lower left
corner of the top's die or of the partition's own outline. Order counts the
signal pins of one edge from 1, west to east on the north and south edges
and south to north on the east and west edges. A bus takes one row where
its bits follow each other along the edge. The row gives the position and
order of its lowest bit, then those of its highest bit, and the pitch is
the smallest and largest step between neighbouring bits.

Top ports
~~~~~~~~~

.. list-table:: Top, south edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - x (um)
     - to x (um)
     - pitch (um)
     - order
     - index rises
   * - ``pix0_data[47:0]``
     - in
     - M5
     - 34.812
     - 94.956
     - 1.248 to 1.296
     - 1 to 48
     - west to east
   * - ``pix0_valid``
     - in
     - M5
     - 96.252
     -
     -
     - 49
     -
   * - ``pix0_sol``
     - in
     - M5
     - 97.500
     -
     -
     - 50
     -
   * - ``pix1_data[47:0]``
     - in
     - M5
     - 176.844
     - 236.988
     - 1.248 to 1.296
     - 51 to 98
     - west to east
   * - ``pix1_valid``
     - in
     - M5
     - 238.284
     -
     -
     - 99
     -
   * - ``pix1_sol``
     - in
     - M5
     - 239.532
     -
     -
     - 100
     -
   * - ``pix2_data[47:0]``
     - in
     - M5
     - 483.132
     - 543.276
     - 1.248 to 1.296
     - 101 to 148
     - west to east
   * - ``pix2_valid``
     - in
     - M5
     - 544.572
     -
     -
     - 149
     -
   * - ``pix2_sol``
     - in
     - M5
     - 545.820
     -
     -
     - 150
     -
   * - ``pix3_data[47:0]``
     - in
     - M5
     - 625.164
     - 685.308
     - 1.248 to 1.296
     - 151 to 198
     - west to east
   * - ``pix3_valid``
     - in
     - M5
     - 686.604
     -
     -
     - 199
     -
   * - ``pix3_sol``
     - in
     - M5
     - 687.852
     -
     -
     - 200
     -

.. list-table:: Top, north edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - x (um)
     - to x (um)
     - pitch (um)
     - order
     - index rises
   * - ``rst_n``
     - in
     - M5
     - 4.092
     -
     -
     - 1
     -
   * - ``line_trig``
     - in
     - M5
     - 6.204
     -
     -
     - 2
     -
   * - ``timebase[63:0]``
     - in
     - M5
     - 8.268
     - 140.028
     - 2.064 to 2.112
     - 3 to 66
     - west to east
   * - ``res_ready``
     - in
     - M5
     - 142.140
     -
     -
     - 67
     -
   * - ``res_valid``
     - out
     - M5
     - 144.204
     -
     -
     - 68
     -
   * - ``res_last``
     - out
     - M5
     - 146.316
     -
     -
     - 69
     -
   * - ``res_data[63:0]``
     - out
     - M5
     - 148.380
     - 280.140
     - 2.064 to 2.112
     - 70 to 133
     - west to east
   * - ``clk``
     - in
     - M5
     - 361.404
     -
     -
     - 134
     -

.. list-table:: Top, east edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - y (um)
     - to y (um)
     - pitch (um)
     - order
     - index rises
   * - ``ring_clk``
     - in
     - M4
     - 126.300
     -
     -
     - 1
     -
   * - ``ring_rst_n``
     - in
     - M4
     - 126.540
     -
     -
     - 2
     -
   * - ``ring_in_valid``
     - in
     - M4
     - 126.780
     -
     -
     - 3
     -
   * - ``ring_in_data[15:0]``
     - in
     - M4
     - 127.020
     - 130.524
     - 0.192 to 0.240
     - 4 to 19
     - south to north
   * - ``ring_out_valid``
     - out
     - M4
     - 130.764
     -
     -
     - 20
     -
   * - ``ring_out_data[15:0]``
     - out
     - M4
     - 131.004
     - 134.508
     - 0.192 to 0.240
     - 21 to 36
     - south to north
   * - ``test_mode``
     - in
     - M4
     - 134.748
     -
     -
     - 37
     -
   * - ``scan_en``
     - in
     - M4
     - 134.988
     -
     -
     - 38
     -
   * - ``scan_in[15:0]``
     - in
     - M4
     - 135.228
     - 138.732
     - 0.192 to 0.240
     - 39 to 54
     - south to north
   * - ``scan_out[15:0]``
     - out
     - M4
     - 138.972
     - 142.476
     - 0.192 to 0.240
     - 55 to 70
     - south to north

Partitions
~~~~~~~~~~

Every partition is placed by its lower left corner. Its pins are given
once for each abstract, relative to that corner, so a pin's place in the
top is the origin below plus its position in the partition's table.

.. list-table:: Placement
   :header-rows: 1

   * - instance
     - abstract
     - orientation
     - origin (um)
     - size (um)
   * - ``u_fit``
     - ``lsp_fit``
     - R0
     - 285.168, 2.700
     - 152.280 x 121.500
   * - ``u_lane0``
     - ``lsp_lane``
     - R0
     - 1.104, 2.700
     - 130.086 x 121.500
   * - ``u_lane1``
     - ``lsp_lane``
     - R0
     - 143.136, 2.700
     - 130.086 x 121.500
   * - ``u_lane2``
     - ``lsp_lane``
     - R0
     - 449.424, 2.700
     - 130.086 x 121.500
   * - ``u_lane3``
     - ``lsp_lane``
     - R0
     - 591.456, 2.700
     - 130.086 x 121.500

.. list-table:: ``lsp_fit``, north edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - x (um)
     - to x (um)
     - pitch (um)
     - order
     - index rises
   * - ``lb0_rd_data[127:0]``
     - in
     - M5
     - 24.636
     - 2.172
     - 0.144 to 0.192
     - 128 to 1
     - east to west
   * - ``lb0_rd_valid``
     - in
     - M5
     - 24.828
     -
     -
     - 129
     -
   * - ``lb0_req_addr[7:0]``
     - out
     - M5
     - 26.268
     - 25.020
     - 0.144 to 0.192
     - 137 to 130
     - east to west
   * - ``lb0_req_valid``
     - out
     - M5
     - 26.412
     -
     -
     - 138
     -
   * - ``lb0_offer_flags[2:0]``
     - in
     - M5
     - 26.940
     - 26.604
     - 0.144 to 0.192
     - 141 to 139
     - east to west
   * - ``lb0_offer_pairs[6:0]``
     - in
     - M5
     - 28.188
     - 27.132
     - 0.144 to 0.192
     - 148 to 142
     - east to west
   * - ``lb0_offer_start[6:0]``
     - in
     - M5
     - 29.436
     - 28.380
     - 0.144 to 0.192
     - 155 to 149
     - east to west
   * - ``lb0_offer_pos[14:0]``
     - in
     - M5
     - 32.076
     - 29.628
     - 0.144 to 0.192
     - 170 to 156
     - east to west
   * - ``lb0_offer_half``
     - in
     - M5
     - 32.268
     -
     -
     - 171
     -
   * - ``lb0_offer_seq[7:0]``
     - in
     - M5
     - 33.660
     - 32.412
     - 0.144 to 0.192
     - 179 to 172
     - east to west
   * - ``lb0_offer_valid``
     - in
     - M5
     - 33.852
     -
     -
     - 180
     -
   * - ``lb0_offer_done``
     - out
     - M5
     - 34.044
     -
     -
     - 181
     -
   * - ``lb1_rd_data[127:0]``
     - in
     - M5
     - 56.652
     - 34.188
     - 0.144 to 0.192
     - 309 to 182
     - east to west
   * - ``lb1_rd_valid``
     - in
     - M5
     - 56.844
     -
     -
     - 310
     -
   * - ``lb1_req_addr[7:0]``
     - out
     - M5
     - 58.284
     - 57.036
     - 0.144 to 0.192
     - 318 to 311
     - east to west
   * - ``lb1_req_valid``
     - out
     - M5
     - 58.428
     -
     -
     - 319
     -
   * - ``lb1_offer_flags[2:0]``
     - in
     - M5
     - 58.956
     - 58.620
     - 0.144 to 0.192
     - 322 to 320
     - east to west
   * - ``lb1_offer_pairs[6:0]``
     - in
     - M5
     - 60.204
     - 59.148
     - 0.144 to 0.192
     - 329 to 323
     - east to west
   * - ``lb1_offer_start[6:0]``
     - in
     - M5
     - 61.452
     - 60.396
     - 0.144 to 0.192
     - 336 to 330
     - east to west
   * - ``lb1_offer_pos[14:0]``
     - in
     - M5
     - 64.092
     - 61.644
     - 0.144 to 0.192
     - 351 to 337
     - east to west
   * - ``lb1_offer_half``
     - in
     - M5
     - 64.284
     -
     -
     - 352
     -
   * - ``lb1_offer_seq[7:0]``
     - in
     - M5
     - 65.676
     - 64.428
     - 0.144 to 0.192
     - 360 to 353
     - east to west
   * - ``lb1_offer_valid``
     - in
     - M5
     - 65.868
     -
     -
     - 361
     -
   * - ``lb1_offer_done``
     - out
     - M5
     - 66.060
     -
     -
     - 362
     -
   * - ``ring_clk``
     - in
     - M5
     - 66.204
     -
     -
     - 363
     -
   * - ``ring_rst_n``
     - in
     - M5
     - 66.396
     -
     -
     - 364
     -
   * - ``ring_in_valid``
     - in
     - M5
     - 66.588
     -
     -
     - 365
     -
   * - ``ring_in_data[15:0]``
     - in
     - M5
     - 66.732
     - 69.420
     - 0.144 to 0.192
     - 366 to 381
     - west to east
   * - ``ring_out_valid``
     - out
     - M5
     - 69.564
     -
     -
     - 382
     -
   * - ``ring_out_data[15:0]``
     - out
     - M5
     - 69.756
     - 72.396
     - 0.144 to 0.192
     - 383 to 398
     - west to east
   * - ``scan_in[4:0]``
     - in
     - M5
     - 72.588
     - 73.308
     - 0.144 to 0.192
     - 399 to 403
     - west to east
   * - ``scan_out[4:0]``
     - out
     - M5
     - 73.500
     - 74.172
     - 0.144 to 0.192
     - 404 to 408
     - west to east
   * - ``rst_n``
     - in
     - M5
     - 74.364
     -
     -
     - 409
     -
   * - ``test_mode``
     - in
     - M5
     - 74.556
     -
     -
     - 410
     -
   * - ``clk``
     - in
     - M5
     - 74.748
     -
     -
     - 411
     -
   * - ``scan_en``
     - in
     - M5
     - 74.892
     -
     -
     - 412
     -
   * - ``res_valid``
     - out
     - M5
     - 75.084
     -
     -
     - 413
     -
   * - ``res_spot[1:0]``
     - out
     - M5
     - 75.276
     - 75.420
     - 0.144
     - 414 to 415
     - west to east
   * - ``res_seq[7:0]``
     - out
     - M5
     - 75.612
     - 76.860
     - 0.144 to 0.192
     - 416 to 423
     - west to east
   * - ``res_height[31:0]``
     - out
     - M5
     - 77.052
     - 82.524
     - 0.144 to 0.192
     - 424 to 455
     - west to east
   * - ``res_amp[15:0]``
     - out
     - M5
     - 82.716
     - 85.356
     - 0.144 to 0.192
     - 456 to 471
     - west to east
   * - ``res_flags[3:0]``
     - out
     - M5
     - 85.548
     - 86.076
     - 0.144 to 0.192
     - 472 to 475
     - west to east
   * - ``lb2_rd_data[127:0]``
     - in
     - M5
     - 108.684
     - 86.220
     - 0.144 to 0.192
     - 603 to 476
     - east to west
   * - ``lb2_rd_valid``
     - in
     - M5
     - 108.876
     -
     -
     - 604
     -
   * - ``lb2_req_addr[7:0]``
     - out
     - M5
     - 110.316
     - 109.068
     - 0.144 to 0.192
     - 612 to 605
     - east to west
   * - ``lb2_req_valid``
     - out
     - M5
     - 110.460
     -
     -
     - 613
     -
   * - ``lb2_offer_flags[2:0]``
     - in
     - M5
     - 110.988
     - 110.652
     - 0.144 to 0.192
     - 616 to 614
     - east to west
   * - ``lb2_offer_pairs[6:0]``
     - in
     - M5
     - 112.236
     - 111.180
     - 0.144 to 0.192
     - 623 to 617
     - east to west
   * - ``lb2_offer_start[6:0]``
     - in
     - M5
     - 113.484
     - 112.428
     - 0.144 to 0.192
     - 630 to 624
     - east to west
   * - ``lb2_offer_pos[14:0]``
     - in
     - M5
     - 116.124
     - 113.676
     - 0.144 to 0.192
     - 645 to 631
     - east to west
   * - ``lb2_offer_half``
     - in
     - M5
     - 116.316
     -
     -
     - 646
     -
   * - ``lb2_offer_seq[7:0]``
     - in
     - M5
     - 117.708
     - 116.460
     - 0.144 to 0.192
     - 654 to 647
     - east to west
   * - ``lb2_offer_valid``
     - in
     - M5
     - 117.900
     -
     -
     - 655
     -
   * - ``lb2_offer_done``
     - out
     - M5
     - 118.092
     -
     -
     - 656
     -
   * - ``lb3_rd_data[127:0]``
     - in
     - M5
     - 140.700
     - 118.236
     - 0.144 to 0.192
     - 784 to 657
     - east to west
   * - ``lb3_rd_valid``
     - in
     - M5
     - 140.892
     -
     -
     - 785
     -
   * - ``lb3_req_addr[7:0]``
     - out
     - M5
     - 142.332
     - 141.084
     - 0.144 to 0.192
     - 793 to 786
     - east to west
   * - ``lb3_req_valid``
     - out
     - M5
     - 142.476
     -
     -
     - 794
     -
   * - ``lb3_offer_flags[2:0]``
     - in
     - M5
     - 143.004
     - 142.668
     - 0.144 to 0.192
     - 797 to 795
     - east to west
   * - ``lb3_offer_pairs[6:0]``
     - in
     - M5
     - 144.252
     - 143.196
     - 0.144 to 0.192
     - 804 to 798
     - east to west
   * - ``lb3_offer_start[6:0]``
     - in
     - M5
     - 145.500
     - 144.444
     - 0.144 to 0.192
     - 811 to 805
     - east to west
   * - ``lb3_offer_pos[14:0]``
     - in
     - M5
     - 148.140
     - 145.692
     - 0.144 to 0.192
     - 826 to 812
     - east to west
   * - ``lb3_offer_half``
     - in
     - M5
     - 148.332
     -
     -
     - 827
     -
   * - ``lb3_offer_seq[7:0]``
     - in
     - M5
     - 149.724
     - 148.476
     - 0.144 to 0.192
     - 835 to 828
     - east to west
   * - ``lb3_offer_valid``
     - in
     - M5
     - 149.916
     -
     -
     - 836
     -
   * - ``lb3_offer_done``
     - out
     - M5
     - 150.108
     -
     -
     - 837
     -

.. list-table:: ``lsp_lane``, south edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - x (um)
     - to x (um)
     - pitch (um)
     - order
     - index rises
   * - ``pix_data[47:0]``
     - in
     - M5
     - 33.708
     - 93.852
     - 1.248 to 1.296
     - 1 to 48
     - west to east
   * - ``pix_valid``
     - in
     - M5
     - 95.148
     -
     -
     - 49
     -
   * - ``pix_sol``
     - in
     - M5
     - 96.396
     -
     -
     - 50
     -

.. list-table:: ``lsp_lane``, north edge
   :header-rows: 1

   * - pins
     - dir
     - layer
     - x (um)
     - to x (um)
     - pitch (um)
     - order
     - index rises
   * - ``ring_clk``
     - in
     - M5
     - 19.020
     -
     -
     - 1
     -
   * - ``ring_rst_n``
     - in
     - M5
     - 19.452
     -
     -
     - 2
     -
   * - ``ring_in_valid``
     - in
     - M5
     - 19.836
     -
     -
     - 3
     -
   * - ``ring_in_data[15:0]``
     - in
     - M5
     - 20.268
     - 26.604
     - 0.384 to 0.432
     - 4 to 19
     - west to east
   * - ``ring_out_valid``
     - out
     - M5
     - 27.036
     -
     -
     - 20
     -
   * - ``ring_out_data[15:0]``
     - out
     - M5
     - 27.468
     - 33.756
     - 0.384 to 0.432
     - 21 to 36
     - west to east
   * - ``scan_in[2:0]``
     - in
     - M5
     - 34.188
     - 35.052
     - 0.432
     - 37 to 39
     - west to east
   * - ``scan_out[2:0]``
     - out
     - M5
     - 35.436
     - 36.300
     - 0.432
     - 40 to 42
     - west to east
   * - ``sol_valid``
     - out
     - M5
     - 36.732
     -
     -
     - 43
     -
   * - ``sol_seq[7:0]``
     - out
     - M5
     - 37.164
     - 40.092
     - 0.384 to 0.432
     - 44 to 51
     - west to east
   * - ``rst_n``
     - in
     - M5
     - 61.020
     -
     -
     - 52
     -
   * - ``test_mode``
     - in
     - M5
     - 63.036
     -
     -
     - 53
     -
   * - ``clk``
     - in
     - M5
     - 65.052
     -
     -
     - 54
     -
   * - ``scan_en``
     - in
     - M5
     - 66.732
     -
     -
     - 55
     -
   * - ``lane_id[1:0]``
     - in
     - M5
     - 68.076
     - 69.420
     - 1.344
     - 56 to 57
     - west to east
   * - ``lb_offer_done``
     - in
     - M5
     - 89.820
     -
     -
     - 58
     -
   * - ``lb_offer_valid``
     - out
     - M5
     - 89.916
     -
     -
     - 59
     -
   * - ``lb_offer_seq[7:0]``
     - out
     - M5
     - 90.060
     - 90.876
     - 0.096 to 0.144
     - 60 to 67
     - west to east
   * - ``lb_offer_half``
     - out
     - M5
     - 91.020
     -
     -
     - 68
     -
   * - ``lb_offer_pos[14:0]``
     - out
     - M5
     - 91.116
     - 92.796
     - 0.096 to 0.144
     - 69 to 83
     - west to east
   * - ``lb_offer_start[6:0]``
     - out
     - M5
     - 92.892
     - 93.612
     - 0.096 to 0.144
     - 84 to 90
     - west to east
   * - ``lb_offer_pairs[6:0]``
     - out
     - M5
     - 93.756
     - 94.428
     - 0.096 to 0.144
     - 91 to 97
     - west to east
   * - ``lb_offer_flags[2:0]``
     - out
     - M5
     - 94.572
     - 94.812
     - 0.096 to 0.144
     - 98 to 100
     - west to east
   * - ``lb_req_valid``
     - in
     - M5
     - 94.908
     -
     -
     - 101
     -
   * - ``lb_req_addr[7:0]``
     - in
     - M5
     - 95.052
     - 95.868
     - 0.096 to 0.144
     - 102 to 109
     - west to east
   * - ``lb_rd_valid``
     - out
     - M5
     - 96.012
     -
     -
     - 110
     -
   * - ``lb_rd_data[127:0]``
     - out
     - M5
     - 96.108
     - 111.228
     - 0.096 to 0.144
     - 111 to 238
     - west to east

Supply pins
~~~~~~~~~~~

.. list-table:: Supply straps
   :header-rows: 1

   * - level
     - net
     - layer
     - straps
     - centres (um)
     - pitch (um)
     - width (um)
     - extent (um)
   * - top
     - ``VSS``
     - M9 vertical
     - 33
     - x 9.080 to 700.280
     - 21.600
     - 1.600
     - 1.071 to 143.109
   * - top
     - ``VDD``
     - M9 vertical
     - 33
     - x 11.080 to 702.280
     - 21.600
     - 1.600
     - 1.071 to 143.109
   * - ``lsp_fit``
     - ``VSS``
     - M6 horizontal
     - 23
     - y 1.593 to 120.393
     - 5.400
     - 0.288
     - 1.080 to 151.200
   * - ``lsp_fit``
     - ``VDD``
     - M6 horizontal
     - 22
     - y 1.977 to 115.377
     - 5.400
     - 0.288
     - 1.080 to 151.200
   * - ``lsp_lane``
     - ``VSS``
     - M6 horizontal
     - 23
     - y 1.593 to 120.393
     - 5.400
     - 0.288
     - 1.080 to 129.006
   * - ``lsp_lane``
     - ``VDD``
     - M6 horizontal
     - 22
     - y 1.977 to 115.377
     - 5.400
     - 0.288
     - 1.080 to 129.006

.. pin plan end

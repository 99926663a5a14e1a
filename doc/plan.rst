Wanaka-LSP plan
===============

Wanaka-LSP processes four level-sensor spots on one die strip. Each spot's
line sensor delivers 2,048 pixels of 12 bits at four pixels a cycle. A spot
lane corrects the pixels, finds the spot's coarse centroid and keeps the line
in a ping-pong line buffer. The fit engine reads a window of each lane's
previous line, fits a sinusoid with a DC term, unwraps its phase against the
coarse position and turns it into height through a per-spot table. The top
stamps each line with the time base and sends one 128-bit record per spot per
line. This document is the specification of levels, clocks, budgets and
floorplan. Ports, registers, frames and arithmetic are in the interface
document (``doc/interface.rst``).

The kit is ASAP7 and the flow is OpenROAD-flow-scripts with our own Tcl
hooks. The core clock is 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - estimate
     - macros
   * - ``lsp_lane``
     - ``u_lane0`` to ``u_lane3``
     - input framing, calibration read, four correction slices, centroid and divider, line buffer and read port, offer, registers, ring node
     - 18,000 cells
     - four ``fakeram_256x128`` (dark, gain, two line-buffer halves)
   * - ``lsp_fit``
     - ``u_fit``
     - lane ports, scheduler, unpack, reference generator, multiply-accumulate array with two banks, back end (solve, CORDIC, unwrap, linearization), registers, ring node
     - 27,000 cells at ``PIXELS_PER_CYCLE`` = 8
     - four ``fakeram_256x64`` (height tables)
   * - ``lsp_top``
     - top
     - reset synchronizers, time stamps, stamp FIFOs, record assembly, output FIFO, ring root, scan stitching
     - 8,500 cells of its own
     - none

The whole is about 107,000 cells and 20 SRAMs. The lane is hardened once and
placed four times from one abstract, so the lane takes its node number from
``lane_id`` and has no parameters. ``PIXELS_PER_CYCLE`` is a constant of
``lsp_pkg`` for the same reason. The window limit is always
``128 * PIXELS_PER_CYCLE`` pixels. At 8 the engine fits four windows of 1,024
pixels in one line time, and at 4 the limit is 512 pixels.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``clk``
     - core clock
     - 941 ps; uncertainty 28 ps setup, 8 ps hold
   * - ``ring_clk``
     - ring clock
     - 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - asynchronous at the port, synchronized in the top, synchronous inside
   * - ``ring_rst_n``
     - ring reset
     - as ``rst_n``, on ``ring_clk``
   * - ``func``
     - functional mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - scan shift
     - both clocks 5 ns, ``scan_en`` = 1, ``test_mode`` = 1, every port 2 ns in and out

No ASAP7 scan flop has an asynchronous reset, so every functional flip-flop
has a synchronous reset or none. Each reset port passes two plain flip-flops
in the top (bypassed by ``test_mode``), one distribution register in the top
and one register at the edge of each partition. All partitions therefore
leave reset in the same cycle, which the line buffer's parity depends on.

A reset of one domain alone also clears the other domain's half of every
crossing. The core reset reaches the ring half through a two-flop synchronizer
in each node, so it must cover at least two ``ring_clk`` edges after that
synchronizer has settled. We ask for 4 ``ring_clk`` cycles (80 ns), which is
86 ``clk`` cycles, for both resets.

Data path timing
----------------

Read port latency
~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides. A request held in the fit
engine's request register in cycle ``t`` is in the lane's input register in
``t + 1``, which addresses both SRAMs. The SRAMs' outputs are valid in
``t + 2``. The lane's output register holds SRAM 0's word in ``t + 3`` and
SRAM 1's word in ``t + 4``, and the fit engine's input register holds them in
``t + 4`` and ``t + 5``. The latency is five cycles for every lane, against the
limit of six for the farthest lane. No pipeline stage fits in the top band, so
the run from the farthest lane's output register to the fit engine's input
register must close in one cycle (see Budgets).

Line buffer deadline
~~~~~~~~~~~~~~~~~~~~

Word ``w`` of line ``n`` is overwritten by line ``n + 2`` no earlier than
``512 + 2w`` cycles after line ``n``'s last write, because line ``n + 1``
takes at least 512 cycles and line ``n + 2`` writes word ``w`` after ``2w``
beats. A window reads its pair ``k`` ``2k`` cycles after its first read at 8
pixels a cycle, so every read is safe when the first one reaches the SRAM
within 512 cycles of the last write. The lane offers a line within 24 cycles
of its last write when it holds its credit, and the fit engine flags
``overrun`` on any window that cannot start within 480 cycles of its offer.
The first read reaches the SRAM one cycle after the request, so the worst case
is 24 + 480 + 1 = 505 cycles.

A complete line that closes while the credit is out behind a short line is
held until the short line is answered, which waits for the spot's earlier
window. That earlier line was offered at least 511 cycles before the held
line's last beat, because the short line must close after that offer and the
held line then takes 511 more beats. Each lane has one credit and closes
fitted lines at least 512 cycles apart, so a window waits behind at most one
window of each other lane, 386 cycles at most. The earlier window then takes
233 cycles to its result, and the answer and the credit's return up to 7 more,
so the held line is offered at most 386 + 233 + 7 - 511 = 115 cycles after its
last beat, 105 after its last write. Its own window also waits at most 386
cycles, and its first read reaches the SRAM 6 cycles after the window starts,
so within 105 + 386 + 6 = 497 cycles of its last write. Lines that close while it is held are dropped and do not
swap the halves, so the next write into its half is the line after the next
kept complete line, at least 514 cycles after its last write. Here the bound of
three windows ahead keeps the reads in time, not the 480-cycle limit.

With four lanes finishing in the same cycle and full windows, the fourth
window starts three windows of 128 cycles after the first, about 410 cycles
after the lines end, so no window is flagged.

A window also waits for the rest of the window that runs when it arrives,
since the next window starts only after the last read of the running one.
The 386 cycles above leave that out, which is right while each lane's next
fitted offer comes at least 126 cycles after its previous window started.
The line after a held line can come sooner, as little as 11 cycles plus its
offer delay after the held line's window started. It may then wait about
480 to 500 cycles, so an overrun on that line is not ruled out. Its reads
stay in time, because it is offered within 24 cycles and the 480-cycle limit
applies. No proof of either bound has been reached (``runs/wait-proof.rst``).

Fit engine cycle count
~~~~~~~~~~~~~~~~~~~~~~

At 8 pixels a cycle a window of ``W`` pixels takes ``W / 8`` cycles of reads,
one word pair every other cycle. The back end copies a bank's sums when it
starts and returns its result within 128 cycles, so four windows of any length
fit in one line time of 512 cycles. A window starts only when a bank is free.

Ring timing
~~~~~~~~~~~

A read's header is registered at ring edge ``k``, and its request rises at
``k + 1``. The request crosses to ``clk`` in two or three cycles, the access
takes up to six (a calibration read waits for a free SRAM cycle), and the
acknowledge crosses back in two ``ring_clk`` edges. The data are therefore in
the ring domain by ``k + 4``, and the four wait beats put the status beat at
``k + 5``. Writes run the same handshake after their frame ends, and the node
is busy for about seven ring cycles, so frames to one node need 8 idle beats
between them. A fill takes up to 512 ``clk`` cycles (24 ring cycles), so it
needs 40.

Floorplan
---------

The outline is a 5:1 strip, sized from the placed partitions (scan flip-flops
swapped in, placement repair done) at 54% utilization in the lanes and 52% in
the fit engine, with macros counted in the utilization. Every partition is 442
rows high, a height chosen so that the whole strip comes out at 5:1. The pins
take 1.08 um on every side of each die.

.. list-table:: Outline
   :header-rows: 1

   * - level
     - placed cells (um2)
     - macros (um2)
     - utilization
     - core (um)
     - die (um)
   * - ``lsp_lane``
     - 17,612 (2,625.5)
     - 4 x 16.72 x 84 = 5,617.9
     - 54%
     - 127.926 x 119.34
     - 130.086 x 121.5
   * - ``lsp_fit``
     - 48,572 (6,506.4)
     - 4 x 16.72 x 42 = 2,809.0
     - 52%
     - 150.12 x 119.34
     - 152.28 x 121.5
   * - ``lsp_top``
     - 8,758 of its own (1,604.6)
     - the five partitions
     -
     - 720.576 x 142.02
     - 722.736 x 144.18

The partitions stand in one row near the south edge: lane 0, lane 1, the fit
engine, lane 2 and lane 3, west to east. Four channels of 11.988 um (222
sites) separate them, which gives 4 x 130.086 + 152.28 + 4 x 11.988 =
720.576 um of core. Below them run 4 rows (1.08 um) for the pixel ports'
buffers and a gap of 2 rows, and a band of 18.9 um runs along the north edge
above them, which with the partitions' 121.5 um gives a core height of
142.02 um. The die
is 722.736 x 144.18 um (104,204 um2), a ratio of 5.01. The fit engine sits in
the middle, so its farthest lanes are one lane away on either side. All lanes
are placed unmirrored (R0), so every lane's pixel pins keep the receivers'
order.

ASAP7's M7 is vertical and M8 carries the chip's power, so east-west
top-level wires run in the band or on the M6 tracks that a partition leaves
free. The partitions' abstracts therefore keep their real obstructions rather
than blocking every layer, and the top blocks M2 to M5 over each partition
but for a strip of 1.5 um along its pin edges, because wires that the router
took through a lane on M4 and M5 ended in shorts with the lane's own wiring.
The band carries the four
128-bit read buses, the ring, the scan chains and the clock trunk. Every lane
has its read port at its east end, so the band above lane 2 carries the buses
of lanes 2 and 3 (about 360 wires) and the band above lane 0 none. The top's
own logic is therefore held in the band above lanes 0 and 1 by a fence during
global placement, with the time base, trigger and result pins above it. Its
ring domain (the ring root's ring half, the ring output register and the ring
reset synchronizer, 449 cells) is fenced apart at the east end of the band,
next to the ring pins, where the ring enters from and leaves to the chip, and
east of lane 3's read port. The band above the fit engine keeps only its top 8
rows, for the clock root, so that the lane buses converge on the fit engine's
ports without competing with cells. The south rows hold one buffer for each
pixel port, right under the lane's pixel pin, and the ``lane_id`` tie cells
sit in the band beside the pins that they drive.

.. list-table:: Pins
   :header-rows: 1

   * - level
     - south edge
     - north edge
     - east edge
   * - ``lsp_top``
     - ``pix0_*`` to ``pix3_*``, each group under its lane, west to east
     - ``clk``, ``rst_n``, ``timebase``, ``line_trig``, ``res_*``
     - ``ring_*``, ``scan_*``, ``test_mode``
   * - ``lsp_lane``
     - ``pix_*``
     - every other pin; the read port above the line-buffer channel
     -
   * - ``lsp_fit``
     -
     - every pin, lane ports ``lb0_`` to ``lb3_`` west to east in lane order
     -

Within each pixel group the pins run west to east from ``pixN_data[0]`` to
``pixN_data[47]``, then ``pixN_valid`` and ``pixN_sol``, the same in every
group and in the lane, so pixel 0 is westmost.

In the lane, the four SRAMs stand upright along the north edge in two pairs.
Their pins are on one M4 edge, so each pair faces a shared logic channel (one
SRAM in R0, its partner in MY): the calibration pair to the west and the
line-buffer pair to the east, with the read port in the line-buffer channel
under the north pins. Correction and centroid logic fill the south part of the
lane beside the pixel pins. In the fit engine, the lane-port registers line
the north edge, the multiply-accumulate array fills the middle, and the four
table SRAMs stand in two facing pairs along the south edge with the back end
between them. Gaps between macros are zero or at least 14 um, because rows
narrower than that beside a macro get no taps.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and bring their supply pins up on M6. The top
routes signals on M1 to M7. The chip's power on M8 and M9 feeds the top
through M7 straps, which also reach the partitions' M6 pins. The static
IR-drop limit of 2% per rail is shared as 0.5% inside each partition and 1.5%
at the top, since the drops add. The SRAMs are taken as 3 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram_256x64`` at full rate.

Power grid
~~~~~~~~~~

Nearly all of the top's current goes to the partitions. In the workload each
lane draws 29.6 mW and the fit engine 29.8 mW, 42 mA at 0.7 V each, against
about 1.6 mW for the top's own cells (sign-off power of the first routed
top). The chip feeds the block at its M9 straps, which are the block's supply
pins, and every M9 strap is taken as an ideal source. From there the current
runs along M8, down to the M7 straps and through V6 into the partitions' M6
pins (0.288 um wide, 5.4 um apart). The top's own M5 and M6 straps serve only
its rows, and they are kept off the partitions, because straps that pdngen
put into the partitions' free tracks left V5 vias whose M6 ends broke
M6.AUX.3.

A strap of width w and pitch p that draws current evenly over its length and
is fed from straps of pitch q on the layer above drops J p (q/2)^2 R / 2 w
at the middle, with J the current density (2.7 uA/um2 over a lane) and R the
sheet resistance (0.401 ohm for M7 to M9). With the first grid (M7 at
10.8 um, M8 at 21.6 um, M9 at 43.2 um) this gives 3.4 mV on M8 and 1.2 mV on
M7, 0.7% in all. The sign-off analysis, however, puts each partition's whole
current into its pins as one load, which crowds the current near the
partition's middle, and it read 2.24% at lane 2. So the grid was sized with
the same kind of analysis (``scripts/ir_grid.tcl``: OpenROAD's static solver,
the kit's resistances, the partitions at their sign-off power, the M9 straps
as sources) on the floorplan database with each candidate grid. Halving one
pitch alone brought the drop to 1.75 to 1.84%, and M8 and M9 together to
1.48%. Halving all three meets the 1.5% of the top with margin.

.. list-table:: Top grid (VDD and VSS straps in pairs)
   :header-rows: 1

   * - layer
     - width
     - pitch
     - share of the layer
     - vias over a lane, each rail
   * - M7
     - 0.544 um
     - 5.4 um
     - 20%
     - 528 V6 arrays of 6 cuts onto the lane's M6 pins
   * - M8
     - 1.6 um
     - 10.8 um
     - 30%
     - 264 V7 arrays of 147 cuts
   * - M9
     - 1.6 um
     - 21.6 um
     - 15%
     - 66 V8 arrays of 196 cuts

With this grid ``scripts/ir_grid.tcl`` gives 1.07% on VDD and 0.93% on VSS
on the final floorplan; the sign-off figure of the routed top and the sums
with the partitions' own drops are in ``runs/ir.rst``. The M7 straps cross
each partition's 22 M6 pins of each rail (24 VDD straps over a lane), and
each crossing gets a V6 array at a cut pitch of 0.34 by 0.08 um, because
pdngen's default arrays stand 34 nm apart where the deck wants 45. The via
counts are those of the routed top (``7_eco.odb``) over lane 2.

Clock tree and budgets
----------------------

The clock pin is at the middle of the north edge. The top's tree is a trunk
along the band that drops to each partition's clock pin at the middle of its
north edge. The top delivers the clock to each partition pin earlier than to
its own flip-flops by that partition's insertion delay, as its timing view
gives it (about 206 ps for a lane and 299 ps for the fit engine at SS). The
trunk is built after the top's own tree: buffers along the band, a tap above
each partition pin, extra buffers ahead of the taps of early partitions, and
a delay chain ahead of the top's own tree until its flip-flops are clocked
with the partitions'. Lanes 0 and 1 then get two more buffers ahead of their
taps (46.9 ps at SS): their scan inputs come from the east edge across about
650 um of the strip within the nominal 200 ps func budget of a scan port,
while their outputs had about 80 and 120 ps to spare (``runs/views.rst``).
The top's clock gates get delay buffers of their own where their registers
would come early. SRAM clock pins hang on the register tree.

The top times each partition by its Liberty view. Each view's setup and hold
arcs are tables on the slew at the partition pin (0 to 320 ps), valued from
the partition's own worst path from that pin to a register of the same clock
at each slew (``flow/scripts/view_model.tcl``). The clocks stay ideal at the
partition pins, and the partition's clock uncertainty is left to the top.
OpenSTA's ``write_timing_model`` alone gives one scalar per check at one slew,
and its figures came out 7 to 27 ps optimistic against the partition's own
paths, setup and hold alike (``runs/views.rst``).

Every partition port is registered. Each crossing between partitions is
budgeted as 30% of the period inside the driving partition (282 ps), 40% in
the top (376 ps) and 30% inside the receiving partition (282 ps). A partition
output therefore carries an output delay of 659 ps and a partition input an
input delay of 659 ps, both from the mean clock arrival at the partition's
registers. The lane's pixel inputs come straight from the top's pins, so they
carry the top's 376 ps plus 47 ps (5% of the period) for the short run from
pin to partition pin. Each partition repairs hold with 18 ps of extra margin
for flat timing, and the top with 10 ps. The fit engine keeps +6.7 ps after its setup ECO, and flat
timing reads the same +6.7 ps inside it and +7.8 ps on its paths to the top
(``runs/flat-timing.rst``), so the margin is not needed there and the ECO's
figure stands.

.. list-table:: Budget set of the partitions (``constraints/lsp_lane.*.sdc``, ``constraints/lsp_fit.*.sdc``)
   :header-rows: 1

   * - interface
     - mode
     - driving side
     - top
     - receiving side
     - partition's input or output delay
   * - lane read port to the fit engine (``lb_rd_*``, ``lb_offer_*``)
     - ``func``
     - 282 ps in the lane
     - 376 ps
     - 282 ps in the fit engine
     - 659 ps
   * - fit engine requests to the lane (``lb_req_*``, ``lb_offer_done``)
     - ``func``
     - 282 ps in the fit engine
     - 376 ps
     - 282 ps in the lane
     - 659 ps
   * - fit engine result to the top's record (``res_*``)
     - ``func``
     - 282 ps in the fit engine
     - 659 ps in the top, to its register
     -
     - 659 ps
   * - pixel ports into the lane
     - ``func``
     - 376 ps outside the block
     - 47 ps, pin to lane pin
     - 518 ps in the lane
     - 423 ps
   * - ring and ring scan chain between nodes
     - ``func``
     - 30% of 20 ns
     - 40%
     - 30%
     - 14 ns
   * - every port
     - ``shift``
     - 2 ns of 5 ns outside
     -
     - 3 ns inside
     - 2 ns

Flat timing checks the partitions' models against their netlists. Every
crossing path between the levels is timed there with each partition's own
netlist and parasitics, in both directions and in both modes, and the worst of
each group is listed in ``runs/flat-timing.rst``.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``pix*``
     - 376 ps
     -
   * - ``timebase*``, ``line_trig``
     - 518 ps
     -
   * - ``res_*``
     - 423 ps
     - 423 ps
   * - ``ring_in*``, ``ring_out*``
     - 9 ns
     - 9 ns
   * - every port in ``shift``
     - 2 ns
     - 2 ns

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the main threshold voltage. SLVT is used only where repair needs it and
stays under 25% of the cells at every level, for the board's thermal budget.

Test
----

Every block has full scan and clock gates. Synthesis maps flip-flops to
DFFHQN cells, and our own odb script swaps them for SDFH scan flops and
stitches chains by location, since the stock scan replacement crashes on
ASAP7. SDFH has only QN, so chains invert. Each clock domain has its own
chains, and no chain ends on a synchronizer's first stage.

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - chains
     - domain
     - path
   * - 0 to 7
     - ``clk``
     - lane ``k`` chains 0 and 1 as top chains ``2k`` and ``2k + 1``
   * - 8 to 11
     - ``clk``
     - fit engine chains 0 to 3
   * - 12 to 14
     - ``clk``
     - the top's own flip-flops
   * - 15
     - ``ring_clk``
     - the ring chain through the top, lane 3, lane 2, the fit engine, lane 1 and lane 0

Clock gates are ICG cells behind ``lsp_clock_gate`` with the test enable on
``scan_en``.

Verification and sign-off
-------------------------

The reference model (``model/``) implements the interface document bit for
bit and writes the bench's stimulus and expected records into
``tests/cases/``. One self-checking testbench of ``lsp_top`` runs every case,
and each partition is tested where it stands. The installed ``signoff``
command checks each level (bench, coverage, mutants, equivalence, crossings,
timing in both modes at SS and FF with extracted parasitics and 5% OCV,
layout, DRC and LVS). Our own scripts cover the rest: a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across both levels, the line-buffer read
latency of the farthest lanes, the SLVT share and the floorplan targets.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``bd697c7``, and the outline above is fixed
with it: a die of 722.736 x 144.18 um (104,204 um2, 5.01:1) with partitions
of 130.086 x 121.5 um (lanes) and 152.28 x 121.5 um (fit engine) and channels
of 11.988 um. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with it. The top's stamp
lookup has changed since (commit ``efcbe5e``), because the errors case's
stamp-reuse rounds failed on it (``runs/stamp-run.rst``). The partitions' RTL
and the outline are as frozen.

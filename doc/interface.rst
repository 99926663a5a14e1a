Wanaka-LSP interface
====================

Wanaka-LSP takes four line sensors of 2,048 pixels each and returns one
128-bit record per spot per line. This document gives what is seen at the
ports and registers, the numeric formats, and the outcome wherever two
requests meet on one resource. Clocks, floorplan and budgets are in the plan
(``doc/plan.rst``).

All numbers are unsigned unless marked signed. ``x >> k`` on a signed value
is an arithmetic shift (floor). ``floor`` rounds toward minus infinity.
``clamp(v, lo, hi)`` limits ``v`` to ``lo .. hi``. ``PPC`` is
``PIXELS_PER_CYCLE`` of ``lsp_pkg`` (4) and ``WINDOW_LIMIT`` is
``128 * PPC`` pixels.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - description
   * - ``pixN_data[47:0]`` (N = 0 to 3)
     - in
     - south
     - ``clk``
     - four 12-bit pixels, pixel ``i`` of the beat in ``[12*i+11:12*i]``, pixel 0 first in line order
   * - ``pixN_valid``
     - in
     - south
     - ``clk``
     - beat present
   * - ``pixN_sol``
     - in
     - south
     - ``clk``
     - the beat is beat 0 of a line (read only with ``pixN_valid``)
   * - ``clk``
     - in
     - north
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - north
     - async
     - core reset, active low
   * - ``timebase[63:0]``
     - in
     - north
     - ``clk``
     - time base, sampled every cycle
   * - ``line_trig``
     - in
     - north
     - ``clk``
     - trigger; each cycle in which it is sampled high is one trigger
   * - ``res_data[63:0]``
     - out
     - north
     - ``clk``
     - record beat
   * - ``res_valid``
     - out
     - north
     - ``clk``
     - beat valid
   * - ``res_last``
     - out
     - north
     - ``clk``
     - second beat of a record
   * - ``res_ready``
     - in
     - north
     - ``clk``
     - host accepts the beat
   * - ``ring_clk``
     - in
     - east
     -
     - ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - east
     - async
     - ring reset, active low
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - east
     - ``ring_clk``
     - ring input beat
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - east
     - ``ring_clk``
     - ring output beat
   * - ``scan_en``
     - in
     - east
     - static
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - east
     - static
     - test mode, 0 in ``func``; bypasses the reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - east
     - shift
     - scan chains

Pixel input
-----------

A beat is taken at a rising edge of ``clk`` when ``pixN_valid`` is high.
Lines are 512 beats. A beat with ``pixN_sol`` high opens a new line and is
its beat 0. The sensor cannot be stalled, so every case below is handled
without backpressure.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``sol`` beat, no line open
     - the line opens; its sequence number is the count of lines opened before it since the core reset, modulo 256
   * - beat 511 of a line
     - the line closes as complete; it is divided, offered to the fit engine and swaps the buffer halves
   * - ``sol`` beat while a line is open (fewer than 512 beats)
     - the open line closes as short and the new line opens. The short line is offered with flag ``short``, never ``lost``, keeps ``beats_dropped`` from its open and gets no fit. The halves do not swap.
   * - beat without ``sol`` while no line is open (a long line, or a start mid-stream)
     - the beat is discarded and counted in ``DROP_BEATS``; the next line opened carries flag ``beats_dropped``
   * - a line closes while the lane still holds an earlier line not yet offered
     - the new line is dropped without a record and counted in ``DROP_LINES``; the halves do not swap
   * - any beat while the core logic is in reset
     - ignored, not counted

The sequence number of a line is 8 bits and wraps. It counts the lines
opened since the core reset, and nothing else changes it. It is sent with the
start-of-line event to the top and with the offer to the fit engine, and it is
the record's ``seq``.

Records
-------

Each line opened by a lane gives one record, unless the lane drops it (see
above) or the output FIFO is full. A record is two 64-bit beats on
``res_data``. A beat moves at a rising edge of ``clk`` with ``res_valid`` and
``res_ready`` high. ``res_last`` is high on the second beat. ``res_valid``
never falls before its beat has moved, and ``res_data`` and ``res_last`` stay
unchanged meanwhile.

.. list-table:: Record beat 0
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - ``stamp``: time base at the line's trigger

.. list-table:: Record beat 1 (``res_last`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - ``height``, signed, in height-table units
   * - ``[47:32]``
     - ``amplitude``, fringe amplitude in corrected-pixel units (LSB 1/16 count), saturated
   * - ``[55:48]``
     - ``seq``, the line's sequence number
   * - ``[57:56]``
     - ``spot``, the lane number
   * - ``[58]``
     - ``short``: the line had fewer than 512 beats; no fit
   * - ``[59]``
     - ``lost``: the spot's total was below ``LOST_LEVEL``; no fit
   * - ``[60]``
     - ``overrun``: the window could not start in time; no fit
   * - ``[61]``
     - ``beats_dropped``: beats were discarded before this line opened
   * - ``[62]``
     - ``no_trigger``: no new ``line_trig`` since the spot's previous line, or no stamp was found
   * - ``[63]``
     - ``records_dropped``: the output FIFO dropped one or more records before this one

A record without a fit has ``height`` and ``amplitude`` zero.

The output FIFO holds eight records. A record that finds it full is dropped
and counted in ``REC_DROPS``; the next record written carries
``records_dropped``. Records of one spot leave in sequence order: a line answered without a fit
waits until its spot's earlier windows have their results. Records of
different spots leave in the order their results were finished, which is free.

Time stamps
-----------

``timebase`` is sampled every cycle. A ``line_trig`` pulse loads the sample
taken in the same cycle into the trigger stamp. When a lane opens a line, the
trigger stamp is copied into that spot's stamp FIFO (four entries) with the
line's sequence number and a ``no_trigger`` bit, which is set when no trigger
came since the spot's previous line opened, or since the core reset for the
first line after it.

Order at the ports decides. The trigger path in the top is delayed to match
the start-of-line path through the lane, so a trigger whose pulse is sampled
in the same cycle as a ``sol`` beat belongs to the line that this beat opens,
and a trigger one cycle later belongs to the next line.

A record takes the stamp entry of its own line, and older entries of that
spot are discarded. If that entry has been overwritten, ``stamp`` is zero,
``no_trigger`` is set and no entry is discarded. Triggers are ignored while
the core logic is in reset, and a core reset clears the trigger stamp to zero. A start-of-line that finds its spot's stamp FIFO full
overwrites the oldest entry.

Configuration ring
------------------

The ring is 16 data bits and a valid, on ``ring_clk``. A beat with valid low
is an idle beat. Every beat enters ``ring_in_*`` and passes the nodes in turn.
Each node registers the ring once and passes every beat, changed only where it
answers a read, and the top's output register adds one more stage. A beat
sampled on ``ring_in_*`` at ``ring_clk`` edge ``k`` is sampled on
``ring_out_*`` at edge ``k + 7``.

.. list-table:: Nodes
   :header-rows: 1

   * - node
     - level
   * - 0 to 3
     - lane ``lane_id`` = 0 to 3
   * - 4
     - fit engine
   * - 5
     - top

Frames
~~~~~~

A frame is a run of valid beats with at least one idle beat before it and one
after it. Its first beat is the header.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - ``[15:13]``
     - ``node``
   * - ``[12:11]``
     - ``op``: 0 write, 1 read, 2 fill, 3 not used
   * - ``[10:8]``
     - ``space``: 0 core registers, 1 to 4 tables, 7 node registers
   * - ``[7:0]``
     - ``address``: register number or table word

A word of ``B`` bits travels as ``B/16`` data beats, bits ``[15:0]`` first.

.. list-table:: Frame lengths in beats
   :header-rows: 1

   * - frame
     - beats
     - layout
   * - write, registers (spaces 0, 7)
     - 2
     - header, data
   * - read, registers
     - 7
     - header, four wait beats, status, data
   * - write, 128-bit table word
     - 9
     - header, eight data
   * - read, 128-bit table word
     - 14
     - header, four wait beats, status, eight data
   * - write, 64-bit table word
     - 5
     - header, four data
   * - read, 64-bit table word
     - 10
     - header, four wait beats, status, four data
   * - fill, 128-bit table
     - 9
     - header (address ignored), eight data
   * - fill, 64-bit table
     - 5
     - header (address ignored), four data

The addressed node counts the frame's beats up to the next idle beat. A write
or fill is executed only after that idle beat, and only when the count equals
the length above. Any other frame addressed to the node is dropped and counted
in ``FRAME_ERRORS``: a wrong length, ``op`` 3, a space or address that the
node does not have, a fill of space 0 or 7, or a core-space frame that
arrives while the node is busy. A dropped write changes nothing. A read of a
core space during core reset is answered with status bit 0 and is not
counted.

The node answers a read by replacing the status beat and the data beats as
they pass. The host may send any value in those beats, and in wait beats,
which pass unchanged.

.. list-table:: Read status beat
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - the core logic behind the node is in reset, or a core reset cut the access before its answer; data beats are zero
   * - 1
     - no such space or address; data beats are zero
   * - 2
     - the node was busy; data beats are zero

Exactly one status bit is set on an error, in this order: no such space or
address, busy, core in reset. The core checks its own register addresses, so a
read of a space-0 address that does not exist is answered busy, or core in
reset, when either holds. A read of a space that the node does not have is
answered as a register read: status bit 1, one zero data beat, later beats
unchanged. A read with a wrong length is answered as far as its beats go and
counted.

Timing rules
~~~~~~~~~~~~

A node crosses each core access to ``clk`` with a four-phase request and
acknowledge handshake, and is busy from the header of a read, or the idle beat
after a write or fill, until the handshake has ended. The host must leave at
least 8 ring cycles between the last beat of a frame and the header of the
next frame to the same node, and at least 40 after a fill. Frames to other
nodes may pass in between. Frames to different nodes need only the
one idle beat. Node registers (space 7) are answered in the ring domain, never
make the node busy, and are answered during core reset and while the node is
busy.

The four wait beats of a read cover the crossing: the header is registered at
edge ``k``, the request rises at ``k+1``, and the acknowledge, with the data
held, is back in the ring domain by ``k+4`` at the latest, ahead of the status
beat at ``k+5``.

After any reset of the ring, a node sends idle beats downstream, whatever
arrives, until it has seen an idle beat on its own input. A frame cut by a
reset therefore never reaches a later node, and no node parses a data beat as
a header. An idle beat sampled at edge ``E + 3`` (see Resets), the last edge
of the reset, counts, so a header taken at ``E + 4`` is parsed.

Node registers (space 7, every node)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0
     - ``NODE_INFO``
     - read
     - node
     - ``[2:0]`` node number
   * - 1
     - ``FRAME_ERRORS``
     - read, write clears
     - 0
     - frames dropped by this node, saturating at 65,535
   * - 2
     - ``NODE_STATUS``
     - read
     -
     - bit 0 core logic in reset, bit 1 busy

A ring reset clears ``FRAME_ERRORS``. A core reset does not.

Lane registers (nodes 0 to 3, space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are in the core domain and return to their reset
values on a core reset. Counters of every node saturate at 65,535 unless
marked, and a write of any value clears them. A write to a read-only register of any node is
ignored and is not an error. Register bits that a table does not list read as
zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0
     - ``WIN_LEN``
     - read, write
     - 1024
     - fit window length in pixels
   * - 1
     - ``SEARCH_LEN``
     - read, write
     - 0
     - centroid search window in pixels, 0 for the whole line
   * - 2
     - ``LOST_LEVEL``
     - read, write
     - 1
     - lost threshold, in units of 4,096 on the corrected sum
   * - 3
     - ``LINE_COUNT``
     - read, write clears
     - 0
     - lines opened, wraps; a write clears it but does not change the sequence numbers
   * - 4
     - ``SHORT_COUNT``
     - read, write clears
     - 0
     - lines closed short, dropped ones included
   * - 5
     - ``DROP_BEATS``
     - read, write clears
     - 0
     - discarded beats
   * - 6
     - ``DROP_LINES``
     - read, write clears
     - 0
     - lines dropped without a record
   * - 7
     - ``POSITION``
     - read
     - 0
     - ``[14:0]`` newest coarse position, zero while ``[15]`` is 0; ``[15]`` position known (0 after a lost line)

Tables: space 1 is the dark table and space 2 the gain table, each 256 words
of 128 bits. Word ``w`` holds pixels ``8w`` to ``8w+7``, pixel ``8w+k`` in bits
``[16k+15:16k]``. Tables are not reset.

Fit engine registers (node 4, space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``4s + 0``
     - ``FREQ_LO``
     - read, write
     - 0x0000
     - spot ``s`` fringe frequency ``F[15:0]``
   * - ``4s + 1``
     - ``FREQ_HI``
     - read, write
     - 0x0010
     - spot ``s`` fringe frequency ``F[23:16]`` in ``[7:0]``
   * - ``4s + 2``
     - ``PHASE_OFS``
     - read, write
     - 0
     - spot ``s`` phase at position zero, turns times 65,536
   * - 16
     - ``OVERRUN_COUNT``
     - read, write clears
     - 0
     - windows flagged overrun
   * - 17
     - ``FIT_COUNT``
     - read, write clears
     - 0
     - windows fitted, wraps

Addresses ``4s + 3`` do not exist. Tables: spaces 1 to 4 are the height
tables of spots 0 to 3, each 256 words of 64 bits (see Linearization).

Top registers (node 5, space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0
     - ``REC_DROPS``
     - read, write clears
     - 0
     - records dropped at the output FIFO
   * - 1
     - ``FIFO_LEVEL``
     - read
     - 0
     - records in the output FIFO, the one being sent included (0 to 8)
   * - 2
     - ``NO_TRIG_COUNT``
     - read, write clears
     - 0
     - records whose second beat left with ``no_trigger`` set

Processing
----------

Correction
~~~~~~~~~~

With raw pixel ``p`` (12 bits), dark ``d`` (16 bits, 4 fraction bits) and gain
``g`` (16 bits, 14 fraction bits), the corrected pixel is::

   y = min(65535, (max(0, 16*p - d) * g) >> 14)

``y`` has 4 fraction bits.

Coarse centroid
~~~~~~~~~~~~~~~

Over the pixels ``i`` (0 to 2047) of the search window::

   S0 = sum(y_i)          S1 = sum(i * y_i)

The spot is lost when ``S0 == 0`` or ``S0 < 4096 * LOST_LEVEL``. Otherwise
the coarse position, with 4 fraction bits, is::

   pos = floor(16 * S1 / S0)

The search window is whole beats. With ``L = SEARCH_LEN >> 2`` beats, it is the
whole line when ``L`` is 0 or at least 512, or when no position is known.
Otherwise it starts at beat ``b0 = clamp((P >> 6) - (L >> 1), 0, 512 - L)``
and covers ``L`` beats, where ``P`` is the newest known position.

The newest known position is updated when a complete line closes: its ``pos``,
or unknown when it was lost. Short and dropped lines change nothing, and a
core reset makes it unknown. A line uses the result of the newest complete
line whose last beat was taken at least 24 cycles before its own ``sol`` beat,
so lines sent back to back are centred on the line before last.

Fit window
~~~~~~~~~~

``WIN_LEN``, ``SEARCH_LEN`` and ``LOST_LEVEL`` are latched when a line opens. The window length
is ``W = clamp(WIN_LEN & ~15, 64, WINDOW_LIMIT)`` and its first pixel is::

   x0 = clamp((pos >> 4) - W/2, 0, 2048 - W) & ~15

The fit uses pixels ``x0`` to ``x0 + W - 1``, ``N = W`` of them.

References
~~~~~~~~~~

The reference phase of pixel ``x`` in units of 2^-24 turn is
``theta = (F * x) mod 2^24`` and its table index is ``k = theta >> 16``
(0 to 255). With the quarter-wave table
``Q[j] = floor(2047 * sin(2*pi*j/256) + 0.5)`` for ``j`` = 0 to 64::

   SIN(k) = Q[k mod 64]        for k >> 6 = 0      COS(k) = SIN((k + 64) mod 256)
          = Q[64 - (k mod 64)] for k >> 6 = 1
          = -Q[k mod 64]       for k >> 6 = 2
          = -Q[64 - (k mod 64)] for k >> 6 = 3

``c = COS(k)`` and ``s = SIN(k)`` are 12-bit signed.

Sums
~~~~

Over the window's pixels, in exact integers::

   Sy  = sum(y)    Sc  = sum(c)    Ss  = sum(s)
   Scc = sum(c*c)  Sss = sum(s*s)  Scs = sum(c*s)
   Syc = sum(y*c)  Sys = sum(y*s)

Solve
~~~~~

Centred sums, exact::

   Ccc = N*Scc - Sc*Sc     Css = N*Sss - Ss*Ss     Ccs = N*Scs - Sc*Ss
   Cyc = N*Syc - Sy*Sc     Cys = N*Sys - Sy*Ss

``kA`` is the smallest ``k >= 0`` for which ``Ccc >> k``, ``Css >> k`` and
``Ccs >> k`` all lie in ``-2^23 .. 2^23 - 1``, and ``kB`` the same for
``Cyc`` and ``Cys``. With ``a' = a >> kA`` for the first three and
``b' = b >> kB`` for the other two::

   Db = Cyc'*Css' - Cys'*Ccs'
   Dc = Ccc'*Cys' - Ccs'*Cyc'
   Dd = Ccc'*Css' - Ccs'*Ccs'

Phase and magnitude
~~~~~~~~~~~~~~~~~~~

``kC`` is the smallest ``k >= 0`` for which ``Db >> k`` and ``Dc >> k`` lie
in ``-2^23 .. 2^23 - 1``; ``x = Db >> kC`` and ``y = Dc >> kC``. The CORDIC
works on signed values of 27 bits and a 16-bit angle ``z`` in turns times
65,536, wrapping. If ``x < 0`` then ``x = -x``, ``y = -y`` and ``z = 32768``,
else ``z = 0``. Then for ``i`` = 0 to 15, with
``A[i] = floor(65536 * atan(2^-i) / (2*pi) + 0.5)``::

   if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
   else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]

The phase is ``psi = z mod 65536`` and the magnitude ``m = x``.

Amplitude
~~~~~~~~~

With ``e = kC + kB - kA``::

   amplitude = min(65535, floor(1243 * m * 2^e / Dd))     when Dd > 0
             = 65535                                      when Dd <= 0

``1243`` is ``2047 / K`` for the CORDIC gain ``K`` of 16 steps, rounded.

Unwrap and fine position
~~~~~~~~~~~~~~~~~~~~~~~~

With ``F`` the spot's 24-bit frequency (0 is taken as 1), ``PH`` its
``PHASE_OFS`` and ``pos`` the line's coarse position::

   fine  = (psi - PH) mod 65536
   coarse = (F * pos) >> 12
   n     = (coarse - fine + 32768) >> 16
   phi   = fine + 65536 * n                      (signed)
   S     = 0                                     when phi < 0
         = min(2^19 - 1, floor(phi * 65536 / F)) otherwise

``coarse`` and ``phi`` are in units of 2^-16 turn. ``S`` is the fine position
in pixels with 8 fraction bits.

Linearization
~~~~~~~~~~~~~

A height-table word holds ``base`` in ``[31:0]`` and ``slope`` in
``[63:32]``, both signed. Word ``i`` covers the positions from ``8i`` to
``8i + 8`` pixels. With ``i = S >> 11`` and ``dx = S & 2047``::

   height = (base_i + ((slope_i * dx) >> 11)) mod 2^32

Latency and throughput
----------------------

A lane that holds its credit offers a complete line within 24 cycles of its
last line-buffer write. A line that closes while the credit is out is held,
and its offer follows the next ``lb_offer_done`` by three cycles. Behind a
short line this is when the short line is answered, after the spot's earlier
window has its result, and at most 105 cycles after the held line's last
write. With ``res_ready`` high and no backlog in the fit engine or the output
FIFO, beat 0 of a window's record is offered on ``res_data`` within 700
cycles of the line's last beat. One record per spot per 512 cycles is
sustained with all four lanes at full rate and full windows.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring access and pixel read on a calibration SRAM
     - the pixel read wins; the ring access takes the next free cycle
   * - table fill and pixel reads
     - the fill writes a word only in free cycles: 256 cycles idle, up to 512 during a line
   * - ring access and a height-table lookup
     - the lookup wins; the ring access follows
   * - line-buffer write and window read
     - never meet: writes use cycles of parity 1, reads parity 0
   * - window read later than the lane's next writes
     - cannot be detected as data; the fit engine flags ``overrun`` on any window that cannot start within 480 cycles of its offer, and fits nothing (an offer pulsed in cycle ``o`` must start by ``o + 480``, else it is answered with ``overrun`` from ``o + 481``)
   * - trigger and ``sol`` in the same cycle
     - the trigger belongs to the line that opens
   * - ring write of ``FREQ_LO``, ``FREQ_HI``, ``PHASE_OFS`` or a height-table word, and a window in flight
     - a window takes ``FREQ`` and ``PHASE_OFS`` when it starts and the height word at its lookup, so a write between the line's close and its record may or may not apply to it, and the two halves of ``FREQ`` may apply separately
   * - two results finished in the same cycle
     - the back end's result goes first; the order is free between spots
   * - record and full output FIFO
     - the record is dropped, counted, and the next record flagged
   * - frame and a busy node
     - the frame is dropped and counted
   * - ring write and core register update in the same cycle (counters)
     - the write wins

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves alone
   * - ``rst_n``
     - every core register, configuration included, the line buffers' state, offers, FIFOs, the core half of each ring crossing and the ring half too (through its own synchronizer), so no access is half done
     - tables, ``FRAME_ERRORS``, the ring pipeline
   * - ``ring_rst_n``
     - ring registers, node registers, frames in flight, the ring half of each crossing and the core half too
     - configuration registers, tables, line processing

Each reset port is synchronized in the top with two flip-flops and passes one
more register in the top and one in each partition. If ``rst_n`` is first
sampled high at clk edge ``E``, the core logic takes its first beat at edge
``E + 4``; beats sampled at ``E`` to ``E + 3`` are ignored. The ring behaves
alike in ``ring_clk`` edges. If ``rst_n`` is first sampled low at edge ``L``, the core logic is in reset
from edge ``L + 4``. While the core logic is in reset, ``res_valid`` is low, pixel beats are ignored and core accesses on the ring are answered
with status bit 0 (reads) or dropped and counted (writes).

A write or fill cut by a core reset may or may not have taken effect, and it
is counted as dropped. A ring reset ends any core access in progress without
an answer, so a fill cut by it leaves the table partly filled.

Each reset must be held low for at least 4 ``ring_clk`` cycles and 86 ``clk``
cycles, so that both halves of every crossing see it through their
synchronizers. The two resets may overlap in any way.

Partition ports
---------------

Every partition port is registered inside the partition on both directions,
except ``clk``, ``ring_clk``, the static ``test_mode``, ``scan_en`` and
``lane_id``, and the scan ports.

``lsp_lane``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - synchronized resets from the top
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``lane_id[1:0]``
     - in
     - node number, tied in the top
   * - ``pix_data[47:0]``, ``pix_valid``, ``pix_sol``
     - in
     - sensor beat, straight from the top's pins
   * - ``sol_valid``, ``sol_seq[7:0]``
     - out
     - one-cycle pulse when a line opens; it rises at edge ``E + 1`` for a ``sol`` beat taken at edge ``E``
   * - ``lb_offer_valid``
     - out
     - one-cycle pulse: a line is offered; the fields below hold until the next offer
   * - ``lb_offer_seq[7:0]``, ``lb_offer_half``
     - out
     - sequence number, buffer half
   * - ``lb_offer_pos[14:0]``
     - out
     - coarse position (11.4)
   * - ``lb_offer_start[6:0]``, ``lb_offer_pairs[6:0]``
     - out
     - first word pair ``x0/16`` and number of pairs ``W/16`` (0 means 128)
   * - ``lb_offer_flags[2:0]``
     - out
     - ``short``, ``lost``, ``beats_dropped``
   * - ``lb_offer_done``
     - in
     - one-cycle pulse: the fit engine has released the offer (window started, or answered without a fit)
   * - ``lb_req_valid``, ``lb_req_addr[7:0]``
     - in
     - word-pair read request; address ``{half, pair}``
   * - ``lb_rd_data[127:0]``, ``lb_rd_valid``
     - out
     - read data, two words per request
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - ring
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - ring
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``

``lsp_fit``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
     - in
     - as the lane
   * - ``lbN_*`` (N = 0 to 3)
     - in, out
     - one lane port each, the lane's ``lb_*`` ports with directions reversed
   * - ``res_valid``
     - out
     - one-cycle pulse: a result
   * - ``res_spot[1:0]``, ``res_seq[7:0]``
     - out
     - spot and sequence
   * - ``res_height[31:0]``, ``res_amp[15:0]``
     - out
     - height and amplitude, zero without a fit
   * - ``res_flags[3:0]``
     - out
     - ``short``, ``lost``, ``overrun``, ``beats_dropped``
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ring
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

Offer
~~~~~

The fit engine starts waiting windows in the order their offers arrived, and
offers that arrive in the same cycle in lane order. A lane holds one credit, set by reset. It offers a line only with the credit,
which it spends, and gets it back with ``lb_offer_done``. The fit engine
keeps one offer slot per lane.

Read port
~~~~~~~~~

Every partition counts a cycle parity from reset: the first cycle after the
core reset ends has parity 0. The fit engine's request register holds a
request only in cycles of parity 1. The lane's input register then holds it in
a cycle of parity 0 and addresses both line-buffer SRAMs with it. Word
``2*pair`` (SRAM 0) reaches the fit engine's input register three cycles
later, and word ``2*pair + 1`` (SRAM 1) one cycle after that, both with
``lb_rd_valid``. From request to second word is five cycles for every lane.
The lane writes the line buffers only in cycles of parity 1.

A line's word ``w`` lies in SRAM ``w mod 2`` at address
``{half, w >> 1}``, pixel ``8w + k`` in bits ``[16k+15:16k]``.

Scan and test
-------------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 5 ns. ``test_mode`` bypasses the two
synchronizer flip-flops of each reset, so the reset ports reach every
flip-flop through the distribution registers alone. Clock
gates are transparent while ``scan_en`` is high.

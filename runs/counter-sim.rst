Counter runs past 65,535
========================

The sign-off bench must stay under 40 seconds for all its runs, so no run
there takes a register counter to its limit. ``make counter-sim`` covers
that gap with a bench of its own (``tb/counters/``). It drives ``lsp_top``
through its ports only, on the RTL under Verilator, until every counter
that legal traffic can reach saturates or wraps, and reads the counters
over the ring. ``COUNTER_BUILD`` sets the output folder (default
``build/counters``).

The bench works out every expected value from what it sees at the ports,
following the interface specification (Pixel input, Records, the register
tables). It counts sol beats (lines opened), beats that find no open line,
lines closed short or complete, and the records that leave with their flags.
A lane's dropped lines are its closed lines less its records, which holds at
rest while ``REC_DROPS`` reads 0. Reads are made at rest, about 2,000 cycles
after the last pixel beat. A saturating counter must read exactly its event
count up to 65,535 and 65,535 beyond, a wrapping one its count modulo
65,536, and a write of any value must clear it. Each run prints a line per
check and ends with ``COUNTERS PASS`` or ``COUNTERS FAIL``.

``SHORT_COUNT`` counts every line that closes short, whether the lane then
offers it or drops it (interface specification, Lane registers). The RTL and
the reference model count it that way.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - clk cycles
     - wall time
   * - ``drop_lines``
     - bursts of one-beat lines, one lane at a time
     - 520,287
     - 3 s
   * - ``stray_beats``
     - beats without sol after reset, on all four lanes
     - 95,782
     - 1 s
   * - ``records``
     - one-beat lines every 16 cycles on all four lanes, no trigger, then
       ``res_ready`` held low
     - 1,391,913
     - 8 s
   * - ``fits``
     - dark 0 and gain 1.0 filled on every lane, then complete lines back to
       back on all four lanes
     - 8,428,066
     - 45 s
   * - ``frames``
     - one-beat frames with ``op`` 3 to the six nodes in turn, 12 ring cycles
       apart at each node
     - 16,759,055
     - 91 s

The build took 46 s, and ``make counter-sim`` took 2 min 19 s on an empty
output folder with four runs at a time, beside flows that kept the load
average near 10 on 15 cores. Every run passed, 203 checks in all.

Dropped lines
-------------

A one-beat line closes in every cycle of a burst of sol beats, and a line
that closes while the lane still holds an earlier one not yet offered is
dropped. The first line of a burst on a lane at rest is always offered, so a
burst of ``n`` lines drops at most ``n - 1``. In the run the lane offered one
line every 6 cycles and dropped the other five:

.. list-table::
   :header-rows: 1

   * - lines in the burst
     - records
     - lines dropped
   * - 4,096
     - 684
     - 3,412
   * - 210
     - 36
     - 174
   * - 7
     - 2
     - 5
   * - 2
     - 1
     - 1

The bench sizes each burst from what is left to 65,534, so it never passes
that count and closes in with smaller bursts. One lane takes about 100,000
cycles to reach it, and the lanes take turns, so that the output FIFO never
fills.

Values read
-----------

Every lane gave the same values, except where a range is given.

.. list-table::
   :header-rows: 1

   * - counter
     - run
     - events
     - read up to the limit
     - read past it
     - after a write
   * - ``DROP_LINES``
     - ``drop_lines``
     - 65,635 dropped lines of 78,781 closed
     - 3,412, 65,534
     - 65,535
     - 0, then 52
   * - ``SHORT_COUNT``
     - ``records``
     - 65,555 short lines
     - 65,534
     - 65,535 (also in ``drop_lines``, 78,781 short lines)
     - 0, then 16,410 to 16,411
   * - ``DROP_BEATS``
     - ``stray_beats``
     - 65,835 to 66,435 beats
     - 65,534, and 65,535 on lane 0
     - 65,535
     - 0, then 10 to 13
   * - ``LINE_COUNT`` (wraps)
     - ``records``, ``drop_lines``
     - 65,556 and 78,782 lines
     - 65,535
     - 20 and 13,246
     - 0, then 64
   * - ``REC_DROPS``
     - ``records``
     - 65,634 records dropped
     - 65,534 (``FIFO_LEVEL`` 8)
     - 65,535
     - 0
   * - ``NO_TRIG_COUNT``
     - ``records``
     - 262,136 records
     - 65,534
     - 65,535
     - 0, then 8 (the held records)
   * - ``FIT_COUNT`` (wraps)
     - ``fits``
     - 65,615 windows
     - 65,532, 65,535
     - 79
     - 0
   * - ``FRAME_ERRORS`` (every node)
     - ``frames``
     - 65,635 frames
     - 65,534, 65,535
     - 65,535
     - 0, then 3

In the ``records`` run the lanes dropped no line at 16 cycles between lines
(``DROP_LINES`` 0), so with ``res_ready`` low every closed line gave a record
and every record after the eighth was dropped. ``OVERRUN_COUNT`` read 0 in
the ``fits`` run, where no record carried ``overrun``.

Before the first ``fits`` run we estimated its length. 65,536 windows take
16,384 line times of 512 cycles on four lanes, 8.4 million cycles, which at
the sign-off bench's speed (about 100,000 cycles a second in its ``errors``
run) comes to about 85 s. It took 45 to 63 s over our runs.

Failure test
------------

``make counter-sim-test`` builds the same bench on a copy of the RTL in
which the lane's ``DROP_LINES`` increment has lost its saturation, and runs
``drop_lines``. The test passes only if that run ends in ``COUNTERS FAIL``
with every failed check on ``DROP_LINES``. It took 43 s::

   FAIL lane 0 DROP_LINES: read 99, expected 65535 after 65635 lines dropped
   counter-sim-test PASS: DROP_LINES without saturation fails 4 checks, all on DROP_LINES

Not covered
-----------

- ``OVERRUN_COUNT`` past 0, bit 15 included. By the plan's argument (Line
  buffer deadline) no legal traffic makes a window wait 480 cycles, so the
  bench does not force an overrun.
- ``FRAME_ERRORS`` is driven by ``op`` 3 frames alone. The other kinds of
  dropped frame are in the sign-off ring cases.
- A ring write that meets a counter update in the same cycle. Every write
  here lands at rest.
- Resets in the middle of these runs, and record fields other than the flags
  counted above.
- Netlists. The runs use the RTL in two-state simulation, from one seed of
  random power-up values.

These runs are not part of ``make ci`` or of the sign-off bench.

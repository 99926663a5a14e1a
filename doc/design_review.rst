Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below was fixed in the plan or the specification, and each
is covered by a named bench run or flow run. Bench runs are the plusargs of
``designs/lsp_top.json`` (``test=NAME``). Findings S1 to S3 came from a
second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four lanes finish back-to-back lines in one cycle. A buffer half is free for 513 cycles, but the fourth window needs its reads, a round trip and the divide on top, so its reads meet line ``n + 2``'s first writes and every such record is flagged.
     - serious
     - The line buffer is interleaved by word across both SRAMs, writes use cycles of parity 1 and reads parity 0, and a window is safe when its first read comes within 512 cycles of the last write (plan, Line buffer deadline).
     - ``test=workload`` (all four lanes finishing in one cycle, then staggered; fails on any ``overrun`` flag, prints ``line_cycles``)
   * - R2
     - A ring read returned placeholder beats, because the crossing to ``clk`` and back takes about three ring cycles and the data beat left two cycles after the address.
     - serious
     - Read frames carry four wait beats and a status beat before their data (interface, Frames and Timing rules).
     - ``test=ring`` (every register kind, calibration and height-table words read back, also during pixel traffic)
   * - R3
     - With 512-pixel windows, window 2 wrote bank A while window 0's back end still read it.
     - serious
     - A window starts only when a bank is free, and the back end copies the sums when it starts and finishes within 128 cycles.
     - ``test=windows`` (64- and 512-pixel windows, four lanes in phase, against the model)
   * - R4
     - A frame cut by the release of the ring reset was parsed from a data beat, giving a false write or a fill.
     - serious
     - Frames are separated by idle beats, the header is the first valid beat after one, nodes ignore beats after any reset until an idle beat, and a frame of the wrong length is dropped and counted.
     - ``test=ring_reset`` (a ring reset in each beat of a frame, frames one beat long and short; no register or table changes, ``FRAME_ERRORS`` read back)
   * - R5
     - In shift mode the 9 ns ring budget against a 5 ns period left a required time of -4 ns.
     - serious
     - The 9 ns budget binds in ``func`` only. In ``shift`` every port is budgeted at 2 ns in and out.
     - ``signoff`` timing in mode ``shift`` at every level
   * - R6
     - The window length lived in two partitions. Changed during traffic, the fit engine read past the line and reported wrong heights without a flag.
     - serious
     - The window length is held only in the lane, latched at start of line, clamped to the ``lsp_pkg`` limit and sent with the offer. Per-spot fit settings are latched at window start.
     - ``test=windows`` (window length and fringe frequency changed during traffic)
   * - R7
     - The search window of a back-to-back line was unknown, because the divide ends some cycles into the next line.
     - minor
     - A line uses the newest position known at its start, the line before last when lines are back to back, and a second set of sums accumulates during the divide.
     - ``test=workload`` (moving spot), ``test=windows`` (spot near pixel 0 and 2047, lost spot)
   * - R8
     - A table fill at one word a cycle lost words against pixel reads, and partial words would need a read-modify-write.
     - minor
     - A fill advances only on free cycles. Table writes are whole words.
     - ``test=ring`` (fill and word writes during traffic)
   * - R9
     - The read-port pins could not sit at the lane's middle, so the end lanes' runs differ.
     - minor
     - The pins sit above the line-buffer channel. The longer end-lane run sets the band's timing.
     - ``make flat-timing`` (lane 0 and lane 3 read paths at SS and FF) and ``make read-latency`` on the routed netlists
   * - R10
     - The top's logic would sit at 63% density above the fit engine, where the lane buses converge.
     - minor
     - The top's logic is fenced into the band above lanes 0 and 1, next to the result pins, and the band above the fit engine keeps only its top 8 rows (for the clock root).
     - global-route congestion of the top: the ECO run's top routes globally with no overflow on any layer (``runs/eco-run.rst``), where the first full pass (``runs/first-full-pass.rst``) overflowed in the band above lanes 2 and 3
   * - R11
     - A toggle synchronizer's half could be cleared by the other domain's reset within a cycle of the toggle it had to hide.
     - minor
     - Crossings use four-phase request and acknowledge handshakes, and a reset of either domain clears both halves.
     - ``test=resets`` (resets in each cycle of a ring-to-core transfer)
   * - S1
     - A short line let the next line overwrite the previous good line before its fit, and the window came from the wrong line without a flag.
     - serious
     - Halves swap only after a complete line. A short line is overwritten by the next line and sent as a flagged record without a fit.
     - ``test=errors`` (short line after a good line, then a good line)
   * - S2
     - After a ring reset, a downstream node counted the cleared register of its upstream node as an idle beat and parsed the next data beat as a header.
     - serious
     - After any reset a node sends idle beats downstream until it has seen an idle beat on its own input.
     - ``test=ring_reset``
   * - S3
     - A trigger just after start-of-line stamped the line that had just opened, because the trigger path in the top was two cycles shorter than the start-of-line path.
     - serious
     - The trigger path is delayed to match, so order at the ports decides, and a trigger in the same cycle as ``sol`` belongs to the line that opens.
     - ``test=errors`` (trigger from two cycles before to two cycles after ``sol``)

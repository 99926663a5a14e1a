Mutant survivors
================

``signoff run --only mutants`` draws 30 mutants over all modules of a level
and 20 in its control logic, and runs the top-level bench on each. The
partitions are drawn at their own level and tested where they stand. The
cases added for the survivors are ``ring`` (writes to missing core
addresses on every node), ``reset_transfer`` (a read cut by a minimum-length
core reset, swept over the frame), ``windows`` (64-pixel windows at fringe
frequencies 1000 and 0x8000) and ``threshold`` (dark and gain words read
back, the lost level latched at the line's start, a far spot outside the
searched window, an unwrap on a turn-over).

.. list-table:: Caught, over all modules and in control logic
   :header-rows: 1

   * - level and draw
     - before
     - after
   * - ``lsp_top``, default
     - 27 / 18
     - 28 / 19
   * - ``lsp_top``, seed 3
     - 25 / 20
     - 28 / 20
   * - ``lsp_lane``, default
     - 25 / 17
     - 27 / 19
   * - ``lsp_lane``, seed 3
     - 26 / 19
     - 27 / 19
   * - ``lsp_fit``, default
     - 28 / 18
     - 29 / 18
   * - ``lsp_fit``, seed 3
     - 30 / 15
     - 30 / 15

The lane's seed-3 and the fit engine's seed-3 figures after the change come
from the cases just before the threshold case's last 11 height-table writes;
the runs on the final cases were not repeated.

Survivors that no port can show
-------------------------------

- Gain SRAM enable held at 1: the extra reads happen only while ``write`` is
  low, and the read data is taken only in the cycle after a real read.
- Lane node loading ``wdata[127:112]`` on every data beat: a write runs only
  for a frame of exactly 9 beats, and beat 8 is then the last one loaded.
- Lane 3's ``acc_rdata`` bit 90 forced on register and write accesses: the
  bit reaches the ring only in a table-word read, whose own SRAM word reloads
  the hold register first.
- Reset value of ``stage_valid[2]`` in the correction pipeline: the extra
  beat writes line-buffer word 0 of half 0, which the first complete line
  rewrites before any window reads it.
- ``armed`` held at 1 in the centroid unit: it matters only when a complete
  line is dropped, which needs a credit held for 511 cycles, and the credit
  returns within about 480.
- Reset values of ``lb_offer_half``, ``lb_offer_start`` and ``res_seq``: each
  is read only after a valid offer or result, which loads it.
- ``exponent_q`` loaded every cycle in the back end: it is read at step 52,
  and its inputs do not change between steps 29 and 52.
- The scheduler's age held at 0, and the lane's overrun expiry disabled: at
  4 pixels a cycle a window takes at most 128 cycles, at most three wait
  ahead, and no traffic found waited more than 386 of the 480 cycles. This is
  an argument and a search, not a proof.
- Bit 15 of ``OVERRUN_COUNT`` and the saturation of ``DROP_LINES``: they need
  32,768 overruns or 65,535 dropped lines, far beyond a bench run.

The seed-3 control survivors of the fit engine (ring node, back end, window
and register unit) were not analysed; that draw passes at 15 of 20.

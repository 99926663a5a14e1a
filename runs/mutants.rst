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
  for a frame of exactly 9 beats, and beat 8 is then the last one loaded
  (proved at the node, below).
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
  The argument leaves out the rest of the running window, and a proof that
  no slot expires found no verdict (``runs/wait-proof.rst``).
- Bit 15 of ``OVERRUN_COUNT`` and the saturation of ``DROP_LINES``: they need
  32,768 overruns or 65,535 dropped lines, far beyond a sign-off bench run.
  ``make counter-sim`` drives ``DROP_LINES`` and the other counters past
  65,535 in long runs of their own (``runs/counter-sim.rst``). No legal
  traffic gives an overrun, so bit 15 of ``OVERRUN_COUNT`` stays unreached.

The seed-3 control survivors of the fit engine (ring node, back end, window
and register unit) were not analysed; that draw passes at 15 of 20.

Proofs of survivors
-------------------

``make mutant-proof`` runs ``scripts/mutant_proof/run.sh``, which writes two
copies of one RTL unit, the second with the survivor's change made in its
text, and asks SymbiYosys (``abc pdr``, unbounded, from a start of zeros)
whether any output of the unit can differ under any inputs. A proof at the
unit's outputs covers every level that holds the unit. ``make
mutant-proof-test`` runs the same script on two changes that are visible,
and passes only if each ends in a counterexample; an error or a time-out
fails both targets. Both are in ``make ci`` but for survivor 104's proof,
which takes about an hour (``make mutant-proof-104``, with a 2-hour
time-out). The figures come from commit 8bd30c9 on 15 cores beside a
``make signoff``.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - result
   * - survivor 10 of the top's default draw
     - ``rtl/lsp_fit_scheduler.sv``: reset value of ``left`` 8 (bit 3 of
       ``7'd0`` inverted)
     - proved: every output of the scheduler equal, 147 s
   * - ``bad`` (test)
     - ``left`` counted down by 2
     - counterexample at step 5 (``done`` and ``start``)
   * - survivor 104 of the top's default draw
     - ``rtl/lsp_ring_node.sv``, lane parameters: write-data bank 7
       (``acc_wdata[127:112]``) loaded on every data beat
     - proved under the clock and reset assumptions below, 3,655 s; no
       verdict within 15 minutes (two attempts)
   * - ``bad104`` (test)
     - the same for bank 6
     - counterexample at ``acc_wdata[111:0]`` (step 10 to 21 between runs)

Survivor 104 is bank 7: in the draw's mutated netlist its compare is
``== 4'h8`` on the load of ``wdata[127:112]``, the bank listed above as one
that no port can show. Its miter (``scripts/mutant_proof/node_miter.sv``)
asks for every node output equal, and for bank 7 equal whenever a table
write or fill is presented, since the lane writes ``acc_wdata`` only into its
dark and gain SRAMs at a grant, which needs ``acc_valid`` (``table_request``)
and a table access, and reads only ``acc_wdata[15:0]`` into its registers.
That last step is read from ``rtl/lsp_lane.sv``, ``rtl/lsp_lane_regs.sv``
and ``rtl/lsp_lane_calib.sv``, not proved, so the survivor's invisibility at
the lane's ports rests on the proof at the node and that reading.

With free clocks and resets the solver found counterexamples, each outside
the specification: a ring reset that no ``clk`` edge samples leaves the core
half presenting a table write while the next frame's beats load the write
data (the unchanged node then presents a mix of two frames too), and a core
reset with ``clk`` stopped does the same. The miter therefore assumes, more
weakly than the specification, that ``clk`` rises at least twice per
``ring_clk`` period and that each reset lasts at least four edges of each
clock. Under those assumptions the proof did not finish within 15 minutes
(two attempts), and passed in 3,655 s with a 2-hour time-out, on the same
script and miter (comments aside) as commit 8bd30c9.

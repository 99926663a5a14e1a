First full pass to GDS
======================

Every level went from its placed database through the clock tree, routing,
fill and GDS, and ``signoff run`` judged each one. The outline is the 5:1
strip of ``doc/plan.rst`` (722.736 x 144.18 um). Partitions were run first,
and the top was built on the routed partitions' abstracts and timing views.
Figures below come from the sign-off reports under ``build/signoff/LEVEL``
unless a line says otherwise.

Lane, first routing (commit 9c56677)
------------------------------------

The lane routed with no router violation. Timing passed at every corner and
mode (setup +26.2 ps at SS, hold +12.1 ps at FF), and so did DRC and LVS.
Five checks failed::

   FAIL  electrical   slew/func/SS: 2834 pins over; worst u_node/acc_wdata[60]$_DFFE_PP_/SE 81.21 ns (at most 0.32)
                      port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   FAIL  ir           drop/VDD: 0.74157 % (at most 0.5), 5.19 mV at clkbuf_leaf_52_clk_regs (38.502, 111.51)
   FAIL  structure    unread_input: test_mode
   FAIL  crossings    2883 crossings with no [[crossing]] entry
   FAIL  gatesim      fails from seed2, seed3, ones: BENCH FAIL

``scan_en`` reached all 2,834 scan flip-flops unbuffered. The functional SDC
holds it at 0 by case analysis, and ``repair_design`` leaves such nets alone.
Placement repair now frees ``scan_en`` and ``test_mode`` for one
``repair_design``, which put 56 buffers on the net. The scan outputs get their
driver only when the chains are stitched, after the flow has buffered the
ports, so placement repair now adds a buffer at every port that has none.

The IR drop sat in the calibration channel at the top of the lane, on the
thin M1 and M2 rails between M5 straps 5.4 um apart. The straps now stand
2.7 um apart; the drop fell to 0.22%.

The crossings were the ring node's handshake, its two reset synchronizers and
the held access and answer registers. They are listed in
``signoff/lsp_lane.toml`` and the fit engine's configuration.

The netlist simulations failed only in the first cycles of the first reset,
where a random start state shows on ``res_valid`` before the reset has taken
effect. The bench now ignores the outputs from the edge at which the reset is
sampled until edge L + 4 (interface, Resets), and every start passes.

CTS inserted 3,201 hold buffers, almost all on scan inputs (``SI``), where
the stitched chains join neighbours on different leaves at the 18 ps hold
margin. They raise the routed utilization from 54.0% to 56.5%.

Lane, second routing (commit c097140 and later)
-----------------------------------------------

Every check passed but ``mutants`` (25 of 30 over all modules) and ``record``
(no ``runs/signoff.csv`` yet). The threshold case then raised the lane's draw
to 27 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - first routing
     - second routing
   * - setup slack, func SS
     - +26.2 ps
     - +32.4 ps
   * - hold slack, FF
     - +12.1 ps
     - +14.1 ps
   * - IR drop, VDD
     - 0.74%
     - 0.22%
   * - slew over the limit
     - 2,834 pins
     - 0
   * - utilization (routed)
     - 56.3%
     - 56.5%
   * - clock latency, skew
     - 201 ps, 41 ps
     - 202 ps, 38 ps

Fit engine
----------

The first routing (commit 9c56677) showed the same ``scan_en`` slew and scan
port faults, a crossing entry that named ``acc_wdata`` where the netlist keeps
``wdata``, and one setup miss of 5.5 ps. It was rerun with the lane's fixes
and with two registers that the four-state simulation found without a reset
(the scheduler's pair count and the amplitude shift count, commit bd697c7).

On the second routing every check passes except ``slack`` and ``record``::

   FAIL  slack   setup/func/SS: -0.019067 ns (at least 0), u_reference/square_index[17]$_DFF_P_/QN to u_array/cc_pair[0][21]$_DFF_P_/D; 3 of 10618 endpoints miss, by 0.04349 ns in all

The path is the ripple carry of a cross-product sum in the array, 20 MAJ
stages after the square-table lookup, and most of its cells are SLVT already.
Swapping the rest to SLVT on a copy of the routed database
(``make fit-eco-vt``) gained only 3 ps (-19.1 to -15.9 ps in OpenROAD), so it
was not applied. Closing it needs a faster adder in synthesis or a split of
the sum over two cycles.

Top
---

The top took several tries, each stopped at the tree or at global routing.

1. With the stock tree, which balances the partitions' clock pins against
   their insertion delay (about 200 ps), the builder put a chain of eleven
   delay buffers ahead of the top's register tree but none ahead of its clock
   gates. The gates' clock pins came 340 ps before the registers that drive
   their enables (``report_clock_skew``), and hold repair stopped after 2,197
   buffers (RSZ-0060), worst -154 ps on scan inputs.
2. One of those buffers was placed under the clock pin, above the fit engine,
   where the floorplan had no rows, and legalization failed (DPL-0036). The
   band above the fit engine now keeps its top 8 rows.
3. With ``-no_insertion_delay`` the partitions' pins came at the top's own
   latency. The record FIFO's and stamp FIFOs' clock gates then drove
   subtrees five levels deep, because their registers were spread over
   400 um of the band, and the gated registers arrived 300 ps after the
   ungated ones. Hold repair again ran out of buffers at -92 ps, and the pixel
   inputs needed 200 ps of hold delay each, since the lanes' registers now
   came 200 ps after the top's.
4. A placement region kept the record unit and the stamp FIFOs above lanes 2
   and 3. The gated trees shrank (worst hold -92 ps), but the region packed
   those cells into the band where lanes 2 and 3 send their read buses to the
   fit engine, and global routing did not converge in 60 extra iterations.
   With no region, 2,251 hold buffers in the band overflowed it too.

The last runs go back to the stock tree, move each clock gate onto the
register tree (``flow/scripts/cts_move_gates.tcl``) and repair setup only,
with congestion allowed at global routing, so that the layout can be judged.
After the tree the top stood at -204 ps setup and -363 ps hold (OpenROAD,
placement parasitics); its register tree spreads about 200 ps along the
720 um band.

With the partitions' abstracts blocking M1 to M6 everywhere
(``write_abstract_lef -bloat_occupied_layers``), the only capacity over a
partition was M7, which is vertical, and the band over lanes 2 and 3, where
both lanes' read buses run west under the top's own logic, did not converge
(about 10,000 gcells of overflow in the congestion report, then GRT-0228
after 45 minutes). The abstracts now keep their real obstructions, which
more than doubled the horizontal resources (M6 from 567,000 to 1,541,000)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1037407        184614           17.80%             1 /  0 / 23
   M6             1057161        102542            9.70%             9 /  0 / 7547
   Total          6599070        654111            9.91%            12 /  5 / 7714

The overflow is left in 102 gcells of M6 between x = 450 and 550 um, over
lane 2. The flow's incremental route after power recovery stopped on it
(GRT-0116), and once given the same leave, the parasitic estimate that
follows refused the congested routes (EST-0005). No routed top exists yet, so
the top's sign-off run, flat timing and the own checks on a routed top have
not run.

Next for the top, in this order: a clock structure of its own along the band
(a trunk with taps above each partition and gates cloned per tap) so that
hold can be repaired without thousands of buffers; the record and stamp logic
kept within one tap's reach; and the lane read ports moved to the middle of
the lane, so that lanes 2 and 3 no longer run their buses over each other's
band. The last needs a new lane layout.

Trial: BUFx4 port buffers in the lane
=====================================

The top's ECO puts a BUFx4 beside each partition output whose net would read
over 320/1.56 = 205 ps (``flow/scripts/eco_top_repair.tcl``); in the ECO run
that was 116 nets. The partitions' port buffers are BUFx2 (the flow's
``buffer_ports`` default), and the question was whether stronger ones in the
partitions would make those ECO buffers unneeded.

The trial rebuilt the lane from placement with one line added to the
placement section of ``flow/lsp_lane/config.mk``, which is not committed::

    export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

and took the top from synthesis to global route on that lane and on the fit
engine of the same build, in a clean clone at commit db83fd2 (lane 4
threads, top 8, beside other runs). The baseline is the top of the rebuild
run at commit 715824b, at the same stage, with the committed BUFx2 lane.
Both tops were read by ``make partition-outputs``
(``scripts/partition_outputs.tcl``): the ECO's quantity, the worst slew at
the loads of each net from a partition output, here with placement
parasitics at both corners on ``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - BUFx2 (committed)
     - BUFx4 (trial)
   * - lane port buffers (routed lane)
     - 81 input, 197 output, BUFx2
     - 81 input, 197 output, BUFx4
   * - top's placement repair: slew violations found, buffers inserted
     - 587, 1,691
     - 460, 1,216
   * - top's global-route repair: slew violations, buffers
     - 197, 352
     - 253, 323
   * - top's cells after global route
     - 13,871
     - 13,625
   * - global route overflow; M2 and M4 usage
     - none; 25.00%, 27.30%
     - none; 24.76%, 28.89%
   * - partition-output nets over 205.1 ps (of 925)
     - 70: fit 17, lanes 0/1/2/3 0, 6, 38, 9
     - 102: fit 18, lanes 0/1/2/3 26, 1, 56, 1
   * - worst partition-output slew
     - 270.8 ps (lane 2)
     - 319.4 ps (lane 2)
   * - lanes 0 and 2, ``lb_rd_data`` (128 nets each): median and worst slew
     - lane 0 40.1 / 146.9 ps; lane 2 72.3 / 270.8 ps
     - lane 0 96.6 / 307.8 ps; lane 2 100.5 / 248.6 ps

The stronger drivers did not remove the nets over the ECO's threshold; they
added 32. The top's placement repair, which reads the lane's views, found
127 fewer slew violations and inserted 475 fewer buffers, so more of the
read buses from lanes 0 and 2 to the fit engine run as long unbuffered wires
whose far-end slew follows the wire (up to 307.8 ps, under the 320 ps limit
that repair works to, above the 205 ps at which the ECO buffers). With a
BUFx4 already at the partition's pin, a BUFx4 beside it would not help such
a net; a repeater along the wire would. Removing the ECO's buffers is
therefore a matter of the top's repair margin, not of the partitions' port
buffers. The trial's lane was not signed off and its timing was not
compared; the trial was not routed further.

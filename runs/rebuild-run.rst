The rebuild run
===============

``make signoff`` at commit 715824b in a clean clone on a new machine of the
same kind (15 cores, 47 GB), on an empty cache folder as ``build/``: no
stage was kept, and every result came from committed files. The flow's
thread counts are the committed ones (lane 4, fit engine and top 8). It
started at 15:36 UTC. Other runs shared the machine (landing checks, the
proofs of ``runs/mutants.rst`` and the trial of
``runs/port-buffer-trial.rst``). The configuration's locked limits were
copied beside the clone only after the lane's sign-off had ended, so that
run's ``lock`` check had nothing to compare (not applicable); it was run
alone afterwards and passed.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - ``lsp_lane`` to GDS and views
     - 16:34
     - GDS 16:32; views in one session a corner
   * - ``signoff run --record``, ``lsp_lane``
     - 16:51
     - SIGNOFF PASS, 27 passed (``lock`` not applicable, then PASS alone);
       setup +32.4 ps (SS), hold +14.1 ps (FF), 17,698 synthesized cells,
       29.6 mW
   * - ``lsp_fit`` to GDS, setup ECO and views
     - 19:27
     - GDS 17:29; the setup ECO from 17:29 to 19:09
   * - ``signoff run --record``, ``lsp_fit``
     - 19:38
     - SIGNOFF PASS, 29 passed (``lock`` included); setup +8.1 ps, hold
       +6.7 ps, 47,874 synthesized cells, 29.8 mW
   * - ``lsp_top`` global route
     - 19:40
     - no overflow on any layer, M2 25.00% and M4 27.30% used, as in the
       ECO run; 13,871 cells; 70 of 925 partition-output nets over 205.1 ps
       (``make partition-outputs``)
   * - ``lsp_top`` detailed route and GDS
     - 21:13
     - detailed route 21:11 with 0 violations
   * - top ECO, round 1 repair
     - 21:15
     - before the ECO setup +46.7 ps at WC, hold -13.0 ps at BC, 22 slew
       violations; 5 output ports, 116 partition outputs and 12 clock pins
       buffered; 492 new or resized cells; estimated setup +12.5 ps and hold
       +10.0 ps, as in the ECO run
   * - stopped during round 1's routing
     - 21:16
     - the top's sign-off, the own checks, flat timing and the summed drop
       did not run

The rows that the two sign-off runs wrote into ``runs/signoff.csv`` equal
the committed ones, figure for figure, so the partitions' sign-off figures
of the ECO run come again from committed files on another machine. The top
followed the ECO run as far as the run went; the top's sign-off figures in
``runs/signoff.csv`` remain those of the ECO run, and this run did not
repeat them.

The ECO run
===========

``make signoff`` on an emptied ``build/`` (a new cache folder) in a clean
clone, 15 cores, the flow's thread counts as committed (lane 4, fit engine
and top 8). It began as ``make -j3 top-final`` at commit 061b82c at 06:23
UTC, was stopped at 08:13 in the fit engine's setup ECO and started again
as ``make signoff`` at commit b97e703, with the stages already done kept by
their keys (the fit engine's ECO ran again from its start). Commit bd34966,
which changes only the top's ECO repair step, came into the clone at 10:06,
before the top's ECO started. The ECO trials of ``runs/eco-routing.rst``
ran beside it until 11:00.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - ``lsp_lane`` to GDS and views
     - 07:10
     - routed; views in one session a corner
   * - ``signoff run --record``, ``lsp_lane``
     - 08:29
     - SIGNOFF PASS, 28 passed; setup +32.4 ps, hold +14.1 ps, 17,698
       synthesized cells, 29.6 mW; the figures written to ``runs/signoff.csv``
       equal the views run's
   * - ``lsp_fit`` to GDS, setup ECO and views
     - 09:43
     - ECO from 08:13 to 09:20
   * - ``signoff run --record``, ``lsp_fit``
     - 09:52
     - SIGNOFF PASS, 29 passed; setup +8.1 ps, hold +6.7 ps, 47,874
       synthesized cells, 29.8 mW; the same figures as the views run's
   * - ``lsp_top`` synthesis to routed ``6_final``
     - 10:52
     - global route 09:55, detailed route 10:49 with 0 violations;
       ``4_cts.odb`` equals trial D's byte for byte, ``6_final.v`` and
       ``6_final.spef`` equal trial D's but for the SPEF's date line
   * - top ECO, round 1 repair
     - 10:53
     - the same figures as trial G: 116 partition outputs buffered, 492 new
       or resized cells, estimated setup +12.5 ps and hold +10.0 ps
   * - top ECO, round 1 route and extraction
     - not finished
     - running when the run was stopped
   * - ``signoff run --record``, ``lsp_top``; own checks; flat timing;
       summed drop
     - not run
     -

The run was stopped in the top's ECO, so it gives no sign-off of the top,
no own check and no flat timing. The partitions' sign-offs of this run are
complete and equal the views run's.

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
     - 11:59
     - router 7,196, 952, 582, 18, 3, 3 and 0 violations, as trial G's;
       extracted setup +30.2 ps at WC, hold +2.0 ps at BC, no slew or
       capacitance miss; ``7_eco_r1.v`` equals trial G's byte for byte and
       ``7_eco_r1.spef`` equals it but for the date line
   * - top ECO, round 2 repair (ends the ECO when nothing is left)
     - 12:03
     - nothing left to repair: round 1 is the ECO's result
   * - ``signoff run --record``, ``lsp_top`` (beside the own checks)
     - not finished
     - 22 checks had passed when the run was stopped, among them slack
       (hold +7.9 ps at FF, as trial G), electrical, clocks, power (150 mW
       with the four lanes) and ir (1.07% on VDD); routing, mutants, lvs,
       drc, levels, goals and record had not reported
   * - own checks (floorplan, scan shift, four-state, read latency)
     - not finished
     - running when the run was stopped
   * - flat timing, summed drop
     - not run
     -

The run was stopped at 12:10 UTC, in the top's sign-off, so it gives no
sign-off of the top, no own check and no flat timing. ``make signoff``
started again on its build keeps every flow stage by its key, the top's ECO
included, and runs the sign-offs and own checks again. Its top after the ECO's first
round is the layout that trial G's sign-off run and flat timing judged
(``runs/eco-routing.rst``): the same netlist and parasitics. The partitions' sign-offs of this run are
complete and equal the views run's.

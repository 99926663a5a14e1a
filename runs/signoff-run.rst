Sign-off run with the views against slew
========================================

``make signoff`` on an emptied ``build/`` (a new cache folder), started on
2026-12-26 at 18:43 at commit 9dcf981. At 21:05, once the fit engine's ECO
had finished, it was stopped and started again at commit 38da717, which
carries the partitions' new views (``runs/views.rst``) and the top's
resistance-aware global routing and late clock for lanes 0 and 1. The
partitions' flows, ECO included, have no input that changed between the two
commits, so their stages were kept by their keys; the views, the top from its
synthesis and every sign-off run were made at 38da717. No later commit
changes an input of the run.

.. list-table:: Stages, finished at (UTC)
   :header-rows: 1

   * - level
     - global route
     - routed, final
     - ECO
     - views
     - sign-off
   * - ``lsp_lane``
     - 18:50
     - 19:19
     - none
     - 21:07
     - 21:23 (again after the restart)
   * - ``lsp_fit``
     - 19:07
     - 20:07
     - 21:04
     - 21:21
     - 21:27
   * - ``lsp_top``
     - 21:29
     - 22:21
     - stopped 23:07 (DRT-1231)
     - none
     - not run

The lane and the fit engine came out exactly as in the release run
(``runs/release-run.rst``): setup +32.4 ps and hold +14.1 ps in the lane,
+8.1 ps and +6.7 ps in the fit engine, the same drop and areas; their views
are the same files as the ones written on the release run's databases for
the probes in ``runs/views.rst``.

The top
-------

The tree put lanes 0 and 1 46.9 ps later (``FLW-0976``) and its hold repair
2,843 buffers (2,715 in the release run). Global route (``5_1_grt.log``):
no overflow; before its repair, setup +5.2 ps at ``u_lane0/scan_in[0]``,
after it +12.2 ps with 16 hold buffers, as in the trial top-late2-res-grt.
Detailed routing ended with 0 violations, and the route fix found 0 shorts
against the partitions. The repair ECO (``7_eco.log``) stopped in its first
round:

::

  Before the ECO: setup 30.8 ps at WC, hold -10.7 ps at BC, 38 slew and 0 capacitance violations
  Round 1, after repair_design: setup 30.8 ps at WC, hold -10.7 ps at BC, 0 slew and 0 capacitance violations
  Round 1, after repair_timing, new nets estimated: setup 30.8 ps at WC, hold 10.0 ps at BC, 0 slew and 0 capacitance violations
  Round 1: 391 new or resized cells, 3245 nets to reroute (2502 of neighbours).
  [ERROR DRT-1231] Pin u_stamps/delay_stamp\[15\]$_DFF_P_/SI does not have access point
  Error: eco_top.tcl, 247 DRT-1231

The router stopped in its second pass, 20 minutes in, on a pin whose cell
the round had neither changed nor counted as a neighbour (those within 1 um
across and 0.27 um up or down of a changed cell). With the top's ECO
stopped, ``make signoff`` ended with ``make signoff failed: lsp_top own
after``: the top's sign-off, the own checks and flat timing need the ECO's
result and did not run.

The ECO now reads the pin from its log when the router stops so, takes the
signal wires of every cell within 2 um of it and routes the round again, at
most three times (commit 022fdac). That change has not yet carried a full
ECO to its end; see the end of this record.

Flat timing of the routed top before its ECO (the flow's own netlist and
parasitics, ``make flat-timing FLAT_FROM=flow``, not recorded): setup
+8.1 ps at SS in func, where the release run had -42.6 ps; hold -7.0 ps at
FF, which the ECO's hold repair is for.

Sign-off
--------

.. list-table:: Sign-off by level (``signoff run --record``)
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
     - static drop
   * - ``lsp_lane``
     - SIGNOFF PASS (28 passed)
     - +32.4 ps
     - +14.1 ps
     - 0.22%
   * - ``lsp_fit``
     - SIGNOFF PASS (29 passed)
     - +8.1 ps
     - +6.7 ps
     - 0.17%
   * - ``lsp_top``
     - not run (no ECO result)
     -
     -
     -

``runs/signoff.csv`` did not change: the partitions' figures are the release
run's.

Own checks
----------

None ran in this run, since each needs the top's ECO result.

The ECO again, with the retry
----------------------------

``make top-eco`` was started again at commit 022fdac at 23:12 on the same
build, to carry the ECO through with the retry. Its first round stopped on
the same pin at the same pass, and the retry took over:

::

  [ERROR DRT-1231] Pin u_stamps/delay_stamp\[15\]$_DFF_P_/SI does not have access point
  [WARNING FLW-0999] No access point on u_stamps/delay_stamp\[15\]$_DFF_P_/SI: 159 nets within 2 um of its cell routed again (retry 1).

The round's routing started again (8,269 violations after its first pass)
and was in its second pass at 00:12, when the run was stopped. Whether the retry carries the round past that pin is not known.
Both runs of the round stopped on the same pin, so the stop is repeatable.
Should the retry not get past it, the next step is to read the cells that
the round placed beside ``u_stamps/delay_stamp[15]$_DFF_P_`` and, if one
covers the pin's access, to keep new cells off it (padding or a move) before
routing.

That run was stopped later in its retry. What followed, up to the ECO that
routes every net again in each round, is in ``runs/eco-routing.rst``.

Release bars on the partitions
------------------------------

``signoff run --release`` on the views run's partition databases, each with
its own ``--out``, at commit 984f816 (no partition input changed since
38da717):

::

  SIGNOFF PASS lsp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lsp_fit: 30 passed; not applicable: antenna, rebuilt, levels, faults

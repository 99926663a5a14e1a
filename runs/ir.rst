Static IR drop of the top and the partitions
============================================

Each partition signs off its own static drop with an ideal supply at its pins, and the top signs off the drop of its own grid down to each partition's supply terminal. The two drops add, so the specification's 2% per rail is held here against their sum. This file is written by ``scripts/ir_sum.py`` (``make ir-sum``) from the sign-off runs below, and is not edited by hand.

Runs
----

Each run is named by the database that it signed off. The solver was fed with the power of the sign-off's own workload, as the power check of each run states:

* ``lsp_top``: 150.3 mW on the run test=workload, mode func, corner TT.
* ``lsp_lane``: 29.59 mW on the run test=workload, mode func, corner TT.
* ``lsp_fit``: 29.84 mW on the run test=workload, mode func, corner TT.

.. list-table::
   :header-rows: 1

   * - level
     - database (sha256)
     - verdict
     - power_mw
     - macro_power_mw
   * - lsp_top
     - ``build/flow/lsp_top/results/7_eco.odb`` (a8f3218fd156)
     - PASS
     - 150.28
     - 148.19
   * - lsp_lane
     - ``build/flow/lsp_lane/results/6_final.odb`` (fb8a3ec536e1)
     - PASS
     - 29.59
     - 24.02
   * - lsp_fit
     - ``build/flow/lsp_fit/results/6_final.odb`` (123d213d6695), ``build/flow/lsp_fit/results/7_eco.odb`` (409b98e775cb)
     - PASS
     - 29.84
     - 19.95

At the top, the solver gives each partition instance the power of the partition's own run (u_fit 29.84 mW, u_lane0 29.59 mW, u_lane1 29.59 mW, u_lane2 29.59 mW, u_lane3 29.59 mW), so the top's macro power is the sum of its partitions. A partition's macro power is that of its SRAMs.

Source model
------------

Each rail is solved alone and statically, with the kit's layer resistances and an ideal 0.7 V (VDD) or 0 V (VSS) at its feed points, which the sign-off reads from the solver script it writes for each rail (``ir/VDD.tcl``, ``ir/VSS.tcl``):

* ``lsp_top`` VDD: 33 vertical straps on M9, 1.6 um wide, running from y = 1.071 to 143.109 um, centred at x = 11.08 to 702.28 um every 21.6 um.
* ``lsp_top`` VSS: 33 vertical straps on M9, 1.6 um wide, running from y = 1.071 to 143.109 um, centred at x = 9.08 to 700.28 um every 21.6 um.
* ``lsp_lane`` VDD: 22 horizontal straps on M6, 0.288 um wide, running from x = 1.08 to 129.006 um, centred at y = 1.977 to 115.377 um every 5.4 um.
* ``lsp_lane`` VSS: 23 horizontal straps on M6, 0.288 um wide, running from x = 1.08 to 129.006 um, centred at y = 1.593 to 120.393 um every 5.4 um.
* ``lsp_fit`` VDD: 22 horizontal straps on M6, 0.288 um wide, running from x = 1.08 to 151.2 um, centred at y = 1.977 to 115.377 um every 5.4 um.
* ``lsp_fit`` VSS: 23 horizontal straps on M6, 0.288 um wide, running from x = 1.08 to 151.2 um, centred at y = 1.593 to 120.393 um every 5.4 um.

The sign-off notes for ``lsp_top``: "static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9".
The sign-off notes for ``lsp_lane``: "static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 23 pin shapes on M6".
The sign-off notes for ``lsp_fit``: "static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 23 pin shapes on M6".

Drop per partition
------------------

VDD is measured downward from 0.7 V and VSS upward from 0 V. Percentages are of 0.7 V. The top's drop is the voltage of the partition's supply terminal in the top's solution, and the partition's own drop is the worst of its own run.

VDD
~~~

.. list-table::
   :header-rows: 1

   * - partition
     - top's drop, mV
     - own drop, mV
     - sum, mV
     - within 2%
   * - ``u_fit`` (lsp_fit)
     - 6.28 (0.90%)
     - 1.19 (0.17%)
     - 7.47 (1.07%)
     - yes
   * - ``u_lane0`` (lsp_lane)
     - 7.49 (1.07%)
     - 1.53 (0.22%)
     - 9.02 (1.29%)
     - yes
   * - ``u_lane1`` (lsp_lane)
     - 5.68 (0.81%)
     - 1.53 (0.22%)
     - 7.21 (1.03%)
     - yes
   * - ``u_lane2`` (lsp_lane)
     - 7.20 (1.03%)
     - 1.53 (0.22%)
     - 8.73 (1.25%)
     - yes
   * - ``u_lane3`` (lsp_lane)
     - 5.40 (0.77%)
     - 1.53 (0.22%)
     - 6.93 (0.99%)
     - yes

VSS
~~~

.. list-table::
   :header-rows: 1

   * - partition
     - top's drop, mV
     - own drop, mV
     - sum, mV
     - within 2%
   * - ``u_fit`` (lsp_fit)
     - 6.37 (0.91%)
     - 1.20 (0.17%)
     - 7.57 (1.08%)
     - yes
   * - ``u_lane0`` (lsp_lane)
     - 6.39 (0.91%)
     - 1.48 (0.21%)
     - 7.87 (1.12%)
     - yes
   * - ``u_lane1`` (lsp_lane)
     - 4.21 (0.60%)
     - 1.48 (0.21%)
     - 5.69 (0.81%)
     - yes
   * - ``u_lane2`` (lsp_lane)
     - 6.49 (0.93%)
     - 1.48 (0.21%)
     - 7.97 (1.14%)
     - yes
   * - ``u_lane3`` (lsp_lane)
     - 2.88 (0.41%)
     - 1.48 (0.21%)
     - 4.35 (0.62%)
     - yes

Result
------

Every sum is within 2% on both rails.

The sum is an estimate, not a joint solution of both grids. The top's solution gives one voltage for each partition's supply terminal, while the partition's own run holds every one of its pins at the ideal supply, so the voltage spread along the partition's straps in the top is not seen by either run.

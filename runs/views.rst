Partition views: setup and hold against the input slew
=======================================================

Class 9 of the closure (flat timing). The top times the four lanes and the
fit engine as Liberty macros, from views that each partition writes of its
routed database (``make lane-views``, ``make fit-views``). Flat timing of the
release run failed on one path that the top's sign-off passed.

What the tools said
-------------------

Release run (commit 3404568, ``runs/release-run.rst``), func mode at SS:

.. list-table::
   :header-rows: 1

   * - analysis
     - ``scan_in[1]`` to lane 0's chain head
   * - top's ``signoff run``, views by ``write_timing_model``
     - +7.3 ps (the top's worst setup path)
   * - flat timing (``make flat-timing``), both netlists, own parasitics
     - -42.6 ps

Both see the same arrival at ``u_lane0/scan_in[1]`` (1,215.3 ps, with a
223.6 ps slew after the last two repeaters, ``BUFx4f``, across about 600 um
of the band) and the same clock at ``u_lane0/clk`` (1,208.1 ps). The 49.9 ps
lie inside the lane's view.

Cause
-----

Two faults of the views as ``write_timing_model`` writes them:

1. **One scalar per check, taken at an ideal edge.** The views hold one setup
   and one hold figure for each input pin and edge, taken at the input
   transition of the session, which was 0 (the views' constraints have no
   driving cell, on purpose: a driver on the clock port counts into every
   arc). The lane's first cells on this input are hold buffers
   (``BUFx2``), whose delay grows with the slew at the pin. On the lane
   alone, the setup figure of ``scan_in[1]`` (falling) is -28.3 ps at 0 ps
   of slew, +4.0 ps at 160 ps and +21.0 ps at 320 ps (``make view-slew``
   gives the same trend as slack: 92.9, 71.3, 58.2, 47.6 ps at 0, 100, 200,
   300 ps).
2. **An offset against the partition's own paths.** At the same slew,
   ``write_timing_model``'s figures sit below what the partition's own worst
   path from the pin gives: at 0 ps, setup -42.5 ps against -28.3 ps on
   ``scan_in[1]`` (falling). Over the lane's 84 inputs (slow corner), the
   model's setup figures are 8.3 to 21.5 ps lower (median 13.5) and its hold
   figures 7.3 to 16.5 ps lower (median 13.8). Both are optimistic: a
   lower setup figure lets data arrive later, a lower hold figure lets it
   arrive earlier, so the window that the view demands is about 28 ps
   narrower than the lane's own paths. The clock uncertainty of the views'
   constraints does not change the figures (written with 28 and with 0 ps,
   same values). The cause is the constraints' 5% timing derate, which
   ``write_timing_model`` does not apply (next section).

The model writer and the derates
--------------------------------

``make view-derate`` (``scripts/view_derate.tcl``, about a minute in
``sta``) loads the lane's routed netlist and parasitics at SS with the
views' constraints, sets an ideal edge at every input, and writes the model
and the lane's own worst paths (``view_checks``) twice: with the
constraints' ``set_timing_derate`` (0.95 early, 1.05 late, on cells and
nets) and after ``unset_timing_derate``. ``scripts/view_derate.py``
compares them; it stops on a table row that it cannot read and on an own
check without a model arc, and was seen to stop on both. On the ECO run's
lane (``build/flow/lsp_lane/results/6_final``):

.. list-table:: Model less own path, 168 setup and 168 hold checks (ps)
   :header-rows: 1

   * - session
     - setup min / median / max
     - hold min / median / max
   * - with the derates
     - -21.5 / -13.5 / -8.3
     - -16.5 / -13.8 / -7.3
   * - without them
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0

The model is the same file in both sessions (no setup or hold figure
changes), and without derates it equals the lane's own paths at every
check. ``write_timing_model`` thus writes non-derated figures, and the
offset is the derate on the lane's internal data and clock paths. The
views' setup and hold tables come from the own paths, which carry the
derates. The views' delay arcs (clock to output) are written without them
too; the top's constraints derate every cell's delays, the partitions'
Liberty cells included, so the top counts the same 5% on those arcs (a
probe in ``sta`` outside make, on the ECO run's top with the lane's slow
view: the arc from ``u_lane0/clk`` to ``u_lane0/lb_rd_data[76]`` reads
371.7 ps with the derates and 354.0 ps after ``unset_timing_derate``, 1.05
times), and
flat timing, which times the partitions' own cells, agrees with the top's
sign-off within 1.4 ps on the worst hold (``runs/flat-timing.rst``).

Fix (commit fec6f18, moved to ``flow/scripts/view_model.tcl`` in 578f6c2)
-------------------------------------------------------------------------

Each corner's view is now written as follows, in its own OpenROAD session:

- ``write_timing_model`` at input transitions of 0, 40, 80, 160 and 320 ps
  (320 ps is the design's slew limit), for the view's arcs and pins;
- at each transition, the partition's own worst path from each input and
  edge to a register of the same clock, with the clocks' uncertainty set to
  0 (the top adds its own): setup = period - slack - arrival at the pin,
  hold = arrival at the pin - slack (``view_checks``);
- ``flow/scripts/view_tables.py`` joins them: every ``setup_rising`` and
  ``hold_rising`` arc becomes a table on ``constrained_pin_transition`` with
  the own values; every other line must be equal across the five models, and
  any other difference, a missing or unparsable file or an own value without
  an arc stops it. ``make view-tables-test`` (in CI) shows it failing on ten
  bad inputs and passing one good join with its values checked.

The lane's views: 336 constraints, all from the own paths; the fit engine's:
2,832, all from the own paths. The three corners run side by side, about ten
minutes for the fit engine.

Figures after the fix
---------------------

The release run's routed top (7_eco) with the new views, ``signoff run
signoff/lsp_top.toml --only timing`` in a probe outside make (run views-probe in ``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - views
     - setup, ``scan_in[1]`` to ``u_lane0`` (func, SS)
     - worst hold (FF)
   * - ``write_timing_model``, one scalar at 0 ps
     - +7.3 ps
     - +9.0 ps
   * - ``write_timing_model`` at five slews, joined as tables
     - -29.9 ps
     - +9.0 ps
   * - own paths at five slews, as tables (the fix)
     - -46.0 ps
     - +9.0 ps
   * - flat timing, for reference
     - -42.6 ps
     - +6.4 ps (elsewhere)

The top's sign-off now reads this path 3.4 ps worse than flat timing. The
remainder is the clock's slew at ``u_lane0/clk`` (18 ps in the top, an ideal
edge in the view), which makes the lane's own tree a little slower in flat
timing. Only this endpoint misses (1 of 6,605).

The top at global route with the new views
------------------------------------------

The top is built again from its synthesis, since its key holds the views'.
At global route the flow's repair now sees the scan inputs of the two far
lanes, whose nets cross about 650 um of the strip from the east edge within
the nominal 200 ps func budget of a scan port. Each run below rebuilt the
top's tree and global route from the same placement (``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup before / after the repair at global route
   * - top-views-grt (fec6f18)
     - none
     - -90.4 / -31.4 ps, 2 endpoints (``u_lane1/scan_in[0]``, ``u_lane0/scan_in[1]``)
   * - top-late2-grt
     - lanes 0 and 1 clocked two trunk buffers (46.9 ps) later
     - -101.6 / -13.1 ps, 1 endpoint
   * - top-late3-grt
     - lane 0 three buffers (70.3 ps) later
     - -45.2 ps after; ``scan_out[0]`` at -65 ps after the tree; rejected
   * - top-res-grt
     - resistance-aware global routing, the worst 1% of nets first
     - -18.1 / -15.2 ps, 1 endpoint
   * - top-late2-res-grt (as in 111719c)
     - both
     - +5.2 / +12.2 ps, none; 16 hold buffers at global route

The route guides of top-views-grt show why the late clock alone did not
hold: the repeater hops of ``scan_in[1]`` and ``scan_in[2]`` ran 90 to 180 um
each on M2, and the repair placed the repeaters differently from run to run,
so that the same net took 483 ps in one run and 538 ps in the next.
Resistance-aware routing takes these nets to the upper layers. The late
clock of lanes 0 and 1 trades their outputs' slack, which was +82.9 and
+119.9 ps at global route, against their inputs'; their inputs' hold at FF
was at least +20 ps, and the hold repair mends the rest. The top's mean
clock arrival, which the port budgets count from, does not move.

Both changes went into the top's flow (``flow/lsp_top/config.mk``:
``ENABLE_RESISTANCE_AWARE``, ``GLOBAL_ROUTE_ARGS``, ``LSP_LATE_TAPS``;
``flow/scripts/cts_trunk.tcl``), and the ECO's incremental routing weighs
resistance too. The routed result is in ``runs/release-run.rst`` and
``runs/flat-timing.rst``.

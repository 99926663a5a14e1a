Wanaka-LSP release 1.1
======================

Release 1.1 is the block as handed to chip integration: the RTL at its
freeze, the testbench and reference model, the constraints, the flow that
builds every level from the RTL to GDS with its ECOs, the sign-off
configuration, and the records of the run that built this release. It
supersedes release 1.0 (``doc/release-1.0.rst``), whose top sign-off rested
on partition views that were 7 to 27 ps optimistic at every input.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, frozen at commit bd697c7 (unchanged since
       release 1.0)
     - ``rtl/``
   * - reference model and the bench's cases
     - ``model/``, ``tests/cases/``
   * - top-level testbench and its run list, scan and netlist benches
     - ``tb/``
   * - constraints by level and mode
     - ``constraints/``
   * - flow configuration and hooks, ECO scripts
     - ``flow/``, ``mk/``
   * - sign-off configuration with the locked limits
     - ``signoff/``
   * - own checks, hand-off and generators
     - ``scripts/``
   * - plan, interface, integration notes, review table
     - ``doc/``
   * - run table, run records, layout pictures
     - ``runs/``

The views for the chip (GDS, abstracts, Liberty, netlists, SPEF, SDC) are not
committed. ``make handoff`` builds them from the release run's databases into
``build/handoff/``, and ``doc/integration.rst`` lists them.

The release run
---------------

Release 1.1 rests on the ECO run (``runs/eco-run.rst``): one ``make
signoff`` on an emptied ``build/`` in a clean clone. It began at commit
061b82c, was restarted at b97e703 and took in bd34966 (the top's ECO repair
step) before the top's ECO started; it was stopped once in the top's
sign-off and started again at 414e5da, with every flow stage kept by its
key. It rebuilt the lane, the fit engine and the top from the RTL to GDS,
with the fit engine's setup ECO and the top's repair ECO, ran ``signoff run
--record`` at each level, and ran the own checks. The commits after bd34966
add records, documents and a reworded sentence in the flat-timing record's
generator, and remove the project's own pending row on flat timing, which
the run closed; they change no input of the flow or of sign-off's checks. ``make handoff``
wrote the views from the run's databases and sign-off runs (PASS, 31
files), and ``signoff run --release`` ran at each level on the same
databases with its own ``--out``.

Sign-off by level
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --record``
     - ``signoff run --release``
     - setup at SS, hold at FF
   * - ``lsp_lane``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
     - +32.4 ps, +14.1 ps
   * - ``lsp_fit``
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
     - +8.1 ps, +6.7 ps
   * - ``lsp_top``
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
     - +19.5 ps, +7.9 ps

The figures of each level are in ``runs/signoff.csv``, written by that run;
each ``--release`` run's ``record`` check compared its figures with that
file (16 of 16 items at every level).

Own checks
----------

The floorplan, scan and SLVT check, the scan shift through all 16 chains,
the four-state reset simulation, the read latency of every lane (5 cycles
against 6), flat timing of the assembly with each partition's own netlist
and parasitics (setup +8.1 ps at SS, shift +167.4 ps, hold +6.5 ps at FF,
``runs/flat-timing.rst``) and the summed static drop (at most 1.29% on VDD
and 1.14% on VSS against 2%, ``runs/ir.rst``) pass.

Changes since release 1.0
-------------------------

- The partitions' Liberty views give setup and hold as tables on the slew at
  the pin, valued from the partitions' own paths (``flow/scripts/
  view_model.tcl``, ``runs/views.rst``). Release 1.0's views, written by
  ``write_timing_model`` alone, were 7 to 27 ps optimistic at every input.
  The block's own timing models for the chip are written the same way.
- The top routes resistance-aware, with the worst 1% of nets first, and
  lanes 0 and 1 are clocked 46.9 ps after the other partitions; with both,
  its global route meets setup with no overflow, and the release 1.0 flat
  miss on ``scan_in[1]`` (-42.6 ps) now meets by +48.3 ps.
- The top's ECO runs each round's repair and routing in OpenROAD sessions of
  their own and routes every net again from its global route guides, since
  routing only the changed cells' nets stopped on pins without an access
  point (DRT-1231). Its repair estimates the nets that it makes or changes
  as placed, repairs slew 30% under the limit, and puts a BUFx4 beside each
  partition output whose net would read over 320/1.56 ps
  (``runs/eco-routing.rst``). One round sufficed: 116 such buffers and 492
  new or resized cells.
- The top's figures: setup +19.5 ps (release 1.0: +7.3 ps), hold +7.9 ps
  (+9.0 ps), cell area 2,343.3 um2 (2,285.8 um2), power 149.9 mW
  (149.9 mW), drop 1.07% (1.07%).

Known misses and weaknesses
---------------------------

- Two defects of this release are repaired in the current design (the stamp
  run, ``runs/stamp-run.rst``), which is not released. The top of this
  release matches a record to its stamp entry by the 8-bit sequence number
  alone, so a record takes the stamp and ``no_trigger`` bit of the line that
  its spot opened 256 lines after its own when that many lines of the spot
  open before its fit result arrives (repaired at efcbe5e). Its shift
  constraints (``constraints/lsp_top.shift.sdc``, and the hand-off SDCs made
  from them) set a false hold path and a 5 ns maximum delay from ``rst_n``
  and ``ring_rst_n`` for their synchronizers, but ``test_mode`` bypasses the
  synchronizers in that mode, so hold from these ports is not timed in this
  release (repaired at c095b7d and 55ea744).
- The thinnest hold is at a pixel port, ``pix3_data[37]`` into ``u_lane3``
  at FF: +6.5 ps in flat timing, +7.9 ps in the top's sign-off.
- The fit engine keeps +6.7 ps of hold after its setup ECO against the 18 ps
  of hold margin that the plan gives each partition (``doc/plan.rst``, Clock
  tree and budgets); flat timing reads the same +6.7 ps inside it, so the
  margin is not needed there.
- The partitions' output ports are driven by BUFx2 port buffers, so the
  top's ECO places 116 BUFx4 beside partition pins. Stronger port buffers
  need a partition rebuild, which has not been done. (A later trial with
  BUFx4 port buffers in the lane gave more such nets, not fewer:
  ``runs/port-buffer-trial.rst``.)
- Hold repair spends about 3,300 buffers in each lane and 2,800 in the top,
  mostly on scan hops (``runs/hold-buffers.rst``), and the routed
  utilization is 56.5% (lane) and 56.8% (fit engine) against the 54% and 52%
  that sized the outline.
- The fit engine has 44,246 logic cells against an estimate of 27,000.
- Mutant survivors that no port can show, and counter saturations that no
  bench run reaches (bit 15 of ``OVERRUN_COUNT``, the saturation of
  ``DROP_LINES``), are listed in ``runs/mutants.rst``; the lane's overrun
  expiry is not reached by any run either. Two of the top's survivors in
  the release run are argued, not proved, to be invisible at the ports
  (``runs/eco-run.rst``). After the release, one of them (survivor 10, the
  fit scheduler's ``left`` reset value) was proved to change no output of
  its unit, and the other (survivor 104, a lane node's write-data bank) to
  leave its node's outputs equal whenever a table write is presented, under
  the specified clocks and reset lengths (``runs/mutants.rst``, Proofs of
  survivors). Neither changes the released design.
- The SRAMs are the kit's typical-only models with an empty layout, so every
  figure through an SRAM is an estimate, and the chip must time the block
  again with the real memories (``doc/integration.rst``, Models and
  estimates).

What was not run
----------------

- No test patterns were generated, and no fault coverage is claimed. The
  scan chains are only shifted.
- The four-state run drives one traffic pattern (``runs/own-checks.rst``).
- Flat timing ran at SS and FF alone, and the static drop is solved with the
  M9 straps as ideal sources, so the chip's own drop comes on top.
- The drc check ran the kit's deck on the windows that sign-off draws
  (lane 37 of 182, fit engine 42 of 208, top 219 of 1,095), in the default
  draw and two more (``--seed 2``, ``--seed 3``), all passing; no run
  covered every window.
- The top's rtl check rests 4 of its 9,501 compare points on 20,000 random
  cycles, not on a proof.
- No dynamic drop or electromigration analysis was run. ``signoff`` judges
  no antennas at any level, since the kit has no antenna rules (its
  ``antenna`` check is not applicable).

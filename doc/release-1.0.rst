Wanaka-LSP release 1.0
======================

Release 1.0 is the block as handed to chip integration: the RTL at its
freeze, the testbench and reference model, the constraints, the flow that
builds every level from the RTL to GDS with its ECOs, the sign-off
configuration, and the records of the run that built this release.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, frozen at commit bd697c7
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

Release 1.0 rests on one ``make signoff`` on an emptied ``build/``, started
at commit cf863fe and restarted once at 3404568 with the finished stages kept
by their keys (``runs/release-run.rst``). It rebuilt the lane, the fit engine
and the top from the RTL to GDS, with the fit engine's setup ECO and the
top's repair ECO, ran ``signoff run --record`` at each level, and ran the own
checks. The commits after 3404568 add the records of the run, these notes,
``make view-slew`` and a reworded sentence in the flat-timing record's
generator, and change no input of it. ``make handoff`` wrote the
views from the run's databases and sign-off runs.

Sign-off by level
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run``
     - ``signoff run --release``
     - setup at SS, hold at FF
   * - ``lsp_lane``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +32.4 ps, +14.1 ps
   * - ``lsp_fit``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +8.1 ps, +6.7 ps
   * - ``lsp_top``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - +7.3 ps, +9.0 ps

The figures of each level are in ``runs/signoff.csv``, written by that run.

Own checks
----------

The floorplan, scan and SLVT check, the scan shift through all 16 chains,
the four-state reset simulation, the read latency of every lane (5 cycles
against 6) and the summed static drop (at most 1.29% against 2%) pass.
Flat timing fails on one path (below). The block is therefore not signed off
as a whole, since that needs every own check to pass as well.

Known misses and weaknesses
---------------------------

- Flat timing misses setup by 42.6 ps at SS in functional mode on
  ``scan_in[1]`` to the head of lane 0's scan chain. The path only carries
  data while ``scan_en`` is 1, where it has +138.2 ps at the shift clock, but
  it is timed in functional mode like any other. The partitions' Liberty
  views hold one setup figure for each input pin, taken with an ideal edge,
  and the top delivers a slow edge to this pin, so the top's sign-off meets
  the path that flat timing misses (``runs/flat-timing.rst``). The block's
  own timing views for the chip carry the same optimism at this port.
- The top's repair ECO, not its global route, brings lane 2's read bus
  within the slew limit, and it routes every neighbour of a changed cell
  again (75 minutes).
- Hold repair spends about 3,300 buffers in each lane and 2,700 in the top,
  mostly on scan hops (``runs/hold-buffers.rst``), and the routed
  utilization is 56.5% (lane) and 56.8% (fit engine) against the 54% and 52%
  that sized the outline.
- The fit engine has 44,246 logic cells against an estimate of 27,000.
- Mutant survivors that no port can show, and counter saturations that no
  bench run reaches (bit 15 of ``OVERRUN_COUNT``, the saturation of
  ``DROP_LINES``), are listed in ``runs/mutants.rst``. The lane's overrun
  expiry is not reached by any run either.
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
- No dynamic drop or electromigration analysis was run. ``signoff`` judges
  no antennas at any level, since the kit has no antenna rules (its
  ``antenna`` check is not applicable).

After release 1.0
-----------------

Release 1.1 (``doc/release.rst``) supersedes this release: its top is
built and signed off with views that give setup and hold as tables on the
slew at the partition pin, and flat timing passes.

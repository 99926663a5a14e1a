# Wanaka-LSP

Wanaka-LSP is the four-spot level-sensor fringe processor of a lithography
scanner's metrology ASIC, in ASAP7 at 1.0625 GHz (941 ps). Four spot lanes
correct each sensor line for dark level and gain, find the spot's coarse
centroid and buffer the line. A fit engine fits a sinusoid to a window of each
line, unwraps its phase against the coarse position and turns it into height
through per-spot tables. The top stamps each line with the time base and
sends one 128-bit record per spot per line. Configuration arrives on a
register ring on its own 50 MHz clock.

![Block](runs/pictures/lsp_top_block.png)

The design has three levels: `lsp_lane` (hardened once, placed four times),
`lsp_fit` and `lsp_top`, in a 722.736 x 144.18 um strip. The picture shows the
partitions with their SRAMs, the top's own cells in the band along the north
edge and the pixel-port buffers along the south edge (`make block-picture`,
from the routed databases of the release run). The specification is in
`doc/plan.rst` (levels, clocks, budgets, floorplan, power grid) and
`doc/interface.rst` (ports, ring frames, registers, arithmetic), the notes for
chip integration in `doc/integration.rst`, and the review table in
`doc/design_review.rst`.

## Status

Two runs of `make signoff` on an emptied `build/` stand behind the figures
below, and the table names the run of each.

- **Release run** (`runs/release-run.rst`, commits cf863fe and 3404568):
  every level gave SIGNOFF PASS and `--release` PASS, and every own check
  passed except flat timing, which missed setup by 42.6 ps at SS in func on
  `scan_in[1]` to the head of lane 0's scan chain. Release 1.0 is made from it
  (`doc/release.rst`).
- **Views run** (`runs/signoff-run.rst`, started at 9dcf981, stopped once the
  fit engine's ECO had finished and started again at 38da717 with the stages
  already done kept by their keys). It found the cause of the flat miss in
  the partitions' Liberty views (`runs/views.rst`): their setup and hold
  figures ignored the slew at the pin and sat 7 to 27 ps optimistic against
  the partitions' own paths, so the top's sign-off in the release run passed
  `scan_in[1]` at +7.3 ps where flat timing read -42.6. The views are now
  tables on the pin's slew from the partitions' own paths, and the top routes
  resistance-aware with lanes 0 and 1 clocked 46.9 ps later. In this run
  `lsp_lane` and `lsp_fit` give SIGNOFF PASS with `--record` (the release
  run's figures again), and the top routed clean, but its repair ECO stopped
  in its first round on a pin without an access point (DRT-1231), so the
  top's sign-off, the own checks and flat timing did not run. `make signoff`
  ended with `make signoff failed: lsp_top own after`.

The ECO's routing was then reworked on that run's routed top
(`runs/eco-routing.rst`): routing only the changed cells' nets among the
others' wires stopped with DRT-1231 in every first try (five stops, on
SDFHx1 scan pins in `u_stamps`), and a second try in the same session
routed from the stopped router's state and left 544 violations unmended. The
ECO now runs each round's repair and routing in sessions of their own and
routes every net again from its guides (commit 7451828); its first round
on that top routed with 0 violations and no stop, and its extraction
missed setup by 65.7 ps at `scan_out[0]` and hold by 2.3 ps, which its
second round is to repair. That second round, and with it the top's sign-off on
an ECO result, has not finished. The top's global route now repairs slew
30% under the limit (commit 80e6040); on the same tree the routed top then
missed the slew limit on 22 pins instead of 38 and had +46.7 ps of setup
before its ECO, and the ECO's first round left -2.9 ps of setup and -1.4 ps
of hold (trial D).

The top's SIGNOFF PASS of the release run rests on the old views, which are
now known to be optimistic, so the top is not signed off, and neither is the
block as a whole. Flat timing of the views run's routed top before its ECO
(the flow's netlist and parasitics) meets setup at +8.1 ps at SS in func, and
misses hold by 7.0 ps at FF, which the ECO's hold repair is for. No ECO
result of the views run's top has reached the top's sign-off, the own
checks or flat timing yet.

RTL freeze is declared as of commit bd697c7 and the outline is frozen
(`doc/plan.rst`, RTL freeze).

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 941 ps at SS with 5% OCV, hold at FF | setup +32.4 ps (SS), hold +14.1 ps (FF), both modes, extracted | `signoff run`, lane, views run |
| core clock, fit engine | same | setup +8.1 ps (SS), hold +6.7 ps (FF), after the setup ECO | `signoff run`, fit, views run |
| core clock, top | same | not signed off: routed with 0 violations, then +30.8 ps (SS) and -10.7 ps (FF) by the ECO's own extraction before its repair; after the ECO's first round -65.7 ps (SS) and -2.3 ps (FF), second round not finished; the release run's +7.3 / +9.0 ps rest on the old views | ECO logs, views run's top (`runs/eco-routing.rst`, trial C) |
| flat timing | same, all five partition instances | before the top's ECO: setup +8.1 ps (SS, func), shift +156.5 ps; hold -7.0 ps (FF); release run: setup -42.6 ps on `scan_in[1]` | `make flat-timing FLAT_FROM=flow`, views run (not the sign-off inputs) |
| throughput | one record per spot per 512 cycles | `line_cycles` 512 (four lanes at full rate, 512-pixel windows) | bench `test=workload` |
| bench | every run passes, RTL and netlists | 12 of 12 runs; routed netlists of every level pass from four start states | `signoff run`, every level, release run (lane and fit engine again in the views run) |
| coverage | 90% lines and branches | lane 99.3% / 98.1%, fit 98.1% / 97.3%, top 98.5% / 97.6% | `signoff run`, release run (lane and fit engine again) |
| mutants | 85% of 30, 70% of 20 in control | lane 27 and 19, fit 29 and 18, top 28 and 19 (default draw) | `signoff run`, release run (lane and fit engine again) |
| cells | lane 18,000, fit 27,000, top 8,500 (estimates) | logic cells of the final netlists: lane 16,663, fit 44,246 (at `PIXELS_PER_CYCLE` = 4), top 7,951 synthesized | `signoff run` |
| SLVT share | at most 25% | lane 0.38%, fit 2.81%, top 0.72% (routed) | `make flow-check-final`, release run |
| line-buffer read latency | at most 6 cycles, farthest lane | 5 cycles for every lane, routed netlists | `make read-latency`, release run |
| scan | every chain shifts | 16 chains, 19,206 flip-flops, none failing, longest 1,309 | `make scan-sim`, release run |
| four-state reset | no control output unknown | none unknown at the top's outputs or the partitions' control pins | `make xcheck-sim`, release run |
| outline | 5:1 strip at 54% and 52%, channels at most 12 um | 722.736 x 144.18 um (5.01:1), channels 11.988 um, 4 south rows for the pixel-port buffers | `doc/plan.rst`, `signoff run` |
| static IR drop | 2% per rail (0.5% per partition, 1.5% top) | lane 0.22%, fit 0.17%; top 1.07%; summed per partition and rail at most 1.29% (VDD) and 1.14% (VSS) | `signoff run`, `make ir-sum`, release run |
| DRC, LVS | clean | every level clean (the kit's deck finds no marker beyond the stock block's) | `signoff run`, release run (lane and fit engine again) |

Open items:
- The top's repair ECO with the whole route in each round (commit 7451828)
  has routed one round clean; a full ECO result, the top's sign-off, the own
  checks and flat timing on it, and then one `make signoff` on an emptied
  `build/` with all of them, are still to run (`runs/eco-routing.rst`).
  Until then `signoff/pending` keeps the flat timing row.
- Each ECO round takes about 50 minutes (the whole detailed route), and its
  first round leaves misses for a second: new nets are judged with no wire
  (EST-0027), so a port buffer that the first round puts at the end of a long
  wire hid a 358 to 396 ps slew at its input in both trials, and hold at one
  scan hop (into `u_record/drop_pending`) lost 11 to 12 ps from estimate to
  extraction in each of three trials.
  With two or three rounds, `make signoff` from an emptied `build/` takes
  about six hours.
- The partitions' views take their values from the partitions' own paths,
  because OpenSTA's `write_timing_model` gave figures 7 to 27 ps optimistic
  at every input; its cause was not found (`runs/views.rst`). The top's
  hand-off models are written the same way; `make handoff` passed with them
  on the release run's databases (31 files), not yet on a new run's.
- Lanes 0 and 1 are clocked 46.9 ps after the other partitions, because their
  scan inputs cross the strip within the nominal 200 ps func budget of a scan
  port; their scan outputs then have that much less.
- Lane 2's read data meets the slew limit at global route since commit
  80e6040, but its offer bus (`lb2_offer_start`, `lb2_offer_pairs`,
  `lb2_offer_pos`) still misses it by 5 to 31 ps once routed, and
  `scan_out[8]` by 115 ps; the ECO repairs them.
- The partitions' insertion delays differ (views: about 206 ps in a lane,
  299 ps in the fit engine at SS). The top's trunk feeds each pin early by its
  own delay instead of one common target, which costs about 500 ps of
  insertion at the top.
- Hold repair after the tree puts 3,297 buffers into the lane and 2,843 into
  the top (2,715 in the release run), most of them on scan hops whose two
  flip-flops sit on different clock leaves, where the 5% derate on the
  unshared clock path and the repair margin add up (`runs/hold-buffers.rst`).
  The routed utilization is 56.5% (lane) and 56.8% (fit engine) against the
  54% and 52% that sized the outline.
- Known weak tests: the dropped-line counter's saturation (65,535 lines) and
  the overrun expiry are not reached by any run, and several mutants are
  equivalent at the top's ports (`runs/mutants.rst`).
- The fit engine is 44,246 logic cells at `PIXELS_PER_CYCLE` = 4 against an
  estimate of 27,000; at 8 it was about 67,800.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lsp_pkg.sv` holds `PIXELS_PER_CYCLE` |
| `tb/` | top-level testbench, its run list, the bench's SRAM models, and the benches of the scan shift (`tb/scan/`) and netlist simulations (`tb/gate/`) |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | bench stimulus and expected records, generated by `model/cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks per level |
| `designs/`, `signoff/` | design descriptions and sign-off configuration per level |
| `scripts/` | our own checks (floorplan and scan targets, scan shift, netlist simulations, flat timing, summed IR drop, landing checks), the hand-off, the pin plan, the grid sizing and the generator of `designs/*.json` |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | plan, interface, integration notes and review table |

## Tools

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout and Python 3.11. Nothing is copied from the kit.

`build/` holds every generated result. It may be a link to a cache folder.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the view-table join's test, `signoff lock`, bench, coverage and mutants, the fit engine's flow through global placement with `signoff --early` and the floorplan check, and `signoff --early` on the synthesized lane and top; ends with `ci: N passed, N failed` |
| `make model-check` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make lane-place`, `fit-place`, `top-place` | synthesis, floorplan, scan, placement and placement repair of a level, with reports in `build/flow/LEVEL/reports/` |
| `make lane-check`, `fit-check`, `top-check` | holds a placed level to the floorplan and scan targets |
| `make lane-final`, `fit-final`, `top-final` | the level through the clock tree, routing, fill and GDS (`build/flow/LEVEL/results/6_final.*`); the partitions' abstracts and Liberty views by `lane-views`, `fit-views` (setup and hold as tables on the input slew, from the partition's own paths) |
| `make fit-eco` | the setup ECO on the routed fit engine (useful skew on the pair-sum registers), into `build/flow/lsp_fit/results/7_eco.*`, which the fit engine's views, sign-off and the top use |
| `make top-eco` | the repair ECO on the routed top (slew, capacitance, hold and setup with the routed parasitics, in at most three rounds until nothing is left; each round's repair and routing in OpenROAD sessions of their own, every net routed again from its guides; `flow/scripts/eco_top.sh`), into `build/flow/lsp_top/results/7_eco.*`, which the top's sign-off judges |
| `make flow-check-final` | the floorplan, scan and SLVT check on the routed levels |
| `make scan-sim` | scan shift simulation through every chain of the assembled netlists |
| `make xcheck-sim` | four-state netlist simulation (Icarus): no control output unknown after reset |
| `make read-latency` | line-buffer read latency of every lane on the routed netlists |
| `make flat-timing` | flat timing in `sta` across both levels with every instance's parasitics, both modes, SS and FF, with the port budgets from the top's own registers as in sign-off; `make flat-record` writes `runs/flat-timing.rst` from it |
| `make ir-sum` | the top's static drop at each partition plus the partition's own, per rail, from the sign-off runs (limit 2%); writes `runs/ir.rst` |
| `make handoff` | the views for chip integration into `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make pin-plan` | the pin plan in `doc/integration.rst` from the routed top |
| `make block-picture` | the block picture `runs/pictures/lsp_top_block.png` from the routed databases |
| `make signoff` (or `make`) | rebuilds every level to GDS, ECOs included, runs `signoff run --record` on each level and the own checks (floorplan, scan shift, four-state, read latency, flat timing, summed IR drop), side by side where their inputs allow (3 make jobs); ends with the status of each step; 4 h 45 min in the release run, about six hours now that each round of the top's ECO routes the whole top (no full run with it yet) |
| `make view-tables-test` | `flow/scripts/view_tables.py`, which joins the views' tables, on small models: one good join and ten bad inputs that must stop it |
| `make view-slew` | setup slack of one partition input (`VIEW_PORT`) at 0 to 300 ps of slew at its pin, the partition alone at SS |
| `make pictures` | layout pictures of the routed levels into `runs/pictures/` |
| `make fit-eco-vt` | optional ECO: LVT cells on failing setup paths of a routed level to SLVT |
| `make designs` | writes `designs/*.json` from `rtl/` and `tb/runs.txt` |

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
from trial G's ECO result of the top and the partitions it was built with,
`runs/eco-routing.rst`). The specification is in
`doc/plan.rst` (levels, clocks, budgets, floorplan, power grid) and
`doc/interface.rst` (ports, ring frames, registers, arithmetic), the notes for
chip integration in `doc/integration.rst`, and the review table in
`doc/design_review.rst`.

## Status

Three runs of `make signoff` on an emptied `build/` and the ECO trials on
one routed top stand behind the figures below, and the table names the run
of each. The figures are from commits up to 477f959.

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

- **ECO run** (`runs/eco-run.rst`): `make signoff` on an emptied `build/`,
  started at b97e703; the top's ECO scripts of bd34966 came in before the
  top's ECO started. `lsp_lane` gave SIGNOFF PASS (28 passed) and `lsp_fit`
  SIGNOFF PASS (29 passed), both with `--record` and the figures of the
  views run again; the top's routed `6_final` equals trial D's below, and
  its ECO ended after one round with setup +30.2 ps and hold +2.0 ps by its
  own extraction and no slew or capacitance miss, the netlist and
  parasitics of trial G. The run was stopped in the top's sign-off (22
  checks passed by then, slack, electrical, clocks, power and ir among
  them), so the top's sign-off, the own checks and flat timing of this run
  have not reported (`runs/eco-run.rst`).

The top's repair ECO was reworked on one routed top, the views run's tree
with the top's global route 30% under the slew limit (commit 80e6040), in
trials C to G (`runs/eco-routing.rst`). Each round runs its repair and its
routing in OpenROAD sessions of their own and routes every net again from
its guides, since routing only the changed cells' nets stopped with
DRT-1231 in every first try. Three causes kept the first round from being
the last, and each is now fixed at the round's repair step:

- the repair judged its own new nets with no wire (EST-0027) and kept the
  whole extracted wire on nets that it split, which hid a port buffer's
  358 to 396 ps of slew and 11 to 12 ps of hold at one scan hop; new and
  changed nets are now estimated as placed (commit 3c972af; trial E:
  round 1 extracted setup +31.2 ps, hold +9.0 ps, one slew pin);
- routing every net again raised the slew of nets that the round had not
  touched up to 1.36 times; the slew margin is 30% (commit b97e703;
  trial F: one slew pin again, a ring net at 1.56 times);
- every such net was driven by a partition's output through the
  partition's BUFx2 port buffer, which the top cannot resize; a net from a
  partition's output over 320/1.56 ps now gets a BUFx4 beside the pin
  (commit bd34966; trial G: 116 buffers, round 1 extracted setup +30.2 ps,
  hold +2.0 ps, no slew or capacitance miss, and round 2 found nothing to
  repair).

On trial G's ECO result, `signoff run` for the top (own `--out`, not a
`make signoff`) passed 28 checks, among them slack (setup +19.5 ps, hold
+7.9 ps), electrical, clocks, routing, lvs, drc and ir, and failed `levels`
and `record` only because the lane's sign-off run beside it had judged
another stream of the lane's GDS in another build folder (so the top's
power counted no lane). Flat timing on that result passes in both modes at
SS and FF (setup +8.1 ps, hold +6.5 ps). The top's tree and routing repeat
byte for byte at a fixed thread count (the ECO run's `6_final` equals trial
D's), so the ECO run is expected to give trial G's result, but it has not
been seen to.

The top's SIGNOFF PASS of the release run rests on the old views, which are
now known to be optimistic, so the top is not signed off, and neither is the
block as a whole, until the ECO run's top passes.

RTL freeze is declared as of commit bd697c7 and the outline is frozen
(`doc/plan.rst`, RTL freeze).

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 941 ps at SS with 5% OCV, hold at FF | setup +32.4 ps (SS), hold +14.1 ps (FF), both modes, extracted | `signoff run`, lane, views run and ECO run (the same figures) |
| core clock, fit engine | same | setup +8.1 ps (SS), hold +6.7 ps (FF), after the setup ECO | `signoff run`, fit, views run and ECO run (the same figures) |
| core clock, top | same | not signed off: setup +19.5 ps (SS), hold +7.9 ps (FF), both modes, extracted, on trial G's ECO result (the ECO's own extraction +30.2 / +2.0 ps); the release run's +7.3 / +9.0 ps rest on the old views | `signoff run` with its own `--out` on trial G (`runs/eco-routing.rst`); not a `make signoff` |
| flat timing | same, all five partition instances | met on trial G's ECO result: setup +8.1 ps (SS, func), shift +167.4 ps; hold +6.5 ps (FF); release run: setup -42.6 ps on `scan_in[1]` | `make flat-timing` on trial G's top sign-off run and the views run's partition runs (`runs/eco-routing.rst`) |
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
- The ECO run has not finished: the top's sign-off (stopped before routing,
  lvs, drc and the project checks had reported), the own checks, flat
  timing and the summed drop on its ECO result, and with them the top's
  SIGNOFF PASS from one `make signoff`, are still to run. Until then
  `signoff/pending` keeps the flat timing row. Trial G's figures above come
  from a `signoff run` beside partition runs of another build folder, which
  failed `levels` and `record` for that reason; its top power left the
  lanes out, and the top's IR drop in that run is optimistic for the same
  reason.
- Each ECO round routes the whole top again (52 to 62 minutes on 8 threads
  beside other runs). On the current top one round suffices (trial G); a
  change before it can bring a second round back, since the reroute moves
  the slew of untouched nets (99th percentile 1.11 to 1.17 times, at most
  1.56).
- The lanes' and the fit engine's output ports are driven by BUFx2 port
  buffers, so the top's ECO puts 116 BUFx4 beside partition pins whose nets
  would otherwise follow the capacitance of their neighbours. Stronger port
  buffers in the partitions would make those unneeded; that is a partition
  rebuild and has not been done.
- The top's worst hold after its ECO is at a pixel port (`pix3_data[37]`
  into `u_lane3`): +2.0 ps by the ECO's own extraction and +7.9 ps (the
  top's worst) by sign-off's on trial G.
- The partitions' views take their values from the partitions' own paths,
  because OpenSTA's `write_timing_model` gave figures 7 to 27 ps optimistic
  at every input; its cause was not found (`runs/views.rst`). The top's
  hand-off models are written the same way; `make handoff` passed with them
  on the release run's databases and on trial E's ECO result (31 files),
  not yet on the ECO run's.
- Lanes 0 and 1 are clocked 46.9 ps after the other partitions, because their
  scan inputs cross the strip within the nominal 200 ps func budget of a scan
  port; their scan outputs then have that much less.
- Lane 2's read data meets the slew limit at global route since commit
  80e6040, but its offer bus (`lb2_offer_start`, `lb2_offer_pairs`,
  `lb2_offer_pos`) still misses it by 5 to 31 ps once routed, and
  `scan_out[8]` by 115 ps; the ECO's first round repairs them (trial G).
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
| `make top-eco` | the repair ECO on the routed top (in its first round a buffer beside each output port at the end of a long wire, each weakly driven partition output and each far clock pin; slew 30% under the limit, capacitance, hold and setup with the routed parasitics, new and changed nets estimated as placed; in at most three rounds until nothing is left; each round's repair and routing in OpenROAD sessions of their own, every net routed again from its guides; `flow/scripts/eco_top.sh`), into `build/flow/lsp_top/results/7_eco.*`, which the top's sign-off judges |
| `make flow-check-final` | the floorplan, scan and SLVT check on the routed levels |
| `make scan-sim` | scan shift simulation through every chain of the assembled netlists |
| `make xcheck-sim` | four-state netlist simulation (Icarus): no control output unknown after reset |
| `make read-latency` | line-buffer read latency of every lane on the routed netlists |
| `make flat-timing` | flat timing in `sta` across both levels with every instance's parasitics, both modes, SS and FF, with the port budgets from the top's own registers as in sign-off; `make flat-record` writes `runs/flat-timing.rst` from it |
| `make ir-sum` | the top's static drop at each partition plus the partition's own, per rail, from the sign-off runs (limit 2%); writes `runs/ir.rst` |
| `make handoff` | the views for chip integration into `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make pin-plan` | the pin plan in `doc/integration.rst` from the routed top |
| `make block-picture` | the block picture `runs/pictures/lsp_top_block.png` from the routed databases |
| `make signoff` (or `make`) | rebuilds every level to GDS, ECOs included, runs `signoff run --record` on each level and the own checks (floorplan, scan shift, four-state, read latency, flat timing, summed IR drop), side by side where their inputs allow (3 make jobs); ends with the status of each step; 4 h 45 min in the release run; the ECO run reached the top's ECO after about 4 h 10 min beside other runs, and the ECO's round (about an hour), the top's sign-off (about 45 minutes) and flat timing come after it (no full run with the current ECO yet) |
| `make view-tables-test` | `flow/scripts/view_tables.py`, which joins the views' tables, on small models: one good join and ten bad inputs that must stop it |
| `make view-slew` | setup slack of one partition input (`VIEW_PORT`) at 0 to 300 ps of slew at its pin, the partition alone at SS |
| `make pictures` | layout pictures of the routed levels into `runs/pictures/` |
| `make fit-eco-vt` | optional ECO: LVT cells on failing setup paths of a routed level to SLVT |
| `make designs` | writes `designs/*.json` from `rtl/` and `tb/runs.txt` |

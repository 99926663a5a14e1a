# Wanaka-LSP

Wanaka-LSP is the four-spot level-sensor fringe processor of a lithography
scanner's metrology ASIC, in ASAP7 at 1.0625 GHz (941 ps). Four spot lanes
correct each sensor line for dark level and gain, find the spot's coarse
centroid and buffer the line. A fit engine fits a sinusoid to a window of each
line, unwraps its phase against the coarse position and turns it into height
through per-spot tables. The top stamps each line with the time base and
sends one 128-bit record per spot per line. Configuration arrives on a
register ring on its own 50 MHz clock.

![Routed lane](runs/pictures/lsp_lane_route.png)

The design has three levels: `lsp_lane` (hardened once, placed four times),
`lsp_fit` and `lsp_top`. The specification is in `doc/plan.rst` (levels,
clocks, budgets, floorplan) and `doc/interface.rst` (ports, ring frames,
registers, arithmetic). The review table is `doc/design_review.rst`.

## Status

`lsp_lane` is signed off: `signoff run` gives SIGNOFF PASS on its routed
layout (commit c260911, figures in `runs/signoff.csv`). `lsp_fit` is routed
and passes every check but setup at SS, which misses by 19.1 ps on 3 of
10,618 endpoints (commit c054832). `lsp_top` is not routed yet: global
routing leaves 7,714 gcells of M6 overflow over lane 2, and its clock tree
leaves its own registers about 200 ps apart along the band. RTL freeze is
declared as of commit bd697c7 and the outline is fixed (`doc/plan.rst`, RTL
freeze). `runs/first-full-pass.rst` is the record of this pass, and
`signoff/pending` lists every miss.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 941 ps at SS with 5% OCV, hold at FF | setup +32.4 ps (SS), hold +14.1 ps (FF), both modes, extracted | `signoff run`, lane, c260911 |
| core clock, fit engine | same | setup -19.1 ps (SS, 3 endpoints), hold +9.1 ps (FF) | `signoff run`, fit, c054832 |
| core clock, top and flat | same | not measured: the top is not routed | |
| throughput | one record per spot per 512 cycles | `line_cycles` 512 (four lanes at full rate, 512-pixel windows) | bench `test=workload`, c054832 |
| bench | every run passes, RTL and netlists | 12 of 12 runs; the routed lane and fit netlists pass from four start states | `signoff run`, lane and fit |
| coverage | 90% lines and branches | lane 99.3% / 98.1%, fit 98.1% / 97.3%, top 98.5% / 97.6% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 and 19, fit 29 and 18, top 28 and 19 (default draw) | `signoff run` |
| cells | lane 18,000, fit 27,000, top 8,500 (estimates) | logic cells of the final netlists: lane 16,663, fit 44,246 (at `PIXELS_PER_CYCLE` = 4); top about 8,800 placed | `signoff run` |
| SLVT share | at most 25% | lane 0.4%, fit 2.8% (routed) | `scripts/check_floorplan.tcl` on `6_final` |
| line-buffer read latency | at most 6 cycles, farthest lane | 5 cycles for every lane (routed partitions with the placed top) | `make read-latency` |
| outline | 5:1 strip at 54% and 52%, channels at most 12 um | 722.736 x 144.18 um (5.01:1), channels 11.988 um; 54.0% and 52.0% placed, 56.5% and 56.8% routed | `doc/plan.rst`, `signoff run` |
| static IR drop | 2% per rail (0.5% per partition, 1.5% top) | lane 0.22%, fit 0.17%; top not measured | `signoff run` |
| DRC, LVS | clean | lane and fit clean | `signoff run` |

Open items:
- The top. Lanes 2 and 3 send their read buses west through the band over
  lane 2, under the top's own logic. With the partitions' abstracts blocking
  every layer, global routing did not converge (GRT-0228 after 45 minutes);
  with their real obstructions it leaves 7,714 gcells of M6 overflow there,
  and the flow's parasitic estimate then refuses the congested routes
  (EST-0005). The top's clock tree leaves its registers about 200 ps apart
  along the band, so hold is not repaired at the top yet. The next steps are
  in `runs/first-full-pass.rst`.
- Flat timing has not run, since it needs the routed top. The scan shift
  simulation (16 chains, 19,206 flip-flops), the four-state simulation (no
  unknown control output) and the read latency (5 cycles, limit 6) pass on
  the routed partitions with the placed top (`runs/own-checks.rst`), but not
  yet on a routed top.
- The fit engine misses setup at SS by 19.1 ps on a ripple carry in the
  array (`signoff/pending`).
- Insertion delay is 202 ps in the lane and 272 ps in the fit engine; the
  common target of the plan is not built yet.
- Hold repair after the tree puts 3,242 buffers into the lane, almost all on
  scan inputs, where stitched neighbours sit on different clock leaves; the
  routed utilization is 56.5% (lane) and 56.8% (fit engine) against the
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
| `scripts/` | our own checks (floorplan and scan targets, scan shift, netlist simulations, flat timing, landing checks) and the generator of `designs/*.json` |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | plan, interface and review table |

## Tools

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout and Python 3.11. Nothing is copied from the kit.

`build/` holds every generated result. It may be a link to a cache folder.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff lock`, bench, coverage and mutants, the fit engine's flow through global placement with `signoff --early` and the floorplan check, and `signoff --early` on the synthesized lane and top; ends with `ci: N passed, N failed` |
| `make model-check` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make lane-place`, `fit-place`, `top-place` | synthesis, floorplan, scan, placement and placement repair of a level, with reports in `build/flow/LEVEL/reports/` |
| `make lane-check`, `fit-check`, `top-check` | holds a placed level to the floorplan and scan targets |
| `make lane-final`, `fit-final`, `top-final` | the level through the clock tree, routing, fill and GDS (`build/flow/LEVEL/results/6_final.*`); the partitions' abstracts and Liberty views by `lane-views`, `fit-views` |
| `make fit-eco` | the setup ECO on the routed fit engine (useful skew on the pair-sum registers), into `build/flow/lsp_fit/results/7_eco.*`, which the fit engine's views, sign-off and the top use |
| `make flow-check-final` | the floorplan, scan and SLVT check on the routed levels |
| `make scan-sim` | scan shift simulation through every chain of the assembled netlists |
| `make xcheck-sim` | four-state netlist simulation (Icarus): no control output unknown after reset |
| `make read-latency` | line-buffer read latency of every lane on the routed netlists |
| `make flat-timing` | flat timing in `sta` across both levels with every instance's parasitics, both modes, SS and FF |
| `make signoff` (or `make`) | rebuilds every level to GDS, runs `signoff run --record` on each level and then the checks above; hours |
| `make pictures` | layout pictures of the routed levels into `runs/pictures/` |
| `make fit-eco-vt` | optional ECO: LVT cells on failing setup paths of a routed level to SLVT |
| `make designs` | writes `designs/*.json` from `rtl/` and `tb/runs.txt` |

# Wanaka-LSP

Wanaka-LSP is the four-spot level-sensor fringe processor of a lithography
scanner's metrology ASIC, in ASAP7 at 1.0625 GHz (941 ps). Four spot lanes
correct each sensor line for dark level and gain, find the spot's coarse
centroid and buffer the line. A fit engine fits a sinusoid to a window of each
line, unwraps its phase against the coarse position and turns it into height
through per-spot tables. The top stamps each line with the time base and
sends one 128-bit record per spot per line. Configuration arrives on a
register ring on its own 50 MHz clock.

![Routed top](runs/pictures/lsp_top_route.png)

The design has three levels: `lsp_lane` (hardened once, placed four times),
`lsp_fit` and `lsp_top`. The specification is in `doc/plan.rst` (levels,
clocks, budgets, floorplan) and `doc/interface.rst` (ports, ring frames,
registers, arithmetic). The review table is `doc/design_review.rst`.

## Status

`lsp_lane` and `lsp_fit` are signed off: `signoff run` gives SIGNOFF PASS on
both routed layouts (lane at commit 34328cb on its layout of c260911, fit
engine at b5492af after its setup ECO; figures in `runs/signoff.csv`).
`lsp_top` is routed to GDS with no router violation, and LVS, routing and
levels pass, with setup +22.2 ps at SS. Its sign-off still fails on the items
in `signoff/pending` (run at b5492af): slew on two tie nets and at the ends
of one read bus, unbuffered pixel ports, one hold miss of 4.4 ps, the ring
clock's slew, a rewired scan input of lane 3, the static drop and four DRC
markers of M6 jogs. The own checks pass on the routed top, but flat timing
misses hold at three input ports. RTL freeze is declared as of commit bd697c7 and
the outline is fixed (`doc/plan.rst`, RTL freeze). `runs/first-full-pass.rst`
and `runs/top-layout.rst` are the records of the two passes.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 941 ps at SS with 5% OCV, hold at FF | setup +32.4 ps (SS), hold +14.1 ps (FF), both modes, extracted | `signoff run`, lane, 34328cb |
| core clock, fit engine | same | setup +8.1 ps (SS), hold +6.7 ps (FF), after the setup ECO | `signoff run`, fit, b5492af |
| core clock, top | same | setup +22.2 ps (SS); hold -4.4 ps at TT and FF on one endpoint (line_trig) | `signoff run`, top, b5492af |
| flat timing | same, all five partition instances | setup +8.1 ps (SS) and hold at least +9.0 ps (FF) on every internal path; input ports line_trig, timebase[6], pix0_data[30] miss hold by up to 21.7 ps (FF) | `make flat-timing`, b5492af |
| throughput | one record per spot per 512 cycles | `line_cycles` 512 (four lanes at full rate, 512-pixel windows) | bench `test=workload` |
| bench | every run passes, RTL and netlists | 12 of 12 runs; routed netlists of every level pass from four start states | `signoff run`, every level |
| coverage | 90% lines and branches | lane 99.3% / 98.1%, fit 98.1% / 97.3%, top 98.5% / 97.6% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 and 19, fit 29 and 18, top 28 and 19 (default draw) | `signoff run` |
| cells | lane 18,000, fit 27,000, top 8,500 (estimates) | logic cells of the final netlists: lane 16,663, fit 44,246 (at `PIXELS_PER_CYCLE` = 4), top 7,388 (13,299 placed with its tree and hold buffers) | `signoff run`, `make flow-check-final` |
| SLVT share | at most 25% | lane 0.4%, fit 2.8%, top 0.7% (routed) | `make flow-check-final` |
| line-buffer read latency | at most 6 cycles, farthest lane | 5 cycles for every lane, routed top | `make read-latency` |
| scan | every chain shifts | 16 chains, 19,206 flip-flops, none failing, routed top | `make scan-sim` |
| four-state reset | no control output unknown | none unknown, routed top | `make xcheck-sim` |
| outline | 5:1 strip at 54% and 52%, channels at most 12 um | 722.736 x 144.18 um (5.01:1), channels 11.988 um; 54.0% and 52.0% placed, 56.5% and 56.8% routed | `doc/plan.rst`, `signoff run` |
| static IR drop | 2% per rail (0.5% per partition, 1.5% top) | lane 0.22%, fit 0.17%; top 2.24% (VDD) at lane 2 | `signoff run` |
| DRC, LVS | clean | lane and fit clean; top LVS clean, DRC 4 markers of M6.AUX.3 (M6 jogs over lanes 0 and 2) | `signoff run` |

Open items:
- The top's sign-off misses (`signoff/pending`, `runs/top-layout.rst`). The
  lane_id ties of lanes 2 and 3 sit with the fenced logic 400 um from their
  pins, and the top repairs slew at global route but not after detailed
  routing, where the ends of lane 2's bus went up to 106 ps over the limit.
  The pixel ports need buffers, which needs rows along the south edge under
  the lanes. Chain 15 should pass the top's ring flip-flops after the
  partitions, not before lane 3. The ring clock's tree and the top's grid
  (2.24% drop against 1.5%) are not yet sized, and four M6 jogs over lanes 0
  and 2 break M6.AUX.3.
- Flat timing misses hold at three input ports (line_trig, timebase[6],
  pix0_data[30], up to 21.7 ps at FF); every path inside and between the
  partitions meets.
- The partitions' insertion delays differ (views: 206 ps in a lane, 306 ps in
  the fit engine at SS). The top's trunk feeds each pin early by its own
  delay instead of one common target, which costs about 500 ps of insertion
  at the top.
- The fit engine's setup closes by useful skew on seven pair-sum registers
  (`make fit-eco`), and its hold fell from +9.1 to +6.7 ps, under the 10 ps
  the plan leaves for flat timing.
- Hold repair after the tree puts 3,242 buffers into the lane and 2,818 into
  the top, mostly on scan inputs, where stitched neighbours sit on different
  clock leaves; the routed utilization is 56.5% (lane) and 56.8% (fit
  engine) against the 54% and 52% that sized the outline.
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

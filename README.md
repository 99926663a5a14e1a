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
from the stamp run's databases, `runs/stamp-run.rst`). The specification is in
`doc/plan.rst` (levels, clocks, budgets, floorplan, power grid) and
`doc/interface.rst` (ports, ring frames, registers, arithmetic), the notes for
chip integration in `doc/integration.rst`, and the review table in
`doc/design_review.rst`.

## Status

**Signed off, with open items below.** Every level gives SIGNOFF PASS on
the current RTL and constraints, and flat timing passes. The stamp run
(`runs/stamp-run.rst`) rebuilt every level on an empty `build/` on a new
machine, with the top's new stamp lookup (commit efcbe5e,
`rtl/lsp_top_stamp_fifo.sv`) and shift-mode reset constraints (c095b7d,
with its reason line at 55ea744). Partitions from commit cc33070, whose
partition inputs are those of every later commit; the top's flow at
947f33d; the top's ECO, sign-off and own checks at 164d54c, whose ECO
reads the constraints after the parasitics (the ECO repeated at 26302ed
gave the same netlist and DEF byte for byte). `lsp_lane` (28 passed),
`lsp_fit` (29 passed, both with the bench's register bits unmasked) and
`lsp_top` (29 passed) give SIGNOFF PASS with `--record`. The top's ECO
took two rounds, and its extraction equals the top's sign-off: setup
+1.3 ps, hold +7.4 ps. `make flat-timing` passes (setup +1.3 ps at SS,
hold +6.0 ps at FF, `runs/stamp-flat-timing.rst`), as do
`make flow-check-final`, `scan-sim` (the chip, both reset ports toggling
while it shifts), `xcheck-sim`, `read-latency`, `ir-sum` and `handoff`.
`signoff run --release` on the top, with its own `--out`, gives SIGNOFF
PASS (30 passed); no release was made from it, and release 1.1 has the
earlier top. `signoff/pending` is empty. After the reference model came
to count a dropped short line in `SHORT_COUNT`, as the RTL does, the three
levels were signed off again at commit 2e2b780 on the same databases
(SIGNOFF PASS, every row of `runs/signoff.csv` unchanged), and two more drc
draws passed at every level (`runs/stamp-run.rst`). `make counter-sim`
drives every register counter that legal traffic reaches past 65,535 on
the RTL (`runs/counter-sim.rst`).

The ECO run (`runs/eco-run.rst`), one `make signoff` on an emptied `build/`
in a clean clone at commit 414e5da with the top's earlier RTL, gave SIGNOFF
PASS at every level and passed every own check, flat timing included.

The runs behind the design's history:

- **Release run** (`runs/release-run.rst`, commits cf863fe and 3404568):
  every level gave SIGNOFF PASS and `--release` PASS, and flat timing missed
  setup by 42.6 ps at SS in func on `scan_in[1]` to the head of lane 0's
  scan chain. Release 1.0 is made from it (`doc/release-1.0.rst`).
- **Views run** (`runs/signoff-run.rst`): it found the cause of that miss in
  the partitions' Liberty views (`runs/views.rst`), whose setup and hold
  figures ignored the slew at the pin and sat 7 to 27 ps optimistic against
  the partitions' own paths. The views are now tables on the pin's slew from
  the partitions' own paths, and the top routes resistance-aware with lanes
  0 and 1 clocked 46.9 ps later. The top's repair ECO stopped there on a
  pin without an access point (DRT-1231).
- **ECO trials** (`runs/eco-routing.rst`, trials C to G on one routed top):
  each ECO round runs its repair and its routing in OpenROAD sessions of
  their own and routes every net again from its guides; new and changed nets
  are estimated as placed (3c972af), slew is repaired 30% under the limit
  (b97e703), and each partition output whose net would read over
  320/1.56 ps gets a BUFx4 beside the partition's pin (bd34966). On trial G
  the first round left nothing to repair.
- **ECO run** (`runs/eco-run.rst`): the closing `make signoff` above. The
  top's ECO ended after one round with 116 partition-output buffers and 492
  new or resized cells, the netlist and parasitics of trial G byte for byte.
- **Rebuild run** (`runs/rebuild-run.rst`, commit 715824b): `make signoff`
  on an empty build on a new machine. `lsp_lane` and `lsp_fit` gave SIGNOFF
  PASS with the rows of `runs/signoff.csv` equal to the committed ones; the
  top's global route, its detailed route (0 violations) and its ECO's first
  repair (116 partition outputs, 492 cells, estimated +12.5 and +10.0 ps)
  matched the ECO run's. It was stopped in the ECO's routing, before the
  top's sign-off.

- **Stamp run** (`runs/stamp-run.rst`): every level rebuilt on an empty
  build on a new machine with the top's new stamp lookup and shift
  constraints; SIGNOFF PASS at every level. Its first top ECO chose the
  port budgets' reference register before the parasitics were read and
  left lane 3's pixel ports at +0.0 ps in sign-off and -1.4 ps in flat
  timing; read after them (71d12c4), the ECO's figures equal sign-off's,
  and flat timing passes (see Status).

Release 1.1 (`doc/release.rst`) is made from the ECO run: `signoff run
--release` on its databases, each level with its own `--out`, gives SIGNOFF
PASS at `lsp_lane` (29 passed), `lsp_fit` (30) and `lsp_top` (30), its
`record` check matching `runs/signoff.csv`. RTL freeze is declared as of commit bd697c7 and the outline is
frozen (`doc/plan.rst`, RTL freeze).

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 941 ps at SS with 5% OCV, hold at FF | setup +32.4 ps (SS), hold +14.1 ps (FF), both modes, extracted | `signoff run --record`, lane, ECO run (the release and views runs gave the same) |
| core clock, fit engine | same | setup +8.1 ps (SS), hold +6.7 ps (FF), after the setup ECO | `signoff run --record`, fit, ECO run (the same as the release and views runs) |
| core clock, top | same | setup +1.3 ps (SS), hold +7.4 ps (FF), both modes, extracted, partitions as their Liberty views | `signoff run --record`, top, stamp run |
| flat timing | same, all five partition instances | setup +1.3 ps (SS, func, the record unit's stamp path), shift +143.8 ps; hold +6.0 ps (FF, func and shift, `pix0_data[19]` into `u_lane0`) | `make flat-timing`, stamp run (`runs/stamp-flat-timing.rst`) |
| throughput | one record per spot per 512 cycles | `line_cycles` 512 (four lanes at full rate, 512-pixel windows) | bench `test=workload`, stamp run |
| bench | every run passes, RTL and netlists | every bench run and every routed-netlist run of every level passes (bench and gatesim checks) | `signoff run`, every level, stamp run |
| coverage | 90% lines and branches | lane 99.3% / 98.1%, fit 98.1% / 97.3%, top 98.5% / 97.6% | `signoff run`, ECO run (top: stamp run) |
| mutants | 85% of 30, 70% of 20 in control | lane 27 and 19, fit 29 and 18, top 28 and 19 (default draw) | `signoff run`, ECO run (top: stamp run) |
| cells | lane 18,000, fit 27,000, top 8,500 (estimates) | logic cells of the final netlists: lane 16,663, fit 44,246 (at `PIXELS_PER_CYCLE` = 4), top 7,822 (8,438 synthesized) | `signoff run`, ECO run (top: stamp run) |
| SLVT share | at most 25% | lane 0.38%, fit 2.81%, top 0.72% (routed) | `make flow-check-final`, stamp run |
| line-buffer read latency | at most 6 cycles, farthest lane | 5 cycles for every lane, routed netlists | `make read-latency`, stamp run |
| scan | every chain shifts | 16 chains, 19,362 flip-flops, none failing, longest 1,309, with both reset ports toggling | `make scan-sim`, stamp run |
| four-state reset | no control output unknown | none unknown at the top's outputs or the partitions' control pins | `make xcheck-sim`, stamp run |
| outline | 5:1 strip at 54% and 52%, channels at most 12 um | 722.736 x 144.18 um (5.01:1), channels 11.988 um, 4 south rows for the pixel-port buffers | `doc/plan.rst`, `signoff run` |
| static IR drop | 2% per rail (0.5% per partition, 1.5% top) | lane 0.22%, fit 0.17%; summed per partition and rail at most 1.29% (VDD, lane 0) and 1.14% (VSS) | `signoff run`, `make ir-sum`, stamp run (`runs/ir.rst`) |
| register counters | saturate at 65,535 unless marked, a write clears | `DROP_LINES`, `SHORT_COUNT`, `DROP_BEATS`, `REC_DROPS`, `NO_TRIG_COUNT` and every node's `FRAME_ERRORS` read 65,535 past their limit and 0 after a write; `LINE_COUNT` and `FIT_COUNT` wrap; 203 checks | `make counter-sim`, RTL (`runs/counter-sim.rst`) |
| power | (no limit) | 150.3 mW in the workload at TT, of which 148.2 mW in the partitions | `signoff run`, top, stamp run |
| DRC, LVS | clean | every level passes; the kit's deck runs on the windows that sign-off draws (lane 37 of 182, fit 42 of 208, top 219 of 1,095) and finds no marker beyond the rules that stock blocks break, in the default draw and two more (`--seed 2`, `--seed 3`) | `signoff run`, stamp run (`runs/stamp-run.rst`; the ECO run's three draws passed too) |

Open items:
- The top's thinnest setup is +1.3 ps at SS, in sign-off and in flat
  timing, on the stamp path from the record unit's lookup register into
  its entry registers (next item). The ECO repairs while a slack is
  negative, so it stopped there.
- The stamp paths (the record unit's lookup register at x 269 um, spot 0's
  FIFO at x 110 to 136 um, the entry register at x 185 um) needed two
  ECO rounds on the new top: -45.2 ps before the ECO, +1.3 ps after it
  (`runs/stamp-run.rst`). The placement that puts the lookup register by
  the fit engine, away from the FIFOs, has not been changed.
- The bench now checks the register bits that no table lists (bits 15 to 3
  of a read's status beat and of `NODE_INFO`, 15 to 2 of `NODE_STATUS`) as
  zero (`runs/stamp-run.rst`, Register bits that no table lists). The
  sign-offs of all three levels in the stamp run passed with it.
- A held line's first read comes within 497 cycles of its last write because
  at most three other windows wait ahead of its window (386 cycles); that
  bound is reasoned and was not exceeded in about 5,700 random simulations,
  but it is not proved, and the 480-cycle overrun limit alone would not keep
  the reads in time (`doc/plan.rst`, Line buffer deadline). The errors
  case's stamp-reuse rounds rest on the same bound for the lines that the
  lane is sure to drop.
- The plan's 386-cycle wait leaves out the rest of the window that runs when
  a window arrives. The line after a held line can arrive soon after the
  held line's window starts and may wait about 480 to 500 cycles, so an
  overrun on it is not ruled out (its reads stay in time). The proof that
  no window expires (`make wait-proof`, the lanes and back end as stated
  assumptions) found no verdict within an hour of `abc pdr` at a spacing of
  126 and of 12 cycles. The back end's 91-cycle busy time is proved, and a
  lane free to offer again at its own window's start gives an expiry at
  step 482 (`runs/wait-proof.rst`).
- The drc check runs the kit's deck on the windows that sign-off draws
  (top 219 of 1,095); three draws passed at each level in the ECO run and
  in the stamp run, and no run covered every window.
- The top's rtl check rests 4 of its 9,501 compare points (in the ring
  root's accumulator) on 20,000 random cycles, not a proof.
- Each ECO round routes the whole top again (33 to 38 minutes on 12
  threads). The new top needed two rounds (1 h 9 min), since the reroute
  moves the slew and delay of untouched nets (in the ECO run's trials the
  99th percentile of slew moved 1.11 to 1.17 times, at most 1.56).
- The top's ECO puts BUFx4 (110 on the new top, 116 in the ECO run) beside partition pins whose nets would read
  over 205 ps once routed again. A trial with BUFx4 port buffers in the lane
  in place of BUFx2 (`runs/port-buffer-trial.rst`) gave 102 such nets at the
  top's global route against 70, because the top's placement repair then
  inserted 475 fewer buffers and left the read buses as long wires; the
  cause is the top's repair margin, which has not been changed.
- The thinnest hold is at the pixel ports: +7.4 ps at FF in the top's
  sign-off and the ECO's extraction, which time the lanes as their views,
  and +6.0 ps in flat timing (`pix0_data[19]` into lane 0).
- The top's flow before the ECO (its repair after the tree and the stock
  stages) reads the constraints ahead of the parasitics, so its port
  budgets refer to a register chosen on the pins' capacitance alone; only
  the ECO and sign-off choose it on the extracted clock tree
  (`runs/stamp-run.rst`, Where it stands).
- The partitions' views take their setup and hold values from the
  partitions' own paths, because OpenSTA's `write_timing_model` does not
  apply `set_timing_derate`: its figures sat 7 to 27 ps optimistic at every
  input, and with the derates unset they equal the own paths exactly
  (`make view-derate`, `runs/views.rst`). The views' delay arcs are written
  without the derate as well, and the top's constraints derate them.
- Lanes 0 and 1 are clocked 46.9 ps after the other partitions, because their
  scan inputs cross the strip within the nominal 200 ps func budget of a scan
  port; their scan outputs then have that much less.
- Lane 2's offer bus (`lb2_offer_start`, `lb2_offer_pairs`,
  `lb2_offer_pos`) misses the slew limit by 5 to 31 ps once routed, and
  `scan_out[8]` by 115 ps, before the top's ECO, whose first round repairs
  them.
- The partitions' insertion delays differ (views: about 206 ps in a lane,
  299 ps in the fit engine at SS). The top's trunk feeds each pin early by its
  own delay instead of one common target, which costs about 500 ps of
  insertion at the top.
- Hold repair after the tree puts 3,297 buffers into the lane and 2,843 into
  the top, most of them on scan hops whose two flip-flops sit on different
  clock leaves, where the 5% derate on the unshared clock path and the
  repair margin add up (`runs/hold-buffers.rst`). The routed utilization is
  56.5% (lane) and 56.8% (fit engine) against the 54% and 52% that sized the
  outline.
- Known weak tests: the overrun expiry and bit 15 of `OVERRUN_COUNT` are
  not reached by any run (the counters' saturations are, in
  `make counter-sim`, outside the sign-off bench), and several mutants are
  equivalent at the top's ports (`runs/mutants.rst`). The top's default
  draw in the ECO run leaves three survivors. The reset value of the fit
  scheduler's `left` (survivor 10) is proved to change no output of the
  scheduler (`make mutant-proof-10`). The lane node's write-data bank 7
  loaded on every beat (survivor 104) is proved to leave the node's outputs
  equal whenever a table write is presented (`make mutant-proof-104`,
  3,655 s), under clocks and reset lengths weaker than the specified ones;
  with free clocks and resets it has counterexamples. That the lane uses
  the bank only then is read from the RTL, not proved (`runs/mutants.rst`,
  Proofs of survivors).
- The fit engine is 44,246 logic cells at `PIXELS_PER_CYCLE` = 4 against an
  estimate of 27,000; at 8 it was about 67,800.
- The SRAMs are the kit's typical-only models with an empty layout, so every
  figure through an SRAM is an estimate (`doc/integration.rst`).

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
| `scripts/` | our own checks (floorplan and scan targets, scan shift, netlist simulations, flat timing, summed IR drop, mutant survivors' proofs, landing checks), the hand-off, the pin plan, the grid sizing and the generator of `designs/*.json` |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | plan, interface, integration notes and review table |

## Tools

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout, SymbiYosys
(`sby`, with `yosys-abc` and Z3) and Python 3.11. Nothing is copied from the kit.

`build/` holds every generated result. It may be a link to a cache folder.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the view-table join's test, `signoff lock`, bench, coverage and mutants, the fit engine's flow through global placement with `signoff --early` and the floorplan check, `signoff --early` on the synthesized lane and top, and the mutant proofs' test and survivor 10's proof, the back end's busy-time proof and its test, and `make counter-sim`; ends with `ci: N passed, N failed` |
| `make model-check` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make lane-place`, `fit-place`, `top-place` | synthesis, floorplan, scan, placement and placement repair of a level, with reports in `build/flow/LEVEL/reports/` |
| `make lane-check`, `fit-check`, `top-check` | holds a placed level to the floorplan and scan targets |
| `make lane-final`, `fit-final`, `top-final` | the level through the clock tree, routing, fill and GDS (`build/flow/LEVEL/results/6_final.*`); the partitions' abstracts and Liberty views by `lane-views`, `fit-views` (setup and hold as tables on the input slew, from the partition's own paths) |
| `make fit-eco` | the setup ECO on the routed fit engine (useful skew on the pair-sum registers), into `build/flow/lsp_fit/results/7_eco.*`, which the fit engine's views, sign-off and the top use |
| `make top-eco` | the repair ECO on the routed top (in its first round a buffer beside each output port at the end of a long wire, each weakly driven partition output and each far clock pin; slew 30% under the limit, capacitance, hold and setup with the routed parasitics, the constraints read after them so that the port budgets' reference register is chosen on the extracted clock tree as in sign-off, new and changed nets estimated as placed; in at most four rounds until nothing is left; each round's repair and routing in OpenROAD sessions of their own, every net routed again from its guides; `flow/scripts/eco_top.sh`), into `build/flow/lsp_top/results/7_eco.*`, which the top's sign-off judges |
| `make flow-check-final` | the floorplan, scan and SLVT check on the routed levels |
| `make scan-sim` | scan shift simulation through every chain of the assembled netlists |
| `make xcheck-sim` | four-state netlist simulation (Icarus): no control output unknown after reset |
| `make read-latency` | line-buffer read latency of every lane on the routed netlists |
| `make flat-timing` | flat timing in `sta` across both levels with every instance's parasitics, both modes, SS and FF, with the port budgets from the top's own registers as in sign-off; `make flat-record` writes `runs/flat-timing.rst` from it |
| `make ir-sum` | the top's static drop at each partition plus the partition's own, per rail, from the sign-off runs (limit 2%); writes `runs/ir.rst` |
| `make handoff` | the views for chip integration into `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make pin-plan` | the pin plan in `doc/integration.rst` from the routed top |
| `make block-picture` | the block picture `runs/pictures/lsp_top_block.png` from the routed databases |
| `make signoff` (or `make`) | rebuilds every level to GDS, ECOs included, runs `signoff run --record` on each level and the own checks (floorplan, scan shift, four-state, read latency, flat timing, summed IR drop), side by side where their inputs allow (3 make jobs); ends with the status of each step; 4 h 45 min in the release run; the ECO run took about 5 h 35 min to the end of the top's ECO beside other runs and with one restart, and 63 minutes from there for the three sign-offs, the own checks, flat timing and the summed drop |
| `make counter-sim` | long runs of `lsp_top` on the RTL (Verilator, four at a time, about 2.5 minutes) that drive every register counter that legal traffic reaches past 65,535 and read it over the ring; `make counter-sim-test` passes only if the bench fails on an RTL copy whose `DROP_LINES` wraps |
| `make wait-proof` | proofs on the fit engine's window wait (`runs/wait-proof.rst`): `wait-proof-backend` (the back end busy for exactly 91 cycles, in `make ci`) and the no-expiry proof under stated lane assumptions (`WAIT_SPACING`, up to an hour; no verdict so far); `make wait-proof-test` (in `make ci`) and `wait-proof-test-expire` (about 53 minutes) pass only if a bad model or a lane free to offer at once ends in a counterexample |
| `make mutant-proof` | unbounded proofs (SymbiYosys, `abc pdr`) that a mutant survivor's change leaves its unit's outputs equal: `mutant-proof-10` (fit scheduler, 2.5 minutes), `mutant-proof-104` (lane ring node, about an hour, not in `make ci`); `make mutant-proof-test` passes only if two visible changes end in counterexamples |
| `make partition-outputs` | the worst slew of each net from a partition output on the top before detailed routing (`LSP_PROBE_DB`, default `5_1_grt.odb`, placement parasitics), the quantity by which the top's ECO buffers a partition pin; counts per partition and a CSV in `build/flow/lsp_top/reports/` |
| `make view-tables-test` | `flow/scripts/view_tables.py`, which joins the views' tables, on small models: one good join and ten bad inputs that must stop it |
| `make view-slew` | setup slack of one partition input (`VIEW_PORT`) at 0 to 300 ps of slew at its pin, the partition alone at SS |
| `make view-derate` | `write_timing_model`'s setup and hold figures against the partition's own paths, with the constraints' derates and without them (`VIEW_LEVEL`, at SS); prints figures, no verdict |
| `make pictures` | layout pictures of the routed levels into `runs/pictures/` |
| `make fit-eco-vt` | optional ECO: LVT cells on failing setup paths of a routed level to SLVT |
| `make designs` | writes `designs/*.json` from `rtl/` and `tb/runs.txt` |

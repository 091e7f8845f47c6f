<!-- ---------------------------------------------------------------------- -->
<!-- README.md                                                              -->
<!-- Meter-state migration engine, block overview                          -->
<!-- ---------------------------------------------------------------------- -->

# MME: meter-state migration engine

The MME meters packets for one 400G packet pipeline of a multi-host DPU. It
holds two-rate three-color token buckets (RFC 2698) for 4,096 meter handles,
keeps the active ones in on-chip SRAM banks and the rest in host memory, and
moves a handle between banks, or to and from host memory, while traffic to
it goes on. Requests arrive on a 64-bit valid/ready stream, results leave on
a 32-bit stream, and host memory is reached through an AXI4 manager with
256-bit data. It is one flat ASAP7 block clocked at 1.0 GHz, built here at
`NUM_BANKS` = 6 with 14 SRAM macros.

![Routed layout, run route-19](doc/layout_route.png)

The picture shows the database that the last sign-off run judged, route-19
after its swap stage (drawn by `scripts/route_image.tcl` through
`make layout-route`, supply mesh and fill hidden): the record SRAMs in
mirrored pairs along the north edge, the staging SRAMs south-west, the
location SRAMs south-centre and the log south-east, with every interface
pin on the south edge and clock, reset and scan on the west edge. The
placed database of run place-08 is drawn in `doc/layout.png`.

## Status

The block is **not signed off**, and release 1.0 has not been made.

**The closed block's layout is of main.** Run route-19 routed main's RTL
(commit b6ab9c2, with both migration repairs) with main's flow (commit
39615a8: leaf buffers moved beside their registers in the tree stage,
and `scan_en`'s early budget in every repair) to no marker. Its sign-off
run (`make signoff`, runs/route-19.rst) gave SIGNOFF FAIL with 27 checks
passing, among them DRC, LVS, routing, the grid, IR drop, equivalence
with the synthesized netlist, the bench, the gate simulation of the
final netlist, which runs the bench's tests of both migration hangs
(`protocol,replay_credit,migrate_traffic`), and data slew and
capacitance. Hold at every corner in both modes, output budgets, port
skew and the scan outputs' buffers are met. What misses, each a row of
`signoff/pending` with its cause:

- setup at SS, -20.3 ps on 5 endpoints (TNS 60.7 ps), all into the copy
  register; that is 1.5 ps worse than route-11's -18.8 ps on 60
  endpoints (0.698 ns), the closed block's figure before main's RTL;
- clock slew, 82.4 ps at TT against 60 ps on one clock pin of 21,001
  (route-11: one pin at 169.3 ps).

The own checks of `make signoff` on route-19 passed the four-state reset
check of the RTL, the own gate simulation of the final netlist, the SLVT
share and the bump sources. Its scan shift and floorplan steps failed
there only because the run's build folder, seeded with route-18's
placed databases, lacked the placement stage's stitching report; with
that report copied from route-18's build, whose placement stage had the
same inputs, both passed when run by hand (all 16 chains shifted). The
own clock measure misses its own targets (258.2 ps of skew and 735.3 ps
of insertion at SS) and is open under its row, and the verdict is
`own verdict: FAIL`.

**The design with the guard has a layout of main's RTL, on the closed
block's previous layout.** Run eco-guard-02 applied main's patch of the
late change by `make eco` (commit 7ad9177) to route-18, not to route-19,
which was made after it: the guard's cones beside the cells they connect to, 85
cells in the guard reserve, and the guard's 16 flops as scan flops at
the end of chain 14. It was routed to no marker, and its sign-off run of
`signoff/mme_eco.toml` (`make eco-signoff`, runs/eco-guard-02.rst) gave
SIGNOFF FAIL with 26 checks passing. Among them are equivalence with the
patched RTL's synthesis, DRC, LVS, routing, IR drop, the bench, and the
gate simulation of the final netlist with the tests of both migration
hangs and of the guard. Its frozen check failed on the except list of
eco-guard-01, which names route-11's cells. The list written from
route-18 (`make eco-frozen`) passed all seven of its items in a run of
that check alone. Port skew, functional hold and the scan outputs'
buffers are met. What misses, each a row `mme_eco:*` of
`signoff/pending`:

- setup at SS, -267.9 ps on 214 endpoints (TNS 17.74 ns), on the
  patch's cones from the log occupancy into the replay entry, whose
  routed wires read about 500 ps worse than their global route (met at
  TT and FF);
- hold in shift mode on `scan_en`, -27.2 ps at FF on the same three
  scan enables as route-18;
- clock slew, route-18's frozen tree: 297.2 ps at TT on 507 pins,
  worse than eco-guard-01's one pin at 174.5 ps;
- data slew, 8 pins over 320 ps at SS (worst 324.2 ps) on the patch's
  cones.

Its own checks passed, except the clock measure, which is open under its
row, and the floorplan step, whose routing-layer walk never ended on a
routed database; that walk is mended, and the floorplan check then
passed on the patched database (`make eco-check-floorplan`). The
column "With the guard" below gives eco-guard-02's figures. Main's patch
has since changed (guard gates that also feed the closed block's logic
are placed beside their cones) and has not been applied to route-19.

The hand-off views (GDS, LEF abstract, Liberty models at SS, TT and FF,
netlist, SPEF and stand-alone SDC by mode) are built by `make views` and
read back by `make views-check`, and `make views-check-bad` fails on each
of its planted faults (MME integration notes, section 1). The LEF, SDC
and Liberty views under `views/mme/` are route-19's, with `scan_en`'s
shift-mode budget and the shift-mode models that carry its arcs; the
sign-off run's `rebuilt` check found them equal to the build, but their
read-backs have not been run on route-19. Those under `views/mme_eco/`
are eco-guard-02's, with the same budget and models; the rebuilt check
found them equal to the build, and their read-backs have not been run.

### Scripts of earlier layouts

Each earlier layout is rebuilt, and each script that only it needed
runs, at the commit named. The scripts under `runs/`, these two and
`runs/clock-01_trace.tcl` (run clock-01's trace of the clock paths), are
outside the build and CI.

| Script | Run | Commit |
|---|---|---|
| the flow, `make signoff`, and the late change's patch, `make eco` (`flow/eco_patch.tcl`, `eco/`) | route-11 and eco-guard-01 | 9aaa13f |
| the flow, `make signoff`, `make eco` and `make eco-signoff` | route-18 and eco-guard-02 | decd9a1 |
| `runs/eco-04.tcl`, delay cells on route-08's routed database | eco-04 | bec4428 |
| `runs/route-10_grx.tcl`, trials of port buffers on route-10's tree database | route-10 | d775b64 |


## Targets

The measured figures against the targets are listed below, each with the
run that gave it. Layout figures of the closed block are of run route-19
(RTL of commit b6ab9c2, flow of commit 39615a8) unless named. The design
with the guard has the figures of run eco-guard-02 (main's patch of
commit 7ad9177 on route-18).

| Target | Specification | Closed block | Run | With the guard | Run |
|---|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS -20.3 ps, 5 endpoints, TNS -0.061 ns (sign-off, after swaps); -79.9 ps before the swaps on the flow's extraction; met at TT and FF | route-19 | WNS -267.9 ps, 214 endpoints, TNS -17.74 ns (sign-off, after swaps); -586.6 ps before the swaps on the flow's extraction; met at TT and FF | eco-guard-02 |
| Output budgets | AXI 550 ps, ingress and result 400 ps | met at every corner | route-19 | met at every corner | eco-guard-02 |
| Port skew | port registers within 50 ps of their mean at every corner | met at every corner: worst 28.4 ps at SS, 33.4 ps at TT, 37.1 ps at FF, of 897 | route-19 | met at every corner: worst 39.1 ps at SS, 43.9 ps at TT, 46.4 ps at FF, of 897 | eco-guard-02 |
| Hold at FF | no violation | met at every corner in both modes: +3.2 ps at FF, +6.6 ps at SS, +8.8 ps at TT | route-19 | met at every corner, +2.4 ps at FF; in shift mode -27.2 ps at FF, -24.5 ps at TT and -18.6 ps at SS on the scan enables of 3 registers | eco-guard-02 |
| Slew | 320 ps on data pins, 60 ps on clock pins at TT | data pins met at every corner; 1 clock pin over at TT, 82.4 ps | route-19 | 8 data pins over at SS (324.2 ps), met at TT and FF; 507 clock pins over at TT, worst 297.2 ps | eco-guard-02 |
| Clock skew and insertion | (own targets: 50 ps, 400 ps) | 258.2 and 735.3 ps at SS, 147.7 and 445.8 ps at FF, capture registers clocked later for setup included; best: 123.4 and 584.2 ps at SS, 82.6 and 369.6 ps at FF, before any skew for setup | route-19; route-03 | 281.1 and 761.9 ps at SS, 172.1 and 466.1 ps at FF | eco-guard-02 |
| Throughput | 1,000 updates per 1,000 cycles | 1,000 | CI bench, commit 7a1ecb1 (RTL of b6ab9c2) | 1,000 | CI bench of `mme_eco`, commit 7a1ecb1 |
| Latency, request to result | at most 12 cycles | 12 | CI bench, commit 7a1ecb1 | 12 | CI bench of `mme_eco`, commit 7a1ecb1 |
| Cells | about 50,000 (estimate); planned ceiling 100,000 | 84,224 synthesized at 6 banks, 118,647 after routing | route-19 | 118,805 after routing: 1,149 added (16 flops), 783 removed, 218 resized, none moved | eco-guard-02 |
| SLVT share | at most 25% of cells | 8.16% of cells, 6.34% of cell area, after the swaps | route-19 | 8.61% of cells, 6.73% of cell area, after the swaps | eco-guard-02 |
| Die area | at most 54,800 um2, outline frozen | 54,796 um2 | route-19 | the same outline | eco-guard-02 |
| Coverage | 90% of lines and branches | 99.67% and 99.47% | bench, commit 82aac88 | 99.68% and 99.48% | bench of `mme_eco`, commit 82aac88 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | bench, commit 82aac88 | 27 of 30, 17 of 20 | bench of `mme_eco`, commit 82aac88 |
| Static IR drop | at most 3% per rail, fed at the bump array | 1.59% (VSS; VDD 1.23%) | route-19 | 1.59% (VSS; VDD 1.36%) | eco-guard-02 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passing; setup and clock slew miss | route-19 | SIGNOFF FAIL, 26 checks passing, equivalence among them; setup, hold in shift mode and clock and data slew miss, and frozen failed on eco-guard-01's except list (passed alone with route-18's) | eco-guard-02 |

The cell count is far above the estimate even at the smallest legal bank
count, so `NUM_BANKS` is 6, the legal value nearest 50,000 (first synthesis:
124,445 cells at 6 banks and 155,214 at 8, run synth-first). The RTL under
`rtl/` is that of commit b6ab9c2: the beat copies of commit 4e508f6, which
answer route-11's setup miss on the beat select, and the two migration
repairs. A later RTL change needs a reason from a
report, a review finding or a failing test.

The open items, each a row of `signoff/pending` with its figure and cause,
are these:

- Route-19's setup at SS (-20.3 ps on 5 endpoints, 1.5 ps worse than
  route-11's -18.8 ps) and its clock slew (82.4 ps at TT on one pin),
  each with its cause and attempts in its row.
- The own clock targets (skew 50 ps, insertion 400 ps), missed at both
  corners on every layout, and open in `make signoff` under the row
  `own/*/clock-*`: at SS the port alone takes 153.5 ps from the west-edge
  clock pin to the tree's root and no register arrives before 471.4 ps
  even as built, and the skew is the SRAMs' intended lead and the
  registers clocked later for setup (run clock-01).
- 118,647 cells after routing against the planned 100,000.
- Mutant survivors of main's RTL (27 of 30 and 17 of 20 caught in both
  designs): five change only timing that the specification leaves free,
  and one holds a beat-copy bit that is read only when it is set.
- Eco-guard-02's setup at SS (-267.9 ps) on the patch's cones, hold in
  shift mode on `scan_en` (-27.2 ps at FF), data slew at SS (8 pins,
  324.2 ps) and route-18's clock slew (297.2 ps at TT), each in its row;
  the guard has not been applied to route-19.
- The read-backs of the hand-off views of route-19 and eco-guard-02
  (`make views-check`, `make eco-views-check`), not yet run.
- Release 1.0, which waits for SIGNOFF PASS on both designs.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command that judges the project (only SIGNOFF PASS
  is signed off),
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
- Yosys with `read_slang`, SymbiYosys (`sby`, with `yosys-abc`), Verilator 5
  and Icarus Verilog 13,
- `rumur` (Debian package) for the protocol models, outside CI.

## Test command

    make ci

`.ci/run` installs what CI uses and calls it. It runs the design, bench,
coverage and mutant checks of `signoff` on the closed design and on the
design with the overflow guard (`signoff/mme_eco.toml`), the flow through global placement with its gates
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan and scan check `scripts/check_floorplan.tcl`, the four-state
reset simulation `scripts/xprop.sh`, the reset starts and queue tests, and
the proof that no time request reaches the dispatch station
(`scripts/prove_dispatch_kind.sh`, SymbiYosys with ABC's PDR), each of
which must also fail on its faulty case in `tests/cases/`, the case
in which the bench's check of the replay's ingress stop must fail with too
small a bound, and the cases on which the verdict of `make signoff`'s own
checks must fail (`tests/cases/own_verdict_cases.sh`). It ends with a line
`N passed, N failed` (16 steps).

## Other targets

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner with `flow/synth.tcl` |
| `make floorplan pdn scan gpl place` | the own OpenROAD stages, each saving a database under `build/mme/` |
| `make cts grt route final gds` | clock tree, global and detailed routing, fill and final views, GDS |
| `make eco-timing` | the timing ECO on the routed database (`flow/eco_timing.tcl`, `flow/eco_route.tcl`), which repairs on extracted wires and routes again in full, giving `7_eco.odb` and its GDS |
| `make eco-swap` | flavor swaps on the final database (`flow/eco_swap.tcl`), which give `8_swap.odb` and its GDS, the database that sign-off judges; `SWAP_INPUT=7_eco` takes the timing ECO's database |
| `make views` | hand-off views of a finished build (GDS, LEF, Liberty, netlist, SPEF, SDC) under `views/` in the build folder |
| `make views-small` | only the LEF, SDC and Liberty views, from the final database and the flow's extraction; `make eco-views-small` builds those of the ECO |
| `make views-commit` | copies the small views of the build into `views/mme/` after a layout change, where the sign-off run compares them with the build; `make eco-views-commit` copies the ECO's into `views/mme_eco/` |
| `make views-check` | read-back of every view; `make views-check-bad` plants faults that must fail it |
| `make eco-views` | the same views of the ECO build (`ECO_BUILD`, default `build/mme_eco`) |
| `make signoff` | every stage that changed, the small views, then the whole `signoff run` and the own checks on the final layout (`scripts/signoff.sh`), ending with the verdict of `scripts/own_verdict.py` (below) |
| `make layout` | the layout picture |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make model` | the Murphi models of the migration protocol (about 40 minutes on three threads) |
| `make xprop` | four-state reset simulation of the port controls in Icarus |
| `make scan-check` | scan shift through all 16 chains of the placed netlist |
| `make measure` | SLVT share and threshold-voltage mix |
| `make prove-dispatch-kind` | unbounded proof, on both designs, that no request of kind `KIND_TIME` is valid at the dispatch station's beat decode |
| `make eco` | the overflow guard as an ECO on `build/mme/8_swap.odb`: synthesis of `eco/design.json`, the patch (`flow/eco_patch.tcl`), the timing ECO and the GDS, under `build/mme_eco/` (`ECO_BUILD`) |
| `make eco-report` | changed instances of the ECO against the closed database, written to `runs/eco_changes.txt` and held to `[frozen]` |
| `make eco-frozen` | the `[frozen]` table of the ECO, `signoff/mme_eco_frozen.toml`, generated from the removed cells and added flops |
| `make eco-report-bad` | the same report with one start cell moved, which must fail |
| `make eco-signoff` | the ECO's small views, then the whole `signoff run` of `signoff/mme_eco.toml` and the own checks on the ECO's final layout, with the same verdict |
| `make own-verdict-bad` | the verdict of the own checks on planted results and pending rows, which must fail on each fault |

`make signoff` and `make eco-signoff` run every step and end as the
sign-off command does. A step that fails is open when `signoff/pending`
lists it in a row `own/DESIGN/STEP` (patterns allowed), as the command's
rows list its items, and its figures and misses are still printed. The
last line is `own verdict: PASS`, `OPEN` (exit 0: the sign-off command
gave SIGNOFF PASS or SIGNOFF OPEN, and every own step passed or is open;
not signed off) or `FAIL` (exit 1: the command gave SIGNOFF FAIL, an own
step failed that no row lists, or a row lists a step that passed). The
own clock measure misses its targets on every layout made so far, and is
open under the row `own/*/clock-*`.

`make BUILD_DIR=FOLDER ...` runs the flow in another build folder, and
`signoff run signoff/mme.toml -D build=FOLDER` judges it.

A stage is redone when the content of its inputs changes. `build/` is not
committed; it can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the migration protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | synthesis configuration and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | LEF, SDC and Liberty views of run route-19 (`views/mme/`) and of run eco-guard-02 (`views/mme_eco/`), written by `flow/views_*.tcl` and copied by `make views-commit` |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | interface and design specifications, integration notes, review table, protocol models |
| `runs/` | run table and records |

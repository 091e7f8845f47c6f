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

![Routed layout, run route-11](doc/layout_route.png)

The picture shows the database of the last sign-off run, route-11 after its
swap stage (drawn by `scripts/route_image.tcl` through `make layout-route`,
supply mesh and fill hidden): the record SRAMs in mirrored pairs along the
north edge, the staging SRAMs south-west, the location SRAMs south-centre
and the log south-east, with every interface pin on the south edge and
clock, reset and scan on the west edge. The placed database of run place-08
is drawn in `doc/layout.png`.

## Status

The block is **not signed off**, and release 1.0 has not been made.

**The finished layouts hold both hangs.** The last finished layouts are
run route-11 (RTL of commit 1c21f0c, flow of commit 9aaa13f) and run
eco-guard-01 (the overflow guard applied to route-11's database by
`make eco` at the same commit). Their RTL is older than the two repairs
on main (commits 75c70e1 and b6ab9c2), so their netlists, GDS and views
hang in two ways: a migration never ends while its handle keeps receiving
updates, and under full-rate traffic the replay of a move's log stops
while ingress never pauses, so the migration never ends. They are not the
block's function and are not to be integrated as it. Every layout figure
in this README is of those two runs, but for the own clock measure of
main's flow (runs route-17 and clock-01).

**The layout of main is not finished.** Main carries the two repairs
(RTL of commit b6ab9c2, with the bench's tests of both hangs), `scan_en`
timed in shift mode with an input budget, and the late change's 16 flops
built as scan flops on a chain. Run route-17 took main's flow (commit
7254f25) from synthesis through the detailed route (no marker), the
final and swap stages and `scripts/signoff.sh`: its global-route stage
ended with no overflow, -45.6 ps of setup at SS (TNS -1.55 ns, worst
`res_ready` into `res_data`) and hold met with its 10 ps margin at FF,
and the sign-off command gave SIGNOFF FAIL with 26 checks passing,
`clocks` and `electrical` failing and `slack` open (runs/route-17.rst).
Beyond the own clock measure, the figures of that sign-off run were not
read and its databases were not kept, so no hand-off view of main was
written and no other figure of its layout is in this README. The late
change has not been applied to a layout of main. The pending row
`layout_of_main` holds where it stands.

`signoff run signoff/mme.toml --release` on route-11 gave SIGNOFF FAIL
with 26 checks passing (DRC, LVS, routing, the grid, IR drop,
equivalence, gate simulation and the bench among them) and slack, clocks
and electrical failing, the last because release bars take no open item.
The same run of `signoff/mme_eco.toml` on eco-guard-01 gave SIGNOFF FAIL
with 27 checks passing, its frozen start and equivalence with the patched
RTL among them, and the same three failing. Route-11's misses are setup
at SS on the AXI read-data inputs, `res_ready` and the merge's beat
select; hold at FF on bank 1's pipeline registers and one scan link; one
clock pin's slew; `scan_out[0]` without a buffer; and one port
register's skew (runs/route-11.rst, section 6). Eco-guard-01 adds setup
and data slew misses on the patch's cones, which sit in the guard reserve
up to 115 um from the registers they feed (runs/eco-guard-01.rst,
sections 4 to 7). Each miss is a row of `signoff/pending`.

Main holds these changes, none of them yet in a finished layout:

- The final, timing ECO and swap stages read the constraints after the
  parasitics (commit db4163d), and the swap stage also gives a clock leaf
  buffer a faster or slower flavor (commit 17f5ebc).
- Each bank's record-word multiplexer in the merge has a one-hot copy of
  the beat of its own (RTL, commit 4e508f6).
- The scan stitch drives each scan output through a buffer of its own
  (commit da52a71).
- The tree's balancing keeps every register within 40 um of its chain
  (commit d1dc242).
- The global-route stage takes the tree's double-spacing rule off before
  the first route, reads the constraints again on the wires of each whole
  route, and legalizes and routes each repair on the final route before
  the next with unchanged cells locked; the floorplan holds the channel
  beside each staging SRAM's pin edge at 40% density.
- The late change's patch places each new cell beside the cells it
  connects to, with only the guard's counter and compare in the reserve,
  and stitches the guard's 16 flops into the nearest chain (tried on a
  copy of route-12's tree database only: 726 cells beside their cones,
  86 in the reserve, chain 14 from 1,312 to 1,328 flops).
- Shift mode times `scan_en` as an input with a budget of 0 to 4,000 ps
  from the reference arrival, and the views gain a shift-mode Liberty
  model at each corner with its setup and hold arcs (MME integration
  notes, section 4.2).

The hand-off views (GDS, LEF abstract, Liberty models at SS, TT and FF,
netlist, SPEF and stand-alone SDC by mode) are built by `make views` and
read back by `make views-check`, and `make views-check-bad` fails on each
of its planted faults (MME integration notes, section 1). The committed
LEF, SDC and Liberty views under `views/mme/` and `views/mme_eco/` are
route-11's and eco-guard-01's, written while shift mode held `scan_en`
at 1, so they carry neither a budget nor an arc for it; the sign-off
run's `rebuilt` check compares them with the ones that `make signoff`
builds.

### Scripts of earlier layouts

Each earlier layout is rebuilt, and each script that only it needed
runs, at the commit named. The scripts under `runs/`, these two and
`runs/clock-01_trace.tcl` (run clock-01's trace of the clock paths), are
outside the build and CI.

| Script | Run | Commit |
|---|---|---|
| the flow, `make signoff`, and the late change's patch, `make eco` (`flow/eco_patch.tcl`, `eco/`) | route-11 and eco-guard-01 | 9aaa13f |
| `runs/eco-04.tcl`, delay cells on route-08's routed database | eco-04 | bec4428 |
| `runs/route-10_grx.tcl`, trials of port buffers on route-10's tree database | route-10 | d775b64 |


## Targets

The measured figures against the targets are listed below, each with the
run that gave it. Layout figures are of run route-11 (RTL of commit
1c21f0c, flow of commit 9aaa13f) unless named. The design with the guard
has the figures of run eco-guard-01.

| Target | Specification | Closed block | Run | With the guard | Run |
|---|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS -18.8 ps, 60 endpoints, TNS -0.698 ns (sign-off, after swaps); -42.7 ps before the swaps on the flow's extraction | route-11 | WNS -410.6 ps, 205 endpoints, TNS -30.59 ns (sign-off); -60.5 ps at TT | eco-guard-01 |
| Output budgets | AXI 550 ps, ingress and result 400 ps | met at every corner | route-11 | met at every corner | eco-guard-01 |
| Port skew | port registers within 50 ps of their mean at every corner | 1 of 895 over at SS and TT, worst 52.2 ps; met at FF | route-11 | 1 of 895 over at SS, 50.06 ps | eco-guard-01 |
| Hold at FF | no violation | -7.2 ps, 20 endpoints; -0.3 ps on one at TT; met at SS | route-11 | met at every corner, +4.8 ps at FF | eco-guard-01 |
| Slew | 320 ps on data pins, 60 ps on clock pins at TT | data pins met at every corner; one clock pin at 169.3 ps | route-11 | 43 data pins over at SS (441.1 ps), 3 at TT; the same clock pin at 174.5 ps | eco-guard-01 |
| Clock skew and insertion | (own targets: 50 ps, 400 ps) | 296.8 and 695.9 ps at SS, 162.9 and 415.8 ps at FF, capture registers clocked later for setup included; main's flow: 277.9 and 758.0 ps at SS (clean-checkout run of `make signoff` at commit efb1a52), 170.0 and 463.8 ps at FF (route-17); best: 123.4 and 584.2 ps at SS, 82.6 and 369.6 ps at FF, before any skew for setup | route-11; route-17; route-03 | 295.0 and 695.4 ps at SS, 162.3 and 416.2 ps at FF | eco-guard-01 |
| Throughput | 1,000 updates per 1,000 cycles | 1,000 | CI bench, commit 7a1ecb1 (RTL of b6ab9c2) | 1,000 | CI bench of `mme_eco`, commit 7a1ecb1 |
| Latency, request to result | at most 12 cycles | 12 | CI bench, commit 7a1ecb1 | 12 | CI bench of `mme_eco`, commit 7a1ecb1 |
| Cells | about 50,000 (estimate); planned ceiling 100,000 | 84,198 synthesized at 6 banks, 118,685 after routing | route-11 | 119,907 after routing: 2,075 added (16 flops), 853 removed, 496 resized, none moved | eco-guard-01 |
| SLVT share | at most 25% of cells | 7.79% of cells, 6.06% of cell area, after the swaps | route-11 | 8.54% of cells after the swaps | eco-guard-01 |
| Die area | at most 54,800 um2, outline frozen | 54,796 um2 | route-11 | the same outline | eco-guard-01 |
| Coverage | 90% of lines and branches | 99.67% and 99.47% | bench, commit 82aac88 | 99.68% and 99.48% | bench of `mme_eco`, commit 82aac88 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | bench, commit 82aac88 | 27 of 30, 17 of 20 | bench of `mme_eco`, commit 82aac88 |
| Static IR drop | at most 3% per rail, fed at the bump array | 1.35% | route-11 | 1.36% | eco-guard-01 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passing; setup, hold, clock slew, a port buffer and port skew miss | route-11 | SIGNOFF FAIL, 26 checks passing, frozen and equivalence among them; setup, slew, a port buffer and port skew miss | eco-guard-01 |

The cell count is far above the estimate even at the smallest legal bank
count, so `NUM_BANKS` is 6, the legal value nearest 50,000 (first synthesis:
124,445 cells at 6 banks and 155,214 at 8, run synth-first). The RTL under
`rtl/` is that of commit b6ab9c2: the beat copies of commit 4e508f6, which
answer route-11's setup miss on the beat select, and the two migration
repairs. A later RTL change needs a reason from a
report, a review finding or a failing test.

The open items, each a row of `signoff/pending` with its figure and cause,
are these:

- Setup on the AXI read-data inputs, hold at FF and TT, one clock pin's
  slew, the buffer of `scan_out[0]` and one port register's skew, each
  with its attempts in its row.
- The own clock targets (skew 50 ps, insertion 400 ps), missed at both
  corners on every layout, and open in `make signoff` under the row
  `own/*/clock-*`: at SS the port alone takes 153.5 ps from the west-edge
  clock pin to the tree's root and no register arrives before 471.4 ps
  even as built, and the skew is the SRAMs' intended lead and the
  registers clocked later for setup (run clock-01).
- 118,685 cells after routing against the planned 100,000.
- Mutant survivors of main's RTL (27 of 30 and 17 of 20 caught in both
  designs): five change only timing that the specification leaves free,
  and one holds a beat-copy bit that is read only when it is set.
- One new layout of both designs with the repairs, not yet made: route-17
  routed main's flow and gave SIGNOFF FAIL (`clocks` and `electrical`
  failing, `slack` open), but its figures were not read in full and its
  databases were not kept, and the late change has not been applied to
  it.
- The hand-off views, which carry the `scan_en` budget and arcs of shift
  mode only once they are written again from a routed database.
- The late change's own misses on route-11 (setup at SS and TT, data slew),
  besides the closed block's, and release 1.0, which waits for SIGNOFF PASS
  on both designs.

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
| `views/` | LEF, SDC and Liberty views of run route-11, written by `flow/views_*.tcl` and copied by `make views-commit` |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | interface and design specifications, integration notes, review table, protocol models |
| `runs/` | run table and records |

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

![Routed layout, run route-08](doc/layout_route.png)

The picture shows the database of the last sign-off run, route-08 after its
swap stage (drawn by `scripts/route_image.tcl` through `make layout-route`,
supply mesh and fill hidden): the record SRAMs in mirrored pairs along the
north edge, the staging SRAMs south-west, the location SRAMs south-centre
and the log south-east, with every interface pin on the south edge and
clock, reset and scan on the west edge. The placed database of run place-08
is drawn in `doc/layout.png`.

## Status

The block is **not signed off**, and release 1.0 has not been made.

The last whole `signoff run` judged run route-08: the RTL of commit
9b39c54 (the result unit's pick from registers), routed once from scratch
with design rules, setup and hold repaired again on the final global route,
then mended by 41 threshold-voltage swaps that move no wire (`8_swap`). It
gave SIGNOFF FAIL with 24 checks passing, among them DRC, LVS, routing, the
grid, IR drop, equivalence, gate simulation and the bench. Setup, the
output budgets and clock slew meet at every corner. Hold misses by 2.9 ps
at FF on 2 endpoints, 21 pins miss the slew limit at SS (8 at TT, 12 at
FF), all far loads of long nets, and 8 of 898 port registers miss the
port-skew band at SS (runs/route-08.rst, section 8). The run before it,
route-06, missed setup by 69.5 ps on 42 endpoints, hold by 16.7 ps on 129
and the slew limit on 283 pins.

Main's RTL differs from route-08's by one change, the reset of the fields of
the return stations and short queue that the merge reads (commit 1c21f0c):
the merge reads the front of an empty station too, and an unknown index
bit reached `res_valid` through reconvergent logic in the four-state run of
route-06's netlist, where the RTL masked it. Main's flow differs by the
port-register names that the skew moves leave out (commit c588b67: only
the 18 port registers without a bus index had been left out). Run route-09
builds main's RTL with both, and with three flow changes read from
route-08's sign-off run: drifted port registers hung on nearby clock nets
in the tree stage, balancing chains that drive at most 10 clock pins within
24 um, and slew repaired with a 25% margin on the final global route. Its
AXI address outputs missed by up to 588.6 ps on its global route, so it
was not routed, and the split chains, which had crowded the clock beside
the interface pins, were taken out (runs/route-09.rst). Run route-10,
without them, missed the same way: output nets of about 250 um without a
repeater, which its global route laid on M2 and M3 (runs/route-10.rst).
Design repair now puts a repeater on every net longer than 100 um. Run
route-11, main's RTL with that limit, ended its global route with setup
-30.4 ps and TNS -0.28 ns at SS on the merge's beat select, hold -1.8 ps at
FF on one endpoint and no overflow, with no output miss
(runs/route-11.rst). No layout of main's RTL has been routed in detail or
signed off yet.

The late change, the overflow guard, is specified (MME interface
specification, section 11), built as a patch of five modules (`eco/`), and
tested: its bench, coverage and mutant checks pass in CI. Its patch stage
passed the sign-off command's equivalence and frozen checks on route-03's
database (run eco-patch-01). It has not been applied to a closed block.

The hand-off views (GDS, LEF abstract, Liberty models at SS, TT and FF,
netlist, SPEF and stand-alone SDC by mode) are built by `make views` and
read back by `make views-check`, so far from route-03's database, which is
not signed off (MME integration notes, section 1). `make eco-views` builds
the same for the design with the guard once its layout exists.

The measured figures against the targets are listed below, each with the
run that gave it. Layout figures are of the RTL of commit 9b39c54 (run
route-08) unless named. The design with the guard has no layout figures
yet.

| Target | Specification | Closed block | Run | With the guard | Run |
|---|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS +3.3 ps at SS (sign-off, after swaps); -11.4 ps, TNS -0.063 ns before the swaps | route-08 | not built | |
| Output budgets | AXI 550 ps, ingress and result 400 ps | met at every corner | route-08 | not built | |
| Port skew | port registers within 50 ps of their mean at every corner | 8 of 898 over at SS, 4 at TT, 2 at FF, worst 89.8 ps | route-08 | not built | |
| Hold at FF | no violation | -2.9 ps, 2 endpoints (sign-off); met at TT and SS | route-08 | not built | |
| Slew | 320 ps on data pins, 60 ps on clock pins at TT | 21 data pins at SS, 8 at TT, 12 at FF; clock pins met | route-08 | not built | |
| Clock skew and insertion | (own targets: 50 ps, 400 ps) | 261.5 and 686.0 ps at SS, 143.0 and 413.1 ps at FF, capture registers clocked later for setup included | route-08 | not built | |
| Throughput | 1,000 updates per 1,000 cycles | 1,000 | bench, commit a826846 | 1,000 | bench `mme_eco`, commit a826846 |
| Latency, request to result | at most 12 cycles | 12 | bench, commit a826846 | 12 | bench `mme_eco`, commit a826846 |
| Cells | about 50,000 (estimate); planned ceiling 100,000 | 83,793 synthesized at 6 banks, 115,146 after routing | route-08 | 85,098 synthesized; patch +836, -619 on route-03 | eco-patch-01 |
| SLVT share | at most 25% of cells | 7.82% after the swaps | route-08 | not built | |
| Die area | at most 54,800 um2, outline frozen | 54,796 um2 | route-08 | the same outline | eco-patch-01 |
| Coverage | 90% of lines and branches | 99.67% and 99.47% | commit a826846 | 99.67% and 99.48% | commit a826846 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 16 of 20 | commit a826846 | 28 of 30, 16 of 20 | commit a826846 |
| Static IR drop | at most 3% per rail, fed at the bump array | passes (sign-off) | route-08 | not built | |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passing; hold, slew and port skew miss | route-08, commit 1f4b892 | not run | |

The cell count is far above the estimate even at the smallest legal bank
count, so `NUM_BANKS` is 6, the legal value nearest 50,000 (first synthesis:
124,445 cells at 6 banks and 155,214 at 8, run synth-first). The RTL under
`rtl/` is that of commit a826846. A later RTL change needs a reason from a
report, a review finding or a failing test.

The open items, each a row of `signoff/pending` with its figure and cause,
are these:

- Hold at FF (2 endpoints, -2.9 ps in route-08), slew on routed wires (21
  pins at SS) and port skew (8 port registers), each with its attempts in
  its row; route-11 carries the next fix for each.
- The own clock targets (skew 50 ps, insertion 400 ps).
- 115,146 cells after routing against the planned 100,000.
- The own four-state gate run, which failed on route-06's netlist and
  passes on route-08's, until a layout of main's RTL passes it.
- Six mutant survivors: five change only timing that the specification
  leaves free, and one is an unreachable arm in the dispatch station.
- The late change on the closed block, the hand-off views of the signed-off
  databases of both designs, and release 1.0.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command that judges the project (only SIGNOFF PASS
  is signed off),
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog 13,
- `rumur` (Debian package) for the protocol models, outside CI.

## Test command

    make ci

`.ci/run` installs what CI uses and calls it. It runs the design, bench,
coverage and mutant checks of `signoff` on the closed design and on the
design with the overflow guard (`signoff/mme_eco.toml`), the flow through global placement with its gates
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan and scan check `scripts/check_floorplan.tcl`, and the four-state
reset simulation `scripts/xprop.sh`, each of which must also fail on its
faulty case in `tests/cases/`. It ends with a line
`N passed, N failed`.

## Other targets

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner with `flow/synth.tcl` |
| `make floorplan pdn scan gpl place` | the own OpenROAD stages, each saving a database under `build/mme/` |
| `make cts grt route final gds` | clock tree, global and detailed routing, fill and final views, GDS |
| `make eco-timing` | the timing ECO on the routed database (`flow/eco_timing.tcl`, `flow/eco_route.tcl`), which repairs on extracted wires and routes again in full, giving `7_eco.odb` and its GDS |
| `make eco-swap` | flavor swaps on the final database (`flow/eco_swap.tcl`), which give `8_swap.odb` and its GDS, the database that sign-off judges; `SWAP_INPUT=7_eco` takes the timing ECO's database |
| `make views` | hand-off views of a finished build (GDS, LEF, Liberty, netlist, SPEF, SDC) under `views/` |
| `make views-check` | read-back of every view; `make views-check-bad` plants faults that must fail it |
| `make eco-views` | the same views of the ECO build (`ECO_BUILD`, default `build/mme_eco`) |
| `make signoff` | every stage that changed, then the whole `signoff run` and the own checks on the final layout (`scripts/signoff.sh`) |
| `make layout` | the layout picture |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make model` | the Murphi models of the migration protocol (about 25 minutes) |
| `make xprop` | four-state reset simulation of the port controls in Icarus |
| `make scan-check` | scan shift through all 16 chains of the placed netlist |
| `make measure` | SLVT share and threshold-voltage mix |
| `make eco` | the overflow guard as an ECO on `build/mme/8_swap.odb`: synthesis of `eco/design.json`, the patch (`flow/eco_patch.tcl`), the timing ECO and the GDS, under `build/mme_eco/` (`ECO_BUILD`) |
| `make eco-report` | changed instances of the ECO against the closed database, written to `runs/eco_changes.txt` and held to `[frozen]` |
| `make eco-frozen` | the `[frozen]` table of the ECO, `signoff/mme_eco_frozen.toml`, generated from the removed cells and added flops |
| `make eco-report-bad` | the same report with one start cell moved, which must fail |
| `make eco-signoff` | the whole `signoff run` of `signoff/mme_eco.toml` and the own checks on the ECO's final layout |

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
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | interface and design specifications, integration notes, review table, protocol models |
| `runs/` | run table and records |

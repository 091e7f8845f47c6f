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

![Placed layout, run place-06](doc/layout.png)

The picture shows the placed database of run place-06 (placement density
over the macros and pins, drawn by `scripts/layout_image.tcl`): the record
SRAMs in mirrored pairs along the north edge, the staging SRAMs south-west,
the location SRAMs south-centre and the log south-east, with every interface
pin on the south edge.

## Status

The block is **not signed off**. The RTL passes its own testbench, and the
flow runs through placement, where setup misses 1.0 GHz at the slow corner.
No clock tree, routing, GDS or whole `signoff run` exists yet, so the hand-off
views are not delivered. The measured figures against the targets are listed
below, each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS -321.5 ps after placement, ideal clocks (target at this stage: -50 ps); the previous RTL reached -118.8 ps | place-06 (place-05) |
| Hold at FF | no violation | -11.5 ps with ideal clocks, before hold repair | place-06 |
| Throughput | 1,000 updates per 1,000 cycles | 1,000 | bench `+test=workload`, commit 296f61e |
| Latency, request to result | at most 12 cycles | 12 | bench `+test=latency`, commit 296f61e |
| Cells | about 50,000 (estimate); planned ceiling 100,000 | 85,251 synthesized at 6 banks, 102,823 after placement repair | place-06 |
| SLVT share | at most 25% of cells | 7.1% | place-06 |
| Starting utilization | 53% | 53.0% | place-06 |
| Static IR drop | at most 3% per rail | not measured (no routed grid) | none |
| Port budgets | ingress and result 400 ps, AXI 550 ps | constraints pass `signoff run --early` | CI |
| Sign-off | SIGNOFF PASS | no whole run yet | none |

The cell count is far above the estimate even at the smallest legal bank
count, so `NUM_BANKS` is 6, the legal value nearest 50,000 (first synthesis:
124,445 cells at 6 banks and 155,214 at 8, run synth-first; the RTL has
since been made smaller). Open items are listed in the pending list under
`signoff/` and in the findings table of the MME design review.

The main open items are these:

- Setup after placement misses the stage's -50 ps by 271 ps. The worst paths
  end on the location SRAMs' write data, which has no register after the
  read-modify-write merge (run place-06).
- Six mutant survivors have no better test yet. The location table is
  simulated as written in the mutant runs, because its gated pending-word
  registers race their same-edge data in a zero-delay simulation of the
  RTL as Yosys reads it. Gate simulation has not been run.
- The hold-buffer strips beside the SRAM pins and the area reserved for the
  overflow guard are kept free only until legalization.
- The clock tree, routing, GDS, hand-off views and a whole sign-off run are
  still to come.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command that judges the project (only SIGNOFF PASS
  is signed off),
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog 13,
- `rumur` (Debian package) for the protocol models, outside CI.

## Test command

    make ci

`.ci/run` installs what CI uses and calls it. It runs the design, bench and
mutant checks of `signoff`, the flow through global placement with its gates
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan and scan check `scripts/check_floorplan.tcl`, which must also fail
on the faulty case in `tests/cases/`. It ends with a line
`N passed, N failed`.

## Other targets

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner with `flow/synth.tcl` |
| `make floorplan pdn scan gpl place` | the own OpenROAD stages, each saving a database under `build/mme/` |
| `make layout` | the layout picture |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make model` | the Murphi models of the migration protocol (about 25 minutes) |
| `make xprop` | four-state reset simulation of the port controls in Icarus |
| `make scan-check` | scan shift through all 16 chains of the placed netlist |
| `make measure` | SLVT share and threshold-voltage mix |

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

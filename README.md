# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros, on a die of 323.568 x 270.0 um.

![Routed layout](runs/glassfish_ft_final.png)

The picture is the routed database of run r16, the last layout routed to its end (`runs/r16_first_signoff.rst`). The key-store slices stand in a row in four facing pairs above a narrow south band, the bucket banks and the free-bitmap register file stand at the west edge, and the pass-through stages sit at the north and south pins.

## Status

The design is not signed off. The last complete sign-off, run r16, ended in `SIGNOFF FAIL`, and every miss stands in `signoff/pending` with its figure and cause. Since then the RTL moved the key-store join and the matched entry into registers of their own (commits 45d44ab and 0c4b459), and the flow spread the pass-through pins over the key-store row, drives each crossing with one strong buffer, repairs after global routing within bounds, and has a denser top mesh with the register file under a bump column. Release run r27 (`make signoff` in a clean clone of commit 2332ad5) is the first of that RTL to route: its global routing ended without overflow after 12 extra iterations, where r21 still had 4,711 after ten, and the bounded repair after it left -51.0 ps of setup and +2.4 ps of hold. Its detailed routing, now without a bound on its passes, left 30,050 violations after its first pass (67 minutes) and was in its second pass, at 21,716, when the run was stopped with the session (`runs/r25_spread_pins.rst`). Its ECO, sign-off and own checks have not run, so the routed and signed-off figures below are still r16's. The flow on main since commit af06c11 also builds a designed clock distribution, a trunk to one tap per region with every tap padded to the latest, which on r27's placement gave a core skew of 44.7 ps at SS against 120.2 ps for the stock tree that r27 uses (placement parasitics, `runs/r28_clock_distribution.rst`). The static drop of r16 is taken apart layer by layer in `runs/r24_ir_breakdown.rst`.

## Targets

Run r16 is `make signoff` in a clean clone of RTL 1ba345d (`runs/r14_release_run.rst` and `runs/r16_first_signoff.rst`, figures in `runs/signoff.csv`). Run r27 is `make signoff` in a clean clone of 2332ad5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.2 Mpps | r16 sign-off, bench `test=workload` |
| Result latency without contention | at most 22 cycles | 14 cycles | r16 sign-off, bench `test=latency` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass, 13.5 s of simulation | r16 sign-off |
| Gate-level bench, equivalence | every run passes; final netlist equals synthesis and RTL | pass | r16 sign-off |
| Coverage | 90% of lines and branches | 99.85% of lines, 98.58% of branches | r16 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; the four survivors proved or killed by `make mutant-proofs` (`runs/mutant_proofs.rst`) | `signoff run --only mutants` on 0c4b459 |
| CI | under 20 minutes | 28 min 9 s with two four-thread probes beside it; not measured without load on the current flow | `runs/ci_clean_clone.rst` (820d793) |
| Core clock, placed | 840 ps at SS, 5% OCV; WNS no worse than -42 ps | WNS -13.0 ps, TNS -51.0 ps | r26 (same placement as r27), `flow/checks.tcl` |
| Global route | no overflow | 0 after 12 extra iterations (37 and 3 edges after 5 and 10) | r27 |
| Core clock, global route | | setup -51.0 ps at SS, hold +2.4 ps at FF after the bounded repair | r27 |
| Core clock, routed | setup and hold slack 0 at SS, TT and FF | setup -746.7 ps at SS, -236.4 ps at FF; hold -17.4 ps at FF | r16 sign-off |
| Slew and capacitance | Liberty limits | 1,492 pins over slew at SS, 13 over capacitance | r16 sign-off |
| Port-register skew | 42 ps from the mean | 92.4 ps at SS | r16 sign-off |
| Core-domain skew | at most 80 ps | 137.9 ps at SS, 136.5 ps at FF (routed); 44.7 / 46.4 ps with the designed distribution on placement parasitics | r16, `make check-skew`; trial r28 |
| Routing, DRC, LVS | clean | 4,760 router markers, 205 DRC markers, 272 shorts (detailed routing bounded at two passes) | r16 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 79,865 at synthesis | r16 sign-off |
| Die area | at most 87,364 um2 | 87,363 um2 | r16 sign-off |
| Power of the workload | reported | 194.1 mW at FF (macros 69.3 mW, of which 29.0 mW are the specification's estimates) | r16 sign-off |
| Static IR drop | 2.5% at the virus power | 5.58% on VSS, 5.44% on VDD | r16 sign-off |
| Clock-tree cell IR drop | 1.67% at the virus power | 4.31% on VDD | r16, `make check-clock-ir` |
| SLVT share | at most 35% of instances | 31.31% routed; 33.7% placed | r16, `make check-slvt`; r26 |
| Four-state reset, scan shift, memory BIST on the final netlist | pass | pass (BIST result read at core cycle 30,921) | r16 own checks |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result and which the project needs; only its `SIGNOFF PASS` signs the block off. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the adder proof with its bad case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, under `build/flow` |
| `make regrid REGRID_STAGE=4_cts` | Replace the supply wiring of a placed or tree database with the one `flow/pdn.tcl` builds now (`flow/regrid.tcl`); the later stages then run again. Used on r21's tree database and on its placement for a probe |
| `make eco` | ECO on the routed database (`flow/eco.tcl`), a stage of `make signoff`: slew, capacitance, hold and at most 200 setup passes on extracted parasitics at both corners, only new and resized cells free to move, the changed nets rerouted, then the final report and GDS again. On r16's database, with thousands of router markers, its router grew past 41 GB and was killed; r27 is its first run in a release |
| `make adder-proof` | SAT proof that the SipHash adder of kit cells equals `a + b`; `make adder-proof-bad` must fail |
| `make own-checks`, `make four-state` | The project's own checks (SLVT share, skew, clock-tree IR, scan shift, gate-level BIST, four-state reset), each with a `-bad` target that must fail |
| `make signoff` | The whole flow to GDS, the ECO stage, the complete sign-off run with `--record`, and every own check with its bad case (hours) |
| `make mutant-proofs` | Proofs and a unit test for the mutants that the bench leaves alive; `make mutant-proofs-bad` must fail |
| `make virus` | The power-virus vectors, the activity file and the macro accesses per cycle of the workload run (specification, Power-virus workload) |
| `make handoff HANDOFF_RUN=rNN` | The hand-off views of the routed database (below) |

`build/` holds every product and is never committed. The SDCs limit no slew on clock paths, so no own clock-pin slew check exists; `signoff`'s clocks check holds the clock-pin slew at the typical corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; macros, clock gates and synchronizers sit behind wrappers, and the SipHash adder is built from kit cells |
| `sim/` | Simulation models of the three macros, used by every simulation and by sign-off |
| `tb/`, `model/` | The self-checking testbench and its reference model, written from the interface page |
| `model/murphi/` | Murphi models of the table update pipeline |
| `constraints/` | One SDC per mode (`func`, `shift`, `bist`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's stage scripts: scan, macro and pin placement, power grid, taps, clock tree, hold repair |
| `scripts/` | Own checks: floorplan and scan targets, SLVT share, skew, clock-tree IR, scan shift, bump map, adder proof |
| `signoff/` | Sign-off configuration, locked limits, bump map and the pending list |
| `doc/` | Specification, interface, units, update pipeline, model check, design review |
| `runs/` | Table of runs, run records, layout pictures and `signoff.csv` |
| `tests/` | Test cases of the own checks, the gate-level BIST bench |

The scan chains leave out the TAP, whose flip-flops keep the asynchronous `jtag_trst_n`, and the first two stages of each reset synchronizer.

## Hand-off views

`make handoff HANDOFF_RUN=rNN` writes the views of the routed database of `FLOW_VARIANT` into `build/handoff` (`HANDOFF_DIR`), writes a summary of the sign-off run in `build/signoff-full` (`HANDOFF_SIGNOFF`) beside them and checks the whole folder. It fails if a view can't be written or if the sign-off run lacks a mode, a corner or a supply net. `make handoff-bad` must see the check refuse a LEF without its VDD pin and a folder without its FF model. On the database of run r16, `make handoff` took 19 to 21 minutes with two threads and at most 2.4 GB.

| File | Contents |
|---|---|
| `glassfish_ft.gds` | The merged layout |
| `glassfish_ft.lef` | Abstract with every signal pin, VDD and VSS on M9 and obstructions on M1 to M9 |
| `glassfish_ft_SS.lib`, `_TT.lib`, `_FF.lib` | Timing models of the func mode, each written with only its own corner loaded and without input drivers |
| `glassfish_ft.v`, `glassfish_ft_pg.v` | Netlist without and with supply pins |
| `glassfish_ft_SS.spef`, `_TT.spef`, `_FF.spef` | One extraction with the kit's rules, which have a single corner, under each corner's name |
| `glassfish_ft_func.sdc`, `_shift.sdc`, `_bist.sdc` | The mode constraints as read at SS |
| `signoff_summary.txt`, `signoff/` | Worst setup and hold path of each mode and corner, worst drop of each net, and the reports they come from |
| `MANIFEST.txt` | Every file with its size and checksum, the commit and the run |

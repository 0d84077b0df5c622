# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros, on a die of 323.568 x 270.0 um.

![Routed layout](runs/glassfish_ft_final.png)

The picture is the routed database of release run r27 (`runs/r27_release_run.rst`). The key-store slices stand in a row in four facing pairs above a narrow south band, the bucket banks stand at the west edge with the free-bitmap register file above them under the first bump column, and the pass-through stages sit in strips along the north and south pins over the row's width.

## Status

The design is not signed off. Release run r27 (`make signoff THREADS=8` in a clean clone of commit 2332ad5) is the first run of the frozen RTL to route to its end, and its sign-off ended in `SIGNOFF FAIL`. Detailed routing came down to one router marker, and the DRC and LVS groups pass; the static drop is 1.72% against 2.5%; setup misses by 67.0 ps at SS and hold by 22.2 ps at FF. Its ECO stage stopped at its first hold buffer, so sign-off read the routed database unrepaired. Two faults of r27's flow are fixed on main but not yet routed:

- The stock-tree flow of 2332ad5 hung the free-bitmap register file's two clock pins on the lookup clock gate's tree instead of the free-running clock, so the equivalence and RTL checks fail on those two pins. Register-file accesses in cycles where that gate is shut do occur, but in the bench's runs the free list's forwarding covered every lost one, so the gate-level bench passed on that netlist. The `full_buckets` run now ends with traffic that holds the pipeline on every lookup while slots churn, and fails on an RTL copy with the register file on the lookup clock (`make bench-regfile-clock-bad`; not run on r27's netlist). The designed clock distribution on main (commit af06c11) hangs SRAM clocks only on free-running taps.
- The ECO's hold repair could not put a delay cell in front of a dont-touch crossing buffer (commit 8d70bf2 frees them for hold repair).

Release run r31 (`make signoff THREADS=8` in a clean clone of 8d70bf2, with the designed clock distribution) reached -16.7 ps of setup and +10.1 ps of hold after global routing without overflow, and its register file hangs on a free-running tap. Its detailed routing was stopped in pass 9 with 120 markers, almost all rect-only and spacing faults of the clock trunk's double-width wires (`runs/r31_release_run.rst`). Main now routes the trunk at double spacing only (c7b3f75) and stands bucket bank 1 1.1 um above bank 0, the cause of r27's one marker (34632b9). Release run r32 (clean clone of c7b3f75) stopped in placement repair on a scan branch that shared its net with a dont-touch crossing buffer, which 75ae34c buffers apart, and release run r33 (`make signoff THREADS=8` in a clean clone of 75ae34c) ended its global-route repair at -172.7 ps: global placement had left 494 of the 522 crossing inverters in the north half, where each drove the long wire, and placement repair's 1,555 buffers crowded the key-store channels. Main places those inverters beside stage two (c928930). Release run r35 (`make signoff THREADS=8` in a clean clone of c928930) reached zero overflow after 12 extra iterations and -23.1 ps of setup at global route, and its detailed routing ended without a marker. On its extracted routed layout setup read -78.2 ps at the key-store join, hold -10.7 ps at FF, and 260 pins exceeded the slew limit, 195 of them crossing inverters' inputs, because the router took M3 down through the north band for those crossings; its ECO and sign-off had not finished when this was written (`runs/r31_release_run.rst`). No release has been made: r27 ran to its end, but its netlist differs from the RTL at the register file's clocks, so it is not offered as release 1.0. Every miss of r27 stands in `signoff/pending` with its figure and cause.

## Targets

Run r27 is `make signoff` in a clean clone of commit 2332ad5 (RTL 0c4b459; `runs/r25_spread_pins.rst` to global routing, `runs/r27_release_run.rst` from detailed routing; sign-off figures in `runs/signoff.csv`). Run r16 is the earlier release run of RTL 1ba345d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.2 Mpps | r27 sign-off, bench `test=workload` |
| Result latency without contention | at most 22 cycles | 14 cycles | r27 sign-off, bench `test=latency` |
| Bench runs | all pass, under 40 s together | 17 of 17 items pass, 11.5 s of simulation | r27 sign-off |
| Gate-level bench | every run passes on the synthesised and the final netlist | pass (24 of 24) | r27 sign-off |
| Equivalence of the final netlist | equal to synthesis and RTL | fail: the register file's two clock pins on the lookup clock gate's tree; 88 registers undecided against the RTL | r27 sign-off |
| Coverage | 90% of lines and branches | 99.85% of lines, 98.58% of branches | r27 sign-off |
| Mutants | 85% of 30, and 70% of 20 in control logic | 93.3% and 90.0%; the four survivors proved or killed by `make mutant-proofs` (`runs/mutant_proofs.rst`) | r27 sign-off |
| CI | under 20 minutes | 1,451 s (24 min 11 s), over the bar | CI's run of commit a6c4d45 |
| Core clock, placed | 840 ps at SS, 5% OCV; WNS no worse than -42 ps | WNS -13.0 ps, TNS -51.0 ps | r26 (same placement as r27), `flow/checks.tcl` |
| Global route | no overflow | 0 after 12 extra iterations | r27 |
| Core clock, routed | setup and hold slack 0 at SS, TT and FF | setup -67.0 ps at SS (502 endpoints), +30.3 ps at TT, +75.6 ps at FF; hold +11.6 ps at SS, -5.8 ps at TT, -22.2 ps at FF (62 endpoints) | r27 sign-off, no ECO |
| Slew and capacitance | Liberty limits | 249 pins over slew at SS on 16 pass-through crossings (worst 826.8 ps); no capacitance miss | r27 sign-off, no ECO |
| Port-register skew | 42 ps from the mean | 108.2 ps at SS (stage two of the pass-through, stock tree) | r27 sign-off |
| Core-domain skew | at most 80 ps | 157.3 ps at SS, 137.6 ps at FF (stock tree, routed); 44.7 ps at SS and 46.4 ps at FF with the designed distribution after the tree step (placement parasitics) | r27, `make check-skew`; r31 tree database |
| Clock slew | 60 ps at TT | 48.3 ps | r27 sign-off |
| Routing | no marker, open or short | 1 marker (M4 spacing where the two bucket banks meet; the banks stand apart on main since 34632b9); no open or short | r27 sign-off |
| DRC, LVS | clean | pass (DRC on sign-off's 179 of 891 windows) | r27 sign-off |
| Cells | about 50,000; sign-off plans 100,000 and allows 1.5 times that at synthesis | 81,538 at synthesis (75,301 without buffers and ties); 100,610 placed, with the tree, hold and repair buffers | r27 sign-off |
| Die area | at most 87,364 um2 | 87,363 um2 | r27 sign-off |
| Power of the workload | reported | 189.1 mW at FF (macros 69.2 mW, clock 30.8 mW, leakage 1.6 mW) | r27 sign-off |
| Static IR drop | 2.5% at the virus power | 1.72% on VDD (13.2 mV), 1.55% on VSS | r27 sign-off |
| Clock-tree cell IR drop | 1.67% at the virus power | 1.715% on VDD, 1.549% on VSS | r27, `make check-clock-ir` |
| SLVT share | at most 35% of instances | 30.93% | r27, `make check-slvt` |
| Four-state reset, scan shift, memory BIST on the final netlist | pass | pass: 16 chains shift at their lengths; BIST done and passing on all eleven macros, read at core cycle 30,921 | r27 own checks |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result and which the project needs; only its `SIGNOFF PASS` signs the block off. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the adder proof with its bad case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make bench-regfile-clock-bad` | The bench on an RTL copy whose free-bitmap register file runs on the lookup clock; `+test=hold_churn` and `full_buckets` must fail (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, under `build/flow` |
| `make regrid REGRID_STAGE=4_cts` | Replace the supply wiring of a placed or tree database with the one `flow/pdn.tcl` builds now (`flow/regrid.tcl`); the later stages then run again. Used on r21's tree database and on its placement for a probe |
| `make eco` | ECO on the routed database (`flow/eco.tcl`), a stage of `make signoff`: slew, capacitance, hold and at most 200 setup passes on extracted parasitics at both corners, only new and resized cells free to move, the changed nets rerouted, then the final report and GDS again. In release run r27 it stopped at its first hold buffer (RSZ-3009, a dont-touch crossing buffer), and commit 8d70bf2 frees the crossing buffers during hold repair (run r30) |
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

`make handoff HANDOFF_RUN=rNN` writes the views of the routed database of `FLOW_VARIANT` into `build/handoff` (`HANDOFF_DIR`), writes a summary of the sign-off run in `build/signoff-full` (`HANDOFF_SIGNOFF`) beside them and checks the whole folder. It fails if a view can't be written or if the sign-off run lacks a mode, a corner or a supply net. `make handoff-bad` must see the check refuse a LEF without its VDD pin and a folder without its FF model. On the database of run r16, `make handoff` took 19 to 21 minutes with two threads and at most 2.4 GB; on r27's it took 19 min 39 s and its check passed (`runs/r27_release_run.rst`).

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

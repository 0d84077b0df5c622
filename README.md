# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros, on a die of 323.568 x 270.0 um.

![Routed layout](runs/glassfish_ft_final.png)

The picture is the routed database of release run r51 (`runs/r51_release_run.rst`), drawn by `make layout-image-final`. The key-store slices stand in a row in four facing pairs above a narrow south band, the bucket banks stand at the west edge with the free-bitmap register file above them under the first bump column, and the pass-through stages sit in strips along the north and south pins over the row's width.

## Status

**Glassfish-FT is not signed off.** Release run r51 laid out main's RTL (commit cb8a63b; main has since moved one wire declaration in `table_update`, which Yosys proves changes no logic) from an empty build and routed it with no router marker, and sign-off ran on that routed layout before its ECO stage: `SIGNOFF FAIL`, with the routing check failed only because its pending row of release 1.0 no longer had anything under it, and slack, clocks and electrical open (`runs/r51_release_run.rst`). The pending rows were then written for r51's figures and the routing row removed; `signoff run --only routing,slack,clocks,electrical` with them (run r53) passes routing and leaves slack, clocks and electrical open, each under its row. Setup, hold, slew and clock slew stay open in `signoff/pending`, with their figures in the table below. Every other sign-off check passes on r51. Of the own checks (`make signoff-own` in r51's build), the clock-tree cell drop misses its limit at one leaf buffer and the four-state reset check could not build r51's RTL (table below); the drop miss, the bench miss at four slots with a full table and the open mutant proof are rows of `signoff/pending` too.

The run was stopped at the start of its ECO stage so that sign-off could run within the working day; the ECO (`make eco`, which repairs hold, slew, setup and the long clock leaves on extracted parasitics and routes the whole design again) has not run on r51. `make signoff` in r51's build would take it up from there.

The last finished layout is therefore r51's, of commit cb8a63b, and every layout figure below is r51's. Main's flow has two changes since r51 for its misses: the repair after global routing fixes slew to 20% under the limit with the crossings left alone, and before global routing every clock-tree cell in the crossing drivers' rows moves 15 um south, where r51's `clkbuf_leaf_57_lookup_clk` missed the tree's drop limit. Release run r54 laid out main with both from an empty build and was stopped in the second pass of detailed routing (`runs/r54_release_run.rst`): the leaf buffer moved, global routing ended at -29.0 ps of setup (r51: -21.6 ps), and no sign-off or own check ran on it, so neither change is measured on a routed layout. `make gds` in r54's build goes on from its global-route database.

Main's RTL mends faults of release 1.0 found later by tests at the ports and by reading its crossings (release notes, Faults of release 1.0 found after it): an AXI access cut off by a core reset ends with SLVERR; the scrubber has a share of the key-store port, and a renewal gives way to a scrubber read that waited eight cycles; reclaimed and deleted pointers go to the free list at their decision, and a delete's clear lends its bank slot to the scrubber, so the lookup rate stays at 595.24 Mpps at a full table, under delete churn and with renewing hits, and the walk keeps its bound while an RST and a SYN of one flow write one bank-0 bucket in turn; and the BIST result is captured in TCK only from a steady done. `make check-skew` judges the spread over every sink of the core clock, the SRAM clock pins included. Each mend has a bench run or unit test that fails on the RTL before it. The walk still stops when every lookup writes bank 0 at another bucket, an RST of one flow beside a SYN of another (`make bench-slots SLOTS_TEST=walk_under_spread_writes`: RECLAIMS reads 0 of 600 one walk after the age step, at four and eight slots, run r55). No mend within the lookup rate is known (specification, Pipeline), so this is an open miss (`signoff/pending` bench-walk-spread-writes). The last complete sign-off of release 1.0, release run r35, is in `runs/r35_signoff.rst`.

## Targets

Every figure below is from release run r51 (commit cb8a63b, routed, before its ECO stage), from its sign-off (`runs/signoff.csv`, `runs/r51_release_run.rst`) or its own checks, unless the row names another run. Run r52 is sign-off's function groups (`signoff run --only lock,design,bench,coverage,mutants`) on the same RTL on main, where the lock is compared. Run r56 is the same groups, with `make bench` and `make bench-bist-hold-bad`, on commit 5ec1470, whose bench stops BIST early.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.24 Mpps; also 595.24 Mpps under delete churn at a full table (with and without hits) and for renewing hits while the scrubber walks | r51 sign-off, bench `test=workload`, `full_buckets`, `hit_rate` | met |
| Scrubber walk under bank-0 writes | all expired entries reclaimed within one walk, 16 cycles per valid entry plus 4 per bucket (12,160 cycles here) | 600 of 600 under an RST and a SYN of one flow in turn; 0 of 600 when the SYN inserts into another bucket, at four and eight slots | r55 on 012915f (`make bench-slots`, `walk_under_writes` and `walk_under_spread_writes`) | met for one flow; open for writes at other buckets (`signoff/pending` bench-walk-spread-writes) |
| Result latency without contention | at most 22 cycles | 14 cycles | r51 sign-off, bench `test=latency` | met |
| Bench runs | all pass, under 40 s together | 17 of 17 items pass; `make bench` 21.08 s for its 12 runs (the bist run now also stops BIST early and runs it again, `runs/r56_bist_early_stop.rst`) | r56 on 5ec1470 (sign-off's bench, `make bench`) | met |
| Gate-level bench | every run passes on the synthesised and the final netlist | pass (24 of 24) | r51 sign-off | met |
| Equivalence of the final netlist | equal to synthesis and RTL | pass (76 of 43,767 RTL compare points rest on 20,000 random cycles) | r51 sign-off | met |
| Coverage | 90% of lines and branches | 99.86% of lines, 98.62% of branches | r51 sign-off; the same in r56 | met |
| Mutants | 85% of 30, and 70% of 20 in control logic | 96.7% and 95.0%; `make mutant-proofs` settles 3 of its 4 mutants and fails on `advance_even_reset`, which is not a survivor of r52 (`runs/mutant_proofs.rst`; `signoff/pending` mutant-proofs-advance-even-reset) | r51 sign-off, r52; the same figures and survivors in r56 | met; one own proof open |
| CI | under 20 minutes | 15 min 33 s on a clean clone of 7b3de38 and 13 min 18 s on one of 5ec1470, each with nothing beside it (r56; sign-off's mutants group took 644 s of the later one); 574 s with no flow run beside it on a clean clone of 3075779; 19 min 19 s on a clean clone of 9d81bd9 beside release run r54's global routing (earlier: 10 min 49 s on a machine that had just started, `runs/ci_clean_clone.rst`) | `bash .ci/run` with an empty HOME | met |
| Global route | no overflow | 0 after extra iterations | r51 | met |
| Core clock, routed | setup and hold slack 0 at SS, TT and FF | setup -58.2 ps at SS (171 endpoints, TNS -2.17 ns), +70.2 ps at TT, +106.5 ps at FF; hold +7.0 ps at SS, -4.7 ps at TT (2 endpoints), -10.3 ps at FF (4 endpoints) | r51 sign-off, no ECO | open (`signoff/pending` slack) |
| Slew and capacitance | Liberty limits | 243 pins over slew at SS (worst 686.2 ps), six more than release 1.0's 237; no capacitance miss | r51 sign-off, no ECO | open (`signoff/pending` electrical) |
| Port-register skew | 42 ps from the mean | 21.9 ps at FF, 19.9 ps at SS | r51 sign-off | met |
| Core-domain skew | at most 80 ps over every sink | 64.7 ps at SS, 49.2 ps at FF, over 13,366 flip-flops and 11 SRAM clock pins (flip-flops alone 53.5 ps at SS) | r51, `scripts/check_skew.tcl` on the routed layout with its extraction | met |
| Clock slew | 60 ps at TT | 66.0 ps, 18 of 13,617 clock pins over | r51 sign-off, no ECO | open (`signoff/pending` clocks) |
| Routing | no marker, open or short | none | r51 sign-off | met |
| DRC, LVS | clean | pass | r51 sign-off | met |
| Cells | about 50,000; sign-off plans 100,000 and allows 1.5 times that at synthesis | 84,765 at synthesis (78,231 without buffers and ties); 102,926 placed, with the tree, hold and repair buffers | r51 sign-off | met |
| Die area | at most 87,364 um2 | 87,363 um2 | r51 sign-off | met |
| Power of the workload | reported | 186.9 mW at FF (macros 69.2 mW, clock 26.8 mW, leakage 1.6 mW) | r51 sign-off | reported |
| Static IR drop | 2.5% at the virus power | 1.819% on VDD (14.0 mV), 1.514% on VSS | r51 sign-off | met |
| Clock-tree cell IR drop | 1.67% at the virus power | 1.768% on VDD at `clkbuf_leaf_57_lookup_clk` (1 of 1,503 clock-tree cells over), 1.505% on VSS | r51, `make check-clock-ir` in `make signoff-own` | open (`signoff/pending` check-clock-ir) |
| SLVT share | at most 35% of instances | 30.31% | r51, `make check-slvt` | met |
| Four-state reset, scan shift, memory BIST on the final netlist | pass | scan shift: 16 chains shift at their lengths; BIST done and passing on all eleven macros, read at core cycle 30,921 (r51 own checks). Four-state reset: could not build on r51's RTL (a wire used before its declaration, which Icarus refuses); passes on main after commit 051c35e, whose RTL is proved equal to r51's | r51 own checks; main | met on main |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result and which the project needs; only its `SIGNOFF PASS` signs the block off. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (in a build variant of its own, `ci`, placed without the timing- and routability-driven passes, 153 s against 824 s), `signoff run --early` on that placed database, the floorplan and scan check with its bad-input case, and the adder proof with its bad case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make bench-slots SLOTS=8` | The bench on an RTL and model copy with another slot count, running `+test=fixed_threshold` (cookie traffic at a fixed threshold, at least 595 Mpps and the table below 2048); `SLOTS_TEST=full_table` adds a phase with the table held full, which must also keep 595 Mpps and fails at `SLOTS=4`, where the bucket pairs fill before the table, `SLOTS_TEST=walk_under_writes` runs the aging run's walk under an RST and a SYN of one flow alone, and `SLOTS_TEST=walk_under_spread_writes` the walk under RSTs and SYNs of 64 flows in 64 bank-0 buckets, which fails at four and eight slots (outside CI) |
| `make bench-slots-churn SLOTS=8` | `+test=delete_churn` on the same copy: RSTs and SYNs that take the freed slots, at full rate with the table at 2,048 entries, which must keep 595 Mpps; CI runs it and `make bench-slots` at `SLOTS=8` |
| `make bench-regfile-clock-bad` | The bench on an RTL copy whose free-bitmap register file runs on the lookup clock; `+test=hold_churn` and `full_buckets` must fail (outside CI) |
| `make bench-bist-hold-bad` | The bench on an RTL copy whose BIST bucket enable is not cleared when BIST stops (`tests/cases/bist_bucket_enable_hold.sh`); `+test=bist`, which stops BIST by a core reset and by a TAP reset 40 and 140 cycles after RUNBIST and then runs it to its end, must fail with the bucket banks' fail flags set (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, under `build/flow` |
| `make regrid REGRID_STAGE=4_cts` | Replace the supply wiring of a placed or tree database with the one `flow/pdn.tcl` builds now (`flow/regrid.tcl`); the later stages then run again. Used on r21's tree database and on its placement for a probe |
| `make eco` | ECO on the routed database, a stage of `make signoff`: `flow/eco.tcl` splits clock leaves whose register clock pins are over 60 ps at the slow corner, then repairs slew, capacitance, hold and setup at every violating endpoint on extracted parasitics at both corners, with only new and resized cells free to move, and reroutes the changed nets globally; `flow/eco_route.tcl`, in a process of its own, then routes the whole design again in detail from its global routes (about 3.7 hours and 42 GB on eight threads, by r35's own detailed routing), since routing only the changed nets ran out of memory in its first pass every way it was tried (`runs/r39_eco_trial.rst`); then the final report and GDS again. Checksums of its inputs and result (`7_1_eco_repaired.input`, `7_eco.done`) let a stopped ECO resume at its routing and keep a finished one from running again on its own result. The ECO ran to its end once, in release run r40, whose own extraction after it read setup -117.6 ps at SS, worse than before its repair and not traced (`runs/r40_release_run.rst`); r47's was stopped in its reroute |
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
| `tests/` | Test cases of the own checks and the RTL copies that the bench must refuse, the gate-level BIST bench |

The scan chains leave out the TAP, whose flip-flops keep the asynchronous `jtag_trst_n`, and the first two stages of each reset synchronizer.

## Hand-off views

`make handoff HANDOFF_RUN=rNN` writes the views of the routed database of `FLOW_VARIANT` into `build/handoff` (`HANDOFF_DIR`), writes a summary of the sign-off run in `build/signoff-full` (`HANDOFF_SIGNOFF`) beside them and checks the whole folder. It fails if a view can't be written or if the sign-off run lacks a mode, a corner or a supply net. `make handoff-bad` must see the check refuse a LEF without its VDD pin and a folder without its FF model. On the database of run r16, `make handoff` took 19 to 21 minutes with two threads and at most 2.4 GB; on r27's it took 19 min 39 s, and on r35's 24 min 18 s, and its check passed both times (`runs/r27_release_run.rst`, `runs/r35_signoff.rst`).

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

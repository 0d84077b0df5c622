# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros.

![Routed layout](runs/glassfish_ft_final.png)

The picture is the routed database of run r16 (`runs/r16_first_signoff.rst`). The eight key-store slices stand in a row in four facing pairs above a narrow south band, the bucket banks and the free-bitmap register file stand at the west edge, the cookie unit with its SipHash stages (red) sits in the north band, the table pipeline (orange) and the key-store logic (blue) fill the channels beside the macros, and the pass-through stages (green) sit at the north and south pins.

## Status

The design is not signed off. The release run r16 (`make signoff` in a clean clone, resumed from its global-route database after a session's stop) built a routed GDS, ran the whole sign-off command in every mode at SS, TT and FF, and ended in `SIGNOFF FAIL`. Bench, coverage, mutants, gate-level simulation, equivalence with synthesis and with the RTL, placement, grid, antenna, power and the goals pass. Setup misses by 746.7 ps at SS: the key-store compare and the join of its partial matches cross between the row's channels and the table-update logic over long routed nets that no repair after global routing buffered, and the same nets give 1,492 slew misses. Static IR drop is 5.58% against 2.5%, port-register skew 92.4 ps against 42 ps, and the detailed route, bounded at two passes, leaves 4,760 router markers, 205 DRC markers and 272 LVS shorts. Structure and crossings failed on missing configuration entries, which are now listed and pass on the same layout. Two trials point at the next run: repair after global routing took the worst global-route slack from -764.5 to -144.1 ps (run r17), and a stronger mesh from M5 to M9 cut the drop by 35 to 45% on the placed database (run r18), neither yet routed. Every known miss stands in `signoff/pending` with its figure and cause. Since r16 the key-store join moved to the next cycle in the RTL (placed WNS -28.5 ps, run r19), and the flow repairs after global routing within bounds, places for routability and has the stronger grid of the trials; release run r21 took all of them but the per-slot entries of 0c4b459: its placement measured -20.8 ps and its tree came to -37.6 ps setup and -7.6 ps hold on placement parasitics, but its global routing did not converge (an overflow of 2,519 after fifteen extra iterations, in the column where the 522 `pass_in` pins stand packed into 50 um with their flip-flops and buffers), so it was stopped and no routed layout of the new RTL exists yet (`runs/r21_release_run.rst`). The routed and signed-off figures below are still r16's. The placement of the RTL and flow of commit 0c4b459 measures -8.3 ps (run r23).

The RTL was frozen at commit 1ba345d (specification, section RTL freeze), and two changes came after it, each with its reason: commit 45d44ab registers each key-store channel's partial match and joins the channels in the next cycle, the worst path of r13 and r16 (run r19, `runs/r19_key_store_join.rst`), and commit 0c4b459 keeps each candidate's pointer and entry per slot, since their enable from channel 3's partial match was placed up to 140 um away (runs r22 and r23). The outline stands (53.1% at global placement, run r23). The outline was derived at the freeze from the detailed placement of the frozen RTL at 53% utilization: the core is 321.408 x 267.84 um and the die 323.568 x 270.0 um, **87,363 um2** (run r13, `runs/r12_freeze_outline.rst`).

## Targets

Figures come from the runs named beside them. Run r16 is the release run, `make signoff` in a clean clone (RTL 1ba345d): synthesis to global routing at commit fca5396, detailed routing to GDS at 36d5d36, the sign-off command at 09d3d72 and the own checks at 4e65cc2, none of which changed an earlier stage's result. It is described in `runs/r14_release_run.rst` up to global routing and in `runs/r16_first_signoff.rst` from there; its sign-off figures are in `runs/signoff.csv`, written by `signoff run --record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.2 Mpps | r16 sign-off run, bench `test=workload` |
| Result latency without contention | at most 22 cycles | 14 cycles | r16 sign-off run, bench `test=latency` |
| Pass-through delay | exactly 2 cycles | checked in every cycle of every bench run | r16 sign-off run |
| Bench runs | all pass, under 40 s together | 12 of 12 pass, 13.5 s of simulation | r16 sign-off run |
| Gate-level bench | every run passes on both netlists | passes on the synthesis and the final netlist | r16 sign-off run (gatesim) |
| Equivalence | final netlist equals synthesis and RTL | passes (76 of 41,146 RTL points rest on random runs) | r16 sign-off run (equiv, rtl) |
| CI | under 20 minutes | 28 min 9 s with two four-thread probes beside it, every check passed; 20 min 6 s with nothing beside it on the flow of commit 8fd396f, before routability-driven placement (about 2.7 minutes more) | `runs/ci_clean_clone.rst` (commits 820d793 and 8fd396f) |
| Coverage | 90% of lines and branches | 99.85% of lines, 98.58% of branches | r16 sign-off run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; the four survivors change nothing at the ports (reasons in the r16 record) | `signoff run --only bench,mutants` on the bench of commit 370f79d (r16's run: 17 of 20) |
| Core clock, after placement | 840 ps at SS, 5% OCV; WNS no worse than -42 ps | WNS -8.3 ps, TNS -32 ps, 4 endpoints (the scrubber's age compare on channel 3's read); -90.5 ps on the RTL of r16, -20.8 to -125.4 ps with the entry enabled by channel 3's partial match | r23 (RTL and flow of commit 0c4b459), `runs/r22_pin_spread_trial.rst`; r21, r22 |
| Core clock, routed | setup and hold slack 0 at SS, TT and FF | setup -746.7 ps at SS (TNS -84.2 ns), -411.2 ps at TT, -236.4 ps at FF; hold -8.6 ps at SS, -17.4 ps at FF | r16 sign-off run |
| Slew and capacitance | Liberty limits | 1,492 pins over the slew limit at SS, 13 over capacitance | r16 sign-off run |
| Port-register skew | 5% of the period (42 ps) from the mean | 92.4 ps at SS, 522 of 1,972 registers over | r16 sign-off run |
| Global route | no overflow | 0 at the end; 861, 282, 8 and 1 after 5, 10, 15 and 20 extra iterations | r14 (same database as r16) |
| Routing, DRC, LVS | clean | 4,760 router markers; 205 DRC markers in 10 rules on 179 of 891 windows; 272 shorts, no open | r16 sign-off run |
| Cells | about 50,000 (ceiling 100,000) | 79,865 at synthesis with four slots | r16 sign-off run |
| Utilization | 53% at placement | 52.7% at global placement; 54.2% routed | CI run on commit dce59ca; r16 |
| Die area | from the outline at freeze | 87,363 um2 | r16 sign-off run |
| Power of the workload | reported | 194.1 mW at TT | r16 sign-off run |
| Static IR drop | 3% at 1.2 times the virus power (2.5% at the virus power) | 5.58% on VSS, 5.44% on VDD | r16 sign-off run |
| SLVT share | at most 35% of instances | 31.31% (30,343 of 96,926 standard cells) | r16, `make check-slvt` on `6_final.odb` |
| Core-domain skew | at most 80 ps | 137.9 ps at SS and 136.5 ps at FF over 12,551 flip-flops, extracted parasitics | r16, `make check-skew` on `6_final.odb` |
| Four-state reset | no unknown control output after reset | passes; the bad case fails as it must | r16, `make four-state four-state-bad` |
| Scan chains | 16, by location, one clock each | 16 chains of 12,695 flip-flops (15 of 836 or 837 on core_clk, one of 148 on axi_clk); the shift passes through every chain | r16, `make scan-shift` on `6_final.odb` |
| Memory BIST on the final netlist | passes on all eleven macros within 50,000 cycles | passes from three random start states, result read at core cycle 30,921 (RUNBIST at 921) | r16, `make gate-bist` on `6_final.v` in Verilator |
| Clock-tree cell IR drop | 2% at 1.2 times the virus power (1.67% at it) | 4.31% on VDD and 4.18% on VSS, 1,479 of 1,591 cells over | r16, `make check-clock-ir` on the sign-off run's drop files |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result and which the project needs; only its `SIGNOFF PASS` signs the block off. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the adder proof with its bad case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, under `build/flow` |
| `make regrid REGRID_STAGE=4_cts` | Replace the supply wiring of a placed or tree database with the one `flow/pdn.tcl` builds now (`flow/regrid.tcl`); the later stages then run again. Used on r21's tree database and on its placement for a probe |
| `make eco` | ECO on the routed database (`flow/eco.tcl`): slew, capacitance, hold and at most 200 setup passes on extracted parasitics at both corners, only new and resized cells free to move, the changed nets rerouted, then the final report and GDS again. Tried on r16's database: the router's first pass there grew past 41 GB and was killed for want of memory; the last steps ran on their own. Not yet applied to a release run, and it needs the machine to itself |
| `make adder-proof` | SAT proof that the SipHash adder of kit cells equals `a + b`; `make adder-proof-bad` must fail |
| `make own-checks`, `make four-state` | The project's own checks (SLVT share, skew, clock-tree IR, scan shift, gate-level BIST, four-state reset), each with a `-bad` target that must fail |
| `make signoff` | The whole flow to GDS, the complete sign-off run with `--record`, and every own check with its bad case (hours) |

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

# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros.

![Placed layout](runs/glassfish_ft_placed.png)

The picture is the placed database of run r07 (runs/r07_clean_checkout_ci.rst), not a routed layout. The eight key-store slices stand in a row along the south edge in four facing pairs, the bucket banks and the free-bitmap register file stand at the west edge, and the pass-through stages (green) sit at the north and south pins.

## Status

The design is not signed off. The RTL, testbench, reference model, Murphi models, constraints and the flow through placement exist, and CI holds them to the checks listed below. Placed timing misses its target: the worst path is a SipHash round of 34 gates, 172 ps short after placement even on SLVT cells (runs r08 and r09), and further RTL paths of 17 to 28 levels are listed in run r06. The plan's fallback, SipHash in half rounds with the result in cycle 20, is the next step for the first. A first clock tree (run r10, trial variant) met hold at both corners but left 295 ps of core skew from a separate clock-gate tree, and its global route did not converge. Routing, GDS and the whole sign-off run have not been made yet, so skew, IR drop, DRC, LVS and the final-netlist checks have no figures. Every check that CI runs passes, and every known miss of the whole sign-off stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named beside them. The bench, coverage and mutant figures come from the CI run on a clean clone of commit 08c5f35 (runs/ci_clean_clone.rst), whose RTL is that of commit 57343be.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.2 Mpps | CI run, bench `test=workload` (commit 08c5f35) |
| Result latency without contention | at most 22 cycles | 14 cycles | CI run, bench `test=latency` (commit 08c5f35) |
| Pass-through delay | exactly 2 cycles | checked in every cycle of every bench run | CI run (commit 08c5f35) |
| Bench runs | all pass, under 40 s together | 12 of 12 pass, about 10 s | CI run (commit 08c5f35) |
| CI | under 20 minutes | 14.5 minutes, every check passed | runs/ci_clean_clone.rst (commit 08c5f35) |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.6% of branches | CI run, `signoff run --only coverage` (commit 08c5f35) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 17 of 20 | CI run, `signoff run --only mutants` (commit 08c5f35) |
| Core clock, after placement | 840 ps at SS, 5% OCV; WNS no worse than -42 ps | WNS -172.3 ps, TNS -62.0 ns | r09 (RTL 57343be) |
| Cells | about 50,000 (ceiling 100,000) | 76,321 at synthesis with four slots | runs/sizing.rst (RTL ab03b46) |
| Utilization | 53% | 56.9% on the plan's 308 x 257 um core | r06 (RTL ff9f5e1) |
| SLVT share | at most 35% of instances | 29.2% after the SipHash stages move to SLVT | r09 (RTL 57343be); 9.7% before, by `make check-slvt` on the placement of r06 |
| Scan chains | 16, by location, one clock each | 16 chains, 12,580 flip-flops, shift passes | `make scan-shift` on the base placement of 02:08 (RTL no later than 640bd46) |
| Memory BIST on a netlist | passes on all eleven macros | passes on the synthesis netlist in 30,921 cycles | `make gate-bist` on the synthesis netlist of 01:36 (RTL no later than d6972be), not a final netlist |
| No unknown control output after reset | four-state simulation | passes on the RTL | `make four-state` (RTL 57343be) |
| Core-domain skew | at most 80 ps | 295.4 ps on a trial tree, from the separate clock-gate tree | r10 (RTL bb5b2c6, trial variant) |
| Static IR drop | 3% at 1.2 times the virus power (2.5% at the virus power) | not measured (no routed grid yet) | |
| Clock-tree cell IR drop | 2% at 1.2 times (1.67% at the virus power) | not measured | |
| Hold at FF | no violation | +7.2 ps after the trial tree, placement parasitics only | r10 (RTL bb5b2c6, trial variant) |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | Flow stages, under `build/flow` |
| `make own-checks`, `make four-state` | The project's own checks (SLVT share, skew, clock-tree IR, scan shift, gate-level BIST, four-state reset), each with a `-bad` target that must fail |
| `make signoff` | The whole flow to GDS and the complete sign-off run (hours) |

`build/` holds every product and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; macros, clock gates and synchronizers sit behind wrappers |
| `sim/` | Simulation models of the three macros, used by every simulation and by sign-off |
| `tb/`, `model/` | The self-checking testbench and its reference model, written from the interface page |
| `model/murphi/` | Murphi models of the table update pipeline |
| `constraints/` | One SDC per mode (`func`, `shift`, `bist`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's stage scripts: scan, macro and pin placement, power grid, taps |
| `scripts/` | Own checks: floorplan and scan targets, SLVT share, skew, clock-tree IR, scan shift, bump map |
| `signoff/` | Sign-off configuration, locked limits, bump map and the pending list |
| `doc/` | Specification, interface, units, update pipeline, model check, design review |
| `runs/` | Table of runs, run records and the layout picture |
| `tests/` | Unit tests, test cases and the four-state reset check |

The scan chains leave out the TAP, whose flip-flops keep the asynchronous `jtag_trst_n`, and the first two stages of each reset synchronizer.

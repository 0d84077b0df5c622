# Glassfish-FT

Glassfish-FT is the connection table with SYN-cookie fallback of one port slice of a two-port 400GbE load-balancer SmartNIC. It takes one lookup every two cycles of its 1.19 GHz clock (595 Mpps), finds the flow in a two-bank bucketed hash table backed by a 2048-entry key store, and returns the flow's backend. New flows are inserted below an occupancy threshold, and above it SYNs get SipHash-1-3 cookies that returning ACKs must carry. The block also carries the port's 522-bit MAC-to-buffer bus through two register stages. It is one flat hardened level, `glassfish_ft`, in ASAP7 with eleven SRAM macros.

![Placed layout](runs/glassfish_ft_placed.png)

The picture is the placed database of run r07 (runs/r07_clean_checkout_ci.rst), on the plan's earlier outline, not a routed layout. The eight key-store slices stand in a row along the south edge in four facing pairs, the bucket banks and the free-bitmap register file stand at the west edge, and the pass-through stages (green) sit at the north and south pins.

## Status

The design is not signed off, and no whole sign-off run has ended yet. The RTL, testbench, reference model, Murphi models, constraints and the whole flow to GDS exist, and CI holds the first part of it to the checks listed below. The release run r14 (`make signoff` in a clean clone) passed synthesis, placement, the clock tree and global routing (no overflow), and was in the second of its two detailed-routing passes when the session's time ran out (the first pass left 32,977 markers); it was ended with the session, so there is no routed layout or GDS yet, and skew on extracted parasitics, IR drop, DRC, LVS and the final-netlist checks have no figures. Placed timing misses its target by 48 ps (WNS -90.5 ps in run r13): the SipHash round meets the period with adders built from kit cells, and the key-store read and compare is the worst path; a trial on its own branch (run r15) shows that the join of the eight channels' partial matches, not the compare, is now the longer part. After the clock tree the worst setup slack is -107.5 ps and 257 pins miss hold by up to 25.9 ps at FF (run r14). Every known miss stands in `signoff/pending` with its figure.

The RTL is frozen (specification, section RTL freeze): the sources in `rtl/` are those of commit 1ba345d. The outline was derived at the freeze from the detailed placement of the frozen RTL at 53% utilization: the core is 321.408 x 267.84 um and the die 323.568 x 270.0 um, **87,363 um2** (run r13, `runs/r12_freeze_outline.rst`).

## Targets

Figures come from the runs named beside them. The release run (r14) is `make signoff` in a clean clone, described in `runs/r14_release_run.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate (workload run) | at least 595 Mpps | 595.2 Mpps | CI run on commit dce59ca, bench `test=workload` |
| Result latency without contention | at most 22 cycles | 14 cycles | CI run on commit dce59ca, bench `test=latency` |
| Pass-through delay | exactly 2 cycles | checked in every cycle of every bench run | CI run on commit dce59ca |
| Bench runs | all pass, under 40 s together | 12 of 12 pass, about 9 s of simulation | CI run on commit dce59ca |
| CI | under 20 minutes | 19 min 12 s with the release flow running beside it on eight threads, every check passed | `runs/ci_clean_clone.rst` (commit 182fa02) |
| Coverage | 90% of lines and branches | 99.85% of lines, 98.58% of branches | CI run on commit dce59ca |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | CI run on commit dce59ca |
| Core clock, after placement | 840 ps at SS, 5% OCV; WNS no worse than -42 ps | WNS -90.5 ps, TNS -4.6 ns (key-store read and compare) | r13 (RTL 1ba345d) |
| Core clock, after the clock tree | 0 ps at sign-off | setup WNS -107.5 ps, TNS -5.8 ns at SS; hold +10.3 ps at SS and -25.9 ps at FF (placement parasitics) | r14 (RTL 1ba345d) |
| Global route | no overflow | 0 at the end; 861, 282, 8 and 1 after 5, 10, 15 and 20 extra iterations, none on clock nets | r14 |
| Cells | about 50,000 (ceiling 100,000) | 79,876 at synthesis with four slots | r13 (RTL 1ba345d) |
| Utilization at placement | 53% | 52.7% at global placement on the derived outline | CI run on commit dce59ca |
| SLVT share | at most 35% of instances | 31.31% (30,343 of 96,926 standard cells) after the clock tree and its repairs | r14, `make check-slvt` on `4_cts.odb` |
| Scan chains | 16, by location, one clock each | 16 chains stitched; shift not yet simulated on the release netlist | r14 |
| Memory BIST on the final netlist | passes on all eleven macros | not run on a final netlist; on the clock-tree netlist of r14 in Icarus, RUNBIST taken at cycle 921 and no macro failed by cycle 16,635 of about 31,000 when the session ended | r14 `4_cts.odb`, `make gate-bist BIST_NETLIST=...` |
| Core-domain skew | at most 80 ps | 262.0 ps at SS and 272.6 ps at FF over 12,551 flip-flops, placement parasitics with the platform's clock-wire resistance | r14, `make check-skew` on `4_cts.odb` |
| Static IR drop | 3% at 1.2 times the virus power (2.5% at the virus power) | not measured (no routed grid judged yet) | |
| Clock-tree cell IR drop | 2% at 1.2 times (1.67% at the virus power) | not measured | |
| Four-state reset | no unknown control output after reset | passes on the frozen RTL; the bad case fails as it must | `make four-state four-state-bad` (RTL 1ba345d) |

## Using the repository

You need the tools that this machine kind provides: OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout, and the installed sign-off command `signoff`, which judges every result and which the project needs; only its `SIGNOFF PASS` signs the block off. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the adder proof with its bad case |
| `make bench` | Every testbench run on the RTL, with its wall time and figures |
| `make model` | The Murphi models of the update pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, under `build/flow` |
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

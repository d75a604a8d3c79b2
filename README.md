# Dessiatine-DPD

Dessiatine-DPD is a Chireix outphasing separator with a two-branch memory-polynomial predistorter, for the transmit path of a 4T4R radio unit.
It takes one 16-bit complex sample per core cycle, splits it through an interpolated outphasing table into two constant-envelope branches, predistorts each branch with orders 1 and 3 over TAPS memory taps, and drives both branches out in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the control processor the normal equations for its coefficient updates, and an AXI4-Lite slave holds tables, coefficients, results and mode control.
The block is built on ASAP7 at 1,228.8 MHz (mode A) and 983.04 MHz (mode B) with 20 SRAM macros, at TAPS = 2.

The design is **not signed off**.
It has been taken through synthesis, placement, designed clock trees, routing and fill to a GDS, and `make signoff` has run end to end on it in all three modes (`mode_a`, `mode_b`, `shift`) at SS, TT and FF, ending in SIGNOFF OPEN.
DRC, LVS, equivalence, gate-level simulation, crossings, power and 15 other checks pass; timing, IR drop, the RTL comparison, one router marker, the clock-pin slew at TT and the electrical limits on `scan_en` are open (`runs/signoff.rst`).

The RTL is frozen at commit `657a022` with TAPS = 2, and the outline with it: core 246.672 x 164.430 um (40,560 um^2), die 250.992 x 168.750 um (42,355 um^2), from 53% starting utilisation at 3:2 (`doc/plan.rst`, "RTL freeze").
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit.

<img src="runs/routed.png" width="640" alt="routed layout with fill">

Routed layout with fill (`make gds`, flow of `2e93d9b`): the capture macros in one north row of four facing pairs, the results and coefficient macros at the north-west end, the feedback macros in facing pairs at the two south corners, and the datapath filling the centre band.

## Targets and measured figures

Figures are on the frozen RTL, from the sign-off run recorded in `runs/signoff.rst` and `runs/signoff.csv` unless another run is named, with extracted parasitics, 5% OCV and 3% setup uncertainty.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| One sample per core cycle in both modes | 1.000 samples per cycle, modes A and B | sign-off bench (runs `workload_a`, `workload_b`) | met |
| Latency at most 20 core cycles, both branches in the same cycle | 17 cycles | same | met |
| Setup at SS in mode A, 813.8 ps | -9.6 ps on 6 endpoints (TNS -31 ps) | sign-off slack | open |
| Setup at SS in mode B, 1,017.25 ps | +187.7 ps | same | met |
| Hold at every corner | mode A: SS +13.7, TT +1.3, FF -11.2 ps; mode B: SS -25.5, TT -34.0, FF -45.8 ps; shift -195 ps at SS | same | open |
| Shift mode at 10 ns | setup -110.9 ns from the unbuffered `scan_en` | same | open |
| Insertion delay: core 350 ps, aclk 420 ps, fb_clk 350 ps | 305, 333 and 263 ps (SS, extracted) | `make clock-report` on the final database | met |
| Skew within 80 ps per domain | core 39 ps, aclk 4 ps, fb_clk 39 ps | same | met |
| SLVT at most 28% of cells | 1.7% | `make cell-report` | met |
| Static IR drop within 3% per rail | VDD 5.85%, VSS 7.54%, worst at the feedback macros | sign-off ir | open |
| Power on the sustained mode A workload | 126.4 mW, 99.6 mW of it the stated macro powers (estimate) | sign-off power | reported |
| DRC and LVS clean | no DRC violation, no open or short | sign-off drc, lvs | met |
| Clock-switch netlist simulation: no core_clk pulse under 407 ps from reset release, output correct from the 64th new-clock cycle | final netlist: zero-delay 16 of 16 offsets, shortest pulse 407 ps; SDF at SS, TT and FF with the extracted SPEF, 16 of 16 offsets each, switching pulses no shorter than the steady ones, no width violation | `make switch-sim switch-sdf-sim`, `runs/signoff.rst` | met |
| Scan shift through every chain | 8 chains of 992 to 993 registers pass on the final netlist | `make scan-sim` | met |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist | `make four-state-sim four-state-sim-netlist` | met |
| Line and branch coverage at least 90% | lines 98.8%, branches 97.6% | sign-off coverage | met |
| About 50,000 cells, 20 macros | 90,295 placed cells (87,092 synthesised), 20 macros | sign-off placement, size | over, listed |
| Outline 3:2, 53% starting utilisation | core 246.7 x 164.4 um, 56.1% at the end | sign-off goals | met, frozen |
| Signals on M1 to M7 | no signal wire above M7 | sign-off routing | met |

The SRAM views are typical-only, so every timing and power figure that includes an SRAM is an estimate.
The cell count is 80% over the planned 50,000 because each 16 x 16 product maps to about 1,600 cells against the 900 the plan assumed; TAPS = 3 would give 97,867 at synthesis, so TAPS stays at 2 and nothing was padded or cut.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`).
* The bit-exact reference model (`model/`) and the generated vector cases (`tests/cases/`).
* The full RTL at TAPS = 2 (`rtl/`), frozen, with behavioural models of the five macro types (`models/`).
* The self-checking testbench (`tb/`), eleven runs, passing on the RTL and on the synthesised and final netlists from random starts, coverage above 90%, and the mutation check (30 of 30 and 19 of 20 caught).
* Three SDCs (`constraints/`), with every clock crossing given a scheme in the sign-off configuration.
* The flow (`flow/`, driven by the `Makefile`): synthesis, floorplan with macro pins on their tracks, power grid, scan stitch with lock-up latches, placement, designed clock trees, global route, FF hold repair, detailed route, fill and GDS, with the floorplan and scan target check.
* The project's own checks (`tests/netlist/`): scan shift, zero-delay and SDF clock-switch runs and four-state reset runs, each seen to fail on a faulty input, all passing on the final netlist.

Open items stand in `signoff/pending` with their figures, and `runs/signoff.rst` gives their causes.
The main ones are the timing misses (mode A setup by 9.6 ps, FF hold in both modes, shift mode from the unbuffered `scan_en` and the unrepaired shift hold), the IR drop of 5.85% and 7.54% against 3%, and the RTL comparison, which cannot match registers that synthesis renamed.
The ECO stage that repairs setup, hold and the `scan_en` tree on the routed database (`make eco`) has not yet been seen to route clean, so it is outside the chain to the GDS (`runs/route.rst`).
The compensated-table finding SR-1 of the review table is kept as a strict expected failure in the model tests.
One surviving mutant (a case match in the correlation engine's setup state) changes a register that is rewritten before its first use, which no port can show.
From a random power-up state the core clock can carry pulses down to 152 ps while `rst_n` is still asserted; the switch settles in reset, and the 407 ps rule is checked from the release of `rst_n`.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
It also uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model tests and checks the generated cases, then `signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage`, the flow through placement in `build/ci` with the floorplan and scan target check, and `signoff run --early` on the global placement.
The function checks run beside the flow, and the early check runs beside the placement stage once they are done.
Each side has 4 threads (`CI_THREADS`, 8 on a 16-core runner), and `make ci` lets both sides finish and fails if either failed.

CI places without the timing-driven weighting (`PLACE_TIMING_DRIVEN=0`), which took most of a timed global placement.
A timed run on 8 threads took 1,481 s, in 410 Nesterov iterations with no routability pass and two timing-driven iterations (`Timing-driven iteration 1/2, virtual: true`).
Each of these repairs all 88,530 nets virtually and then rebuffers 83,253 pins, and both end at `Timing-driven: worst slack -2e-09`.
Untimed, the same placement took 168 s on 4 threads over 411 iterations, so about 22 of the 25 minutes went to the two timing-driven iterations.
The weighting keeps no cell that it adds (`Total timing-driven delta area: 0.00`), and the CI checks judge the outline, macros, pins, taps, scan chains and constraints, the early ones with ideal clocks and no parasitics, so they see the same kind of database with or without it.
The separate folder keeps these untimed databases out of `build/flow`.

| Clean clone | Checks | Global placement | Wall time | Result |
| --- | --- | --- | --- | --- |
| `e182aa7` | in series | timed | 48 min | passed |
| `79739af` | side by side | untimed | 18.0 min (1,079 s) | floorplan check failed, the rest passed |

Both clones ran `.ci/run` with an empty HOME on this 15-core machine while other runs shared it, for `79739af` several OpenROAD and sign-off runs (load average 12 to 16).
In that run the function checks ended at 8.0 minutes and the early check (408 s) at 15.4 minutes, and the flow side set the wall time with synthesis 161 s, floorplan 22 s, power grid 140 s, global placement 168 s, placement 277 s, placement reports 75 s and the floorplan check 203 s.
The floorplan check took 23 s in the earlier timed run, so it is now the next step to look at.

The floorplan check failed on the gap that `ef15585` opened between the two coefficient libraries (`FAIL u_datapath.u_coef_loader.g_library\[1\].u_library.u_macro is neither flush with the core edge nor abutted to a macro that is`).
The macros are fixed at the floorplan, so a timed placement fails the same way, and the floorplan or the check's abutment rule must change before CI passes again.
The lock check had nothing to compare in the clone, which had no `../shared/lock` beside it, and reported N/A rather than a pass.

`make signoff` builds the GDS and then runs `signoff run signoff/dessiatine.toml --record`, the insertion and skew report, the SLVT and utilisation report and the netlist simulations, and fails if any of them fails.
In this session's runs its stages took about three hours on this machine: 25 minutes of global placement, 11 for the trees, 45 for global route, 54 for detailed route, 28 for the sign-off command and about 20 for the netlist simulations.
`.ci/run` installs what CI needs and calls it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural SRAM models for simulation |
| `tb/` | top-level testbench |
| `model/` | Python reference model and its tests |
| `tests/cases/` | vector cases with their generator |
| `constraints/` | SDC for `mode_a`, `mode_b` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and report scripts, driven by the `Makefile` |
| `tests/netlist/` | scan shift, clock-switch and four-state simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | plan, interface specification and review table |

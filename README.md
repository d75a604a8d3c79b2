# Dessiatine-DPD

Dessiatine-DPD is a Chireix outphasing separator with a two-branch memory-polynomial predistorter, for the transmit path of a 4T4R radio unit.
It takes one 16-bit complex sample per core cycle, splits it through an interpolated outphasing table into two constant-envelope branches, predistorts each branch with orders 1 and 3 over TAPS memory taps, and drives both branches out in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the control processor the normal equations for its coefficient updates, and an AXI4-Lite slave holds tables, coefficients, results and mode control.
The block is built on ASAP7 at 1,228.8 MHz (mode A) and 983.04 MHz (mode B) with 20 SRAM macros, at TAPS = 2.

The design is **not signed off**.
The closure run rebuilt it from synthesis on the flow of `3e34754` (ECO stages included), and `make signoff` ran on that GDS in all three modes (`mode_a`, `mode_b`, `shift`) at SS, TT and FF, recorded in `runs/signoff.csv` and `runs/signoff.rst`.
Setup and hold in both functional modes, shift setup, the IR drop, routing, DRC, LVS, equivalence, gate-level simulation, crossings and power pass; the rtl check passes as well (25 checks passed, SIGNOFF OPEN).
`signoff run signoff/dessiatine.toml --release` on the same GDS, at `811ec83`, gave SIGNOFF FAIL (26 passed; slack, clocks, electrical and rebuilt failed, because the release bars allow no open item), so no release 1.0 is named yet.
Shift hold, one branch of the `scan_en` tree and one `fb_clock` leaf are open (`signoff/pending`, `runs/closure.rst`).

The RTL is frozen at commit `657a022` with TAPS = 2, and the outline with it: core 246.672 x 164.430 um (40,560 um^2), die 250.992 x 168.750 um (42,355 um^2), from 53% starting utilisation at 3:2 (`doc/plan.rst`, "RTL freeze").

<img src="runs/routed.png" width="640" alt="routed layout with fill">

Routed layout with fill (`make gds`, flow of `3e34754`): the capture macros in one north row of four facing pairs, the results and coefficient macros at the north-west end, the feedback macros in facing pairs at the two south corners, and the datapath filling the centre band.

## Targets and measured figures

Figures are on the frozen RTL, from the `make signoff` run on the GDS of flow `3e34754` (`runs/signoff.rst`, `runs/signoff.csv`) unless another run is named, with the sign-off command's extraction, 5% OCV and 3% setup uncertainty.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| One sample per core cycle in both modes | 1.000 samples per cycle, modes A and B | sign-off bench (`workload_a`, `workload_b`) | met |
| Latency at most 20 core cycles, both branches in the same cycle | 17 cycles | same | met |
| Setup at SS, mode A (813.8 ps) and mode B (1,017.25 ps) | +3.5 ps and +200.9 ps | sign-off slack | met |
| Hold at SS, TT and FF in modes A and B | +28.2, +14.5 and +5.2 ps in both | same | met |
| Shift mode at 10 ns | setup +625.3 ps; hold -192.2 ps at SS, -160.8 TT, -142.9 FF at `scan_in` and AXI inputs | same | open |
| Slew, capacitance and fanout limits | 57 to 76 scan-enable pins at up to 451 ps (SS) and 487 ps (FF) against 320 ps | sign-off electrical | open |
| Clock-pin slew at most 60 ps | 69.7 ps at TT on 5 of 8,085 pins | sign-off clocks | open |
| Insertion delay: core 350 ps, aclk 420 ps, fb_clk 350 ps, both modes | mode A: core 322, aclk 329, fb_clk 274 ps; mode B: core 331, aclk 338, fb_clk 274 ps | `make clock-report`, SS, sign-off extraction | met |
| Skew within 80 ps per domain | core 60, aclk 3, fb_clk 45 ps in both modes | same | met |
| SLVT at most 28% of cells | 2.6% (2,399 of 92,018 cells) | `make cell-report` | met |
| Static IR drop within 3% per rail | VDD 1.58%, VSS 1.64% | sign-off ir | met |
| Power on the sustained mode A workload | 126.8 mW, an estimate, since the SRAM views are typical-only | sign-off power | reported |
| DRC and LVS clean, no router marker | no DRC violation, no open or short, no router marker | sign-off drc, lvs, routing | met |
| RTL and netlist agree | equivalence (final against synthesis) and the rtl comparison pass; 5 of 25,743 compare points rest on 20,000 random cycles | sign-off equiv, rtl | met |
| Clock-switch netlist simulation: no core_clk pulse under 407 ps from reset release, output correct from the 64th new-clock cycle | zero-delay 16 of 16 offsets, shortest pulse 407 ps; SDF at SS 6 of 16 offsets, the other 10 lose ten core-clock leaf nets of one branch to X from 60 ns | `make netlist-sims` in `make signoff` | open |
| Scan shift through every chain | 8 chains of 997 to 998 registers, 0 wrong bits | same | met |
| No control output unknown after reset (four-state) | passes on the RTL; on this layout's netlist the run follows the SDF corners and had not ended when this table was written | same | not yet run on this layout |
| Line and branch coverage at least 90% | lines 98.8%, branches 97.6% | sign-off coverage | met |
| About 50,000 cells, 20 macros | 92,018 placed cells (87,232 synthesised), 20 macros | sign-off placement, size | over, listed |
| Outline 3:2, 53% starting utilisation, die 42,350 to 42,360 um^2 | die 42,354.9 um^2, 56.5% at the end | sign-off goals | met, frozen |
| Signals on M1 to M7 | no signal wire above M7 | sign-off routing | met |

The SRAM views are typical-only, so every timing and power figure that includes an SRAM is an estimate.
The cell count is over the planned 50,000 because each 16 x 16 product maps to about 1,600 cells against the 900 the plan assumed; TAPS = 3 would give about 98,000 at synthesis, so TAPS stays at 2 and nothing was padded or cut.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* The bit-exact reference model (`model/`) and the generated vector cases (`tests/cases/`).
* The full RTL at TAPS = 2 (`rtl/`), frozen, with behavioural models of the five macro types (`models/`).
* The self-checking testbench (`tb/`), passing on the RTL and on the synthesised and final netlists from random starts, coverage above 90%, and the mutation check.
* Three SDCs (`constraints/`), with every clock crossing given a scheme in the sign-off configuration.
* The flow (`flow/`, driven by the `Makefile`) from synthesis to GDS, with ECO stages in the chain, and the hand-off views (`make handoff`).
* The project's own checks (`tests/netlist/`, `make clock-report`, `make cell-report`, `make handoff-compare`), each seen to fail on a faulty input.

Open, in `signoff/pending` with figures and causes (`runs/closure.rst`):

* Shift hold at `scan_in` and the AXI inputs (-192.2 ps at SS).
  OpenSTA passes no rising edge through the scan leg's clock gate while `test_mode` holds its enable at 1, so the flow's shift repair saw almost no registers; `flow/lib/shift_view.tcl` releases that constant, and the hold sessions of `1ce52e8` source it, which no run to GDS has used yet.
* One branch of the `scan_en` tree over the slew limit (up to 451 ps against 320 ps).
* One `fb_clock` leaf over the TT clock-pin slew limit (69.7 ps against 60 ps).
* The rebuilt check reads INF against INF in the two shift Liberty views, which `make handoff-compare` finds byte-identical; the INF is the rise delay that OpenSTA cannot compute through that same clock gate.
* The SDF clock-switch simulation at SS on this layout: 10 of 16 offsets lose ten core-clock leaf nets of one branch to X from 60 ns, while the zero-delay run passes 16 of 16; the cause is not analysed yet.
* The compensated-table finding SR-1, kept as a strict expected failure in the model tests; its design for the next release and its review are in `doc/plan.rst` and `doc/design_review.rst`.
* The cell count, 76% over the planned 50,000.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/` from the final database: the database, DEF and GDS, the netlist with and without supply pins, SPEF at SS, TT and FF, one standalone SDC for each of `mode_a`, `mode_b` and `shift`, the LEF abstract, Liberty views for each mode at SS, TT and FF, and the pin order.
`make handoff-update` copies the LEF, the pin order and the Liberty views into `handoff/`, where they are committed, and the sign-off run checks that the committed views equal the built ones.
The integration notes (`doc/integration.rst`) give the outline, pins, supplies, clocks, port timing and sequences for placing the block.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
It also uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model tests and checks the generated cases, then `signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage`, the flow through placement in `build/ci` with the floorplan and scan target check, and `signoff run --early` on the global placement.
The function checks run beside the flow with 4 threads each (`CI_THREADS`), and `make ci` lets both sides finish and fails if either failed.
CI places without the timing-driven weighting (`PLACE_TIMING_DRIVEN=0`).
In a timed run of 1,481 s about 22 minutes went to the two timing-driven iterations, which repair all 88,530 nets virtually, rebuffer 83,253 pins and keep no cell (`Total timing-driven delta area: 0.00`).
The CI checks judge the outline, macros, pins, taps, scan chains and constraints, the early ones with ideal clocks and no parasitics, so they see the same kind of database either way.

| Clean clone | Checks | Global placement | Wall time | Result |
| --- | --- | --- | --- | --- |
| `e182aa7` | in series | timed | 48 min | passed |
| `dd9be7d` | side by side | untimed | 14.8 min (890 s) | passed |

Both clones ran `.ci/run` with an empty HOME on this 15-core machine while flow runs shared it.
The lock check reports N/A in a clone that has no locked limits beside it.

`make signoff` builds the GDS, extracts it with the sign-off command, builds the hand-off views, and then runs `signoff run signoff/dessiatine.toml --record` beside the netlist simulations, followed by the insertion and skew report for both modes and the SLVT and utilisation report; it fails if any of them fails.
The closure run's stages took 3 h 12 min on 10 to 12 threads, and its `make signoff` ran its sign-off command for over an hour beside the netlist simulations, most of it in the rtl check.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural SRAM models for simulation |
| `tb/` | top-level testbench |
| `model/` | Python reference model and its tests |
| `tests/cases/` | vector cases with their generator |
| `constraints/` | SDC for `mode_a`, `mode_b` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, report and hand-off scripts, driven by the `Makefile` |
| `handoff/` | generated LEF abstract, pin order and Liberty views |
| `tests/netlist/` | scan shift, clock-switch and four-state simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | plan, interface specification, integration notes and review table |

# Dessiatine-DPD

Dessiatine-DPD is a Chireix outphasing separator with a two-branch memory-polynomial predistorter, for the transmit path of a 4T4R radio unit.
It takes one 16-bit complex sample per core cycle, splits it through an interpolated outphasing table into two constant-envelope branches, predistorts each branch with orders 1 and 3 over TAPS memory taps, and drives both branches out in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the control processor the normal equations for its coefficient updates, and an AXI4-Lite slave holds tables, coefficients, results and mode control.
The block is built on ASAP7 at 1,228.8 MHz (mode A) and 983.04 MHz (mode B) with 20 SRAM macros, at TAPS = 2.

The design is **not signed off**.
It has been synthesised, floorplanned, placed and given a trial clock tree; routing, the designed clock trunk and the full sign-off run are the next work.

<img src="runs/placed.png" width="640" alt="placed layout">

Placed layout: capture macros in two facing rows in the north-east, results and coefficient macros at the north-west end, feedback macros in the south row, the datapath filling the centre band.

## Targets and measured figures

Every figure below was made on the RTL of commit `d0b1e8f`, which later commits leave unchanged.
"Placed" figures come from `make place` with ideal clocks at SS, with 5% OCV and 3% setup uncertainty in.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| One sample per core cycle in both modes | 1.000 samples per cycle, modes A and B | `signoff run --only bench` (runs `workload_a`, `workload_b`) | met |
| Latency at most 20 core cycles, both branches in the same cycle | 17 cycles | same | met |
| Setup at SS in mode A, 813.8 ps | placed WNS -3.3 ps, TNS -35 ps | `runs/place.rst` | open (routing not done) |
| Setup at SS in mode B, 1,017.25 ps | placed WNS +194 ps | `runs/place.rst` | open (routing not done) |
| Setup in shift | not timed by the flow | | open |
| Hold at SS and FF | placed +21.8 ps with ideal clocks; -412 ps after the unrepaired trial tree | `runs/cts_trial.rst` | open |
| Insertion delay: core 350 ps, aclk 420 ps, fb_clk 350 ps | trial tree 849, 697 and 719 ps | `runs/cts_trial.rst` | open |
| Skew within 80 ps per domain | trial tree 501 ps (core), 525 ps (fb_clk) | `runs/cts_trial.rst` | open |
| SLVT at most 28% of cells | 0.4% placed | `runs/place.rst` | met at placement |
| Static IR drop within 3% per rail | not analysed (the plan holds a hand estimate) | | open |
| Clock-switch netlist simulation: no core_clk pulse under 407 ps, output correct within 64 new-clock cycles | zero-delay RTL unit run only | | open |
| About 50,000 cells, 20 macros | 88,213 cells placed (78,136 at first synthesis), 20 macros | `runs/synth.rst` | over, listed |
| Outline 3:2, 53% starting utilisation | core 246.7 x 164.4 um, 55.3% placed | `runs/floorplan.rst` | met |
| Signals on M1 to M7 | flow and floorplan check hold M7 as the top layer | `flow/check_floorplan.tcl` | met at placement |

The SRAM views are typical-only, so every timing figure that includes an SRAM path is an estimate.
The cell count is 56% over the planned 50,000 because each 16 x 16 product maps to about 1,600 cells against the 900 the plan assumed; TAPS = 3 would give 97,867, so TAPS stays at 2 and nothing was padded or cut.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`).
* The bit-exact reference model (`model/`) and the generated vector cases (`tests/cases/`).
* The full RTL at TAPS = 2 (`rtl/`), with behavioural models of the five macro types (`models/`).
* The self-checking testbench (`tb/`), eleven runs, all passing, and the mutation check (30 of 30 and 19 of 20 caught).
* Three SDCs (`constraints/`), which pass the early check on the placed database in every mode and corner.
* Synthesis, floorplan, power grid, scan swap and stitch, and placement (`flow/`), with the floorplan and scan target check.

Open items stand in `signoff/pending` with their figures.
The main ones are the clock trees (the trial tree misses every insertion and skew cap), routing and the full sign-off run, the netlist clock-switch, scan shift and four-state simulations, and the compensated-table finding SR-1 of the review table, which is kept as a strict expected failure in the model tests.
One surviving mutant (a case match in the correlation engine's setup state) changes a register that is rewritten before its first use, which no port can show.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
It also uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model tests and checks the generated cases, then `signoff run signoff/dessiatine.toml --only lock,design,bench,mutants`, the flow through global placement with the floorplan and scan target check, and `signoff run --early` on the placed database.
A clean clone took 31 minutes on this 15-core machine, most of it in timing-driven global placement.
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
| `flow/` | synthesis, floorplan, power grid, scan, placement and clock scripts, driven by the `Makefile` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | plan, interface specification and review table |

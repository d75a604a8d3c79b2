# Dessiatine-DPD

Dessiatine-DPD is a Chireix outphasing separator with a two-branch memory-polynomial predistorter, for the transmit path of a 4T4R radio unit.
It takes one 16-bit complex sample per core cycle, splits it through an interpolated outphasing table into two constant-envelope branches, predistorts each branch with orders 1 and 3 over TAPS memory taps, and drives both branches out in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the control processor the normal equations for its coefficient updates, and an AXI4-Lite slave holds tables, coefficients, results and mode control.
The block is built on ASAP7 at 1,228.8 MHz (mode A) and 983.04 MHz (mode B) with 20 SRAM macros, at TAPS = 2.

The repository holds two levels, built side by side from their own files:

| Level | Release | What differs | State |
| --- | --- | --- | --- |
| `dessiatine` | 1.0, commit `bc9ff98` | the block as specified, 20 macros, in-phase part fixed at s/2 | signed off (SIGNOFF PASS); finding SR-1 open |
| `dessiatine_comp` | 1.1, commit `1ff3241` for its layout and views | compensated outphasing table: in-phase table, power record, 22 macros, 18 cycles, own outline | signed off (SIGNOFF PASS, `make signoff` from a clean clone of `1ff3241`; `--release` run SIGNOFF PASS, 30 passed, at `77a38f7`, records only after `1ff3241`); SR-1 closed |

`make TARGET` builds release 1.0, and `make TARGET BLOCK=dessiatine_comp` builds the derivative in `build/comp/`.

## Status of release 1.0

Release 1.0 is commit `bc9ff98`, whose figures come from the `make signoff` run at commit `2eceb4e` on the layout of flow `8a31518` (`runs/signoff.rst`, `runs/restart.rst`).
Later commits change release 1.0 only in its records (README, run records, integration notes) and in the Makefile's `THREADS` default, which is now 12, the count that built its layout. The Makefile also gained variables that select the derivative's own ECO scripts and its last setup stage; for release 1.0 they expand to its old stage inputs, and `make flow-current` shows all 17 of its stages current. They add the derivative `dessiatine_comp` beside it in files of its own, with no change to any input of release 1.0.
The design is **signed off**: the sign-off command gave SIGNOFF PASS with 29 checks passed in all three modes (`mode_a`, `mode_b`, `shift`) at SS, TT and FF, recorded in `runs/signoff.csv`.
The project's own reports of that run pass (clock insertion and skew in both modes, cells and SLVT, hand-off views equal to the committed ones, scan shift, and the clock-switch runs with zero delay and with SDF at SS, TT and FF) except the four-state reset run on the netlist, which failed on a race in its check, corrected in `05badb0`.
A confirming `make signoff` at `bc9ff98` on the same GDS exited with 0: SIGNOFF PASS with 29 checks passed, the same recorded figures, and every own report passing, the four-state netlist run included (`runs/signoff.rst`).
`make signoff THREADS=12` from a fresh clone of `bc9ff98` with an empty build folder rebuilt the layout in 3 h 38 min (every database from detailed routing on, and the final DEF and netlist, byte-identical to flow `8a31518`), gave SIGNOFF PASS with 28 checks passed (lock not applicable there, since the clone had no locked limits beside it) and passed every own report; the target took 18,341 s (`runs/signoff.rst`).
`signoff run signoff/dessiatine.toml --release` on the same GDS at `2eceb4e` gave SIGNOFF PASS with 30 checks passed (`runs/signoff.rst`).

The RTL is frozen at commit `657a022` with TAPS = 2, and the outline with it: die 250.992 x 168.750 um (42,355 um^2), core 246.672 x 164.430 um.

<img src="runs/routed.png" width="640" alt="routed layout with fill">

Routed layout with fill (`make gds`, flow of `8a31518`): the capture macros in one north row of four facing pairs, the results and coefficient macros at the north-west end, the feedback macros in facing pairs at the two south corners, and the datapath filling the centre band.

## Derivative `dessiatine_comp` (release 1.1)

The derivative forms both branches from two interpolated tables, x1,2 = s (a(p) +/- j g(p)), so that a Chireix-compensated table keeps the branch envelope at r0, and records the predistorter's own p16 beside each captured sample for the correlation engine.
Its plan and interface specification is `doc/dessiatine_comp.rst`, and its answers to the design review (CR-1 to CR-6, DV-01 to DV-03) are in `doc/design_review.rst`.
Its RTL is frozen at commit `a0d8362` (RTL unchanged since `115f4c4`), and its outline with it: core 257.202 x 171.450 um, die 261.522 x 175.770 um (45,967.7 um^2), from 53% starting utilisation at 3:2 on its first synthesis of 89,773 cells.

| Item | Figure | Run | State |
| --- | --- | --- | --- |
| Function checks: design, bench (12 runs), coverage, mutants | design 14 of 14, bench 18 of 18, lines 98.9%, branches 98.1%, mutants 30 of 30 and 19 of 20 in control | `signoff run signoff/dessiatine_comp.toml --only design,bench,coverage,mutants` at `bedf808` (`tb/comp/README.rst`) | met |
| Branch envelope under a compensated table at most 0.6% of r0 (`envelope_error_pct`) | 0.278% (address 3), 0.252% elsewhere, angle within 0.120 degrees | same, `workload_a` and `workload_b` | met, SR-1 closed in the derivative |
| One sample per core cycle, latency at most 20 cycles | 1.000 samples per cycle, 18 cycles | same | met |
| Model tests by level | the compensated-angle test passes for the derivative and stays a strict expected failure for release 1.0; `test_release_table_near_full_scale`, `test_quantisation_share` pass | `python3 -m pytest -q model` | met |
| Floorplan: 22 macros, no pin over a macro but `dclk_a` and `dclk_b` | check passes on the placed database, and fails with a pin moved over a macro | `make check-floorplan BLOCK=dessiatine_comp` (`runs/comp_floorplan.rst`) | met |
| Placed timing at SS in `mode_a`, within 5% of the period | -3.2 ps (mode B +194.2 ps) | `make place BLOCK=dessiatine_comp` (`runs/comp_floorplan.rst`) | met |
| Trial tree, core insertion within 350 ps | 336.5 ps in mode A, 338.3 ps in mode B, placement parasitics | `make cts-trial clock-report BLOCK=dessiatine_comp` (`runs/comp_floorplan.rst`) | met on the trial |

The layout was routed to the GDS (`make gds BLOCK=dessiatine_comp THREADS=12`, `runs/comp_hold.rst`, `runs/comp_closure.rst`).
Two changes to the derivative's ECO stages carried it past the connectivity break under the north pins (0.166 um pitch) that had stopped its first run: port nets are kept out of the hold repair, and the two `shift` hold stages route every net again with the global guides kept, as the main detailed route does. Every route ended with 0 violations.

The first sign-off run (`make signoff BLOCK=dessiatine_comp` from a clean clone of `847ad41`) failed one item, `mode_a` setup at SS (-8.7 ps) at the power record's gather register behind four hold buffers that the `shift` FF stage had put on the core reset synchroniser, and a last `mode_a` setup stage repaired it by swapping two cells' threshold voltage.

**The derivative is signed off.** `make signoff BLOCK=dessiatine_comp THREADS=12` from a clean clone of `1ff3241`, beside the locked limits and with the build folder of the flow, exited with 0 after 4,472 s: SIGNOFF PASS with 29 checks passed in `mode_a`, `mode_b` and `shift` at SS, TT and FF (lock and the `rebuilt` check of the committed hand-off views included), `--record` wrote its 16 figures to `runs/signoff.csv`, and every own report passed (`runs/comp_closure.rst`).
Figures below are from that run on the layout of flow `1ff3241`; every figure that includes an SRAM rests on typical-only views and is an estimate.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Setup at SS, mode A (813.8 ps) and mode B (1,017.25 ps) | +6.5 ps and +200.2 ps | sign-off slack | met |
| Hold at SS, TT and FF in modes A and B | +23.0, +14.0 and +1.3 ps | same | met |
| Shift mode at 10 ns | setup +646.7 ps; hold +25.6 ps at SS, +10.0 TT, +0.006 FF | same | met, with almost no hold margin at FF |
| Slew, capacitance and fanout limits | no pin over; worst slew 287.2 ps at SS against 320 | sign-off electrical | met |
| Clock-pin slew at most 60 ps at TT | 47.8 ps | sign-off clocks | met |
| Insertion: core 350 ps, aclk 420 ps, fb_clk 350 ps, both modes | mode A: core 336.7, aclk 374.2, fb_clk 284.0 ps; mode B: core 337.7, aclk 375.2, fb_clk 284.0 ps | `make clock-report`, SS, sign-off extraction | met |
| Skew within 80 ps per domain | core 59.2, aclk 3.6, fb_clk 64.2 ps in both modes | same | met |
| SLVT at most 28% of cells | 1.8% (1,763 of 96,900 cells) | `make cell-report` | met |
| Static IR drop within 3% per rail | VDD 2.11% (in-phase table), VSS 2.23% (quadrature table), an estimate | sign-off ir | met |
| Power on the sustained mode A workload | 135.1 mW, an estimate | sign-off power | reported |
| DRC and LVS clean, no router marker, signals on M1 to M7 | clean; 0 markers; no net above M7 | sign-off drc, lvs, routing | met |
| RTL and netlist agree | equivalence and the rtl comparison pass | sign-off equiv, rtl | met |
| Clock switch: no `core_clk` pulse shorter than the steady pulses, outputs correct from the 64th new-clock cycle | zero delay 16 of 16; SDF 16 of 16 at SS, TT and FF; steady and switching pulses: SS high 406 / low 407 ps, TT 409 / 404, FF 408 / 405, none shorter | `make netlist-sims` in that `make signoff` | met |
| Scan shift through every chain | 8 chains of 1,051 to 1,052 registers (8,411), 0 wrong bits | same | met |
| No control output unknown after reset (four-state) | RTL and netlist pass; netlist outputs known from 13.431 ns | same | met |
| Hand-off views rebuilt equal to the committed ones | 11 of 11 | sign-off rebuilt, `make handoff-compare` | met |
| About 50,000 cells, 22 macros | 96,900 placed (89,751 synthesised), 22 macros | sign-off size, placement | over, listed as for release 1.0 |
| Outline as frozen | die 261.522 x 175.770 um, 56.7% utilisation at the end | sign-off goals | met |

`signoff run signoff/dessiatine_comp.toml --release` ran once on the same GDS, from the checkout at `77a38f7` (records only after `1ff3241`), and gave SIGNOFF PASS with 30 checks passed in 3,478 s, the record check among them: its figures equal the `dessiatine_comp` rows of `runs/signoff.csv` (`runs/comp_closure.rst`, release run).
At the same commit release 1.0 shows all 17 flow stages current (`make flow-current`), and `signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage` passed all 5 checks.
Nothing is open for the derivative; hold at FF passes with little margin (+1.3 ps in the functional modes, +0.006 ps in `shift`).
The integration notes (`doc/integration.rst`, section on the derivative) give its IR margin for the chip grid (0.89% on VDD, 0.77% on VSS), the clock arrival at its port registers and its insertion.

## Targets and measured figures (release 1.0)

Figures are on the frozen RTL and the layout of flow `8a31518`, from its `make signoff` run at `2eceb4e` (`runs/signoff.rst`, `runs/signoff.csv`) unless another run is named, with the sign-off command's extraction, 5% OCV and 3% setup uncertainty.
The SRAM views are typical-only, so every timing and power figure that includes an SRAM is an estimate.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| One sample per core cycle in both modes | 1.000 samples per cycle, modes A and B | sign-off bench (`workload_a`, `workload_b`) | met |
| Latency at most 20 core cycles, both branches in the same cycle | 17 cycles | same | met |
| Setup at SS, mode A (813.8 ps) and mode B (1,017.25 ps) | +3.4 ps and +183.5 ps | sign-off slack | met |
| Hold at SS, TT and FF in modes A and B | +27.8, +13.8 and +5.3 ps in both | same | met |
| Shift mode at 10 ns | setup +638.9 ps; hold +10.7 ps at SS, +5.5 TT, +0.7 FF | same | met |
| Slew, capacitance and fanout limits | no pin over; worst slew 286.5 ps at SS against 320 ps | sign-off electrical | met |
| Clock-pin slew at most 60 ps at TT | 50.5 ps, no pin over | sign-off clocks | met |
| Insertion delay: core 350 ps, aclk 420 ps, fb_clk 350 ps, both modes | mode A: core 339, aclk 346, fb_clk 280 ps; mode B: core 343, aclk 350, fb_clk 280 ps | `make clock-report`, SS, sign-off extraction | met |
| Skew within 80 ps per domain | core 61.5, aclk 4.3, fb_clk 52.1 ps in both modes | same | met |
| SLVT at most 28% of cells | 2.5% (2,322 of 94,146 cells) | `make cell-report` | met |
| Static IR drop within 3% per rail | VDD 1.58%, VSS 1.64% | sign-off ir | met |
| Power on the sustained mode A workload | 126.8 mW, an estimate | sign-off power | reported |
| DRC and LVS clean, no router marker | no DRC violation, no open or short, no router marker | sign-off drc, lvs, routing | met |
| RTL and netlist agree | equivalence (final against synthesis) and the rtl comparison pass; 5 of 8,096 register next states rest on random cycles | sign-off equiv, rtl | met |
| Clock-switch netlist simulation: no core_clk pulse under 407 ps from reset release (with delays, none under the steady pulses of the same run), output correct from the 64th new-clock cycle | zero-delay: 16 of 16 offsets, shortest pulse 407 ps. SDF at SS, TT and FF: 16 of 16 each. With delays the steady low pulses of mode A `core_clk` are 406 ps at SS and 404 ps at TT and FF (1,622 pulses under 407 ps at offset 0 at SS), so, as the plan's measurement rule says, the switching pulses are judged against the steady pulses of the same run, and none is shorter (shortest switching low pulse 406, 404 and 404 ps) | `make netlist-sims` in `make signoff` at `bc9ff98` | met |
| Scan shift through every chain | 8 chains of 997 to 998 registers, 0 wrong bits | same | met |
| No control output unknown after reset (four-state) | RTL and netlist pass; netlist control outputs known from 13.431 ns (sixth `core_clk` rise) | `make signoff` at `bc9ff98` | met |
| Line and branch coverage at least 90% | lines 98.8%, branches 97.6% | sign-off coverage | met |
| About 50,000 cells, 20 macros | 94,146 placed cells (87,232 synthesised), 20 macros | sign-off placement, size | over, listed |
| Outline 3:2, 53% starting utilisation, die 42,350 to 42,360 um^2 | die 42,354.9 um^2, 56.9% at the end | sign-off goals | met, frozen |
| Signals on M1 to M7 | no signal wire above M7 | sign-off routing | met |

The cell count is over the planned 50,000 because each 16 x 16 product maps to about 1,600 cells against the 900 the plan assumed; TAPS = 3 would give about 98,000 at synthesis, so TAPS stays at 2 and nothing was padded or cut.

## Closed and open

The run records (`runs/closure.rst`, `runs/restart.rst`) give each class's figures before and after, with its cause and fix.
Open:

* The compensated-table finding SR-1 in release 1.0: the branch form fixes the in-phase part at s/2, so a compensated table cannot keep a constant envelope.
  It is kept as a strict expected failure in the model tests for release 1.0. The derivative `dessiatine_comp` closes it and is signed off (above).
* The cell count, about 80% over the planned 50,000.


## Building

| Command | Result |
| --- | --- |
| `make gds` | the flow from synthesis to the routed GDS in `build/flow/final`, each stage redone only when its inputs' content changes; it runs with 12 threads (`THREADS`, default 12), the count that built the signed-off layout, and another count can give other databases |
| `make signoff` | the sign-off command on that GDS with `--record`, beside the netlist simulations, then the clock, cell and hand-off reports |
| `make handoff` | the hand-off views in `build/handoff` (database, DEF, GDS, netlists, SPEF per corner, one SDC per mode, LEF, Liberty per mode and corner, pin order) and their slack comparison |
| `make handoff-update` | copies the LEF, pin order and Liberty views into `handoff/`, where they are committed |

The integration notes (`doc/integration.rst`) give the outline, pins, supplies, clocks, port timing and sequences for placing the block.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
It also uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs both levels side by side.
For release 1.0 it runs the model tests and checks the generated cases, then `signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage`, the flow through placement in `build/ci` with the floorplan and scan target check, and `signoff run --early` on the global placement.
For the derivative it checks its generated cases, runs `signoff run signoff/dessiatine_comp.toml --only lock,design,bench,mutants,coverage`, places it in `build/ci_comp` for its own floorplan check (22 macros, no pin over a macro), and runs `signoff run --early` on its global placement.
Each job has 2 threads (`CI_THREADS`), and CI places without the timing-driven weighting, whose two iterations keep no cell.

| Clean clone | Wall time | Result |
| --- | --- | --- |
| `e182aa7` | 48 min | passed |
| `dd9be7d` | 14.8 min (890 s) | passed |
| `448d048` | 13.9 min (833 s) | passed |
| `230dfe9` | 17.9 min (1,075 s) | passed |
| `76e858c` (both levels) | 24.8 min (1,487 s) | passed |
| `88e921d` (both levels, early check of each) | 25.3 min (1,516 s) | passed |
| `77a38f7` (both levels, early check of each) | 25.9 min (1,556 s) | passed |

Each clone ran `.ci/run` with an empty HOME on this 15-core machine while flow runs shared it; at `77a38f7` a release 1.0 bench check shared it.
Lock is not applicable in these clones, which stand where the command finds no locked limits; it passes in the working checkout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/comp/` holds the derivative's own units |
| `designs/` | the derivative's design file |
| `models/` | behavioural SRAM models for simulation |
| `tb/` | top-level testbench; `tb/comp/` the derivative's |
| `model/` | Python reference model and its tests |
| `tests/cases/`, `tests/cases_comp/` | vector cases of each level with their generators |
| `tests/netlist/` | scan shift, clock-switch and four-state simulations; `tests/netlist/comp/` the derivative's patches to them |
| `constraints/` | SDC for `mode_a`, `mode_b` and `shift` |
| `flow/` | synthesis to GDS, ECO, report and hand-off scripts, driven by the `Makefile`; `flow/dessiatine_comp/` the derivative's setup, floorplan, grid and trees |
| `handoff/` | generated LEF abstract, pin order and Liberty views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | plan, interface specification, integration notes and review table of release 1.0, and the derivative's plan and interface specification |

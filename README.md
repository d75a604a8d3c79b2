# Dessiatine-DPD

Dessiatine-DPD is a Chireix outphasing separator with a two-branch memory-polynomial predistorter, for the transmit path of a 4T4R radio unit.
It takes one 16-bit complex sample per core cycle, splits it through an interpolated outphasing table into two constant-envelope branches, predistorts each branch with orders 1 and 3 over TAPS memory taps, and drives both branches out in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the control processor the normal equations for its coefficient updates, and an AXI4-Lite slave holds tables, coefficients, results and mode control.
The block is built on ASAP7 at 1,228.8 MHz (mode A) and 983.04 MHz (mode B) with 20 SRAM macros, at TAPS = 2.

<img src="runs/routed.png" width="320" alt="routed layout of release 1.0 with fill">

Release 1.0 routed with fill (layout of `6e54348`, signed off again at `966c4cf`).

## Levels

| Level | Release | Content | State |
| --- | --- | --- | --- |
| `dessiatine` | 1.0, signed off at `bc9ff98` | the block as specified, in-phase part fixed at s/2 | RTL mended at `f27be88`; laid out again on the frozen outline with the guarded hold stage (`6e54348`), signed off again at `966c4cf` (`make signoff` and `--release`); finding SR-1 open |
| `dessiatine_comp` | 1.1, signed off at `079ab7f` | compensated outphasing table, power record, 22 macros, 18 cycles, own outline | RTL mended at `f27be88`; layout on the frozen outline signed off (`make signoff` and `--release`); SR-1 closed |
| `dessiatine_eco1` | 1.2, signed off at `1e59abe` | functional ECO on release 1.0's layout, a sticky clip bit per branch | RTL mended at `f27be88`; ECO applied again to release 1.0's layout of `6e54348`, signed off again at `e90893f` (`make signoff` and `--release`); SR-1 open |
| `dessiatine_dense` | 1.3, not released | release 1.2's function in a 3:2 outline 18% smaller (die 34,701 um^2) | outline frozen, layout not built; not signed off; SR-1 open |

Two faults sat in RTL that every level shares, and `f27be88` mends both (run record "Reset handshakes and feedback hand-back").
The AXI slave kept AWREADY, WREADY, ARREADY and a waiting RVALID high for up to three `aclk_out` edges after `rst_n` fell, and took transfers that the reset then dropped; `rst_n` now gates the five outputs.
A feedback hand-back whose `fb_clk` stopped high on the write leg's last pulse left the macro clock high, so the feedback words read back wrong; the force gate now closes at every hand-back.
Release 1.1 is laid out again from the mended RTL and signed off at `079ab7f`, and release 1.0, laid out again with the derivative's guarded hold stage, at `966c4cf`. Release 1.2's ECO is applied again to that layout and signed off again at `e90893f`.

`make TARGET` builds release 1.0 in `build/flow`, `make TARGET BLOCK=dessiatine_comp` builds the derivative in `build/comp/`, `make TARGET BLOCK=dessiatine_eco1` builds the ECO in `build/eco1/`, after bringing release 1.0's layout up to date, and `make TARGET BLOCK=dessiatine_dense` builds the area-recovery derivative in `build/dense/`.

## Release 1.0

Release 1.0 was signed off at `bc9ff98` on the layout of flow `8a31518`, before the RTL mend of `f27be88`.
It is signed off again on its layout of `6e54348` (mended RTL, frozen outline, guarded hold stage), with the views of `b1bd810`.
At `966c4cf`, side by side with `-j 7`, `make signoff THREADS=12 SIGNOFF_FLAGS="-j 7"` gave SIGNOFF PASS with 29 checks passed in 2,790 s, with the netlist simulations and own reports passing, and `signoff run signoff/dessiatine.toml --release` gave SIGNOFF PASS with 30 checks passed in 2,585 s (run record "Reset handshakes and feedback hand-back").
The RTL and the outline are frozen at `657a022`, the RTL mended at `f27be88`: die 250.992 x 168.750 um (42,355 um^2), core 246.672 x 164.430 um.
The floorplan stage of releases 1.0 and 1.1 and of the area-recovery derivative reads the level's frozen outline from `flow/LEVEL/outline.tcl`, and each level's floorplan check compares the die and core with it.
Release 1.0 repairs hold with the guarded stage `flow/lib/hold_guarded.tcl`, as release 1.1 does, routes every net again after it (`flow/lib/hold_route.tcl`), and ends its routed chain with a setup stage and one more shift FF hold stage.
Its earlier hold stage, `flow/lib/hold.tcl`, stays in the tree and is not built; it ran up to `ec59c2b` and in the layout signed off at `bc9ff98`.
SR-1 and the cell count are open.
Timing is on the sign-off extraction with 5% OCV and 3% setup uncertainty. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Measured | Run |
| --- | --- | --- |
| One sample per core cycle, latency at most 20 cycles | 1.000 samples per cycle, 17 cycles | `make signoff` at `966c4cf` |
| Setup at SS, mode A (813.8 ps), mode B (1,017.25 ps), shift (10 ns) | +1.7, +176.6 and +222.7 ps | same |
| Hold at SS, TT and FF | modes A and B +28.3, +13.8 and +5.1 ps, shift +22.3, +13.6 and +5.1 ps | same |
| Slew limits, clock-pin slew at most 60 ps at TT | worst slew 283.1 ps at SS against 320 ps, clock pins 49.4 ps | same |
| Insertion: core 350, aclk 420, fb_clk 350 ps; skew within 80 ps | mode A 300, 355 and 264 ps, mode B 305, 360 and 264 ps; skew 43.0, 5.4 and 51.0 ps | same |
| SLVT at most 28% of cells | 2.2% (2,078 of 94,032 cells) | same |
| Static IR drop within 3% per rail | VDD 1.58%, VSS 1.64% (estimates) | same |
| Power on the sustained mode A workload | 126.7 mW (estimate) | same |
| DRC, LVS, routing on M1 to M7 | clean, no router marker, nothing above M7 | same |
| RTL and netlist agree | pass, 5 of 25,731 compare points on random cycles | same |
| Clock switch: no `core_clk` pulse under 407 ps (with delays, under the steady pulses), outputs correct from the 64th new-clock cycle | zero delay 16 of 16 offsets; SDF 16 of 16 at SS, TT and FF, shortest switching low pulse 409, 407 and 407 ps | same |
| Scan shift, four-state reset | 8 chains of 997 to 998 registers, 0 wrong bits; outputs known from 11.803 ns | same |
| Line and branch coverage at least 90% | 98.8% and 97.6% | same |
| About 50,000 cells, 20 macros | over: 94,032 placed (87,373 synthesised) | same |
| Die 42,350 to 42,360 um^2 | 42,354.9 um^2, 56.9% utilisation | same |

## Release 1.1, `dessiatine_comp`

The derivative forms both branches from two interpolated tables, x1,2 = s (a(p) +/- j g(p)), so that a Chireix-compensated table keeps the branch envelope at r0.
It also records the predistorter's own p16 beside each captured sample.
It is specified in "Dessiatine-DPD compensated derivative" and answers the "Design review" (CR-1 to CR-6, DV-01 to DV-03).
The RTL and the outline (45,967.7 um^2) are frozen at `a0d8362`, and the RTL is unchanged since `115f4c4`.

Release 1.1 is signed off again on its layout of `f7e31c6` (mended RTL of `f27be88`, frozen outline), with the bench of `079ab7f`.
`make signoff BLOCK=dessiatine_comp THREADS=12 SIGNOFF_FLAGS="-j 7"` at `079ab7f` gave SIGNOFF PASS with 29 checks passed in 3,709 s, with the netlist simulations and own reports passing, and `signoff run --release` beside it at the same commit gave SIGNOFF PASS with 30 checks passed in 3,496 s (run record "Reset handshakes and feedback hand-back").
Its earlier sign-off at `1ff3241` is in the run record "Derivative closure: the shift hold stage under the north pins".
The integration notes give its IR margin for the chip grid (0.89% on VDD, 0.77% on VSS).

| Target | Measured | Run |
| --- | --- | --- |
| One sample per core cycle, latency at most 20 cycles | 1.000 samples per cycle, 18 cycles | `runs/comp_closure.rst` |
| Branch envelope at most 0.6% of r0 | 0.278% (address 3), 0.252% elsewhere, angle within 0.120 degrees | `tb/comp/README.rst` (`bedf808`) |
| Setup at SS, mode A, mode B, shift | +3.5, +200.9 and +325.5 ps | `make signoff` and `--release` at `079ab7f` |
| Hold at SS, TT and FF | modes A and B +25.2, +13.9 and +3.6 ps, shift +5.2, +4.1 and +3.6 ps | same |
| Slew limits, clock-pin slew | worst slew 286.2 ps at SS against 320, clock pins 46.9 ps | same |
| Insertion and skew | mode A 325.9, 350.9 and 278.7 ps, mode B 333.0, 357.9 and 278.7 ps; skew 54.6, 8.5 and 69.1 ps | same |
| SLVT at most 28% of cells | 2.1% (2,000 of 96,728 cells) | same |
| Static IR drop within 3% per rail | VDD 2.12%, VSS 2.23% (estimates) | same |
| Power on the sustained mode A workload | 135.1 mW (estimate) | same |
| DRC, LVS, routing, RTL against netlist, hand-off views | clean, 0 markers, equivalence and rtl pass, views 11 of 11 equal | same |
| Clock switch | zero delay 16 of 16; SDF 16 of 16 at SS, TT and FF, no switching pulse under the steady pulses of its run | same |
| Scan shift, four-state reset | 8 chains of 1,051 to 1,052 registers (8,413), 0 wrong bits; pass on RTL and netlist | same |
| Line and branch coverage at least 90% | 98.9% and 98.1% | `make signoff` at `079ab7f` |
| About 50,000 cells, 22 macros | over: 96,728 placed (89,655 synthesised) | `make signoff` at `079ab7f` |
| Outline as frozen | die 261.522 x 175.770 um, 56.6% utilisation | same |

## Release 1.2, `dessiatine_eco1`

The ECO gives software a sticky status bit per branch, `STATUS[9]` and `STATUS[10]`, set two core cycles after a valid output sample with a component at full scale reaches the ports, with `IRQ_EN[10:9]` and `ID[7:0]` = 0x02.
It is specified in "Dessiatine-DPD clip monitor ECO" and answers EC-01 to EC-04 of the "Design review".
Its RTL and bench are patches in `eco/`, applied to copies under `build/eco1/src`, and its layout is a scripted stage on release 1.0's last routed database before fill, followed by a shift hold stage on the new scan links and release 1.0's final step.

Release 1.2 was signed off at `1e59abe` on its ECO of release 1.0's layout of flow `8a31518`, before the RTL mend of `f27be88`.
The ECO is applied again, from the same patches on the mended RTL, to release 1.0's layout of `6e54348`, starting from its last routed database `8_8_eco_hold_last.odb`, with the views of `b103e43`.
At `e90893f`, side by side with `-j 7`, `make signoff BLOCK=dessiatine_eco1 THREADS=12 SIGNOFF_FLAGS="-j 7"` gave SIGNOFF PASS with 30 checks passed in 2,367 s, with the netlist simulations and own reports passing, and `signoff run signoff/dessiatine_eco1.toml --release` gave SIGNOFF PASS with 31 checks passed in 1,960 s (run record "Reset handshakes and feedback hand-back").
Finding SR-1 is open, as for release 1.0, because the ECO keeps release 1.0's separator.

| Target | Measured | Run |
| --- | --- | --- |
| Setup at SS, mode A, mode B, shift | +1.7, +176.6 and +223.0 ps | `make signoff` at `e90893f` |
| Hold at SS, TT and FF | modes A and B +28.4, +13.8 and +4.0 ps, shift +22.5, +13.7 and +4.0 ps | same |
| Frozen layout: no cell moved, removed or resized; at most 150 cells added and 1,300 nets rerouted | 0 moved, removed or resized; 117 added, 1,063 rerouted; ports, pins, pin order, outline and placement unchanged | same, and the release run |
| Clip bit two core cycles after the sample at the ports | the `clip` run checks 150 `STATUS` reads against the clip reference with 0 failures; every bench run passes | same |
| Insertion and skew | mode A core 300.5 ps (skew 43.3), aclk 355.1, fb_clk 263.5; mode B core 305.3 ps | same |
| Static IR drop within 3% per rail, power | VDD 1.58%, VSS 1.64%, 126.7 mW (estimates) | same |
| Scan shift, clock switch, four-state reset | 8 chains of 997 to 998 registers (7,983), 0 wrong bits; 16 of 16 with zero delay and with SDF at SS, TT and FF; pass | same |
| Line and branch coverage at least 90% | 98.8% and 97.6% | same |

## Release 1.3, `dessiatine_dense`

The area-recovery derivative builds release 1.2's function (release 1.0's RTL with the clip monitor, `ID[7:0]` = 0x02) in a 3:2 outline sized at 65% starting utilisation, as the next block for the chip.
It is specified in "Dessiatine-DPD area-recovery derivative" and answers DN-01 to DN-05 of the "Design review".
Its synthesis equals release 1.2's patched synthesis (checked against a committed digest), and its floorplan is new: the capture macros stand as two rows of two facing pairs in the north-east with a street between the rows, and rows stop 2.16 um from every macro pin edge.
Software sees release 1.2. The chip sees a new outline and new pin positions.
Finding SR-1 is open, as for release 1.2, because the level builds release 1.2's function.

The outline was frozen after a trial through the trees, the FF hold repair and global route (run record "Dense derivative trial").
A layout of the RTL before `f27be88` reached a detailed route with 0 violations (3,293 s), and its first routed setup stage read mode A setup at SS at -116.9 ps before its repair, changed 210 cells and then twice stopped its own detailed route with DRT-1231 on one scan-enable pin (`u_datapath.u_predistorter_2.g_tap[0].g_re[14]`, pin `SE`), which its retry, made for a pin on an untouched net, cannot clear.
The level's layout work is deferred behind the mended releases, and no layout of the mended RTL is built yet. Nothing is signed off: the routed repair stages, fill and GDS, the sign-off run, the own reports, the hand-off views, the integration notes and the clean-clone release run are still to come.

| Target | Measured | Run |
| --- | --- | --- |
| Die at most 35,400 um^2, core 3:2 (1.49 to 1.51) | die 227.070 x 152.820 um, 34,701 um^2 (42,355 um^2 for release 1.0, 18.1% less); core 222.750 x 148.500 um, 1.500 | floorplan stage at `725ead3` |
| Function as release 1.2 | synthesis equal to release 1.2's patched synthesis of `f27be88` (87,266 cells and 20 macros) | `make synth BLOCK=dessiatine_dense` at `f27be88` |
| Trial: no overflow, insertion within 350, 420 and 350 ps, skew within 80 ps, mode A SS within -41 ps | 0 overflow; 294.0, 328.9 and 269.8 ps, skew 34.8, 3.5 and 58.8 ps; -28.2 ps after the FF hold repair | `runs/dense_trial.rst`, trial 4 |
| CI with four levels within 20 minutes | 1,186 s on a clean clone of `ced015f` on 8 cores of a busy machine; the level's placement chain set the time | `runs/dense_ci.rst` |
| Sign-off in `mode_a`, `mode_b` and `shift` at SS, TT and FF | not run yet | |

## Open items

Every level:

* `STATUS[16]` (capture busy) falls one core cycle before `CAP_DONE` is set at the end of a capture, so a poll that stops at the busy bit can read `CAP_DONE` still clear. The bench reads `STATUS` once more; the RTL is unchanged.
* The end-of-record stop test in `fb_faults` reads 46 of the 1,024 feedback words for each stop edge (the first 16, both words at each macro boundary, the last 16), to keep the run well inside the bench's time limit.

Release 1.0:

* Finding SR-1: the branch form fixes the in-phase part at s/2, so a compensated table cannot keep a constant envelope. It stays a strict expected failure in the model tests, and the derivative closes it.
* The cell count is about 80% over the planned 50,000, because each 16 x 16 product maps to about 1,600 cells against the 900 the plan assumed. TAPS = 3 would give about 98,000 at synthesis, so TAPS stays at 2.
* `make switch-sim-fail` reported `EXPECTED FAILURE MISSING` with Verilator 5.046. This was corrected in `1adb274`, and run `switch-sims-1adb274` ("Clock-switch fault run on the final netlist") shows the expected failure at 8 of 16 offsets.
* The rate switch run of release 1.0's bench counts a rate change made during power-up as one of its five, so it fails when the switch comes up in mode B. Release 1.0's gate-level runs never came up so, and its bench is left as it is; the ECO's copy counts from the end of power-up, and so does release 1.1's since `079ab7f`, whose gate-level run of seed 2 on the rebuilt layout came up in mode B and counted 6 stops.

Release 1.3: the layout, sign-off, own reports, hand-off views, integration notes and the clean-clone release run are open, and finding SR-1 is open as for release 1.2. After the shift hold sessions the trial read mode A setup at SS at -99.7 ps at the AXI inputs and the capture bus enables, the same classes as release 1.0 at that stage (-103.3 ps), which its routed setup stages closed.

Release 1.2: finding SR-1 is open, as for release 1.0.

Release 1.1: hold at FF passes with little margin (+3.6 ps in every mode). The flow's databases from global route on repeat in layout but not in bytes, since the 12-thread pin access step numbers its access points in the order its threads end; making them repeat in bytes would change the global route stage of both releases, and was not done.

## Building and testing

| Command | Result |
| --- | --- |
| `make gds` | the flow to the GDS in `build/flow/final`, each stage redone when its inputs change, on 12 threads (`THREADS`) because another count gives other databases |
| `make signoff` | the sign-off command with `--record`, the netlist simulations and own reports |
| `make handoff`, `make handoff-update` | the hand-off views in `build/handoff`, and their copy into `handoff/` |
| `make eco1-src` | the ECO's patched RTL and bench copies in `build/eco1/src`; a bare `signoff run signoff/dessiatine_eco1.toml` reads these copies and does not remake them, so run this first after a patch changes |
| `make dense-src` | the area-recovery derivative's own patched copies in `build/dense/src`, made the same way; its synthesis, sign-off target and CI make them first |

CI runs `.ci/run`, whose test command is:

```
make ci
```

It runs the four levels side by side, and every level gets its model tests or case check and its function checks (`signoff run --only lock,design,bench,mutants,coverage`).
Releases 1.0 and 1.1 and the area-recovery derivative `dessiatine_dense` are placed without the timing-driven weighting, checked by their floorplan check and early-checked on the global placement, but only when the inputs of that placement differ from the committed digest of the signed-off ones in `flow/ci/`.
A level without a digest, as `dessiatine_dense` is until it is signed off, is always placed, and `make ci-digest BLOCK=LEVEL` writes the digest at sign-off.
Release 1.2 is never placed, and its early check reads the synthesised patched netlist, since CI cannot rebuild its routed start database.
For releases 1.0 to 1.2, CI also reads the report of the function checks and fails on any check that is open, unless the item is under a row that already stood at release 1.2 (`flow/ci/pending_release_1.2`).
Cores are split as the Makefile's CI section gives. Run times on clean clones are in the run records "Level support and CI" and "Four levels in CI".

## Tools

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The flow also uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts read from `$FLOW_HOME/platforms/asap7`.

## Folders

| Folder | Contents |
| --- | --- |
| `rtl/`, `tb/` | RTL and testbench, with the derivative's own parts in `comp/` |
| `model/` | Python reference model and its tests |
| `eco/`, `designs/` | release 1.2's patches, and the design files of releases 1.1 to 1.3 |
| `tests/` | vector cases of each level and the netlist simulations |
| `constraints/`, `flow/` | SDC of the three modes, and the flow scripts |
| `models/`, `handoff/` | SRAM models, and the committed LEF, pin order and Liberty views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/`, `doc/` | run table and records, and the plan, specifications and integration notes |

Clock-switch fault run on the final netlist
===========================================

Verilator 5.046 ends every run that calls ``$fatal`` with ``%Error: ... Verilog $stop``.
The switch runner searched each log for ``Error:`` to find SDF messages, so it reported every failed zero-delay run as an SDF problem and left out the run's FAIL lines.
``switch-sim`` still failed when it should, but ``switch-sim-fail`` missed its pattern (``pulse of .* ps on core_clk``) and reported ``EXPECTED FAILURE MISSING``.
Since ``1adb274`` the runner searches the Icarus images (``.vvp``) only for SDF messages, as the derivative's copy already did.
The derivative's patch of the runner is now empty, and its patched copy is byte-identical to the one built before the change.

We ran both targets on release 1.0's final netlist (``build/flow/final/dessiatine.v``) with ``NETLIST_DIR=build/records/netlist`` and ``NETLIST_JOBS=3``, on the working tree of ``ffc61a4`` with the runner of ``1adb274``.

.. code-block:: text

   SWITCH 16 of 16 offsets passed in 5 s
   FAULT interlock: 1 loads of u_clock_switch.other_open_b tied low
   FAIL 62.271 ns: low pulse of 15 ps on core_clk
   SWITCH FAIL offset 4, see build/records/netlist/fault/interlock/runs/offset_4.log
   SWITCH 8 of 16 offsets passed in 6 s
   EXPECTED FAILURE SEEN: FAIL 60.628 ns: low pulse of 392 ps on core_clk

.. list-table::
   :header-rows: 1

   * - Target
     - Runner of ``ffc61a4``
     - Runner of ``1adb274``
     - Time
   * - ``switch-sim``
     - not run
     - 16 of 16 offsets, shortest pulse 407 ps, 900 outputs per run and none wrong, ``core_clk`` stopped for 2.4 to 3.9 ns
     - 169 s
   * - ``switch-sim-fail``
     - ``EXPECTED FAILURE MISSING``, 8 offsets listed as SDF failures with no FAIL line
     - ``EXPECTED FAILURE SEEN``, 8 of 16 offsets fail (2, 4, 7, 9, 10, 11, 14, 15) with low pulses down to 15 ps
     - 162 s

The old runner was run by hand on the same interlock image, so both columns judge the same simulations.
To see that the SDF search still works, a small Icarus image that prints an ``SDF WARNING`` line before ``SWITCH PASS`` failed all 16 offsets with the new runner, and the same image without that line passed 16 of 16.
The timed targets (``switch-sdf-sim`` and its fault run) were not run again.

Sign-off run from a fresh clone
===============================

``make signoff THREADS=12`` ran in a fresh clone of ``bc9ff98`` with an empty build folder, so the flow rebuilt the layout from synthesis before the sign-off command ran.

* The flow took 13,100 s (3 h 38 min) on 12 threads from synthesis to the GDS, while the confirming run below shared the machine for its first hour.
* Every database from synthesis to the final one was compared by SHA-256 with the flow run of ``8a31518``.
  The synthesised netlist, the floorplan, grid, placed and tree databases, the detailed-route and ECO databases, and the final database, DEF and netlist are byte-identical.
  The global-route database and the five hold databases differ in bytes, although their logs are the same apart from run times, and the detailed route built from them is byte-identical; what differs inside them was not looked into.
  The GDS differs only in the time stamps of its library and structure records (14,474,939 records, none other differing).
* The target took 18,341 s in all and exited with 0.
  The sign-off command gave SIGNOFF PASS with 28 checks passed and frozen, antenna, levels, faults, record and lock not applicable.
  The lock check was not applicable because the clone stood where the command finds no locked limits to compare (its note: no locked folder, so nothing was compared); the working checkout, where it passes, holds the same ``signoff/dessiatine.limits.toml``.
  ``--record`` wrote the same 15 figures as the runs below (the clone's ``runs/signoff.csv`` was unchanged).
* Own reports: insertion and skew (``CLOCK INSERTION PASS`` in both modes), cells (94,146, SLVT 2.5%, utilisation 56.9%), hand-off views equal to the committed ones (11 files), scan shift (``SCAN PASS``), clock switch with zero delay and with SDF at SS, TT and FF (16 of 16 each), four-state reset on the RTL and on the netlist (outputs known from 13.431 ns, 6 rises); all passed.

So the committed files rebuild the signed-off layout, and ``make signoff`` from a clean checkout gives SIGNOFF PASS with every own report passing.
The GDS comparison was a one-off script outside the repository, seen to report 13,477,257 differing records against the GDS of flow ``3e34754``.

Confirming sign-off run on the restart layout
=============================================

``make signoff THREADS=12`` ran again at ``bc9ff98``, which holds the four-state check's fix (``05badb0``) and the status-file fix of the make target, on the same GDS of flow ``8a31518`` with the flow's build folder.
The flow's stage hashes were all current, and the extraction and hand-off views of the earlier run were newer than the GDS, so the target went straight to the sign-off command.
The target took 3,808 s and exited with 0.

* The sign-off command gave SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and record not applicable; the rtl check took 3,586 s.
  ``--record`` wrote the same 15 figures to ``runs/signoff.csv`` as the run at ``2eceb4e`` (the file is unchanged).
* Insertion and skew at SS: the same figures as below in both modes (``CLOCK INSERTION PASS`` twice).
* Cells: 94,146, SLVT 2,322 (2.5%), cell area 12,216 um^2, utilisation 56.9% (``CELLS PASS``).
* Hand-off views: ``HANDOFF VIEWS EQUAL (11 files)``.
* Scan shift: 8 chains, 1,190 bits compared on each, 0 wrong, 0 unknown (``SCAN PASS``).
* Clock switch: zero delay 16 of 16 offsets; SDF at SS, TT and FF 16 of 16 each.
  The sign-off extraction writes one SPEF for all three corners (the three files are byte-identical), so each SDF corner reads the same parasitics with its own Liberty.
  With delays the steady low pulses of mode A ``core_clk`` are 406 ps at SS and 404 ps at TT and FF (1,622 pulses under 407 ps at offset 0 at SS).
  The switching pulses are therefore judged against the steady pulses of the same run, as the plan's measurement rule says, and none is shorter (shortest switching low pulse 406, 404 and 404 ps).
* Four-state reset: the RTL run passes; the netlist run passes with control outputs known from 13.431 ns (6 ``core_clk`` rises).

Every part of the target passed.
The run used the working checkout with its build folder; the run from a fresh clone above rebuilt the layout.

Sign-off run on the restart layout
==================================

``make signoff`` ran at ``2eceb4e`` on the GDS of the restart from placement (flow ``8a31518``, ``runs/restart.rst``), in all three modes at SS, TT and FF, and wrote ``runs/signoff.csv`` with ``--record``.
The pending list held only the compensated-table item, after ``--only`` runs of slack, clocks and electrical on the same layout (``build/signoff/pre5`` and ``pre6``) had passed.
The sign-off command took about 68 minutes, 3,868 s of it in the rtl check, with the netlist simulations beside it.
Its verdict was SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 54 of 54
     - setup +3.4 ps (mode A SS), +183.5 ps (mode B SS), +638.9 ps (shift SS); hold +27.8/+13.8/+5.3 ps in modes A and B, +10.7/+5.5/+0.7 ps in shift (SS/TT/FF)
   * - clocks
     - pass, 27 of 27
     - clock-pin slew 50.5 ps at TT against 60 ps
   * - electrical
     - pass, 19 of 19
     - worst slew 286.5 ps at SS against 320 ps
   * - rebuilt
     - pass, 11 of 11
     - the committed LEF, pin order and nine Liberty views equal the built ones, with no INF
   * - power, ir
     - pass
     - 126.8 mW at TT on ``workload_a`` (estimate); 1.58% on VDD and 1.64% on VSS
   * - rtl, equiv
     - pass
     - 8,091 of 8,096 register next states proved equal to the RTL, the other 5 on random cycles
   * - every other check
     - pass
     - DRC, LVS, routing, placement, macros, grid, crossings, gatesim, bench, coverage (lines 98.8%, branches 97.6%), mutants (100% and 95%)

Own reports of the same target:

* insertion and skew at SS: mode A core 339 ps (skew 61.5), aclk 346 (4.3), fb_clk 280 (52.1); mode B core 343, aclk 350, fb_clk 280; all within their limits;
* cells: 94,146, SLVT 2.5%, cell area 12,216 um^2, utilisation 56.9%;
* hand-off views equal to the committed ones (11 files);
* scan shift through 8 chains of 997 to 998 registers, 0 wrong bits;
* clock switch: zero delay 16 of 16 offsets, SDF from the sign-off extraction at SS, TT and FF 16 of 16 each;
* four-state reset: the RTL run passed; the netlist run failed with ``control outputs 0xxxxx000 ... at core_clk edge 6`` at 13.431 ns, the time of that rise, so the target exited with an error.
  The check sampled the rise's own time step before the registers it clocks had updated; after the fix of ``05badb0`` the same netlist passed (known from 13.431 ns, 6 rises), and the fault runs still fail (``tests/netlist/README.rst``).

The run used the checkout at ``2eceb4e`` with the flow's build folder, not a fresh clone; a fresh clone rebuilds the layout first (about 3 hours on 12 threads).

A ``--release`` run on the same GDS and commit (``--out build/signoff/release``), beside it, gave SIGNOFF PASS with 30 checks passed (the record check of the figures that the first run wrote among them) and frozen, antenna, levels and faults not applicable.

Sign-off run on the closure layout
==================================

``make signoff`` ran on the GDS of the closure run (flow ``3e34754``, ``runs/closure.rst``) with the pending list of ``811ec83``, in all three modes at SS, TT and FF, and wrote ``runs/signoff.csv`` with ``--record``.
It first extracted the layout with ``--only parasitics``, built the hand-off views from that extraction, and then ran the full command beside the netlist simulations.
The full command took 75 minutes, 4,489 s of it in the rtl check, with a ``--release`` run and a scratch ECO sharing the machine.
Its verdict was SIGNOFF OPEN: 25 checks passed, and slack, clocks, electrical and rebuilt are open, each under its row in ``signoff/pending``.
A ``--release`` run on the same GDS and commit (``--out build/signoff/release``) gave SIGNOFF FAIL with 26 checks passed and the same four failed, because the release bars allow no open item.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, bench, coverage, mutants, size, gatesim
     - pass
     - 87,232 synthesised cells, 1.000 samples per cycle, latency 17 cycles
   * - equiv, rtl, structure, crossings
     - pass
     - rtl: 5 of 25,743 compare points rest on 20,000 random cycles
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - no router marker, no DRC violation, no open or short
   * - power, ir
     - pass
     - 126.8 mW (estimate); 1.58% on VDD and 1.64% on VSS
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - 42 exceptions over 3,312 endpoints; die 42,355 um^2
   * - slack
     - open
     - shift hold -192.2 ps at SS from ``scan_in[2]`` to ``u_axi_bridge.s_axi_rdata[16]``; every mode A and mode B check meets (setup +3.5 ps at SS)
   * - clocks
     - open
     - clock-pin slew 69.7 ps against 60 ps at TT on 5 of 8,085 pins
   * - electrical
     - open
     - 57 to 76 scan-enable pins at up to 451 ps (SS) and 487 ps (FF) against 320 ps
   * - rebuilt
     - open
     - the two shift Liberty views read INF against INF in a file that ``cmp`` finds equal (listed as a tool fault)

Own reports of the same target:

* insertion and skew at SS: mode A core 322 ps (skew 60), aclk 329 (3), fb_clk 274 (45); mode B core 331, aclk 338, fb_clk 274, all within their limits;
* cells: 92,018, SLVT 2.6%, utilisation 56.5%;
* hand-off views equal to the committed ones (``make handoff-compare``);
* scan shift through 8 chains of 997 to 998 registers and the zero-delay clock-switch run (16 of 16 offsets, shortest pulse 407 ps) pass;
* the SDF clock-switch run at SS passes 6 of 16 offsets; in the other 10 the core clock turns X from the release of ``rst_n`` at 60 ns, which the zero-delay run on the full netlist does not show, so the cause lies in the timed cut or its annotation and is not analysed yet.
  The TT and FF runs and the four-state runs had not ended when this record was written.

Sign-off run on the first routed layout
---------------------------------------

``make signoff`` ran on the GDS of the routed run in ``runs/route.rst`` (flow of ``2e93d9b``), with all three modes at SS, TT and FF.
The sign-off command took 28 minutes and wrote ``runs/signoff.csv`` with ``--record``.
Its verdict was SIGNOFF FAIL, because the pending list still held rows for eight checks that now pass (gatesim, structure, crossings, placement, drc, lvs, goals, record).
Those rows are gone.
A confirming ``make signoff`` on the same GDS then ran end to end in 33 minutes and exited with 0: SIGNOFF OPEN with 22 checks passed and the same six open, followed by the clock report, the cell report and all netlist simulations, each passing.
Before it, a second run of the sign-off command on the same files (``--out build/signoff/verify``, 32 minutes) gave SIGNOFF OPEN with 23 checks passed, the same six open and the record check within 2% of ``runs/signoff.csv`` on all 17 figures.
The make target then stopped before its own reports, because it looked for the slow-corner SPEF under a lower-case name; the clock report, the cell report and the netlist simulations were run by hand with the same inputs, and the target now names ``SS.spef``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, bench, coverage, mutants, size
     - pass
     - lines 98.8%, branches 97.6%, mutants 100% and 95%, 87,092 synthesised cells
   * - gatesim
     - pass
     - 23 of 23 items, after the bench fix of ``ef8e0ba``
   * - equiv, structure, crossings
     - pass
     - the final netlist equals the synthesised one; 1,257 crossings
   * - rtl
     - open
     - 1,531 of 7,973 registers and ``s_axi_awready`` differ in the random-cycle comparison
   * - placement, macros, grid
     - pass
     - 90,295 placed cells, utilisation 56.1%
   * - routing
     - open
     - one M4 spacing marker at coefficient library 1
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - drc, lvs
     - pass
     - no DRC violation (45,140 stock markers, none counted), no open or short in the GDS
   * - power
     - pass
     - 126.4 mW on the mode A workload, of which 99.6 mW are the stated macro powers
   * - ir
     - open
     - 5.85% on VDD and 7.54% on VSS against 3%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 42 exceptions over 3,296 endpoints
   * - slack
     - open
     - mode A SS setup -9.6 ps; hold -11.2 ps (mode A FF), -45.8 ps (mode B FF); shift setup -110.9 ns and hold -195 ps
   * - clocks
     - open
     - clock-pin slew 80.1 ps against 60 ps at TT on 4 pins
   * - electrical
     - open
     - ``scan_en`` unbuffered, slew up to 295 ns on 7,943 scan enables
   * - goals, record
     - pass
     - frozen outline held; first record written

Timing by mode and corner (worst slack in ps, extracted layout):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``mode_a``
     - -9.6 / +13.7
     - +193.2 / +1.3
     - +219.7 / -11.2
   * - ``mode_b``
     - +187.7 / -25.5
     - +285.9 / -34.0
     - +313.4 / -45.8
   * - ``shift``
     - -110,900 / -195.0
     - -112,683 / -162.0
     - -120,921 / -144.0

The SRAM views are typical-only, so every figure on a path through a macro is an estimate.

The project's own reports on the same database:

* ``make clock-report`` with the sign-off SS SPEF, ``mode_a``: ``core_clk`` 266.7 to 305.2 ps (skew 38.6 ps), ``aclk`` 329.7 to 333.4 ps, ``fb_clk`` 224.3 to 263.0 ps (skew 38.7 ps), so every insertion cap and skew limit is met.
* ``make cell-report``: 90,295 cells, SLVT 1.7% (limit 28%), utilisation 56.1% (limit 62%).
* ``make netlist-sims`` on the final netlist, all passing:

  * scan shift through all eight chains (992 to 993 registers each, 1,185 bits compared per chain, none wrong or unknown);
  * the zero-delay clock-switch run at 16 ``dclk_b`` offsets, shortest pulse 407 ps from the release of ``rst_n``, outputs equal to the reference words;
  * the SDF clock-switch runs at SS, TT and FF, 16 offsets each, once with placement wires and once more with the sign-off SPEF of each corner (``SDF_SPEF_ss`` and so on), with the shortest switching pulse equal to the steady one (405 to 408 ps) and no width violation after reset;
  * the four-state reset runs on the RTL and the final netlist, with no control output unknown after reset (known from 11.8 ns on the netlist, before the release of ``rst_n``).

Misses and their causes
-----------------------

* ``scan_en`` and ``test_mode`` drive their loads straight from their pins.
  ``buffer_ports`` skips inputs held by case analysis, and the electrical repair leaves a net held constant alone.
  This gives the electrical misses, and the shift setup misses of over 100 ns, which are the ``scan_en`` slew.
  The ECO stage builds the trees (125 buffers on the routed database), but it is not yet in the chain to the GDS (``runs/route.rst``).
* Shift hold misses by up to 195 ps at ``scan_in`` and at the AXI inputs, which are timed against ``scan_clk`` at the pin while the registers are clocked 320 ps later through the tree; no flow stage repairs hold in ``shift``.
* Mode A setup misses by 9.6 ps on six predistorter tap registers after extraction, where the global route estimate had met it; the ECO stage reached +0.6 ps.
* FF hold misses by 11.2 ps at the results and capture macro inputs in mode A, and by 45.8 ps in mode B, where 92 endpoints miss, the worst at the first stage of ``u_clock_switch.u_sync_running``.
  The flow repairs FF hold in ``mode_a`` only.
* The clock-pin slew at TT is over 60 ps on four flops of the feedback macro switch's write-leg synchroniser, on a net that the stock builder left as one branch.
* The IR drop is worst at the feedback macros in the south-west, which the analysis loads at one point each.
  The cells' M1 rails average 0.678 to 0.686 V in every 10 um band of the core (2.0 to 3.1% below 0.70 V, from ``ir/VDD.voltage.csv`` of the second run), so the grid as a whole sits near the 3% limit rather than one corner.
  Which level of the grid (rails, the M2 to M5 via stacks or the straps) takes most of the drop has not been analysed.
* The rtl check compares by register name.
  Synthesis widens small arrays into wide words, merges the equal ``s_axi_awready`` and ``s_axi_arready`` flops and drops constant flops, so 445 RTL registers have no partner and start free in the comparison.
  The final netlist is proved equal to the synthesised one, and the bench passes on both, but the names must be kept in synthesis before this check can pass.

Notes
-----

* The ECO stage's detailed route stopped because its extraction had reordered every wire; ``bc88df0`` keeps the wires, and a scratch ECO round was still routing when this record was written (``runs/route.rst``).
* In the first run the make target's own reports were run by hand after the sign-off command, because the target's SPEF lookup failed; the confirming run above ran them from the target.

Release history
===============

Release 1.0 after sign-off
--------------------------

Release 1.0 is commit ``bc9ff98``, whose figures come from the ``make signoff`` run at ``2eceb4e`` on the layout of flow ``8a31518`` ("Sign-off run on the restart layout").
The run records "Closure run" and "Restart from placement" give each class of miss with its figures before and after, its cause and its fix.

Later commits change release 1.0 only in its records (README, run records, integration notes) and in the Makefile's ``THREADS`` default, which is now 12, the count that built its layout.
The Makefile also gained variables that select the derivative's own ECO scripts and its last setup stage.
For release 1.0 they expand to its old stage inputs, and ``make flow-current`` shows all 17 of its stages current.
The derivative ``dessiatine_comp`` was added beside it in files of its own, with no change to any input of release 1.0.

The first sign-off run at ``2eceb4e`` passed every own report except the four-state reset run on the netlist, which failed on a race in its check, corrected in ``05badb0``.
The confirming run at ``bc9ff98`` and the run from a fresh clone then passed every own report ("Confirming sign-off run on the restart layout", "Sign-off run from a fresh clone").

The switch runner's fault check, ``make switch-sim-fail``, reported ``EXPECTED FAILURE MISSING`` with Verilator 5.046, because the runner read the simulator's stop message as an SDF error.
The runner was corrected in ``1adb274``, and run ``switch-sims-1adb274`` shows the expected failure ("Clock-switch fault run on the final netlist").

Derivative before its layout
----------------------------

These checks ran on the derivative's RTL and placed database before its layout was routed. The last three are recorded in "Derivative floorplan, grid and first placement".

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - State
   * - Function checks: design, bench (12 runs), coverage, mutants
     - design 14 of 14, bench 18 of 18, lines 98.9%, branches 98.1%, mutants 30 of 30 and 19 of 20 in control
     - ``signoff run signoff/dessiatine_comp.toml --only design,bench,coverage,mutants`` at ``bedf808`` ("Dessiatine-DPD compensated derivative testbench", "Results")
     - met
   * - Branch envelope under a compensated table at most 0.6% of r0 (``envelope_error_pct``)
     - 0.278% (address 3), 0.252% elsewhere, angle within 0.120 degrees
     - same, ``workload_a`` and ``workload_b``
     - met, SR-1 closed in the derivative
   * - One sample per core cycle, latency at most 20 cycles
     - 1.000 samples per cycle, 18 cycles
     - same
     - met
   * - Model tests by level
     - the compensated-angle test passes for the derivative and stays a strict expected failure for release 1.0; ``test_release_table_near_full_scale`` and ``test_quantisation_share`` pass
     - ``python3 -m pytest -q model``
     - met
   * - Floorplan: 22 macros, no pin over a macro but ``dclk_a`` and ``dclk_b``
     - the check passes on the placed database, and fails with a pin moved over a macro
     - ``make check-floorplan BLOCK=dessiatine_comp``
     - met
   * - Placed timing at SS in ``mode_a``, within 5% of the period
     - -3.2 ps (mode B +194.2 ps)
     - ``make place BLOCK=dessiatine_comp``
     - met
   * - Trial tree, core insertion within 350 ps
     - 336.5 ps in mode A, 338.3 ps in mode B, placement parasitics
     - ``make cts-trial clock-report BLOCK=dessiatine_comp``
     - met on the trial

Derivative to sign-off
----------------------

The layout was routed to the GDS with ``make gds BLOCK=dessiatine_comp THREADS=12`` ("Guarded hold sessions", "Derivative closure: the shift hold stage under the north pins").
Its first run stopped on a connectivity break under the north pins (0.166 um pitch).
Two changes to the derivative's ECO stages carried it past that break, and every route then ended with 0 violations.
Port nets are kept out of the hold repair, and the two ``shift`` hold stages route every net again with the global guides kept, as the main detailed route does.

The first sign-off run, ``make signoff BLOCK=dessiatine_comp`` from a clean clone of ``847ad41``, failed one item.
This was ``mode_a`` setup at SS (-8.7 ps) at the power record's gather register, behind four hold buffers that the ``shift`` FF stage had put on the core reset synchroniser.
A last ``mode_a`` setup stage repaired it by swapping two cells' threshold voltage, and the run from a clean clone of ``1ff3241`` gave SIGNOFF PASS with every own report passing ("Sign-off run on the final layout").

The ``--release`` run at ``77a38f7`` compared its figures with the committed ``dessiatine_comp`` rows of the sign-off record and found them equal ("Release run").
At the same commit release 1.0 shows all 17 flow stages current, and ``signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage`` passed all 5 checks.
The integration notes (section on the derivative) give its IR margin for the chip grid, the clock arrival at its port registers and its insertion.

Level support and CI
====================

Release 1.0 stays current
-------------------------

``make TARGET BLOCK=dessiatine_comp`` builds the derivative in ``build/comp/flow``, and plain ``make TARGET`` builds release 1.0 in ``build/flow`` as before.
Each stage's hash inputs are now named once in the Makefile, and ``make flow-current`` hashes them for the 17 stages to the GDS into a scratch folder and compares the result with the hashes that the last build wrote, without running a stage.
After every change to the Makefile it gave, for release 1.0:

.. code-block:: text

   current synth
   current floorplan
   ...
   current gds
   FLOW CURRENT build/flow

With one blank line appended to ``flow/lib/global_route.tcl`` (removed again after the run) it failed at that stage:

.. code-block:: text

   current cts
   FAIL global_route would run again:
   4c4
   < 6775da483497a22b365406f222f81ccf538647becbf8a068db9bb907a726b6aa  flow/lib/global_route.tcl
   ---
   > 1869a88e84b22ce157ae23ee74c55e325e30bcf6b4643b01edd9c9196d44c766  flow/lib/global_route.tcl
   current hold
   ...
   FLOW NOT CURRENT build/flow
   make: *** [Makefile:227: flow-current] Error 1

The check compares each stage with the databases on disk, so a stage after a changed one can still read as current, although make would run it again once the stage before it has.

CI
--

``make ci`` now runs two makes side by side, one for each level:

* ``ci-release`` runs every check of release 1.0 as before (model tests and case check, the function checks of ``signoff/dessiatine.toml``, the untimed placement in ``build/ci`` with ``flow/check_floorplan.tcl``, and the early check on its global placement).
* ``ci-derivative`` runs ``tests/cases_comp/gen_cases.py --check``, ``signoff run signoff/dessiatine_comp.toml --only lock,design,bench,mutants,coverage`` into ``build/signoff/ci-function-comp``, and the untimed placement in ``build/ci_comp`` with ``flow/check_floorplan_comp.tcl``.

The model tests run once, in ``ci-release``, since they cover both levels.
Four heavy jobs now share the runner instead of two, so ``CI_THREADS`` fell from 4 to 2, which keeps them within 8 cores.
``.ci/run`` also prints the stage times of ``build/ci_comp``.

Each new target was run once on this machine with ``CI_THREADS=2``, one after the other and beside other flow runs, and both passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Longest chain
   * - ``make ci-derivative``
     - 16.0 min
     - synthesis 129 s, grid 162 s, global placement 112 s, placement 233 s, placed reports 64 s, floorplan check 226 s
   * - ``make ci-release``
     - 18.7 min
     - function checks (mutants 572 s), then the early check (545 s)

The function checks of the derivative took 12.7 minutes beside its placement, with every item passing (bench 18 of 18, coverage 3 of 3, mutants 2 of 2, envelope figure 0.278%).
Its floorplan check on the untimed placement reported 22 macros against the table of 22, no pin over a macro and 146 lock-up latches.
Release 1.0's CI took 17.9 minutes with 4 threads a job on the clean clone of ``230dfe9``, so its own chain is about as long with 2.

``make ci`` as a whole, with both levels at once, then ran on clean clones with an empty HOME on this 15-core machine:

.. list-table::
   :header-rows: 1

   * - Clean clone
     - Wall time
     - Result
   * - ``76e858c`` (both levels)
     - 24.8 min (1,487 s)
     - passed
   * - ``88e921d`` (both levels, early check of each)
     - 25.3 min (1,516 s)
     - passed
   * - ``77a38f7`` (both levels, early check of each)
     - 25.9 min (1,556 s)
     - passed

Each clone ran ``.ci/run`` with an empty HOME while flow runs shared the machine, and at ``77a38f7`` a release 1.0 bench check shared it as well.
The lock check is not applicable in these clones, which stand where the command finds no locked limits, and it passes in the working checkout.

At ``77a38f7`` the longest stage of each level's placement chain was placement (328 s for release 1.0, 307 s for the derivative), and each early check took about 12 minutes (sdc 730 and 718 s).

Earlier clean clones
--------------------

Before the derivative, ``make ci`` ran release 1.0 alone on clean clones with an empty HOME on this machine:

.. list-table::
   :header-rows: 1

   * - Clean clone
     - Wall time
     - Result
   * - ``e182aa7``
     - 48 min
     - passed
   * - ``dd9be7d``
     - 14.8 min (890 s)
     - passed
   * - ``448d048``
     - 13.9 min (833 s)
     - passed
   * - ``230dfe9``
     - 17.9 min (1,075 s)
     - passed

Release 1.0's CI runs the model tests and the case check, the function checks, the flow through placement in ``build/ci`` with the floorplan and scan target check, and ``signoff run --early`` on the global placement.
CI places without the timing-driven weighting, whose two iterations keep no cell.

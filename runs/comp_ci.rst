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

Three levels
------------

``make ci`` now runs ``ci-eco1`` beside ``ci-release`` and ``ci-derivative``.
For the functional ECO it makes the patched copies, checks the level's own cases (``tests/cases_eco1/gen_cases.py --check``), runs the function checks of ``signoff/dessiatine_eco1.toml`` into ``build/signoff/ci-function-eco1``, synthesises the patched RTL in ``build/ci_eco1`` and runs the early check on that netlist into ``build/signoff/ci-early-eco1``.
CI cannot rebuild the routed database that the ECO starts from, so the level is not placed and its early check judges no taps.
``.ci/run`` also prints the stage times of ``build/ci_eco1``.

Where the time went
~~~~~~~~~~~~~~~~~~~

On the clean clone of ``77a38f7`` each placement chain took about 19 minutes, but each early check waited for its level's function checks, so the longest chain of each level ran through the sign-off command:

.. list-table::
   :header-rows: 1

   * - Level
     - Function checks
     - Early check
     - Both
   * - Release 1.0
     - 692 s
     - 730 s
     - 1,422 s
   * - Derivative
     - 826 s
     - 718 s
     - 1,544 s

The early check's own logs show where its 12 minutes went.
Its nine timing sessions ran two at a time in 202 s, and then the SS audit of each mode ran on one thread, one after the other (189, 185 and 151 s).
How many audits run side by side follows ``-j``: one at ``-j 2`` and ``-j 3``, two at ``-j 6``, and all three when the command had the whole machine (``e182aa7``).

The new level's parts, and release 1.0's placement chain and function checks, were timed on this machine beside other runs:

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Wall time
     - CPU time
   * - Release 1.0 placement chain to the floorplan check
     - 2 threads
     - 1,028 s
     - 1,217 s
   * - Release 1.0 function checks
     - ``-j 3``
     - 567 s
     - 1,469 s
   * - ECO function checks
     - ``-j 3``
     - 195 s
     - 473 s
   * - ECO synthesis
     - 1 thread
     - 156 s
     - 156 s
   * - ECO early check on the synthesised netlist
     - ``-j 3``
     - 410 s
     - 540 s
   * - ECO early check on the synthesised netlist
     - ``-j 1``
     - 567 s
     - 568 s

The placement chain keeps 1.2 of its two threads busy on average, so more threads would gain it little.
The three levels need about 8,700 CPU seconds in all, which is 18 minutes on 8 fully loaded cores, so the aim is to keep the cores busy and let every other chain end before the placement chains.

How the runner is shared
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - Function checks
     - Early check, after the function checks
   * - Release 1.0
     - 2 threads
     - ``-j 2``
     - ``-j 6`` on the global placement
   * - Derivative
     - 2 threads
     - ``-j 3``
     - ``-j 6`` on the global placement
   * - ECO
     - none (synthesis on 1 thread)
     - ``-j 1``
     - ``-j 1`` on the synthesised netlist

The early check still starts when its level's function checks end, so that the two never hold a level's cores at once, and with 6 cores it runs two of its audits side by side.
A larger ``-j`` would be needed to run all three, but with 6 the early checks already end before the placement chains.
The derivative's function checks are the longest, so they take 3 cores.
``make ci-eco1`` alone passed in 1,054 s (1,199 CPU seconds) in the working checkout, which ends within the placement chains.

A simple model of the runner, in which every job slows down alike when together they ask for more than 8 cores, gave 1,555 s for the old split of two levels (1,556 s measured on ``77a38f7``), 1,575 s for three levels with the old split and 1,175 s for the new one.

The early check used to wait for the function checks to pass as well as to end, so a failing function check hid the early check's result.
The function checks now write their exit status beside their folder, the early check waits only for them to end, and ``ci-function`` fails afterwards on that status.

Clean clones with three levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran on clean clones with an empty HOME on this 15-core machine, beside other runs, with the load average between 14 and 28 throughout:

.. list-table::
   :header-rows: 1

   * - Clean clone
     - Wall time
     - Result
   * - ``6869724``
     - 23.7 min (1,422 s)
     - failed, ECO design item, and the ECO's early check did not run
   * - ``fbd3aae``
     - 21.5 min (1,292 s)
     - failed, ECO design item, every other check passed

Both failed on one item of the ECO level, because the specification that its design file names is not committed yet:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 14 s
           fail files: 1 named files do not exist: doc/dessiatine_eco1.rst

On ``6869724`` the ECO's early check was skipped behind that failure, which led to the change above.
On ``fbd3aae`` every other item of the three levels passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
   * - Release 1.0
     - model tests (131 passed, 2 expected failures) and cases, function checks (bench 17 of 17, coverage 3 of 3, mutants 2 of 2), floorplan and scan targets met (120 lock-up latches), early check (placement, constrained, exceptions, sdc) in 345 s
   * - Derivative
     - cases, function checks (bench 18 of 18, coverage 3 of 3, mutants 2 of 2), floorplan check (22 macros against the table of 22, 146 lock-up latches), early check in 426 s
   * - ECO
     - cases, bench 18 of 18, coverage 3 of 3, mutants 15 of 15, early check (constrained, exceptions, sdc, with placement not applicable) in 614 s

The lock check is not applicable in these clones, which stand where the command finds no locked limits.
In the working checkout it passes for release 1.0 (2 of 2) and for the ECO level (1 of 1).

Each chain ended as follows, in seconds after ``make ci`` started:

.. list-table::
   :header-rows: 1

   * - Chain
     - ``77a38f7``, two levels
     - ``fbd3aae``, three levels
   * - Release 1.0 placement to the floorplan check
     - 1,168
     - 1,260
   * - Release 1.0 early check
     - 1,425
     - 1,194
   * - Derivative placement to the floorplan check
     - 1,201
     - 1,283
   * - Derivative early check
     - 1,548
     - 1,142
   * - ECO early check
     -
     - 1,144
   * - ``.ci/run`` as a whole
     - 1,556
     - 1,292

The derivative's placement chain now sets the wall time, as planned.
Its stages ran slower than on ``77a38f7`` because the machine was busier (synthesis 222 s against 148 s, grid 210 s against 183 s), and the model's 1,175 s assumes a runner of the project's own.
The 20 minutes of the specification are not reached on this busy machine, and a shorter CI here needs a faster placement chain rather than another split of the cores.

CI's own runner, which starts from a clean checkout with an empty HOME, ran ``.ci/run`` on the landing of ``1e59abe`` with all three levels and its ECO specification committed: it passed in 917 s (15.3 min), within the specification's 20 minutes.
That runner keeps no log of a passing run, so its chain times are not known; the figure is the runner's own report of the landing.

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

Clip monitor: bench, model and function checks
==============================================

Release 1.2 (``dessiatine_eco1``) is checked by release 1.0's testbench with the patches in ``eco/tb``, which make applies to copies under ``build/eco1/src/tb``, and by the clip model in ``model/clip.py``.
We ran the function checks of the sign-off tool on the patched RTL and bench of commit ``94ec1b1``:

.. code-block:: text

   signoff run signoff/dessiatine_eco1.toml --only lock,design,bench,mutants,coverage -j 3

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  bench        18 of 18 items passed, 156 s
   PASS  mutants      15 of 15 items passed, 209 s
   figures: bench_samples_per_cycle=1 bench_latency_cycles=17

``python3 -m pytest -q model`` gave 131 passed and 2 expected failures (the strict ones of release 1.0), and ``python3 tests/cases_eco1/gen_cases.py --check`` passed.

Bench
-----

The bench keeps its own reference of ``STATUS[10:9]``, built from the ports as the ECO specification (Dessiatine-DPD clip monitor ECO, "Function" and "Timing") defines it:

* the clip flags of the output port registers after every core edge (``out_valid`` with a component at 0x7FFF or 0x8000),
* the event registers one edge later and the sticky bits one edge after that,
* a W1C clear at the fourth core edge after the later of the AW and W handshakes of a ``STATUS`` write, for the bits written with byte lane 1 strobed,
* the core reset at edge e wherever ``rst_n`` was low at edge e - 2.

Every ``STATUS`` read of every run is compared with that reference as it stood after the edge the read shows, which is the AR handshake edge + 3.
A read that waits behind a write is passed on later, so the bench accepts the reference at any edge up to the one before the bank's answer, which it knows from the RVALID rise.
For a read on an idle bus that window is exactly one edge.
In the workload runs the port flags of every valid output are also compared with the model's flags in ``tests/cases_eco1``.
No output of the release 1.0 cases clips, while ``zero_and_edges`` clips both branches with its valid zero samples at ``R0`` = 0x8000, and the reference follows it.

The other changes to release 1.0's runs are these:

* ``ID`` reads 0x4450_0202 at every first access after a core reset, and ``IRQ_EN`` takes 0x7FF in ``axi``.
* ``irq`` must be low at the first access after every core reset.
* In ``resets`` both clip bits are set and enabled, with ``irq`` high, before 15 of the 48 core resets, and ``STATUS[10:9]`` and ``irq`` must be 0 after all 48.
* ``axi`` reads each read-write register twice after a ``SCRATCH`` write, and writes ``COEF`` with bit 8 set and byte lane 1 off, which must not start a load.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time (s)
     - STATUS reads checked
   * - ``workload_a``
     - 3.34
     - 4,616
   * - ``workload_b``
     - 3.90
     - 4,583
   * - ``rate_switch``
     - 0.10
     - 14
   * - ``capture_corr``
     - 8.57
     - 12,817
   * - ``fb_faults``
     - 1.10
     - 1,705
   * - ``axi``
     - 0.42
     - 222
   * - ``coef``
     - 0.10
     - 16
   * - ``resets +seed=1``
     - 1.49
     - 1,221
   * - ``resets +seed=2``
     - 1.63
     - 1,220
   * - ``zero_and_edges``
     - 0.44
     - 196
   * - ``test_mode``
     - 0.17
     - 11
   * - ``clip``
     - 0.39
     - 150
   * - all twelve
     - 21.5, within the 40 s budget
     - 26,771

The clip run
~~~~~~~~~~~~

The sign-off bench takes twelve runs at most, so one ``clip`` run covers mode A and then, after a rate change, mode B.
Its samples are the 72 valid zero samples of ``tests/cases_eco1/clip``, which the generator found with the model.
A zero sample gives x1 = (0, r0) and x2 = (0, sat16(-r0)), so ``R0`` = 0x7FFF clips branch 1 alone, 0x8001 branch 2 alone and 0x8000 both, and four coefficient sets move the clip to the real parts and to either limit.
Each sample is driven after a chosen edge, so the edge n at which the output registers take it is known, and each sharp read or write is presented so that its handshake falls on a chosen ``aclk`` edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Stimulus
     - Must hold
   * - Sticky edge
     - branch 1 alone, branch 2 alone and both, each taken at edge n twice, with a ``STATUS`` read that shows the bits after n + 1 and then one that shows them after n + 2
     - 00 after n + 1, the branch's bits after n + 2, and the ports hold the sample at n alone
   * - ``irq`` edge
     - ``IRQ_EN`` set to the branch's bits during those samples
     - low through edge n + 2, high from the first ``aclk`` edge after n + 3 until the W1C
   * - Enables
     - both bits set with ``IRQ_EN`` 0, ``CLIP1``, ``CLIP2``, both and bits 8:0, then one bit set with the other enabled
     - ``irq`` high exactly when a set bit is enabled
   * - W1C
     - byte lane 1 off, bits 8:0 only, ``CLIP1`` with lane 1 alone, ``CLIP2``, every bit
     - only bits written with lane 1 strobed clear
   * - W1C at an event
     - a W1C of the branch's bit that clears at edge c, and a sample taken at c - 3, c - 2 or c - 1 (sticky set at c - 1, c or c + 1)
     - 0, set, set
   * - Output without ``out_valid``
     - a core reset at edge n alone, where a sample clipping both branches reaches the output registers
     - the ports hold 0x8000 and 0x7FFF with ``out_valid`` 0 after n, and the bits stay 0
   * - Event before a reset edge
     - both bits set and enabled, clipping samples taken at n - 1 and n, a core reset at edge n alone
     - bits, ``IRQ_EN`` and ``irq`` 0 afterwards
   * - ``rst_n`` under traffic
     - identity traffic of the ``short`` case, both bits set and enabled, ``rst_n`` low for 55 ns
     - an ID read presented in the first ``aclk`` cycle is taken at once, then ``irq``, the bits and ``IRQ_EN`` are 0
   * - Every component
     - the eight component samples and the three edge samples, each alone under its set pair
     - outputs equal to the model's, and ``STATUS[10:9]`` equal to the model's flags
   * - Next to full scale
     - the 61 samples one bit away from 0x7FFF or 0x8000 in the imaginary part of either branch
     - outputs equal to the model's, and the bits stay 0

A core reset of one edge needs ``rst_n`` low for 0.5 ns around edge n - 2, far below the 55 ns that the interface asks for, and it is the only way to put a full-scale value on the ports without ``out_valid``.
The bridge takes such a reset an ``aclk`` edge after the register bank, if at all, and then passes its last access on to the bank once or twice more.
Our first version had a W1C of ``STATUS`` as that last access, and its replay cleared the bit that a missing ``out_valid`` term had set, so that fault went unseen.
The bench now makes an ID read the last access before each one-edge reset.
This replay is release 1.0's behaviour under a reset that the interface does not allow, and we did not look further into it.

Sharp checks seen failing
~~~~~~~~~~~~~~~~~~~~~~~~~

Each expected edge was moved by one cycle in a scratch copy of the bench, and the ``clip`` run was repeated on the same RTL.

.. list-table::
   :header-rows: 1

   * - Expectation moved
     - Result
   * - sticky bit at n + 1 (``CLIP_SET_DELAY`` 1)
     - 10 failures, for example ``branch 1 alone: sample taken at edge 3063, STATUS[10:9] after edge 3064 reads 00, expected 01``
   * - sticky bit at n + 3
     - 10 failures, ``sample taken at edge 3140, STATUS[10:9] after edge 3142 reads 01, expected 00``
   * - W1C at w + 3
     - 8 failures, ``W1C of CLIP1: sample taken at edge 4190, W1C at edge 4192, STATUS[10:9] reads 00, expected 01``
   * - W1C at w + 5
     - 8 failures, ``sample taken at edge 4133, W1C at edge 4136, STATUS[10:9] reads 01, expected 00``
   * - read shows a + 2
     - 6 failures, ``sample taken at edge 3062, STATUS[10:9] after edge 3063 reads 01, expected 00``
   * - read shows a + 4
     - 41 failures, every read on an idle bus: ``read with AR at edge 161 and RVALID at edge 167 has no sampling edge``
   * - reference sticky bit one edge early (event register skipped)
     - 10 failures, ``STATUS[10:9] reads 00, the reference gives 01 after edge 3064``
   * - reference sticky bit one edge late
     - 10 failures, ``STATUS[10:9] reads 01, the reference gives 00 after edge 3142``
   * - ``irq_level`` at n + 4
     - 6 failures, ``irq high after edge 3143, sample taken at edge 3140``
   * - ``irq_level`` at n + 2
     - passes

The ``irq`` check is sharp on the late side only.
``irq`` moves on ``aclk`` edges, and in simulation the bridge's register takes ``irq_level`` at the very edge where the bank sets it when that edge is also an ``aclk`` edge, so ``irq`` rose at n + 3 or n + 4.
That is what ``irq_level`` at n + 2 would give with a register that takes the value from before the edge, so the ports cannot tell the two apart.

The register itself
~~~~~~~~~~~~~~~~~~~

The design check counts every place where the bench reaches inside the design, so the bench watches the sticky bits through ``STATUS`` alone.
We watched the registers themselves once, in a scratch build with a monitor bound into ``reg_bank`` and ``out_stage``, on the ``clip`` run.
In all twelve edge passes (three samples, two passes, two modes) the event register rose one core cycle and the sticky bits two core cycles after the edge n that the bench had planned, and each read returned what the register held at the edge it shows.

.. code-block:: text

   mode A branch 1 alone  n at 2493.689 ns: event register +1.00, sticky 01 +2.00 core cycles, read 00
   mode A branch 1 alone  n at 2556.367 ns: event register +1.00, sticky 01 +2.00 core cycles, read 01
   mode B both branches   n at 9983.512 ns: event register +1.00, sticky 11 +2.00 core cycles, read 00
   mode B both branches   n at 10061.821 ns: event register +1.00, sticky 11 +2.00 core cycles, read 11

Faults in the RTL
~~~~~~~~~~~~~~~~~

Each fault below was put into a scratch copy of the patched RTL, and all twelve runs were repeated on it.
Every fault fails at least one run, and the RTL of the ECO passes all twelve.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
     - First failure
   * - events without the ``out_valid`` term
     - ``clip``
     - the output without ``out_valid`` sets both bits
   * - event registers not reset
     - ``clip``
     - bits set after the reset edge that followed a clipped output
   * - a W1C wins over an event at the same edge
     - ``clip``
     - the bit reads 0 with the event at the W1C edge
   * - ``CLIP1`` and ``CLIP2`` swapped
     - ``clip``
     - ``irq`` low with the branch 1 bit enabled
   * - events from the predistorter outputs, one edge early
     - ``clip``
     - bit set after n + 1
   * - one more register before the sticky bits
     - ``clip``
     - bit clear after n + 2
   * - ``irq_level`` from bits 8:0 alone
     - ``clip``, both ``resets``
     - ``irq`` low with a clip bit set and enabled
   * - ``STATUS[10:9]`` not reset
     - ``clip``, both ``resets``
     - bits set after a core reset
   * - 0x7FFF alone taken as full scale
     - ``clip``, both ``resets``, ``zero_and_edges``
     - branch 1 at 0x8000 not flagged
   * - W1C of bits 10:9 without byte lane 1
     - ``clip``
     - bits cleared by a write with lane 1 off
   * - ``CORR_N`` written by a read of it
     - ``axi``
     - second read shows the stale write data
   * - a coefficient load without byte lane 1
     - ``axi``
     - ``COEF_READY`` set
   * - ``ID[7:0]`` left at 0x01
     - all twelve
     - first read after power-up

Mutants
-------

Every module that the ECO does not patch is kept, so the draw lands on ``out_stage``, ``datapath``, ``dessiatine`` and ``reg_bank``.
A kept module keeps the modules inside it, and the sign-off tool rejects a keep entry for a module that then has no instance of its own, so the 16 modules inside ``capture_unit``, ``clock_switch``, ``coef_loader``, ``outphase_table`` and ``reset_sync`` have none.
The draw caught 30 of 30 mutants over all modules and 19 of 20 in control logic, 37 of the 50 in ``reg_bank``.

One mutant survives.
It stops the core reset from clearing ``irq_level``, which then keeps its value for the first reset edge, after which the cleared bits and enables bring it to 0.
``irq`` can show that only for one ``aclk`` cycle at the start of a core reset, through the bridge's register.
In simulation that register takes ``irq_level`` at the very edge where the bank changes it, and the difference shows when the reset's first edge is an ``aclk`` edge.
A register on the laid-out tree takes the value from before the edge and shows it at the other phase.
A check that holds for the patched RTL in both cases (``irq`` low from the first ``aclk`` edge after the reset's first edge) passes the mutant in simulation, so we have no test for it.

Three more draws (``--seed 2``, ``3`` and ``4``) left nine survivors.
Two were answered in ``axi``: a read of ``CORR_N`` decoded as a write, and a coefficient load started without byte lane 1.
With the bench of ``94ec1b1`` draws 2 and 3 catch both, and leave two survivors each.
The others are the ``irq_level`` reset above, ``scan_clk`` inverted and ``test_mode`` stuck at 0 at the feedback clock multiplexer of the top, which only a scan test can see, ``waiting_datapath`` and ``dp_mem_index`` of the bank loaded outside ``S_EXECUTE``, which changes nothing while one access runs at a time, and two cases that the datapath's own refusal or reset hides (``window_table`` stuck at 0 in the refusal, and the reset value of ``table_free``).

Coverage
--------

All twelve runs cover 98.8% of the lines (1,078 of 1,091) and 97.6% of the branches (441 of 452), with no exclusion.
Every line and branch that the ECO adds is covered.
The points not reached are release 1.0's own list (Dessiatine-DPD testbench, "Coverage and mutants"), where ``reg_bank.sv`` lines 171, 359, 362 and 363 are its lines 169, 357, 360 and 361 moved down by two.

Model and cases
---------------

``model/clip.py`` gives the clip flags of each output, and a cycle model of the event registers, ``STATUS[10:9]`` and ``irq_level`` with W1C clears, core resets and enables.
Its 68 tests in ``model/test_clip.py`` fail when the model skips the event register (6 failures) or takes 0x7FFF alone as full scale (14 failures).
``tests/cases_eco1/gen_cases.py --check`` failed on an entry changed by one bit (``differs: tests/cases_eco1/clip/entries.hex``) and passes on the committed files.
``make ci-model BLOCK=dessiatine_eco1`` runs it.

Open
----

* ``irq`` is checked in a window, sharp on the late side only, for the reason above.
* The bench cannot look at the registers themselves, and the scratch look above is not repeated by any run.
* The one-edge resets are outside the interface, and they show the bridge's replay of its last access.
* The gate-level runs of the sign-off tool and the netlist simulations in ``tests/netlist`` were not run here.
* The mutant draw puts few mutants into the new logic (4 in ``out_stage``), so the faults above carry most of the evidence for it.

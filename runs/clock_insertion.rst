Clock insertion and skew
========================

The insertion caps are checked by ``flow/reports/clock_insertion.tcl``.
It reads a database with a built tree, the SS Liberty of every flavour and the SRAM views, and the SDC of one functional mode with ``clock_tree_built`` set, so that every clock is propagated.
Insertion at a sink is the late arrival of the clock's rising edge at the register or SRAM clock pin, counted from the dclk pin for ``core_clk`` and ``aclk`` and from the ``fb_clk`` pin for ``fb_clk``.
It therefore includes the leg gate, the combining pair and, for ``aclk``, the divider register and its bypass mux.
The SDC's derates apply, so the figures are the derated late values at SS.
Skew is the spread of these arrivals over the domain's sinks.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion cap
     - Skew cap
   * - ``core_clk``
     - core registers, the divider register and the twelve core SRAMs, with the eight feedback macros through the read leg
     - 350 ps
     - 80 ps
   * - ``aclk``
     - bridge registers
     - 420 ps
     - 80 ps
   * - ``fb_clk``
     - feedback front end and the eight feedback macros through the write leg
     - 350 ps
     - 80 ps

Clock gates and the switch's own leg registers are not sinks.
A domain over either cap, or with no propagated sink, makes the script exit with status 1.
Without ``SPEF`` the wires are estimated from placement, with clock nets at the M5 resistance that the tree builder assumes.
The run is:

.. code-block:: sh

   ODB=build/flow/6_cts_trial.odb MODE=mode_a openroad -exit -no_splash -threads 2 flow/reports/clock_insertion.tcl
   ODB=build/flow/6_cts_trial.odb MODE=mode_b openroad -exit -no_splash -threads 2 flow/reports/clock_insertion.tcl

``SINKS_FILE=path`` also writes every sink's arrival, one line each.

Check on a database without a tree
----------------------------------

We first ran the script on the synthesised netlist written as a database with no placement and no tree, where every clock net has one driver.
It fails as it must, in mode A:

.. code-block:: text

   domain     sinks    max_ps    min_ps   mean_ps   skew_ps  limit_ps  skew_lim  result
   core_clk    6386    7380.4    5532.0    5534.3    1848.4       350        80  FAIL
   aclk         170    6666.4    6666.4    6666.4       0.0       420        80  FAIL
   fb_clk       174    1447.0     297.7     350.6    1149.2       350        80  FAIL
   CLOCK INSERTION FAIL (3 of 3 domains)

The sink counts agree with the netlist: 6,366 ``core_clk`` flops and 20 SRAMs, 170 bridge flops, and 166 feedback flops with the eight feedback macros.

Scratch tree on the first global placement
------------------------------------------

Before the flow's trial tree was ready, we built one in scratch from ``4_global_place.odb`` with the flow's own ``build_trial_tree`` (``flow/dessiatine/clock.tcl``), without detailed placement, and ran the script on it.
The script reads it without error, and the tree misses every cap:

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Max (ps)
     - Min (ps)
     - Mean (ps)
     - Skew (ps)
     - Result
   * - A
     - ``core_clk``
     - 946.9
     - 788.4
     - 930.0
     - 158.6
     - FAIL
   * - A
     - ``aclk``
     - 1266.3
     - 1263.2
     - 1264.4
     - 3.1
     - FAIL
   * - A
     - ``fb_clk``
     - 679.5
     - 522.6
     - 608.0
     - 157.0
     - FAIL
   * - B
     - ``core_clk``
     - 947.7
     - 789.1
     - 930.8
     - 158.6
     - FAIL
   * - B
     - ``aclk``
     - 1267.0
     - 1263.9
     - 1265.1
     - 3.1
     - FAIL
   * - B
     - ``fb_clk``
     - 679.5
     - 522.6
     - 608.0
     - 157.0
     - FAIL

Most of the insertion is delay buffers that the tree builder adds to balance latency between trees:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 91 delay buffers
   [INFO CTS-0033] Balancing latency for clock dclk_a
   [INFO CTS-0036]  inserted 9 delay buffers

On the latest ``core_clk`` register, 9 of them stand between the ``dclk_a`` pin and the switch (199 ps) and 15 between the switch output and the register tree (335 ps).
The switch itself adds 64 ps and the register tree 249 ps.
The skew comes from the SRAM clock pins, which arrive from 788 ps (feedback macro 3, through the read leg) to 947 ps, while 6,068 of the 6,366 flops lie within 20 ps of each other.
The ``aclk`` registers start from the divider register, which is itself a late ``core_clk`` sink, so ``aclk`` inherits the whole ``core_clk`` excess.
This tree was built on an unrepaired placement and is not the flow's, so the figures only show that the script reads a built tree and fails it where it should.

The same scratch build on the rebuilt global placement (6,848 ``core_clk`` flops and 20 SRAMs) gave 1014.6 ps and 213.3 ps of skew for ``core_clk`` in mode A (993.5 ps in mode B), 1299.9 ps for ``aclk`` and 675.6 ps with 142.4 ps of skew for ``fb_clk``, again with 91 delay buffers balanced into ``core_clk``.

Not run yet: the flow's own trial tree (``build/flow/6_cts_trial.odb``), because its placement stage stopped at detailed placement, and any routed database with extracted SPEF.

Constraints on the first netlists
=================================

We read the three SDCs on the first synthesised netlists and on the flow's first globally placed database (``4_global_place.odb``, with the scan chains stitched).
Each was loaded in ``sta`` or ``openroad`` with the SS Liberty of every flavour and the SRAM views, and checked with ``check_setup -verbose`` and ``report_checks``.
Every command matched its objects, with no warning of an unmatched name.
The signoff early check was then run on the unstitched netlist and on the placed database, with its output in ``build/signoff/dessiatine.early``:

.. code-block:: sh

   signoff run signoff/dessiatine.toml --early build/flow/4_global_place.odb

Scan ports in the functional modes
----------------------------------

Once the chains were stitched, ``scan_in`` and ``scan_out`` met the functional clocks at the ends of each chain.
``scan_en`` is held low in both functional modes, but the scan flops keep an unconditional setup and hold check on SI, so OpenSTA still times these paths, with no common period between the clocks:

.. code-block:: text

   Warning 1010: No common period was found between clocks core_clk and scan_clk.
   PAIR core_clk  -> scan_clk  slack    -2384.0  end scan_out[1]  timed
   PAIR scan_clk  -> core_clk  slack    -2047.3  end u_capture.u_correlation.operand_i[20]$_DFF_P_/SI  timed

We bounded every path between ``scan_clk`` and the functional clocks to one ``scan_clk`` period and cut their hold.
A chain can also pass between any two functional clocks, so the ``dclk_b`` (mode A) or ``dclk_a`` (mode B) bounds and the ``fb_clk`` bounds now cover ``aclk`` and the other converter clock as well.

Those scan bounds match no path before the chains are stitched, and the early check on the synthesised netlist then failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 458 s
           fail paths: 8 of 42 exceptions match no path in any mode: set_max_delay at constraints/mode_a.sdc:156, ...

They are now set only when ``scan_in`` has loads.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - synthesised netlist, unstitched
     - exceptions FAIL (8 of 42 match no path)
     - 34 exceptions, each with its reason and paths
   * - stitched netlist
     - scan port paths timed with no common period
     - every path between clocks timed or bounded
   * - ``4_global_place.odb``, 77,785 cells
     -
     - lock, placement, constrained, exceptions and sdc PASS (42 exceptions, 3,416 excepted endpoints)
   * - ``4_global_place.odb`` rebuilt, 87,186 cells
     -
     - the same five PASS (42 exceptions, 3,196 excepted endpoints)
   * - ``5_place.odb`` from ``make place`` on the RTL of ``d0b1e8f``, 88,213 cells
     -
     - the same five PASS (42 exceptions, 3,532 excepted endpoints, 60,222 timed endpoints)

Known differences from plain OpenSTA
------------------------------------

Our own ``check_setup`` sessions still print warnings that the signoff checks do not count:

* 196 register clock pins with multiple clocks in both functional modes. They are the ``fb_clk``, leg and feedback macro sinks behind the kit-cell test muxes. The warning goes away only when ``scan_clk`` is not defined, so the check does not honour the case analysis on the mux select.
* Six unconstrained endpoints. Five are synchroniser first stages reached only from ``rst_n`` or ``fb_rst_n``, which a ``set_max_delay`` bounds, and one is the forwarded clock port ``aclk_out``.
* In shift, most registers show no clock. An ICG whose ENA or SE is held at 1 (``u_gate_scan`` and the feedback read gate, both enabled by ``test_mode``) passes no rising edge in OpenSTA. The early check reports no unclocked register in shift.

Not checked yet: slack, hold and port skew with a built tree, and anything after routing.

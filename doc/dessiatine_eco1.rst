Dessiatine-DPD clip monitor ECO
===============================

Release 1.2 (level ``dessiatine_eco1``) gives software a sticky status bit per branch that is set when a valid branch output sample reaches full scale.
The control processor can then see the predistorter driving a branch into its rail, where the PA's drive is no longer what the coefficients assume, and back off before the next coefficient update.
The change goes into the signed-off layout of release 1.0 as a functional ECO on its routed database.
It keeps release 1.0's top module, ports, clocks, modes, port budgets, outline, pins and every placed cell, and the events stay in ``core_clk``.

This document is the ECO's specification and implementation plan.
Where it is silent, the plan and the interface specification of release 1.0 apply.
Release 1.0's RTL, bench, model behaviour, cases, constraints and flow scripts are unchanged, so make still rebuilds its database.
The RTL and bench changes are patches that make applies to copies, and the layout change is a script on release 1.0's routed database.
The design review answers EC-01 to EC-04.

Function
--------

A valid output sample of branch b is clipped when ``out_valid`` is 1 at the output port registers and either component, ``outb_i`` or ``outb_q``, is 0x7FFF or 0x8000.
An event register per branch takes that condition from the outputs of the output port registers, so no net of the predistorter's paths gains a load.
Those paths end at the tap registers, which hold release 1.0's worst setup slack (+3.4 ps at SS).
The output registers force zero while no sample is valid, so a full-scale value without ``out_valid`` appears at the ports only in the cycle after a core reset that met a valid sample.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x4450_0T02
     - block identity, T = TAPS in [11:8]; ``ID[7:0]`` is 0x02 for the ECO and 0x01 for release 1.0
   * - 0x0C
     - ``STATUS``
     - [9] ``CLIP1``
     - W1C
     - 0
     - a valid sample of branch 1 was clipped
   * - 0x0C
     - ``STATUS``
     - [10] ``CLIP2``
     - W1C
     - 0
     - a valid sample of branch 2 was clipped
   * - 0x10
     - ``IRQ_EN``
     - [10:9]
     - RW
     - 0
     - enable ``CLIP2`` and ``CLIP1`` onto ``irq``

The new bits behave like bits 8:0.
A write of 1 with byte lane 1 strobed clears a sticky bit, and a clip event in the same cycle as the clear wins, so the bit stays set.
``irq`` is high while any enabled sticky bit is set.

Timing
~~~~~~

Let the output port registers take a clipped sample at ``core_clk`` edge n, so that it is at the ports from n to n+1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - n+1
     - event register of the branch (``clip1_event``, ``clip2_event``)
   * - n+2
     - sticky bit ``STATUS[9]`` or ``STATUS[10]``
   * - n+3
     - ``irq_level`` of the register bank
   * - next ``aclk`` edge
     - ``irq`` port, as for bits 8:0

A register read that the register bank decodes at edge n+2 or later returns the bit set, so the delay from the sample at the ports to the readable bit is exactly two core cycles.

Resets
~~~~~~

The core reset (``rst_n`` through the core reset synchroniser) clears both event registers, ``STATUS[10:9]`` and ``IRQ_EN[10:9]``, so ``irq`` is known after reset.
``fb_rst_n`` does not touch them.

Software sequence
~~~~~~~~~~~~~~~~~

#. After each coefficient update has committed (``STATUS[2]``), write 0x0000_0600 to ``STATUS`` to clear ``CLIP1`` and ``CLIP2``.
#. Write 1 to ``IRQ_EN[10:9]`` to take ``irq`` on a clip, or poll ``STATUS[10:9]``.
#. On a set bit, reduce the drive of that branch (the coefficients or ``R0``) before the next update, then clear the bit again.

A release 1.0 driver runs unchanged, since bits 10:9 read as zero until a branch clips and ``IRQ_EN[10:9]`` reset to zero.
Software tells the ECO from release 1.0 by ``ID[7:0]``.

What stays as in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports, clocks, modes, crossings, port budgets, latency (17 cycles), the datapath's results, every other register and window, and the scan ports.
``irq`` keeps its source (``irq_level`` through the bridge's register in ``aclk``), so its port timing is unchanged.

RTL
---

The patches change four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``out_stage``
     - event registers ``clip1_event`` and ``clip2_event``, reset by the core reset
   * - ``datapath``, ``dessiatine``
     - the events pass up to the register bank
   * - ``reg_bank``
     - ``sticky``, ``irq_enable``, events and clears widened to 11 bits, ``STATUS`` and ``IRQ_EN`` reads widened, ``ID[7:0]`` 0x02

The event registers are the only pipeline between the output registers and the register bank.
They stand beside the output registers on the east edge, and the sticky bits in the register bank on the north-west, about 230 um apart.
The path between them has a whole core cycle, and repair buffers cover the distance in a fraction of it (see the ECO's run record), so no further stage is needed.

The synthesis of the patched RTL adds six registers to release 1.0's synthesis, named as the layout names them:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock leaf and scan enable taken from
   * - ``u_datapath.u_out_stage.clip1_event$_SDFF_PP0_``
     - ``out_valid``
   * - ``u_datapath.u_out_stage.clip2_event$_SDFF_PP0_``
     - ``out_valid``
   * - ``u_reg_bank.sticky[9]$_SDFF_PP0_``, ``sticky[10]``
     - ``sticky[8]``
   * - ``u_reg_bank.irq_enable[9]$_SDFFE_PP0P_``, ``irq_enable[10]``
     - ``irq_enable[8]``

It also keeps six bits of ``u_datapath.u_branch_gen.product_sum[1][5:0]`` that release 1.0's synthesis removed, because ABC found no output that depends on them.
Release 1.0's equivalence and RTL checks passed without them, and the layout does not gain them.
The equivalence and RTL checks compare the layout with the patched synthesis and RTL.

Layout
------

The ECO is one scripted stage on release 1.0's last routed database before fill (``8_8_eco_hold_last.odb``), which is also the frozen check's start (EC-01).
Release 1.0's final step (blockages removed, net renames, fill) then runs on its result.

#. The new registers are created with the names of the patched synthesis and take the clock leaf net and scan enable net of the register listed above, so they join existing leaves of the tree.
#. The logic that the change adds is written as two small modules, ``clip_detect`` and ``clip_status``, in the polarity that the layout offers (every scan flop of the kit has only QN).
   Yosys maps them to the LVT cells, and the script imports each cell, joining the ports to the QN nets of the registers named, to the core reset branch that the unit's own D-cones already read, and to the old D nets of the five registers whose next state changes.
   Those five (``resp_rdata`` bits 0, 1, 9 and 10, and ``irq_level``) keep their cells and take a new D net, so no start cell is removed or replaced and ``[frozen].except`` is empty.
#. New cells start at the mean place of the cells they connect to and are legalised with every start cell locked.
   Release 1.0's ECO stages removed the floorplan's keep-outs from the database, so the script reads them again from release 1.0's grid database and makes them hard while it legalises, which keeps the new cells out of the pin strips and channels.
#. One new register joins each chain, shortest chains first (EC-03).
   Every assignment of registers to chains that leaves no shorter chain unused is tried, and the one with the least detour wins, with each register spliced between two ``core_clk`` registers of its chain.
   Most scan links are also a register's functional QN net, so a link longer than 10 um gets a buffer beside its driver and one beside the new register, which keeps the long scan wire off the functional net.
#. The electrical repair runs with every start net dont_touch, so it buffers only new nets, and a check after it proves that no start cell moved or changed master.
#. The route is incremental on M1 to M7.
   Every net whose pins changed is routed again, with the nets of the cells within a micron of a new cell, whose access points a new cell can take.

Frozen check
~~~~~~~~~~~~

``[frozen].keep`` holds ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement``.
``placement`` holds every start cell's master and place, so it also holds every clock-tree buffer.
``clock_tree`` is left out because the new registers are new sinks of existing leaves, and the project's insertion and skew reports cover the tree (EC-02).

The ECO's own goals on the frozen figures are derived from the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - every start cell is locked, and none is replaced
   * - ``cells_added``
     - at most 150
     - 6 registers and 95 mapped delta cells, with up to 49 repair, scan and hold buffers on the new nets
   * - ``nets_rerouted``
     - at most 1,300
     - about 1,220 nets that the stage routes again: some 120 new nets, some 100 whose pins changed, and about 1,000 nets of the 640 cells beside a new cell, and up to 80 more for a repair stage

Trial clock tree
================

The trial tree is built by ``flow/lib/cts_trial.tcl`` on the placed database with the stock tree builder: SLVT buffers (``BUFx24`` root, ``BUFx12f``, ``BUFx8`` and ``BUFx4f``), clock wires estimated on M5, and the switch, the divider mux and the feedback clock mux fixed at the core centre as SLVT cells.
Insertion and skew are read with ``flow/reports/clock_insertion.tcl`` at SS, derated, from the ``dclk`` pins and the ``fb_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk max / mean (ps)
     - core_clk skew (ps)
     - aclk max (ps)
     - fb_clk max / mean (ps)
     - fb_clk skew (ps)
   * - Cap
     - 350
     - 80
     - 420
     - 350
     - 80
   * - Stock, ``e39af47`` placement
     - 1,016 / 975
     - 211
     - 1,331
     - 675 / 614
     - 141
   * - ``-no_insertion_delay``, ``e39af47`` placement
     - 850 / 372
     - 499
     - 670
     - 717 / 223
     - 525
   * - ``-no_insertion_delay``, ``0b2f221`` placement, mode A
     - 849 / 374
     - 501
     - 697
     - 719 / 222
     - 525

Mode B gives the same figures within 1 ps.
Every domain fails its caps, so the trial shows what the tree structure must fix before the outline freezes.

Delay chains in the stock tree
------------------------------

The stock tree balanced the SRAM tree against the register tree with chains of delay buffers, 9 ahead of the switch and 15 behind it on the path to the latest register:

.. code-block:: text

   304.0 ^ clkbuf_1_1__f_dclk_a/Y (BUFx24_ASAP7_75t_SL)          after delaybuf_43 to delaybuf_51
   366.6 ^ u_clock_switch.u_combine_inv/Y (INVx4_ASAP7_75t_SL)
   723.6 ^ delaybuf_91_core_clk/Y (BUFx24_ASAP7_75t_SL)          after delaybuf_77 to delaybuf_90
   949.6 ^ clkbuf_leaf_95_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

That is about 530 ps of padding.
With ``-no_insertion_delay`` the chains are gone.
On the ``e39af47`` placement every core register then lands between 351 and 403 ps, and the twelve core SRAMs at up to 409 ps.

What is left
------------

* The eight feedback macros are reached through the macro clock switch, 709 to 850 ps from ``dclk_a`` and up to 719 ps from ``fb_clk``, and they alone set both skews.
  Their switch needs its own buffered trunk to the south row, or the macros' clock pins hung on the register tree after the tree is built.
* ``aclk`` comes from the divider register, which is clocked from a leaf of the core tree (about 370 ps) and starts its own tree of about 250 ps.
  Fixing the divider register beside the switch, on the first tree level, should remove most of the 277 ps over the cap.
* The register tree itself (351 ps at best) has no margin under 350 ps, so the designed trunk on M5 to M7 is still needed.
* Hold after the tree is -412 ps in mode A, from the same skew, and was not repaired.

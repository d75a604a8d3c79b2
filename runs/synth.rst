First synthesis and the depth decision
======================================

We synthesised the full RTL with ``make synth`` (Yosys, SS Liberty, LVT cells and flops, TAPS = 2).
The hierarchy is kept through mapping so that every unit is counted, and is flattened only for the netlist.
Counts are cells after mapping, before scan, repair and the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - TAPS = 2
     - TAPS = 3
   * - ``u_datapath.u_predistorter_1``
     - 19,474
     - 28,555
   * - ``u_datapath.u_predistorter_2``
     - 19,447
     - 28,991
   * - ``u_datapath.u_branch_gen``
     - 4,695
     - 4,695
   * - ``u_datapath.u_env_power``
     - 2,881
     - 2,881
   * - ``u_datapath.u_coef_loader``
     - 1,457
     -
   * - ``u_datapath.u_outphase_interp``
     - 643
     -
   * - ``u_datapath.u_outphase_table``
     - 405
     -
   * - ``u_datapath.u_out_stage``
     - 206
     -
   * - ``u_datapath.u_sample_in``
     - 112
     -
   * - ``u_datapath`` (own glue)
     - 791
     -
   * - ``u_capture.u_correlation`` (ten ``corr_mult``, 15,656)
     - 20,737
     - 21,377
   * - ``u_capture.u_capture_memory``
     - 1,395
     -
   * - ``u_capture.u_corr_results``
     - 1,128
     -
   * - ``u_capture.u_fb_memory``
     - 1,106
     -
   * - ``u_capture.u_capture_access``
     - 623
     -
   * - ``u_capture.u_capture_ctrl``
     - 459
     -
   * - ``u_capture.u_fb_frontend``
     - 397
     -
   * - ``u_reg_bank``
     - 1,333
     -
   * - ``u_axi_bridge``
     - 687
     -
   * - ``u_clock_switch``, ``u_clock_divider``, clock muxes, reset synchroniser
     - 88
     -
   * - Total, 20 macros included
     - 78,136
     - 97,867

The two predistorters hold half the block, 1,600 cells a 16 x 16 product against the 900 that the outline assumed, and 6,724 flops.
We estimated TAPS = 3 from these counts before running it: the predistorters scale with the taps (19,460 x 3 / 2 = 29,190 each), the correlation engine grows only in its basis delay lines (about 600), so 78,136 + 2 x 9,730 + 600 = 98,200.
The TAPS = 3 run gave 97,867.
That is within 2% of the sign-off cell limit of 100,000 before scan, repair and the tree add their 10 to 20%, so we keep TAPS = 2.
At TAPS = 2 the block is 56% over the planned 50,000 cells, with no function padded or cut, and the outline is sized from the measured 9,792 um2 of cells.

Mapping choices
---------------

Each variant below was timed with zero wire load at SS in mode A, so that only the mapping differs.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``synth -booth``, ABC ``-D 780``
     - 78,136
     - 9,792
     - -121.7
     - -28.4
     - 612
   * - no Booth, ABC ``-D 780``
     - 84,963
     - 10,430
     -
     -
     -
   * - ``synth -booth``, ABC ``-D 600``
     - 78,115
     -
     - -118.7
     - -20.5
     - 515

Booth encoding saves 8% of the cells, so it stays.
ABC's delay target excludes wires, derates and uncertainty, and a tighter target of 600 ps cut the total negative slack by a quarter at the same count, so the flow now uses 600.

Even without wires about 600 endpoints miss, all behind 16 x 16 products: both predistorters (about 170 endpoints each, worst -100 ps), ``u_branch_gen`` (111, -119 ps), ``u_env_power`` (28, -104 ps) and the correlation engine's squares and cubic products (-122 ps).
The worst path runs from ``u_capture.u_correlation.sum_i[1]`` through a 17-bit square into ``u_square_i.low_product[24]``: 30 LVT stages, 895 ps against 789 ps.
Placement repair can swap critical cells to SLVT, within the 28% cap, but about 100 ps is a sixth of such a stage, so these products may need a third pipeline stage or a split of the partial product sum.

Later RTL
---------

The datapath and correlation engine were repipelined after this run (carry-save multiplier rows).
At ``0b2f221`` the block maps to 87,527 cells at TAPS = 2: 22,518 in each predistorter, 23,286 in the correlation engine, 5,320 in ``u_branch_gen`` and 2,964 in ``u_env_power``, with about 7,900 flops.
The outline grew with it to 246.7 x 164.4 um.

Placement at SS
===============

``make place`` runs timing-driven global placement, the scan swap and stitch, port buffering, ``repair_design``, detailed placement, ``repair_timing`` (LVT with SLVT allowed) and a second legalisation, then times the placed block in each mode with the SDC's OCV and uncertainty.
The RTL moved under the flow during the day, so each run names the RTL it placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Mode A WNS / TNS (ps)
     - Mode B WNS / TNS (ps)
     - Hold (ps)
     - SLVT
     - Utilisation
   * - RTL at ``e39af47``
     - 88,641
     - -31.0 / -3,527
     - +166.4 / 0
     - +19.7
     - 6.7%
     - 55.2%
   * - RTL at ``0b2f221``
     - 88,213
     - -3.3 / -35.2
     - +194.0 / 0
     - +21.8
     - 0.4%
     - 55.3%

Both meet the stage target of -41 ps in mode A.
The later RTL ends the multiplier trees in carry-save rows, and ``repair_timing`` then needed 138 buffers and 476 resizes instead of 457 and 8,056.
The remaining misses are all on ``core_clk``:

.. code-block:: text

   -3.3  u_datapath.u_predistorter_2.x_i_history[0][27]  ->  u_datapath.u_predistorter_2.tap_rows[1][253]
   -3.1  u_datapath.u_predistorter_1.g_tap[1].g_im[1]    ->  u_datapath.u_predistorter_1.tap_rows[1][118]
   -2.7  u_capture.u_correlation.phi_j[27]               ->  u_capture.u_correlation.u_product_ii.sum_row[24]
   -2.6  u_datapath.u_predistorter_2.g_tap[1].g_im[7]    ->  u_datapath.u_predistorter_2.tap_rows[1][115]

They are the first row stage of the tap products (sample history or gain into the partial product rows) and the correlation engine's product rows.

Stage runtimes on six threads for the ``0b2f221`` run: synthesis 143 s, floorplan 20 s, power grid 116 s, global placement 1,295 s, placement and repair 157 s.
Global placement is mostly the two virtual ``repair_design`` passes of the timing-driven mode, which run on one thread.
We first let the timing-driven passes keep their buffers, and the first pass alone inserted 18,000 of them at an overflow of 0.63, so the flow now keeps none (``-keep_resize_below_overflow 0``) and buffers the real wires after placement.

Capture channel
---------------

The first complete placement stopped at ``check_placement``:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (133).
    PHY_EDGE_ROW_511_3_2_Right_1440
    TAP_TAPCELL_ROW_538_3_2_3654

Rows 511 to 538 are the capture channel, under the 40% density blockage that keeps room for the macro pins.
The detailed placer treats a density-capped blockage as a hard one, so it had moved the capture bus register out of the channel and then judged the taps there as outside any row.
The blockage now steers global placement only and is removed before legalisation, and the picture shows the bus register along the channel.

Not yet checked
---------------

* Routing congestion and overflow (no global route yet), so the overflow and DRC columns of the run table are empty.
* Hold at FF, and timing in ``shift``.
* ``check_setup`` in mode B lists 196 register clock pins with more than one clock (the feedback front end behind ``u_fb_clock_mux``) and ``rst_n``, ``fb_rst_n`` and ``aclk_out`` without port delays, for the constraints to settle.

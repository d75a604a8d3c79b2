Power grid for static IR drop
=============================

The sign-off run in ``runs/signoff.rst`` left the ir check open at 5.85% on VDD and 7.54% on VSS against 3%.
The check feeds each net at the chip grid's landing points on the block's M9 straps (``[power] sources``, written by ``signoff/power_sources.py``) and loads it with 126.4 mW, of which the 21 SRAMs take 99.6 mW through their M4 supply bars.
We found that the drop sits in the M7, M8 and M9 straps, rebuilt those levels and M5 and M6 with them, and the check now gives 1.58% on VDD and 1.64% on VSS on the routed layout.

Cause
-----

The check's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` hold the current of every segment and via.
We turned each current into a voltage step with the check's own sheet and cut resistances (M7 to M9 0.401 ohm per square, V8 6.3 ohm a cut), the strap widths of ``flow/dessiatine/pdn.tcl`` and the cut count of each via array in the database.
A shortest-path search from the source nodes, weighted by those steps, then gives each node's drop and the path it came by.
It reproduces the check's figures to within 2 mV (42.9 mV against 41.0 at the worst VDD macro, 53.1 against 52.8 on VSS, 36.2 and 48.3 against 36.5 and 48.8 at the worst cells).

Split of the worst paths before the change, in mV and in % of 0.70 V:

.. list-table::
   :header-rows: 1

   * - Path
     - M1/M2 rails and M2 to M5 stacks
     - M4 bars and V4
     - M5 to M7 straps
     - M8/M9 straps
     - Total
   * - VDD, feedback macro 0 (10.52, 12.96)
     - none
     - 2.1 (0.30%)
     - 18.7 (2.67%)
     - 21.9 (3.13%)
     - 42.9 (6.1%)
   * - VDD, cell at (23.19, 2.97)
     - 0.0
     - none
     - 15.0 (2.14%)
     - 21.3 (3.04%)
     - 36.2 (5.2%)
   * - VSS, feedback macro 1 (33.74, 12.58)
     - none
     - 2.0 (0.29%)
     - 20.0 (2.86%)
     - 31.1 (4.44%)
     - 53.1 (7.6%)
   * - VSS, cell at (23.19, 2.70)
     - 0.0
     - none
     - 5.0 (0.71%)
     - 43.3 (6.19%)
     - 48.3 (6.9%)

M7 alone took 13.6 mV of the VDD path and 17.1 mV of the VSS path, and M9 13.1 and 20.1 mV.
The rails and via stacks took well under 1 mV anywhere, so the cells' own supply was never the problem.
The eight feedback macros along the south edge draw 39 mW (about 56 mA a net) in a band 22 um high.
The nearest VSS chip strap runs at y = 34.56 um, so their VSS current has to travel 20 to 30 um north on the vertical straps (M5, M7 and M9), which made VSS the worse net.
Before the change those had a combined sheet resistance of 2.8 ohm per square for each net.

Fix
---

We kept the rails, the via rules and the deck's cut pitches (``-cut_pitch 0.078`` on M6 to M7, ``0.114`` on M8 to M9), and changed the straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before (width on pitch, um)
     - After
   * - M5
     - 0.120 on 5.4
     - 0.216 on 2.7
   * - M6
     - 0.288 on 5.4
     - 0.544 on 5.4
   * - M7
     - 0.544 on 10.8
     - 0.544 on 5.4
   * - M8, M9
     - 1.6 on 21.6, spacing 0.8
     - 2.0 on 10.8, spacing 1.0

The vertical sheet resistance for each net falls from 2.8 to 1.1 ohm per square.
M7 and M6 are already at the widest entry of the kit's width table, so M7 got the denser pitch.
M8 stops at 2.0 um (MAXWIDTH), and the LEF wants 1.0 um between M8 or M9 shapes wider than 1.0 um, hence the new spacing.
The denser M5 halves the distance from a macro's bar centre, where the analysis loads it, to the nearest V4, and doubles the M2 to M5 stacks.

The chip grid is unchanged (a VDD and VSS strap pair every 43.2 um), but it now crosses 23 M9 straps of each net instead of 12.
``signoff/power_sources.py`` follows the new straps (VSS centred 4.0 um and VDD 7.0 um from the core's west edge), which gives 92 feed points a net instead of 48.

Results
-------

The try database is the routed ``build/flow/final/dessiatine.odb`` with its VDD and VSS special wires and pins removed and the new grid inserted by ``pdngen`` (``build/h_pdn/try1.odb``).
Signal wires may overlap the new straps there.
``signoff run build/h_pdn/try1.toml --only ir`` ran the workload, the power and the drop in 949 s:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 949 s
   drop/VDD  1.5784 % (at most 3), 11 mV at u_datapath.u_outphase_table.u_table.u_macro (9.475, 67.68)
   drop/VSS  1.6433 % (at most 3), 11.5 mV at u_capture.u_fb_memory.g_macro[1].u_sram.u_macro (33.74, 12.576)

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - VDD worst
     - 5.85% (41.0 mV, feedback macro 0)
     - 1.58% (11.0 mV, outphase table)
   * - VSS worst
     - 7.54% (52.8 mV, feedback macro 1)
     - 1.64% (11.5 mV, feedback macro 1)
   * - VDD average
     - 17.2 mV
     - 2.3 mV
   * - VSS average
     - 18.6 mV
     - 2.3 mV
   * - Feed points a net
     - 48
     - 92
   * - Total power
     - 126.4 mW
     - 126.4 mW

On the new grid the worst VDD path (11.1 mV) is 5.6 mV in the M4 bars and V4 of the small outphase table macro, 1.4 mV in M5 to M7 and 4.1 mV in M8/M9.
The worst VSS path (11.2 mV) is 3.4, 5.4 and 2.2 mV on the same levels.
The worst cells drop 6.3 mV on VDD and 10.0 mV on VSS.

The flow's own pdn stage (``flow/lib/pdn.tcl`` on ``build/flow/2_floorplan.odb``, TAPS 2) ends without a PDN error, with every shape of both nets connected (PSM-0040) and a V4 onto every macro's bars.
The supply share of each layer on that database is below.
A track counts as taken along the length where a supply shape or its minimum spacing covers it, and overlapping shapes count twice, so these are upper bounds.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track length before
     - Track length after
   * - M2
     - 27.2%
     - 28.0%
   * - M3
     - 0.6%
     - 1.9%
   * - M4
     - 0.7%
     - 3.6%
   * - M5
     - 7.1%
     - 22.7%
   * - M6
     - 13.9%
     - 26.4%
   * - M7
     - 12.7%
     - 28.8%
   * - M8
     - 18.4%
     - 48.7%
   * - M9
     - 17.6%
     - 45.5%

With about 20% of M2 to M7 used by signals today, every one of those layers keeps more than half of its tracks free.
M8 and M9 carry no signals (the router stops at M7).

Not checked
-----------

* The new grid has not been routed around. The routing, drc and lvs checks, timing and the layout's own ir check will only run on the next flow run, which starts its pdn stage from this grid.
* DRC of the new straps and via arrays was not run. The M8/M9 spacing follows the LEF, and the cut pitches are the ones that passed before.
* Current density was not judged (the kit has no DCCURRENTDENSITY). The largest segment currents are 4.0 mA (VDD) and 4.4 mA (VSS), in M9 next to a feed point, against 5.9 and 6.5 mA before.
* The split model is our own reading of the current files, checked against the check's figures as above. It is not part of sign-off.

qru_top on the slice views of S7 (runs T8 and T9)
=================================================

T8 and T9 placed the top with the views that ``make slice-views`` writes from S7's global-routed slice
(171.56 x 104.49 um, clock-tree arcs of 280 to 360 ps), at NUM_CORES=4. The synthesized top has 41,358 cells,
37,493 of them logic cells (buffers and ties aside).

T8: global placement diverges
-----------------------------

The first global placement, without the pins, diverged at the configured target density of 0.60, with its
overflow held near 0.78 for 2,800 iterations.

::

    [INFO GPL-0019] Utilization:                    53.392 %
         2790 |   0.7846 |  1.063872e+07 |   +1.20% |  2.90e+31 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The same step was repeated at target densities of 0.72 and 0.50 side by side. It diverged again at 0.72 and
converged at 0.50 in 45 s, and the rest of the placement converged at 0.50 too. The cause of the divergence at the
higher targets is not found. The configuration now sets ``PLACE_DENSITY = 0.50``, with the reason beside it.

The placed-flow check then found two faults in T8's database.

::

    macros                 FAIL  7 macros {g_buffer\[0\].u_row_buffer.u_ram outside the core} {u_slice0 outside the core} ...
    supply_pins            FAIL  place5760/VDD place5760/VSS place5759/VDD

``place_macro`` moves a macro onto the nearest tracks, a few nm outside the core where the macro is aimed at its
edge, and the placement hook connected no supplies to the buffers that placement adds. The macros are now aimed
0.1 um inside the core, and the hook runs ``global_connect``.

T9: macros inside the core
--------------------------

T9 is T8 with both fixes, run again from the floorplan on the files of the commit that records it.

::

    [INFO RSZ-0098] No setup violations found
    worst slack max 14.34

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - T8
     - T9
   * - Die
     - 405.28 x 223.14 um
     - 405.28 x 223.14 um
   * - Placed WNS at SS
     - +3.4 ps
     - +14.3 ps
   * - Cells / area at placement, no taps
     - 40,407 / 5,059 um2
     - 40,394 / 5,054 um2
   * - SLVT share
     - 0%
     - 0%
   * - Macros inside the core
     - no (by 6 to 12 nm)
     - yes
   * - Supply pins connected
     - no
     - yes
   * - Unconstrained endpoints
     - 16
     - 16

``signoff run signoff/qru_top.toml --early`` on T9's database gives SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained (19 items) and sdc (23 items) passing.

.. image:: img/qru_top_placed.png
   :width: 600

Unchecked
---------

The 16 unconstrained endpoints are ``scan_out[15:0]``, which the slices drive from scan outputs that have no arcs
until the slices' chains are stitched. Hold was not measured on T9. The clock tree, routing, hold repair, the SRAM
clock pins, IR drop and scan stitching were not run on the top.

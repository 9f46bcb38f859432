qru_slice, two lane multipliers (run S7)
========================================

S7 is the first slice run on the RTL with ``LANE_MULTIPLIERS = 2``, with the flow of S6 and an outline derived
again for the smaller synthesis. It ran from synthesis to global route at NUM_CORES=6 (``make slice-place``, then
the flow's ``grt`` target), on the files of commit 743b3bf.

Outline
-------

The two-multiplier slice starts at 5,562 um2 of cells after the scan swap, against 6,096 um2 for S6. Kept at the
S6 outline it would start at 41.6%, outside the floorplan rule (46 +- 1.5%), so the outline was derived again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells at the floorplan, with scan flops
     - 5,562 um2
   * - Free area at 46%
     - 12,091 um2
   * - SRAMs with their row halos
     - 4,880 um2
   * - Core height (84 um SRAM and two strips of about 8.1 um)
     - 100.17 um
   * - Core width, (12,091 + 4,880) / 100.17, on the site grid
     - 169.40 um
   * - Lane region between A and B
     - 97.08 um
   * - Port region east of C
     - 20.00 um
   * - Die
     - 171.56 x 104.49 um

The first attempt kept the floorplan database of S6, because the flow does not rebuild a stage when only the
configuration changes, and the rule script caught it.

::

    utilization    FAIL  41.6% (5562 um2 of cells over 13372 um2 free), target 46 +- 1.5
    channels       PASS  ... memory\[2\].ram/sram|core 31.88 um region

After ``clean_floorplan`` the rules pass.

::

    utilization    PASS  45.7% (5562 um2 of cells over 12182 um2 free), target 46 +- 1.5
    channels       PASS  core|memory\[0\].ram/sram flush; ... memory\[1\].ram/sram|memory\[2\].ram/sram 2.18 um, 0 cells; memory\[2\].ram/sram|core 20.00 um region
    orientation    PASS  A memory\[0\].ram/sram MY pins east; B memory\[1\].ram/sram R0 pins west; C memory\[2\].ram/sram MY pins east

Supply pins of repair buffers
-----------------------------

On S6's placed database the placed-flow check found the supply pins of the buffers that placement repair adds
unconnected, because the repair hook ran no ``global_connect``.

::

    supply_pins            FAIL  lane/full_rate.x_products/rebuffer7156/VDD lane/full_rate.x_products/rebuffer7156/VSS ...

The hook now connects them, and on S7 every rule of the check passes.

Results
-------

::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1746 hold buffers.
    Total          1525762        389851           25.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 295432 um
    clk period_min = 1174.52 fmax = 851.41

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - S6 (four multipliers)
     - S7 (two multipliers)
   * - Die
     - 183.44 x 104.49 um
     - 171.56 x 104.49 um
   * - Starting utilization
     - 45.9%
     - 45.7%
   * - Placed WNS / TNS after repair
     - +11.7 / 0 ps
     - 0.00 / 0 ps
   * - Cells / area at placement, no taps
     - 45,063 / 6,150 um2
     - 40,707 / 5,572 um2
   * - Hold buffers at the clock tree
     - 1,085
     - 1,746
   * - Global route overflow
     - 0
     - 0
   * - After global-route repair, setup / hold
     - +0.4 / +10.1 ps
     - +1.48 / +8.17 ps, TNS 0
   * - Cells / area after global route
     - \-
     - 43,392 / 5,920 um2
   * - SLVT share after global route
     - \-
     - 141 cells, 0.32%

``signoff run signoff/qru_slice.toml --early`` on the placed database gives SIGNOFF PARTIAL with lock,
placement, exceptions, constrained (19 items) and sdc (20 items) passing.

.. image:: img/qru_slice_placed.png
   :width: 600

Unchecked
---------

Detailed routing, hold at the fast corner with extracted parasitics, scan stitching and the full sign-off run were
not made. The SRAMs still sit on their own clock tree. The views for the top were written from the global-routed
database with the slice's SDC, which sets a driving cell on ``clk``.

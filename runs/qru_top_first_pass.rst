qru_top, first pass (runs T1 to T7)
===================================

These runs took the top through synthesis, floorplan and placement at NUM_CORES=4, with the four slices, both row
buffers and the increments SRAM as fixed macros. The slice entered as a placed-stage abstract of an earlier slice
database. Timing is at the slow corner after detailed placement, with ideal clocks and placement parasitics. The
databases are not kept.

T1: stock adder map
-------------------

The first synthesis gave 49,817 cells and missed the period by 849 ps before placement, on a 53-cell carry chain
of FAx1 and HAxp5 cells in back-substitution.

::

    u_backsub.d1_low[32]$_DFFE_PP_/D   required 1131.80   arrival 1980.34   slack -848.55

With ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``, ABC maps the adders itself, and the same RTL came to
-60.6 ps before placement for 7% more cells. The RTL was then pipelined further and shrunk (Booth multipliers, an
iterative reciprocal, carry-save accumulation).

T2: band width
--------------

With the planned 50 um band, detailed placement could not legalize.

::

    [INFO GPL-1004] Minimum Feasible Density        0.9100 (cell_area / free_area)
    [ERROR DPL-0036] Detailed placement failed.

The top's own logic is 2.4 to 3 times the 16,000-cell estimate, and the three SRAMs with their halos take
4,200 um2 of the band. Once the RTL had shrunk to about 5,000 um2 of cells, the band was set to 60 um, which fills
about 48% of its rows after placement.

T3: clock-tree arcs of a placed-stage abstract
----------------------------------------------

An abstract written before the slice's clock tree sees the clock net unbuffered, and its clock-tree arcs gave 11.4
and 15.1 ns of latency, so placement read -10,885 ps. These runs removed those arcs from run-time copies of the
views. Views written after the slice's clock tree (``make slice-views``, from its global-routed database) carry
real arcs of 280 to 360 ps and need no change.

T4 to T7: power grid and placement repair
-----------------------------------------

The increments SRAM is 21.6 um tall and the M8 pairs stood 25 um apart, so its VDD stayed open.

::

    [WARNING PSM-0039] Unconnected instance u_backsub.u_increment_ram.u_ram/VDD at location (231.137um, 106.416um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

M8 now runs at an 18 um pitch, and ``check_power_grid`` finds VDD and VSS connected to all seven macros. A later
RTL placed at -59.9 ps with every failing endpoint on ``row_out_data``, and ORFS repairs setup only after the clock
tree, so ``place.tcl`` runs a setup repair and a detailed placement at the end of placement.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14

   * - Run
     - Change
     - Cells
     - WNS (ps)
     - TNS (ns)
   * - T1
     - stock adder map, before placement
     - 49,817
     - -849
     - not taken
   * - T3
     - abstract with its clock-tree arcs
     - 45,393
     - -10,885
     - -2,153
   * - T4
     - arcs removed, 76 um band
     - 41,066
     - +12.6
     - 0
   * - T5
     - 60 um band
     - 41,987
     - -1.1
     - -0.001
   * - T6
     - M8 at 18 um pitch, later RTL, no setup repair
     - 41,351
     - -59.9
     - -2.27
   * - T7
     - with setup repair after placement
     - 41,351
     - +3.1
     - 0

T7's worst path starts at ``row_out_ready`` (590 ps outside the block) and ends on ``row_out_data``, through 10
cells of which 6 are buffers. Hold at the fast corner stood at +7.1 ps with ideal clocks, before any hold repair.

Unchecked
---------

The clock tree, routing, hold repair, the SRAM clock pins, IR drop, DRC and scan stitching were not run on the top.
With one newer slice placement (183.44 x 104.49 um) the top's first global placement diverged (GPL-0305) at target
densities of 0.60 and 0.65, and the cause was not found.

qru_slice, first pass (runs S1 to S6)
=====================================

These runs took the first slice RTL, with four lane multipliers, through synthesis, floorplan, placement, clock
tree and global route, at NUM_CORES=6. Slack is at the slow corner with 5% OCV, 35 ps setup and 8 ps hold
uncertainty, with scan flops and the root clock gate in place. The databases are not kept. Their figures decided
the floorplan and the flow settings that every later run uses.

S1: SLVT offered to synthesis
-----------------------------

With ``ASAP7_USE_VT = LVT RVT SLVT``, ABC mapped 43.9% of the cells to SLVT, far over the 25% limit.

::

    Chip area for top module '\qru_slice': 9882.519840
    SL 20040 43.9% area 2439

Synthesis now lists LVT and RVT only. The SLVT Liberty and LEF go to OpenROAD alone, so that only timing repair
can use them. The SLVT share fell to 0.3% at placement.

S2: placement without setup repair, one routing strip
-----------------------------------------------------

The stock place stage repairs only slew and capacitance, and placement stood at -611 ps (745 endpoints, most
of them the 640 flops of the diagonal register file). A setup repair on placement parasitics after detailed
placement (``place_repair.tcl``) brought it to -12.5 ps.

Global routing then did not converge. After 25 extra iterations 11,515 gcell edges still overflowed, over SRAM
A's upper half and over B and C at every height. 393 nets have pins both west of B and east of C, about twice
the 200 the floorplan allowed for, and the single 11 um strip above the SRAMs held most of the input queue as
well. The scan enable was one net of 4,960 pins, because port buffering skips a port under case analysis.

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING DRT-0120] Large net scan_en has 4960 pins which may impact routing performance.

S3 to S5: SRAMs between two clear strips
----------------------------------------

The SRAMs were centred between two strips of about 8 um, which doubles the crossing room to about 550 tracks,
and soft blockages keep logic out of the strips over A, B, the channel and C. The scan enable gets a root buffer
and its own tree. S3 routed globally with no overflow. S4 moved the root clock gate to the port edge and
overflowed in the corner under SRAM A, where the placer had put part of the lane, so S5 cleared that strip too
and lowered the density to 0.58. S5 met timing before repair and routed with no overflow, but the gate's enable
failed by 149 ps after global-route repair.

::

    Total          1667196        409213           24.54%             0 /  0 /  0
    final | ... | -148.685 | ... | root_gate/u_icg/ENA

S6: upsized root gate, clk_en at 40%
------------------------------------

The gating check at the root never gets the tree's insertion delay back. The gate is upsized from ICGx1 to ICGx5
where it is fixed at the east edge, and the budget of ``clk_en`` outside the slice falls to 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S2
     - S5
     - S6
   * - Placed WNS / TNS after repair, SS (ps)
     - -12.5 / -22.3
     - +10.4 / 0
     - +11.7 / 0
   * - Post-CTS setup / hold (ps)
     - -9.3 / +10.0
     - +2.7 / +10.0
     - +4.0 / +10.1
   * - Global route overflow (gcell edges)
     - 11,515, not converged
     - 0
     - 0
   * - Setup after global-route repair (ps)
     - not reached
     - -148.7
     - +0.4
   * - Standard cells / area at placement
     - 45,277 / 6,165 um2
     - 45,041 / 6,150 um2
     - 45,063 / 6,150 um2

.. image:: img/qru_slice_run6_grt.png
   :width: 600

Unchecked
---------

Detailed routing and a full sign-off run were not made on these databases. The SRAMs sat on their own clock
tree, 100 to 180 ps ahead of the latest flops. The paths that placement wires break most (the input queue head
through the LOAD decode into the diagonal register file, 1,709 ps before repair, and the 32:1 diagonal read with
its absolute value, 1,660 ps) are mended by repair with little to spare.

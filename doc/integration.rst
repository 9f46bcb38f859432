Integration notes
=================

``qru_top`` is delivered as a hard block with its own power grid on M8 and M9, in a base and an ECO revision. This
document gives what the chip integration needs beyond the port list of the interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 850 MHz
     - Core clock, with a root clock gate in each slice and in each top unit
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``. Every crossing is synchronized inside the block.

In scan shift both clock ports carry the 100 MHz shift clock. ``rst_n`` and ``preset_n`` may be asserted at any
time and independently. Both are synchronized inside, and ``test_mode`` holds both synchronizers out of reset.
``rst_n`` must be low for at least one ``clk`` cycle with the clock running. The core stays in reset for 64 ``clk``
cycles after ``rst_n`` rises.

Port timing
-----------

The block is timed with the following delays outside it, counted from the mean clock arrival at the block's port
registers, with a BUFx4 driver and a 5 fF load on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Delay outside the block
   * - ``row_in_*``
     - west
     - 470 ps, inputs and outputs
   * - ``row_out_*``
     - east
     - 590 ps, inputs and outputs
   * - ``apb_*``, ``irq_done``
     - north
     - 4 ns of the 10 ns ``pclk`` period
   * - ``scan_*``, ``test_mode``
     - south
     - 40% of the clock period

Software sequence
-----------------

After a core reset the window is not valid. Firmware must issue CLEAR, then LOAD the saved window or build it by
UPDATE, before SPILL or SOLVE give meaningful data. The front end must stop at a row boundary before CLEAR. Each
command is started by a CTRL write and ends with IRQ_STATUS.DONE. SPILL and SOLVE end only once their last beat has
been taken on the east port.

Slice rules
-----------

``qru_slice`` is placed four times inside ``qru_top`` and is not delivered for use elsewhere. Its parent must keep
the following.

- ``rst_n`` is synchronous to ``clk`` and holds the slice's root clock gate open while it is low, so every slice flop
  sees clock edges during reset whatever ``clk_en`` does. The top drives it from the stretched core reset.
- ``clk_en`` is sampled by the root gate, which sees the clock before the slice's tree does. The top drives it from
  a register and keeps 60% of the period for the gate; ``rst_n`` has the same budget.
- Every other slice port is registered inside the slice and has 40% of the period inside for inputs and 50% for
  outputs. Each path between two slices has one register in the top's band, as does the merged read response.
- The slice's rows are tapped with the LVT tap cell (``TAPCELL_ASAP7_75t_L``), every 25 um. The parent taps its own
  rows with the same master, so that a trace of the merged layout finds the slice's n-wells tied by a tap master
  that the parent's database also places.

Revisions
---------

Two revisions are delivered, each at both levels. The ECO revision is the base revision's routed layout with two
late changes added by script: rounding half to even in each slice's update lane, and a zero increment with the
sticky bit STATUS.TINY_DIAGONAL for a tiny diagonal in back-substitution. The ports, pins, outline, clock tree,
macros and power grid of both revisions are the same. The interface document, section Revisions, lists every
result that differs.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Base revision
     - ECO revision
   * - Update lane outputs
     - truncated to Q4.15, then saturated
     - rounded half to even at the same bit, then saturated
   * - Tiny diagonal (magnitude below 2^10)
     - reciprocal as for any diagonal
     - zero increment for its row
   * - STATUS bit 3
     - reads zero
     - TINY_DIAGONAL, cleared by SOLVE, CLEAR and the core reset
   * - Registers added
     - \-
     - six flops in each slice's lane and two in back-substitution, each on an existing clock leaf and scan chain

Timing views
------------

Each level is delivered with Liberty views at the slow (SS, 0.63 V, 100 C), typical and fast corners, each written
in a session of its own from the routed database with the final parasitics, and an abstract LEF. The views are
written with an ideal clock port, so a view's arcs include the level's own clock tree and exclude the driver of its
clock port. The Liberty writer keeps only the late arrival at each output, so the fast view, where hold is judged,
is given the early arrival on each clock-to-output arc instead (9.3 to 15.9 ps earlier on the slice's outputs); the
slow and typical views keep the late arrival. Sign-off timing uses 5% on-chip variation, 35 ps of setup and 8 ps of hold uncertainty, hold at the
fast corner as well, and a 5 fF load and a BUFx4 driver on every port. The SDC of each mode (``func``, ``shift``) is
delivered beside the views.

Power
-----

The static IR drop limit of 3% per rail is shared 2.0% to ``qru_top`` and 1.0% to each slice, because the drops
add. The SRAMs are budgeted at 3.0 mW for each 256x128 and 1.2 mW for the 128x64. Supply bumps are expected 50 um
apart for each rail over the block, on the M9 straps, which lie at a 5 um pitch for each net (VDD at x = 8.58 um
plus multiples of 50 um, VSS at 6.08 um plus multiples of 50 um). The top's mesh on M8 and M9 reaches every M5
strap of the slices through a via stack at each crossing.

Hand-off views
--------------

``make`` writes, under ``build/handoff/base`` and ``build/handoff/eco``, one folder for each level with its GDS, LEF
abstract, Liberty at the slow, typical and fast corners, final netlist, SPEF, the SDC of each mode and the final
timing report. All are built from the repository and none is committed.

Sign-off status
---------------

Every level of both revisions gives SIGNOFF PASS. The present RTL, with the west port's slot check and its count of
row starts after dropped beats, SPILL_LAST latched at the start of a SPILL and registered handshake outputs, was laid
out in runs S17, E15, T26 and TE7. Release 1.0 has not been made.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Verdict
     - Notes
   * - ``qru_slice``
     - SIGNOFF PASS (S17)
     -
   * - ``qru_slice``, ECO revision
     - SIGNOFF PASS (E15)
     - the held layers V4 and M5 keep the grid and every net but the 9 signal nets that the change rewires, sweeps or
       routes round a new flop. The clock wiring is the base's but for the two leaves that new flops join
   * - ``qru_top``
     - SIGNOFF PASS (T26)
     - flat timing of the hierarchy, a check of the project's own, meets setup by 30.66 ps and hold by 4.13 ps
   * - ``qru_top``, ECO revision
     - SIGNOFF PASS (TE7)
     - flat timing meets setup by 25.73 ps and hold by 4.65 ps

The slice's ECO revision keeps setup +28.5 ps and hold +6.3 ps (run E15), with 179.0 ps at SS on the update lane's
output stage. The top's ECO revision keeps setup +43.9 ps at SS and hold +2.7 ps at FF (run TE7).

Integration notes
=================

``qru_top`` is delivered as a hard block with its own power grid on M8 and M9. This document gives what the chip
integration needs beyond the port list of the interface document.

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

Power
-----

The static IR drop limit of 3% per rail is shared 2.0% to ``qru_top`` and 1.0% to each slice, because the drops
add. The SRAMs are budgeted at 3.0 mW for each 256x128 and 1.2 mW for the 128x64. Supply bumps are expected 50 um
apart for each rail over the block.

Hand-off views
--------------

``make views`` writes, for ``qru_slice`` and ``qru_top``: GDS, LEF abstract, Liberty at the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode. All are built from the repository and none is committed.

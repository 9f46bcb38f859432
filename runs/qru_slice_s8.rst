qru_slice run S8: scan, clock tree, routing and the first full sign-off
=======================================================================

Run S8 took the slice of run S7 (same synthesis, 41,839 cells) through scan stitching, the clock tree, routing and
GDS, and then through a full ``signoff run`` in both modes. It ran on 8 threads from the committed flow of commit
a059d05, with the fill-cell list of the following commit.

Flow
----

Four chains of 1,212 and 1,213 flops were stitched after global placement. The SRAM clock pins left the gated clock
net before the tree was built and joined a register leaf 2 to 3 um away after it. The first attempt left ``scan_en``
free in the flow at the core period: the global-route step then spent its hold repair on scan enable pins
(``-61.6 ps``, TNS not falling over 500 iterations) and was stopped. ``scan_en`` now stays free but has no timing
path in the flow, since both sign-off modes hold it constant. The fill step then stopped on SLVT rows
(``[ERROR DPL-0050] No fillers found for SLVTN``), and the SLVT fillers were added.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - detailed placement
     - +9.2
     - +5.5
     - 42,745
     - 44.2% standard-cell utilization
   * - clock tree and repair
     - +7.4
     - +10.0
     - 43,290
     - 1,893 hold buffers, most on scan inputs
   * - global route and repair
     - -0.3
     - -13.4
     - 46,232
     - overflow 0
   * - detailed route
     - \-
     - \-
     - 46,232
     - violations 10,857, 1,063, 564, 11, 0
   * - final report
     - +17.1
     - -1.8
     - 46,232
     - 6,039.5 um2, 47.3% of the core

Sign-off
--------

``signoff run signoff/qru_slice.toml`` passed 23 checks (bench, gate-level simulation, equivalence, coverage,
mutants, DRC, LVS, routing, grid, power, IR drop among them) and failed five::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail slew/func/SS: 35 pins over; worst scan_out[2] 0.3859 ns (at most 0.2),
                       clkbuf_leaf_206_gated_clk/A 0.2643 ns (at most 0.2)
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
    FAIL  slack        fail hold/func/FF: -0.00155 ns (at least 0), port_read/rd_rsp_data[99]$_DFFE_PP_/QN to
                       port_read/low[40]$_DFFE_PP_/SI; 2 of 10061 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.078619 ns (at most 0.0588), port_read/rd_rsp_data[47]$_DFFE_PP_/CLK
                       at 0.3762, mean 0.2976; 64 of 348 port registers over
                       fail slew/func/TT: 189.16 ps (at most 60), memory[1].select/word[114]$_DFFE_PP_/CLK
    ERROR record       runs/signoff.csv has no row for qru_slice

    figures: synth_cells=41839 die_area_um2=17926 cell_area_um2=5980.4 power_mw=27.881 setup_slack_ns=0.017065
             hold_slack_ns=-0.00155 timed_endpoints=20464

``test_mode`` is unread in the slice, which has no asynchronous reset, and is now allowed with that reason. The
other misses have causes in the layout:

* The chains' ends drive ``scan_out`` straight from the last flop's output net, which also carries that flop's
  logic, and ``scan_in[2]`` meets its first flop with no port buffer, because the chains were stitched after the
  flow had buffered the ports.
* The read port's registers stand next to SRAM C, whose 25 fF clock pin shares their leaf, and arrive 78 ps after
  the mean of the port registers, where 58.8 ps (5% of the period) is allowed.
* One leaf buffer's input net is long enough to reach 264 ps of slew.
* Two scan inputs miss hold by 1.55 ps at the fast corner after routing.

IR drop is 0.92% on VSS and 0.74% on VDD against the slice's 1.0%, with the supplies taken at the slice's M5 pins.
Power on the workload is 27.9 mW at the typical corner.

Own checks on the routed slice
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figure
   * - floorplan rules
     - pass
     - utilization 45.7%, channel B to C 2.18 um with no cells, pins, layers, 4,849 scan flops
   * - chains (floorplan rules)
     - pass
     - 4,849 of 4,849 flops on four chains of 1,212 and 1,213, through up to five hold buffers
   * - scan flush
     - pass
     - 4 chains, 1,277 cycles from all zeros, all ones and a random start, 0 broken
   * - four-state reset
     - miss
     - run ``slice-gate-closed``: ring and read-port valids unknown with ``clk_en`` low during reset

The chain rule first failed on this database (``2426 of 4849 flops on chains``), because it followed at most four
buffers and hold repair had put up to five on some scan inputs. It now follows sixteen.

Next
----

The stitch step should buffer both ends of every chain, the SRAM clock pins should hang on their own buffers off the
leaf's parent net, and the port registers need a balanced branch of their own. These change the slice's layout, so
they wait for its next run or a scripted repair stage on this database.

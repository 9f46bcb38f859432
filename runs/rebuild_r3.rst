Runs S17, E12, T21 and TE5: the repaired RTL laid out again
===========================================================

The west port's slot check, the latched SPILL_LAST and the registered handshake outputs (commit cf2b75d, run B6 in
``runs/rtl_bench.rst``) change ``qru_top``, and the late-change route now holds every clock wire (commit 2cf7f77).
Both levels and both late changes were therefore built again from an empty build folder, by the steps of
``make signoff`` run by hand in the script's order on this machine's 15 cores: the slice's flow on 8 threads, the
top's on 12, the ECO flows and sign-off runs on 4, the sign-off runs of the slice and its ECO at lower priority.
The slice's RTL is unchanged, so S17 repeats S16.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time
     - Result
   * - slice, flow to GDS (S17)
     - 44 min
     - 0 router violations
   * - slice, timing pass and repair stage
     - 39 min
     - miss in the timing pass, hold met after the repair stage, the moves of S16
   * - slice, views
     - 2 min
     -
   * - ``signoff run signoff/qru_slice.toml -j 4``
     - 17.3 min
     - SIGNOFF PASS, 29 checks
   * - slice floorplan check
     - 6 s
     - pass
   * - slice's late change (E12)
     - 29 min
     - 177 cells added, 0 moved, route 0 violations, clock wires held
   * - ``make clock-wires`` on E12
     - 5 s
     - PASS, 318 clock nets keep their wiring
   * - ``signoff run signoff/qru_slice_eco.toml -j 4``
     - 17 min
     - every check passes but ``frozen`` (layers V4 and M5)
   * - scan flush of E12's netlist
     - 1 min
     - pass

S17
---

The timing pass found the misses of S13 to S16, and the repair stage made the same moves (25 cells and 9 nets, then
a split of six loads off ``clknet_5_22__leaf_gated_clk``). The stage's routes ran with drafts of the clock hold from
the working tree, which differ from commit 2cf7f77 only in how pins left without an access point are marked for
the next route. Sign-off gave S16's figures to the last digit, and the layout picture is byte for byte
``runs/img/qru_slice_routed.png``::

    figures: synth_cells=40847 cell_area_um2=6046.5 wire_length_um=2.3177e+05 power_mw=27.755
             setup_slack_ns=0.02775 hold_slack_ns=0.00936 timed_endpoints=20360
    SIGNOFF PASS qru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

E12
---

The late change copied the same cones as E11 (177 cells added, 6 of them registers, 41 swept, none moved). The
two new flops' leaves were routed, and every other clock net was held::

    hold_clock_wires: 318 clock nets held (34684 shapes), 0 without wires, 2 with changed pins
    hold_clock_wires: routed: clknet_leaf_229_gated_clk
    hold_clock_wires: routed: clknet_leaf_228_gated_clk
    eco_route: 269 signal nets to route, 44868 keep their wires

The router went from 845 violations to 0 in six iterations (13.9 minutes), and stage 5 found no slew miss. The own
check compared every clock net with S17's::

    allowed, pins changed: 2 clknet_leaf_228_gated_clk clknet_leaf_229_gated_clk
    PASS 318 clock nets keep their wiring

With the flow's SDC the update lane's output stage keeps 177.8 ps at SS after the change, 2.8 ps above the 175 ps
kept for it, where E10 and E11 kept 174.3 ps::

    base slow     41 pins  changed setup     19.7 hold     73.7  design setup     19.7 hold     33.8
    eco  slow     47 pins  changed setup      2.8 hold     73.7  design setup      2.8 hold     31.4

Sign-off passed every check but ``frozen``, whose layer items were back in the configuration::

    FAIL  frozen       6 of 8 items passed
        fail layer/V4: 43 changes: eco_net_106 (VIA45 new at 89.292 21.228), eco_net_117 (VIA45 new at 92.988 18.972), ...
        fail layer/M5: 43 changes: ...
    figures: cell_area_um2=6062 wire_length_um=2.3356e+05 power_mw=27.796 setup_slack_ns=0.028321
             hold_slack_ns=0.006309 moved_cells_pct=0

The 43 nets were sorted from the DEF that the check wrote for each database and from the ECO's placed database.
24 new nets and 5 base nets that the change rewires take VIA45 up to M5 where the base had none, and 6 base nets
whose pins did not change were rerouted onto M5 by the router. These 35 could stay below M5 if the ECO's global route
left M5 out and the route held every net with wiring there, as it now holds the clock nets. The other 8 are base
nets that the change sweeps or rewires and that had M5 wiring in the base, which no route of the change keeps. The
check therefore stands in ``signoff/pending`` with this figure, and the late change cannot meet it as it is made.
E12's layout picture is byte for byte ``runs/img/qru_slice_e10_routed.png``.

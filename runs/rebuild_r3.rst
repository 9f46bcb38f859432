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

T21
---

T21 is the top's flow on S17's views at the repaired RTL. The flow ran in 62.5 minutes beside the slice's sign-off
and late change, and its detailed route ended with no violation (31.0 minutes on 12 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - T17 (T19 the same)
     - T21
   * - cells at synthesis
     - 42,130
     - 42,154
   * - nets repaired at placement
     - 1,118 (3,103 buffers)
     - 1,036 (2,898 buffers)
   * - setup after the repair behind the tree
     - +5.6 ps
     - -91.3 ps
   * - hold buffers after the tree
     - 2,602
     - 3,346
   * - global route
     - 516,580 um, no overflow, -51.8 ps
     - 528,255 um, no overflow, -195.7 ps
   * - detailed route
     - 0 violations, 426,654 um
     - 0 violations, 437,237 um

The timing pass on the flow's database missed setup by far more than T17's (-37.7 ps on 26 endpoints), on the
back-substitution lane's multiplier, which had not been among T17's worst paths::

    slack setup/func/SS  -0.22995 ns, u_backsub.s_delta_odd[15]$_DFFE_PP_/QN to u_backsub.u_lane_odd.carry[28]$_DFFE_PP_/D; 139 of 12138 endpoints miss
    slack hold/func/FF   -0.017979 ns, u_row_scheduler.pack_word[82]$_DFFE_PP_/QN to g_buffer[1].u_row_buffer.u_ram/wd_in[82]; 131 miss
    clocks slew/func/TT  141.63 ps (at most 60), g_buffer[0].u_row_buffer.read_data[45]$_DFFE_PP_/CLK; 50 of 5786 pins over

The path's launch and capture flops lie 23 um apart in the lane, and its 1,245 ps of data delay are cells of the
carry-save tree. The RTL change touches no part of ``backsub``, so the path can have moved only through the flat
synthesis (42,154 cells against 42,130) or the placement that follows it. No database of the RTL before the
repairs was kept on this machine to compare it with.

The repair stage stopped twice before it ran through. Its port-register step copies a clock leaf's buffer beside each
register whose clock pin is slow, and legalises the copies with every other cell locked. Here 52 read-data
registers of the row buffers sat up to 92 um from their leaf drivers (clock pin slew up to 136 ps at TT), and three
of the 45 copies found no free site beside the SRAM (DPL-0036). With the cells within 20 um of a copy free to move,
the copies were placed and 244 cells moved, whose nets are routed again. Every register of one leaf then went to
copies or other leaves, and its driver's net kept its old guides with a single pin, so the route stopped at
DRT-0222. The emptied leaf driver is now removed with its net. The setup session then sized 127 cells and left
-42.3 ps on the route's estimate, worst at ``row_out_ready`` into ``row_out_data``.

After the repair stage and its hold round (71 and 6 cells), the 128 east-port data registers were left::

    slack setup/func/SS  -0.11382 ns, row_out_ready to u_row_output.row_out_data[6]$_DFFE_PP_/D; 128 of 12138 endpoints miss
    slack hold/func/SS   -0.000134 ns, g_buffer[0].u_row_buffer.u_ram/rd_out[27] to read_data[27]; 1 miss
    electrical slew/func/SS  7 pins over; worst slew_split_44/A 0.3608 ns (at most 0.32)

The input budget of ``row_out_ready`` counts from the reference register that the sign-off command's
``at_mean_arrival`` picks, ``u_backsub.row_fifo[3][72]``, whose clock arrives at 801.9 ps at SS with the late
derate. The ``row_out_data`` registers are clocked at 685.4 ps with the early derate, and no clock reconvergence
credit is given between the two. Their data path from the port is 511 ps through 14 cells, most of them buffers of
the fan-out tree that drives the 128 port-register enables. The port-register skew itself passes (52.1 ps at most
from the port registers' mean of 746.4 ps at SS). The repair stage only sizes cells on the routed database, so the
fan-out tree keeps its depth; rebuilding it needs the flow's placement or a buffering step on the routed database,
and neither was run.

T21's sign-off also failed ``constrained``: chain 20 ended on a held APB register, and the shift SDC cut hold from
those registers to everything, so scan_out[20] had no hold check. The cut now ends at D pins (commit 8a28f7f), and
``signoff run --only lock,design,parasitics,slack,constrained,exceptions,sdc`` on T21 passes constrained,
exceptions and sdc with it.

TE5
---

TE5 is the top's late change on T21 with E12's slice. The cone copy added 61 cells (8 registers, 19 of them repair
buffers) against the goal of 63, swept 7 and moved none of the 53,067 base instances. The neighbour reroute left
the clock nets alone (274 base cells within a row of a new cell, 631 more nets), and the route held 789 clock nets,
routing the 4 leaves that new flops join::

    hold_clock_wires: 789 clock nets held (52012 shapes), 0 without wires, 4 with changed pins
    eco_route: 762 signal nets to route, 48639 keep their wires

The router went from 3,432 violations to 0 in five iterations (34 minutes on 4 threads). The ECO's split round
started on the base's own slew misses (the split round's buffers of T21), which it would have counted in the
change's added cells, so it was stopped and the ECO finished with ``ECO_SPLIT=0``, the setting for a base with slew
misses of its own.

The clock-wire check kept every clock net of T21 but the four joined leaves::

    allowed, pins changed: 4 clknet_leaf_17_u_backsub.gated_clk_regs clknet_leaf_27_u_row_output.gated_clk
        clknet_leaf_28_u_row_output.gated_clk clknet_leaf_48_u_backsub.gated_clk_regs
    PASS 789 clock nets keep their wiring

``signoff run signoff/qru_top_eco.toml -j 8 --record``::

    FAIL  frozen       8 of 10 items passed
        fail clock_tree: 5 changes: u_row_output.previous_word[0]$_DFFE_PP_ (added), ...[11], [12], [3], [9]
        fail listed: 1 frozen.except names that match no change: *u_row_output.previous_word*18*
    FAIL  slack        34 of 39 items passed
        fail hold/func/SS: -0.000163 ns, the base's row-buffer read register
        fail hold/func/FF: -0.002317 ns, u_core_registers.spill_first[3] to u_row_output.request_word[1]; 2 miss
        fail setup/func/SS: -0.11513 ns, row_out_ready to u_row_output.row_out_data[6]; 128 miss [open]
    OPEN  electrical   the base's 7 slew pins [open]
    OPEN  levels       0 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL qru_top_eco (not signed off): 26 passed; failed: frozen, slack; open: electrical, levels

The frozen exceptions named bits 16 and 18 of ``row_output``'s previous word, which the patched synthesis kept and
T13's synthesis had removed. On T21 it keeps bits 0, 3, 9, 11, 12 and 16, so the list now names those six; with it
``signoff run --only lock,design,frozen`` on TE5 passes the frozen check (10 of 10 items). The hold miss at FF is new with the
change's route, and no stage of the late change repairs hold once routed. It stands in ``signoff/pending`` with the
base's misses, and ``levels`` cannot pass while the slice's ECO revision is open.

TE5's layout picture is ``runs/img/qru_top_te5_routed.png``, and T21's ``runs/img/qru_top_t21_routed.png``.

The own checks on E12 with TE5: scan flush of the 21 top chains (lengths 42 to 1,442), the tap check, the SLVT share
(1.91%), idle power (4.39% of full load) and the IR split (2.17% VDD, 1.93% VSS) pass; flat timing fails on the base's setup miss (-95.6 ps) and the
hold misses above (-0.16 ps at SS, -2.32 ps at FF).

The shift SDC's D-pin list first came from ``get_pins */D``, which also names D pins that are no timing endpoint;
sign-off accepted it, but the own flat-timing check failed on the warnings. It now takes the D pins of
edge-triggered registers, and ``signoff run --only lock,design,parasitics,slack,constrained,exceptions,sdc`` on T21
again passes constrained, exceptions and sdc.

What went unchecked
-------------------

- No level was rebuilt by ``make signoff`` as one command; the steps ran by hand, S17's repair stage with drafts of
  the clock hold. T21's and TE5's full sign-off runs read the shift SDC before its two mends and the frozen
  exceptions of the earlier base; the mends were checked only by the partial runs named above. The flat-timing
  checks of T21 and TE5 were run again with the mended SDC: the same misses, and no warning.
- No database of the RTL before the repairs exists on this machine, so the move of back-substitution's multiplier
  path from T17 to T21 was not traced to synthesis or placement.

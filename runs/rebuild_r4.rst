Runs T22 and E13 to E15: the east port's ready tree and the slice change's held layers
======================================================================================

T21 missed setup by 113.8 ps at SS on the east port's 128 data registers, and E12 changed 43 nets on the slice
change's held layers V4 and M5. Both were taken up on the same RTL (commit cf2b75d) and the same slice (S17). The
top's repair stage was run again on T21's flow database, which is unchanged, so T22 is T21's flow with the new repair
stage. The steps ran by hand on this machine's 15 cores, the top's repair on 12 threads, the ECO flows on 4 and the
sign-off runs on 4 to 8.

T22: the east port's ready tree built again from the port
---------------------------------------------------------

T21 missed setup by 113.8 ps at SS on the 128 ``row_out_data`` registers. The path was read on T21's flow database:
``row_out_ready`` enters at the east edge (405, 106 um), runs through three buffers to the middle of the core (228,
164 um), where the placer had put the gates that join it with the east port's queue control (an inverter, an OR2
and a NOR2 feeding 122 and 74 loads, seven OA222 and one AO221), and comes back east through a further buffer tree to
the data-select gates beside the registers: 14 cells and 511 ps. T17 and T19 had met this path with the same RTL
structure, so the placement, not the logic, had changed.

The repair stage's first session now builds the port's cone again from the port
(``flow/scripts/port_tree_rebuild.tcl``, ``PORT_TREE_REBUILD = row_out_ready``). Every buffer and inverter behind the
port is removed, a buffer and an inverter beside the port drive the loads within 100 um and another pair those
beyond, and a gate of the cone that lies beyond that reach while its own loads lie within it is copied beside them
(the OR2 and the NOR2) or moved there (16 gates with a single load). repair_design then buffers the new nets. On T21's
flow database with the placement estimates, the worst path through the port went from -76.3 ps to +14.9 ps.

Three closures were needed before the stage ran through:

- The first left the 16 moved gates locked where they were put, because the legalisation frees only added and
  resized cells. The route took 70 minutes to 5 violations, and the fill's placement check stopped on 25 overlaps.
  A moved cell now counts as changed.
- The second stalled in the route at 229 M1 violations. A diagnosis route of five iterations wrote the router's
  markers: they lay on the nets between removed tree cells, which had been left empty with their old wires. Such
  nets are now removed once both ends are gone.
- The third routed clean (15,822 violations to 0 in eight iterations), but its timing pass found -127.4 ps at SS on
  the port's far loads. The first round's hold repair had timed the new trees without their routed wires and put 7
  hold buffers on the far trunk. A third round of the stage now takes those buffers off and routes the 4 nets again;
  setup was then -13.4 ps, at ``row_out_data[96]`` through a moved AO221 whose other input now crosses the core, and
  the hold round sizes for setup as the first round does.

The tool's lines of the three stops, in order::

    [INFO DRT-0267] cpu time = 05:38:41, elapsed time = 01:10:41, memory = 14450.12 (MB), peak = 22911.96 (MB)
    [WARNING DPL-0005] Overlap check failed (25).
    [ERROR DPL-0033] detailed placement checks failed.

    [INFO DRT-0199]   Number of violations = 229.
    Viol/Layer          M1
    Metal Spacing        8
    Min Area           167
    Short               54

    slack setup/func/SS after the first round, on row_out_ready to u_row_output.reserved[2]:
         2    2.9894    0.0229    0.0430    1.4517 v hold16785/Y (BUFx2_ASAP7_75t_R)
         1    0.5064    0.0088    0.0264    1.4781 v port_tree_row_out_ready_far/Y (BUFx16f_ASAP7_75t_L)
         1    1.1577    0.0134    0.0294    1.5075 v hold16803/Y (BUFx2_ASAP7_75t_R)
         2    8.6623    0.0530    0.0524    1.5598 v hold16786/Y (BUFx2_ASAP7_75t_R)
                                            -0.1274   slack (VIOLATED)

The split round also changed. In T21 it put a buffer beside each of five slow loads of one AO21x1 and left all five
at 360.8 ps. A slow net's driver now takes the next drive strength of its family where one exists (here AO21x1 to
AO21x2, on two nets), and otherwise the net's slow loads share one buffer; a clock net's loads keep one buffer each.

After the hold round, the pass before the split round's second run found 18 pins at 322.2 ps on two nets that the
hold buffers had loaded, and the split round sized their drivers up (BUFx2 to BUFx3, BUFx3 to BUFx4). The closure now
runs that round again after the hold round where a pass finds a slew miss. Six nets of the port tree shared their
names with the cells that drive them, which the SPEF reader and the Verilog build refuse (the own flat-timing, scan
and idle-power checks failed on them, and sign-off found them unannotated). The step now names them ``NAME_net``, and
``scripts/net_instance_names.tcl`` renamed the six on T22's final route before its final stage was run again.

``signoff run signoff/qru_top.toml -j 8 --record`` on T22::

    FAIL  slack        38 of 40 items passed
        fail pending/hold/*/SS: nothing fails under the pending row qru_top:slack:hold/*/SS: remove the row
        fail setup/func/SS: -0.035521 ns, row_out_ready to u_row_output.reserved[1]$_SDFF_PP0_/D; 1 of 12138 endpoints miss
    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*/SS: nothing fails under the pending row qru_top:electrical:slew/*/SS: remove the row
    PASS  parasitics, routing, lvs, clocks, constrained, sdc, exceptions, equiv, rtl, bench, coverage, gatesim, ir

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS
     - T21
     - T22
   * - setup
     - -113.8 ps on 128 endpoints
     - -35.5 ps on 1 endpoint
   * - hold, every mode
     - -0.13 ps on 1 endpoint
     - met
   * - slew
     - 7 pins over, worst 360.8 ps
     - met

The one endpoint left is ``u_row_output.reserved[1]``, a far load of the port in the middle of the core. Its path
carries three hold buffers that the hold round put on the port's trunk (``hold17260`` between the port and both
branch buffers, ``hold17261`` and ``hold17263`` ahead of the far inverter, 105 ps in all), since the hold repair
timed each new buffer's net without a wire and saw setup margin that the route does not leave. Keeping that repair
off the port tree, or holding setup margin in it, is the next step; it was not run.
E13 to E15: the slice's late change keeps V4 and M5
---------------------------------------------------

E12 left 43 nets changed on the held layers V4 and M5. Three runs of the same change on S17's base (177 cells added,
41 swept, none moved, as in E10 to E12) went after them, each with the layer comparison of the sign-off check
repeated on the final database by a short odb script beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Route of the change
     - Nets changed on V4 and M5
   * - E12
     - clock nets held, every other net free
     - 43: 24 new, 5 rewired base nets, 7 base nets with unchanged pins moved up by the router, 4 rewired and 3
       swept base nets with M5 wiring
   * - E13
     - as E12, M5 left out of the change's global route, and the 746 base nets wired on V4 or M5 held like the
       clock nets
     - 49: the router still took 13 new nets and 21 base nets with unchanged pins up to M5
   * - E14
     - as E13, and the router's layers end at M4; the guides of the three unheld nets that reached M5 move two
       layers down, because the router stops on a guide outside its layers (DRT-0155)
     - 7, but sign-off failed ``routing`` and ``lvs``: a held net's M2 crossed a new flop
       (``lane/half_rate.first_operand[8]`` over ``round_sticky_2``, 5 shorts)
   * - E15
     - as E14, with a net held only where none of its M1 or M2 wiring crosses a new cell (720 held, 19 left free)
     - 9

E15's sign-off passes every check but ``frozen``::

    OPEN  frozen       6 of 8 items passed
        fail layer/V4: 9 changes: lane._0289_ (VIA45 gone from 97.308 12.492), lane._0784_ (VIA45 gone from ...
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=6062.1 setup_slack_ns=0.028509 hold_slack_ns=0.006314 moved_cells_pct=0
    SIGNOFF OPEN qru_slice_eco (not signed off): 29 passed; open: frozen

The nine nets are four base nets whose loads the change rewires (``net77``, ``lane/net5486``, ``lane/net5489``,
``lane/_0289_``), three that it sweeps with their gates (``lane/_0784_``, ``lane/_0807_``, ``lane/net9743``), all
with M5 wiring in the base, and two base nets whose M2 wiring crosses a new flop (``lane/half_rate.products/net5127``,
``net9832``), which the router moved. A route of this change cannot keep the first seven, since their pins change, so
the held layers stay open in ``signoff/pending`` with E15's figure. The clock wiring is held (``make clock-wires``:
318 clock nets kept, the 2 joined leaves routed), the change's slew split added one buffer on a new net
(``eco_cell_156/B``, 178 cells in all against the goal of 180), the lane's output stage keeps 179.0 ps at SS (175 ps
kept for it) and the scan flush of the 4 chains passes.

The layout pictures are ``runs/img/qru_top_t22_routed.png`` (T22) and ``runs/img/qru_slice_e15_routed.png`` (E15).

What went unchecked
-------------------

- T22 was built round by round on T21's flow database, not by ``make signoff``. Two of its rounds ran before the
  scripts were mended: its first split round routed every signal net (the split round now routes incrementally), and
  its six port-tree nets were renamed once by ``scripts/net_instance_names.tcl`` on the final route. A rebuild with
  the committed scripts has not been made.
- The top's flow was not run again, so the move of back-substitution's multiplier path between T17 and T21 (the
  flow's database misses it by 230.0 ps, which the repair stage's sizing recovers) is still not traced.
- The held-layer comparison of E13 to E15 beside sign-off is a short odb script that was run by hand and is not
  committed; sign-off's own ``frozen`` check gave the figures quoted.
- The top's late change on T22 (TE6) was started after T22's final stage and did not finish before the session
  ended, so the latest sign-off of the top's ECO revision is TE5 on T21.

qru_top run T14R: the routed repair stage on T14, with the clock session's new rules
===================================================================================

Run T14R is the repair stage on the routed database (``scripts/routed_repair.sh qru_top``) run on T14's flow
database with the sign-off parasitics of T14's timing pass, at commits b626c99 and 5d7a380, on 8 threads. T14 left
the top with misses of setup (-104.2 ps), hold (-39.7 ps at SS), port-register skew (77.8 ps), clock-pin slew
(98.7 ps) and 110 slew pins, and its first repair stage stopped in its incremental route (record of run T14).

Clock session
-------------

T14's sign-off placed the late port registers on two leaves, each arriving 77 ps after the mean at SS, and the two
slow clock pins on nets that the tree stage had left long. A diagnostic session on T14's database with its sign-off
parasitics traced both leaves:

- ``clknet_leaf_2_clk_regs`` (the reset synchronizer, the reset stretcher and the request synchronizer, 13
  registers at the north pins) hangs 217 um from its branch buffer ``clkbuf_1_1_0_clk_regs_split_9``, whose other
  four leaves sit at the west edge. The branch split sorted the branch's leaves along x and kept this one with the
  west half. Its input sees 185.7 ps of slew at SS and its buffer takes 78.6 ps.
- ``row_output``'s north branch ``net10269`` (7 loads over 56 um, 76 to 116 ps of slew) sits behind
  ``clock_trim_59``, a delay buffer that the trimming pass added for the one register the branch clocked directly.
  Every other register below it arrived 55 to 78 ps late after routing.

The clock session (``flow/scripts/port_skew_repair.tcl``) gained three rules for these, set in the top's
configuration alone, and now takes the mean per clock (776.4 ps at SS, as sign-off; 771.2 ps with ``pclk``'s
registers mixed in)::

    port_skew_repair: u_row_input.refresh$_SDFF_PN1_ clock pin slew 68.2 ps, 112.6 um from clkbuf_leaf_14_u_row_input.gated_clk, clocked by a copy of it
    port_skew_repair: u_row_output.response_final_beat\[0\]$_DFF_P_ clock pin slew 101.8 ps, moves from net10269 to clknet_leaf_6_u_row_output.gated_clk (2.0 um)
    port_skew_repair: clock_trim_59 taken out, 91 registers below from +55.4 ps
    port_skew_repair: leaf clknet_leaf_2_clk_regs at +77.3 ps moves from clkbuf_1_1_0_clk_regs_split_9_net to clknet_1_1_0_clk_regs (16.6 ps from the mean expected)

A first version also moved six of back-substitution's late leaves up their branch, which holds no port register.
It was narrowed before the run to leaves that hold a late port register and whose input wire alone costs over
30 ps, so that no internal path between those leaves changes.

Repair sessions and route
-------------------------

::

    [INFO RSZ-0038] Inserted 48 buffers in 30 nets.
    worst slack max -104.16
    [INFO RSZ-0051] Resized 72 instances: 14 up, 0 up match, 0 down, 58 VT
    worst slack max 4.73
    [INFO RSZ-0032] Inserted 211 hold buffers.

The incremental route of the changed nets stopped three times on DRT-1231, each time in its second optimization
pass (3,427 then 296 violations before it) and each time at a different scan-in pin that no session had touched
(``u_backsub.u_lane_odd.carry[18]``, ``u_row_output.response_data[29]``, ``u_row_scheduler.word_fifo[3][53]``).
No new cell stood beside the first of them. Clearing the named pin's net therefore does not converge, and the stage
now routes every signal net again on its guides after the last such stop (commit 5d7a380). That route ran beside
the third incremental run from the same placed database and ended clean in 75.7 minutes (16,006, 2,221, 1,485, 52,
3, 3, 0 violations; 18.0 GB peak). Its result went through the flow's finish steps as the stage's own would. The
split round was not run, because its route would not have ended within this build's time.

Sign-off
--------

``signoff run signoff/qru_top.toml --record`` on T14R with S12's views printed SIGNOFF FAIL the first time, only
because the pending rows of hold and port skew had no miss left under them (``nothing fails under the pending row``).
With the rows updated, the second run (36 minutes, DRC included) printed::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN qru_top (not signed off): 25 passed; open: lvs, slack, clocks, electrical


.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - T14, flow's database
     - T14R
   * - setup at SS
     - -104.2 ps, 71 endpoints
     - -57.9 ps, 2 endpoints, -0.108 ns in all
   * - hold, every mode and corner
     - -39.7 ps at SS, -25.7 ps at FF (150)
     - met
   * - port skew at SS
     - 77.8 ps, 5 of 400 over
     - met
   * - clock-pin slew at TT
     - 98.7 ps, 2 pins
     - 60.08 ps, 1 pin
   * - slew pins over at SS
     - 110, worst 459 ps
     - 80, worst 470 ps

The remaining setup miss runs from ``row_out_ready`` to ``u_row_output.row_out_data[124]`` (flat timing finds it and ``row_out_data[127]``).
The last repeater, ``wire14090``, was placed by the slew session on placement estimates, and its routed wire gives
319 ps of slew and 106 ps of delay at the far load in the flow's final report::

     1   31.96   14.58   31.71 1719.40 v wire14090/Y (BUFx16f_ASAP7_75t_R)
                319.16  105.71 1825.11 v _53191_/B (AOI21x1_ASAP7_75t_SL)

This is the case that the split round is for (a load over the slew limit on the sign-off parasitics is driven
through a buffer halfway along its wire), as are the 80 slew pins. The last clock pin over, ``read_pending`` of the
second row buffer, is 0.08 ps above 60 ps at TT.

The project's own checks on T14R: scan flush (4 slice and 21 top chains), SLVT share (0.42% and 1.33%) and the tap
check (2,154 n-wells) pass, as do the IR split (2.05% VDD, 1.93% VSS) and idle power (4.62% of full load, 2.93 mW idle). Flat timing meets hold (+16.4 ps at SS, +5.1 ps at FF) and misses setup by 36.2 ps on the
same two endpoints.

The top's late change (``make eco ECO_LEVEL=qru_top``) was started on T14R beside the sign-off and was stopped in
its incremental route, unfinished, so TE1 on T13 stays the top ECO of record.

The split round on T14R was started and cut off by the machine's replacement during its full reroute (run record
`S13, E6 and T15 <signoff_s13.rst>`_).

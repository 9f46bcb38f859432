Runs S14, E7, T17, T17R and T17H: both levels from an empty build folder on a new machine
========================================================================================

The steps of ``make signoff`` ran by hand, in the script's order, on a new machine with ``build/`` a link to a new,
empty folder, from commit 4c619d3 (slice) and e239e12 (top flow). The slice ran on 8 threads and the top on 12.
Commits 3a5924f and 6f05abf changed the top's repair stage while it ran; each is described where it entered.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Step
     - Time
     - Result
   * - four-state reset check
     - 2 s
     - 4 of 4 runs pass
   * - slice, flow to GDS (S14)
     - 40 min
     - 0 violations, 231,715 um of wire, as S13
   * - slice, timing pass and repair stage
     - 35 min
     - the same 8 register moves and 6 leaf splits as S11 to S13
   * - slice, views, one corner a session
     - 1 min
     -
   * - ``signoff run signoff/qru_slice.toml -j 4 --record``
     - 16 min
     - SIGNOFF PASS, figures as S13
   * - slice floorplan check
     - 5 s
     - pass
   * - slice's late change and its sign-off (E7), beside the top
     - 47 min
     - SIGNOFF OPEN on the cell-count goal alone (218 added), as E6
   * - top, flow to GDS (T17)
     - 58 min
     - detailed route 33 min on 12 threads, 0 violations
   * - top, timing pass and repair stage (T17R)
     - 43 min
     - first round with the port-register fix; full reroute 28 min
   * - top, hold round (T17H)
     - 25 min
     - 48 hold buffers, incremental route 16 min

The layout picture of S14's final database is byte for byte ``img/qru_slice_routed.png``. The top's pictures are
``img/qru_top_t17_placed.png`` and ``img/qru_top_t17_routed.png`` (T17H).

Slice and its late change
-------------------------

S14 repeats S13 exactly (same wire length, same repair moves, same sign-off figures)::

    figures: bench_update_cycles=25534 bench_backsub_cycles=4300 synth_cells=40847 die_area_um2=17926 ...
             setup_slack_ns=0.027755 hold_slack_ns=0.009358
    SIGNOFF PASS qru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

E7 repeats E6 on S14, with the ECO placement now sharing its net-driver procedures with the repair stage (commit
4c619d3)::

    fail cells_added: 218 (at most 180)
    SIGNOFF OPEN qru_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Top flow (T17)
--------------

T17 is the first full top build with ``REPAIR_FREE_PORTS`` (52ac1b9), the split of port-driven loads (2d50e9d), the
routed setup sizing aimed at 45 ps (4c619d3) and 12 threads (e239e12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - T16
     - T17
   * - nets repaired at placement
     - 1,117 (3,098 buffers)
     - 1,118 (3,103 buffers)
   * - setup after the repair behind the tree
     - +18.5 ps
     - +5.6 ps
   * - hold buffers after the tree
     - 2,034
     - 2,602
   * - global route
     - 517,242 um, no overflow, -65.5 ps, 9 slew pins
     - 516,580 um, no overflow, -51.8 ps, 7 slew pins
   * - detailed route
     - 0 violations in 106.5 min (8 threads)
     - 0 violations in 32.7 min (12 threads), 426,654 um, 19.9 GB peak

The seven slew pins at global route were the enables of two clock gates (``u_row_scheduler``, ``u_row_output``),
their drivers, and three clock nets; ``test_mode`` was no longer among them.

The timing pass on the flow's database::

    slack setup/func/SS  -0.037715 ns, u_row_scheduler.writeback_request to u_row_input.west_data[117]; 26 of 12122 endpoints miss
    slack hold/func/FF   -0.019522 ns, g_buffer[0].u_row_buffer.read_data[83] to u_row_scheduler.word_fifo[2][83]; 264 miss
    clocks port_skew/func/SS/clk 0.10052 ns (at most 0.0588), u_row_input.skid_tail[38] at 0.6618, mean 0.7623; 21 of 400 over
    clocks slew/func/TT  165.15 ps (at most 60), u_row_output.response_final_beat[0]/CLK; 1 pin
    electrical slew/func/SS 4 pins over; worst u_row_scheduler.u_clock_gate.u_icg/ENA 0.5445 ns

Port registers missed by the repair stage
-----------------------------------------

The first run of the repair stage moved no register (``mean 762.3 ps, 0 registers moved``), although sign-off put 21
port registers of ``row_input`` 100 ps before the mean. The repair stage found port registers by walking from a
register's data pin through buffers and inverters to a port, and the skid registers' data passes a mux, so they were
not port registers to it. Sign-off counts every register on a timed path from or to a port. The run was stopped
during its reroute. Since commit 3a5924f the repair stage also takes every register that a timed path from an input
port reaches (439 registers on T17)::

    port_skew_repair: 439 registers on timed paths from input ports
    port_skew_repair: u_row_input.skid_tail\[38\]$_DFFE_PP_ at -100.5 ps moves from clknet_leaf_7_clk_regs to clknet_leaf_6_clk_regs (-20.2 ps, 4.6 um)
    port_skew_repair: leaf clknet_leaf_9_u_row_output.gated_clk at +56.0 ps moves from net12980 to clknet_1_0_0_u_row_output.gated_clk (0.8 ps from the mean expected)
    port_skew_repair: mean 762.3 ps, 20 registers moved, 1 for slew, 0 tree buffers taken out, 1 leaves retapped, 7 clock nets cleared

Repair stage (T17R)
-------------------

The sessions after the clock moves time the moved clock pins without their new wires, so the setup sizing saw the
retapped ``row_output`` leaf 145 ps early and reached only +0.5 ps, and the hold session repaired against the same
unrouted clocks::

    [INFO RSZ-0038] Inserted 75 buffers in 39 nets.
    worst slack max -94.79
    [INFO RSZ-0051] Resized 129 instances: 21 up, 0 up match, 0 down, 108 VT
    worst slack max 0.51
    [INFO RSZ-0032] Inserted 370 hold buffers.

The full reroute took 28.4 minutes (16,138 violations after the first iteration, then 2,312, 1,722, 63, 3, 1, 1, 0).
The split round's slew check found nothing, so the round did not run. A timing pass on T17R::

    PASS  clocks       port skew 50.2 ps, clock-pin slew 51.2 ps
    PASS  electrical   (the slew row in signoff/pending had nothing left under it)
    fail hold/func/FF: -0.007505 ns, u_read_response_hop.out_word[66] to u_row_output.response_data[66]; 15 of 12121 endpoints miss
    figures: setup_slack_ns=0.017867 hold_slack_ns=-0.007505

Hold round (T17H)
-----------------

Commit 6f05abf adds a hold round to the repair stage (``ROUTED_REPAIR_HOLD_ONLY=1``): hold repair alone in both modes
on the final database with the parasitics of a timing pass on it, then an incremental route. ``make signoff`` runs it
when the timing pass after the repair stage still misses hold. On T17R::

    [INFO RSZ-0032] Inserted 44 hold buffers.        (functional mode)
    [INFO RSZ-0032] Inserted 4 hold buffers.         (shift mode)
    eco_route: 92 signal nets to route, 50398 keep their wires

The incremental route took 16 minutes (249 violations, then 158, 158, 3, 1, 1, 0) with no stop on DRT-1231. The
timing pass on T17H::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1.176 setup_slack_ns=0.018076 hold_slack_ns=0.006414

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - T16R
     - T17 (flow)
     - T17H
   * - setup at SS
     - -2.7 ps, 1 endpoint
     - -37.7 ps, 26
     - +18.1 ps
   * - hold, every mode and corner
     - +6.4 ps
     - -19.5 ps at FF, 264
     - +6.4 ps
   * - port skew
     - 57.9 ps (TT)
     - 100.5 ps (SS)
     - 50.4 ps
   * - clock-pin slew at TT
     - 51.8 ps
     - 165.2 ps
     - 51.2 ps
   * - slew pins over
     - 5
     - 4
     - 0

Sign-off (T17H)
---------------

``signoff run signoff/qru_top.toml -j 8 --record`` on T17H with S14's views, at commit 6f05abf, took 24 minutes
(DRC 22 of them)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    OPEN  lvs          6 of 7 items passed
            fail wells: 1380 n-wells reach no tap (fill every row): 337.751,201.87 um, 337.751,161.37 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=6694.8 wire_length_um=4.2782e+05 power_mw=127.51 setup_slack_ns=0.018076 hold_slack_ns=0.006414
    SIGNOFF OPEN qru_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The LVS n-well row was tried again as a fault of the command: the same 1,380 coordinates as in runs T10 to T16R, on a
layout whose top placement and routing are new. The project's own tap check finds all 2,154 merged n-wells of T17H's
GDS tapped. Every other check passes, so the row is the one item between the top and SIGNOFF PASS.

Own checks on S14 and T17H
--------------------------

They ran beside the sign-off, as ``make signoff`` now runs them::

    PASS scan-flush qru_slice: 4 chains, lengths 1202 to 1203, 1267 cycles, starts zeros, ones, random, 0 broken
    PASS scan-flush qru_top: 21 chains, lengths 42 to 1433, 1497 cycles, starts zeros, ones, random, 0 broken
    func slow setup: WNS 18.08     func slow hold: WNS 31.37     func fast hold: WNS 6.41
    shift slow hold: WNS 31.37     shift fast hold: WNS 6.41     flat timing: PASS
    slvt-share: qru_top   pass SLVT share 1.67% (at most 25%)
    idle-power: pass idle standard-cell power is 4.40% of full load (at most 15%)
    tap-check: build/qru_top/results/6_final.gds: 2154 merged n-wells, 0 without a tap
    ir-split: pass VDD slice 0.827% + top 1.224% = 2.051% (at most 3%)
    ir-split: pass VSS slice 0.625% + top 1.347% = 1.972% (at most 3%)

What did not run
----------------

- ``make signoff`` as one command: its steps ran by hand in its order, and the repair stage changed twice while they
  ran. The script now holds both changes (the port-register detection and the hold round after a second timing pass),
  and the order in which it runs the top's sign-off and own checks beside the top's late change.
- The top's late change on T17H (run TE2): ``make eco ECO_LEVEL=qru_top`` was started beside the sign-off on 4 threads and placed
  its change (``eco: 40 cells added (4 registers, 12 by repair), 8 gates swept, 0 registers removed``). Its first
  route stopped on DRT-1231 in its second iteration (``Pin u_backsub.columns\[0\]$_SDFFCE_PN0P_/SI does not have
  access point``), and the retry with that net cleared was stopped in its first iteration to end the working
  session. The next session finished it; see `TE1 and TE2 <qru_top_eco.rst>`_.
- ``make handoff-copy``: at the end of this run the base views of both levels were new and the top's ECO revision's
  were not. Run R1 later wrote all four folders afresh.

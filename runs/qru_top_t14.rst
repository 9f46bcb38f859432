qru_top run T14: SLVT for repair, branch split with register loads, setup sizing on the routed database
======================================================================================================

Run T14 rebuilt the top from synthesis on the views and layout of run S12, at commit e9138eb, on 8 threads, from an
empty build folder. It has three changes against run T13, each aimed at one of T13's misses:

- SLVT cells are offered to timing repair (``flow/qru_top/config.mk``), as in the slice, against T13's setup miss
  of 39.0 ps on the reciprocal's shared multiplier, which the repair after the tree had left 60.7 ps short with RVT
  and LVT alone.
- The branch split also cuts a branch net that clocks up to two registers directly
  (``flow/scripts/clock_branch_split.tcl``), against T13's clock-pin slew of 255.7 ps on ``row_output``'s 120 um
  branch.
- The repair stage on the routed database (``scripts/routed_repair.sh``), which had not run on T13, now also sizes
  cells for setup in its functional session (``ROUTED_SETUP_REPAIR``, 20 ps margin), without new buffers, so that
  the sign-off parasitics still describe every net.

Tree stage
----------

::

    clock_branch_split: 29 branch nets cut in two, 58 buffers added
    clock_latency_trim: leaves from 601.0 to 889.2 ps, slices from 385.8 to 406.5 ps, target 787.7 ps, before the group pass
    clock_latency_trim: group pass: 42 buffers added, 0 leaves moved up their branch
    clock_latency_trim: leaf pass: 18 buffers added, 2 leaves moved up their branch
    clock_latency_trim: leaves from 767.1 to 889.2 ps, mean 792.3 ps, slices from 487.0 to 506.6 ps after trimming
    [INFO RSZ-0032] Inserted 3545 hold buffers.
    worst slack max -13.04

With SLVT offered, the repair after the tree ended 13.0 ps short of zero (T13: 60.7 ps), and needed 3,545 hold
buffers (T13: 4,406). The branch split cut 29 nets (T13: 19).

Routing
-------

Global route had no overflow (510,827 um), with the placement-stage setup estimate at -92.4 ps. The detailed route
ended with no violation after seven iterations (15,745, 2,379, 1,580, 61, 10, 10, 0) in 97 minutes, with a slice
ECO route and a clean-clone CI run beside it part of the time, and peaked at 19.1 GB.

The worst path of the flow's final report (-104.2 ps) runs from ``u_row_scheduler.inject_request`` through the
select of ``row_input``'s west-port data into ``u_row_input.west_data[114]``. Its last buffer (``place7555``,
BUFx10) drives 86 loads over a long wire, and the far load sees 419 ps of slew and 139 ps of wire delay::

     86   78.61   43.04   59.08 1678.99 v place7555/Y (BUFx10_ASAP7_75t_L)
                 418.91  139.20 1818.19 v _44946_/B (NAND2x1_ASAP7_75t_R)

The global router's repair is off in the top (``SKIP_INCREMENTAL_REPAIR``), so this slew is first repaired by the
routed repair stage.

Timing pass on the flow's database
----------------------------------

``signoff run signoff/qru_top.toml --only parasitics,slack,electrical,clocks``::

    fail setup/func/SS -0.10416 ns, u_row_scheduler.inject_request$_SDFFE_PN0P_/QN to
         u_row_input.west_data[114]$_DFFE_PP_/D; 71 of 12122 endpoints miss, by 3.334 ns in all
    fail hold/func/FF -0.02565 ns, scan_in[17] to u_row_scheduler.writeback_buffer$_DFFE_PP_/SI; 150 of 12121 endpoints miss
    fail port_skew/func/SS/clk 0.077781 ns (at most 0.0588), u_row_output.read_request_valid[0]$_SDFF_PP0_/CLK at
         0.8542, mean 0.7764; 5 of 400 port registers over
    fail slew/func/TT 98.692 ps (at most 60), u_row_output.response_final_beat[0]$_DFF_P_/CLK; 2 of 5778 pins over
    fail slew/func/SS 110 pins over; worst u_row_output.u_clock_gate.u_icg/ENA 0.4587 ns (at most 0.32)

Repair stage
------------

::

    port_skew_repair: mean 771.2 ps, 0 registers moved, 0 clock nets cleared
    [INFO RSZ-0038] Inserted 48 buffers in 30 nets.
    [INFO RSZ-0051] Resized 73 instances: 14 up, 0 up match, 0 down, 59 VT
    worst slack max 3.02
    [INFO RSZ-0032] Inserted 197 hold buffers.
    eco_route: 630 signal nets to route, 46750 keep their wires

The port-register session found no earlier leaf of the same gate within reach for the five late registers and moved
none. The slew session added 48 buffers on placement estimates. The setup sizing took the functional session's
worst slack, with the sign-off parasitics of the flow's database, from -104.2 ps to +3.0 ps by 73 resized cells, 59
of them swapped to a faster threshold voltage, and the hold session added 197 buffers (none in shift).

The incremental route of the 630 nets stopped 40 minutes in, during its second optimization pass (3,306, then 297
violations), on a pin that no repair had touched::

    [ERROR DRT-1231] Pin u_backsub.u_lane_odd.carry\[18\]$_DFFE_PP_/SI does not have access point
    Error: eco_route.tcl, 73 DRT-1231

``scripts/routed_repair.sh`` ran the route once, so the stage failed and left the flow's database in place. The
ECO's route stage already clears the named pin's net and routes again on this error, and the repair stage now does
the same (up to three runs); that retry has not run yet.

Sign-off of the flow's database
-------------------------------

The views and ``signoff run signoff/qru_top.toml --record`` followed the failed repair stage, as the steps of
``scripts/signoff.sh`` go on after a failed one, so the recorded sign-off is that of T14 as the flow left it, with
S12's views (32 minutes, DRC included, at commit a1a7b68)::

    OPEN  electrical   slew/func/SS: 110 pins over; worst u_row_output.u_clock_gate.u_icg/ENA 0.4587 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.10416 ns, u_row_scheduler.inject_request to u_row_input.west_data[114];
                       71 of 12122 endpoints miss, by 3.334 ns in all
                       hold/func/FF: -0.02565 ns, scan_in[17] to u_row_scheduler.writeback_buffer SI; 150 miss
    OPEN  clocks       port_skew/func/SS/clk: 0.077781 ns (at most 0.0588), 5 of 400 port registers over
                       slew/func/TT: 98.692 ps (at most 60), u_row_output.response_final_beat[0]; 2 of 5778 pins over
    PASS  ir           2 of 2 items passed
    OPEN  lvs          wells: 1380 n-wells reach no tap (the 'tool:' row, same coordinates as T10 to T13)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN qru_top (not signed off): 25 passed; open: lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - T13 (S10d's slice)
     - T14, flow's database (S12's slice)
   * - setup at SS
     - -39.0 ps, 82 endpoints
     - -104.2 ps, 71 endpoints, -3.33 ns in all
   * - hold, worst corner
     - -19.2 ps at FF, 6 endpoints
     - -39.7 ps at SS (1 endpoint), -25.7 ps at FF (150)
   * - port skew at SS
     - 81.7 ps, 6 of 400 over
     - 77.8 ps, 5 of 400 over
   * - clock-pin slew at TT
     - 255.7 ps, 3 pins
     - 98.7 ps, 2 pins
   * - slew pins over at SS
     - 81
     - 110
   * - tree stage setup after repair (placement estimate)
     - -60.7 ps
     - -13.0 ps
   * - hold buffers of the tree stage
     - 4,406
     - 3,545

The branch split and SLVT did what they were for at the tree stage: the clock-pin slew fell from 255.7 to 98.7 ps and
the tree stage's setup from -60.7 to -13.0 ps. The routed setup is worse than T13's because of one net that the
tree stage did not see: the 86-load select of ``row_input``'s west data, whose far loads have 419 ps of slew after
routing and which only the routed repair stage's slew session repairs in the top. Hold, port skew and the slew pins
are what the routed repair stage is for, and it did not finish.

The project's own checks on T14's flow database with S12: scan flush (4 and 21 chains), SLVT share (0.42% and
1.21%), tap check (2,154 n-wells), IR split (2.05% VDD, 1.93% VSS) and idle power (4.62% of full load) pass; flat
timing misses with the top's own paths (setup -104.2 ps, hold -50.3 ps at SS and -23.3 ps at FF).

Next: the repair stage again on T14 with the retry on DRT-1231, and sign-off of its result.

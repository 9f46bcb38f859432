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

qru_top run T16: the placement repair 55% under the slew limit
==============================================================

Run T16 is the top's flow at commit 05f341d on run S13's slice views, started from T15's global placement (the
placement and everything before it do not read the new setting), on 8 threads. The one change is ``SLEW_MARGIN = 55``
for the repair at placement. The seam's 86-load select net read 214 ps on placement estimates and 419 to 470 ps
routed in T14 and T14R, so the repair at placement left it for the routed repair, and the routed repair's slew
session, working on the same estimates, placed repeaters whose routed wires then missed setup and slew. With routed
slew about 2.2 times the estimate on that net, an estimate of 144 ps (55% under the 320 ps limit) brings it to the
limit routed.

Flow
----

::

    T15  [INFO RSZ-0038] Inserted 391 buffers in 40 nets.
    T16  [INFO RSZ-0038] Inserted 3098 buffers in 1117 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - T15 (as T14)
     - T16
   * - nets repaired at placement
     - 40 (391 buffers)
     - 1,117 (3,098 buffers)
   * - hold buffers after the tree
     - 3,545
     - 2,034
   * - setup after the repair behind the tree (placement parasitics)
     - -13.0 ps
     - +18.5 ps
   * - global route
     - 510,827 um, no overflow
     - 517,242 um, no overflow
   * - setup at SS on global-route parasitics
     - -92.4 ps, -3,391 ps in all
     - -65.5 ps, -903 ps in all
   * - slew pins over on global-route parasitics
     - 75
     - 9
   * - detailed route
     - 15,745 and 2,379 violations after two iterations (T14: 0 in 97 min)
     - 16,235, 2,369, ... 75, 22, 18, 18, 0 in 106.5 min, 18.9 GB peak
   * - design area (cells and macros)
     - 80,972 um2 after the tree
     - 81,303 um2 after the tree, 81,631 um2 finished

The slice views are S13's. Placement and routed pictures are ``img/qru_top_t16_placed.png`` and
``img/qru_top_t16_routed.png``.

Timing pass on the flow's database
----------------------------------

``signoff run signoff/qru_top.toml --only parasitics,slack,electrical,clocks`` on the flow's database, against T14
as the flow left it::

    slack setup/func/SS   -0.059847 ns, u_backsub.header_pop to u_backsub.u_reciprocal.u_multiplier.sum[26]; 36 of 12122 endpoints miss
    slack hold/func/FF    -0.008102 ns, g_buffer[0].u_row_buffer.read_valid to u_read_response_hop.out_word[72] SI; 1 endpoint
    clocks port_skew      0.10565 ns at SS (at most 0.0588), u_row_output.read_request_valid[0]; 6 of 400 port registers over
    clocks slew/func/TT   190.05 ps (at most 60), u_row_output.response_final_beat[0]/CLK; 1 of 5778 pins over
    electrical slew       6 pins over at SS; worst u_row_output.u_clock_gate.u_icg/ENA 0.5727 ns, _77581_/Y 0.4481 ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure, flow's database
     - T14
     - T16
   * - setup at SS
     - -104.2 ps, 71 endpoints
     - -59.8 ps, 36 endpoints
   * - hold
     - -39.7 ps at SS, -25.7 ps at FF (150)
     - -8.1 ps at FF (1)
   * - port skew at SS
     - 77.8 ps, 5 of 400
     - 105.7 ps, 6 of 400
   * - clock-pin slew at TT
     - 98.7 ps, 2 pins
     - 190.0 ps, 1 pin
   * - slew pins over at SS
     - 110, worst 459 ps
     - 6, worst 573 ps

Of the six slew pins, two are on ``test_mode``, which its south port drives unbuffered to two cells 218 um away at the
north (``_77575_``, ``_77543_``), and one is the row output's clock-gate enable, driven by an inverter 183 um from the
gate. The case analysis of both modes holds ``test_mode`` constant, which hides its load from the repair at placement,
as it did the scan enable's. Since commit 52ac1b9 the top frees ``test_mode`` for that step too
(``REPAIR_FREE_PORTS``), and since 2d50e9d the split round also splits a load that an input port drives. A split
session run on T16's flow database with the timing pass's parasitics split all four nets::

    routed_repair: u_row_output.u_clock_gate.u_icg/ENA split from u_row_output.u_clock_gate.enable halfway from _77581_
    routed_repair: _77575_/A split from test_mode halfway from test_mode
    routed_repair: _77543_/B split from test_mode halfway from test_mode

Neither change is in T16 or T16R.

LVS on the flow's GDS
---------------------

``signoff run signoff/qru_top.toml --only lvs`` on T16's flow GDS (11.6 minutes) reported the same 1,380 n-wells
without a tap at x = 318 to 338 um, with the same first coordinates as runs T10 to T14R (337.751,201.87 um and
318.311,126.27 um among them), on a top layout whose placement differs from all of them.

Routed repair (T16R)
--------------------

``scripts/routed_repair.sh qru_top`` with the timing pass's parasitics::

    port_skew_repair: u_row_output.response_final_beat\[0\]$_DFF_P_ clock pin slew 197.2 ps, moves from net12975 to clknet_leaf_7_u_row_output.gated_clk (2.6 um)
    port_skew_repair: clock_trim_67 taken out, 111 registers below from +51.6 ps
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    worst slack max -59.85
    [INFO RSZ-0051] Resized 81 instances: 2 up, 0 up match, 0 down, 79 VT
    worst slack max 22.07
    [INFO RSZ-0032] Inserted 10 hold buffers.

The full reroute of every signal net ran in 76 minutes (15,752 violations after the first iteration, then 79, 15,
6, 6, 0). The split round was not run: it ends with a reroute of its own, which would not have finished within the
working session, so the stage was stopped once its first round had gone through the flow's finish steps. The views
were then written and the top signed off on them.

Sign-off
--------

``signoff run signoff/qru_top.toml --record`` on T16R with S13's views. The first run printed SIGNOFF FAIL only because
the pending row of clock-pin slew had no miss left under it. With the pending rows updated (clock-pin slew removed,
the others given T16R's figures), a second run printed::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN qru_top (not signed off): 26 passed; open: lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup misses on one endpoint by 2.7 ps. The path runs from ``row_out_ready`` (590 ps after the mean clock arrival of
the core's registers) through the input buffer, three placement buffers and two repeaters to an OAI21x1 in front of
``row_out_data[127]``, whose own clock arrives 86 ps before that mean::

     1   32.4321    0.0145    0.0334    1.7008 v wire16575/Y (BUFx16f_ASAP7_75t_R)
     1    0.5345    0.0824    0.1262    1.8269 ^ _77156_/Y (OAI21x1_ASAP7_75t_SL)
                                       -0.0027   slack (VIOLATED)

Of the five slew pins at SS, two are the ``test_mode`` loads named above (418 ps) and three lie within 16 ps of the
limit (``_63787_/C`` 336 ps, ``_63786_/Y``, ``_63397_/B1``). The split session on the flow's database split both kinds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - T14R
     - T16R
   * - setup at SS
     - -57.9 ps, 2 endpoints
     - -2.7 ps, 1 endpoint
   * - hold, every mode and corner
     - met (+5.1 ps)
     - met (+6.4 ps at FF)
   * - port skew at SS
     - 34.4 ps
     - 52.6 ps at SS, 57.9 ps at TT, 57.8 ps at FF (met)
   * - clock-pin slew at TT
     - 60.08 ps, 1 pin
     - met
   * - slew pins over at SS
     - 80, worst 470 ps
     - 5, worst 418 ps
   * - LVS n-wells (fault of the command)
     - 1,380
     - 1,380, same coordinates

Own checks on T16R
------------------

::

    ir-split: pass VDD slice 0.827% + top 1.224% = 2.051% (at most 3%)
    ir-split: pass VSS slice 0.625% + top 1.398% = 2.023% (at most 3%)
    tap-check: build/qru_top/results/6_final.gds: 2154 merged n-wells, 0 without a tap
    slvt-share: qru_top   pass SLVT share 1.21% (at most 25%)
    PASS scan-flush qru_top: 21 chains, lengths 42 to 1433, 1497 cycles, starts zeros, ones, random, 0 broken
    func slow setup: WNS 20.39, TNS 0.00, 0 violating
    func fast hold: WNS 6.43, TNS 0.00, 0 violating
    flat timing: PASS

Flat timing across the hierarchy (each slice with its own SPEF) meets setup by 20.4 ps on the same endpoint on which
the top's sign-off misses by 2.7 ps, because the top's sign-off times the port from the mean arrival of the core's
registers and flat timing from the launching clock itself. Hold is met by 17.2 ps at SS and 6.4 ps at FF, in both
modes.

The idle-power check passes::

    idle-power: pass idle standard-cell power is 4.56% of full load (at most 15%)

What did not run
----------------

- The split round on T16R, and with it the port-driver split (commit 2d50e9d) and ``REPAIR_FREE_PORTS`` (commit
  52ac1b9), which take the five slew pins at their cause; neither has run in a full build.
- The top's late change on T16R, so TE1 on T13 stays the top ECO of record.
- A single ``make signoff`` through the top: T16 was started from T15's global placement and its steps after the flow
  were run by hand in the order that ``scripts/signoff.sh`` runs them, with the split round left out.

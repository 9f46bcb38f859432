Runs
====

Every run that decided something is listed here. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty, hold at the fast corner with 8 ps. Area is standard-cell area without taps. A dash means
the run did not reach that figure. DRC is the detailed router's violation count at its last iteration. From run S9 the
slice's and the top's figures are sign-off's; the ECO runs' are the flow's, except those of E7, E8, E10 to E12, E14,
E15 and TE1 to TE7, which are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 9 9 9 9 8 9 9

   * - Run
     - Level
     - Stage reached, RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - slice
     - synthesis, four multipliers
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,755
     - `first pass <qru_slice_first_pass.rst>`_
   * - S2
     - slice
     - global route, four multipliers
     - -12.5
     - -22.3
     - +10.0
     - 11,515 edges
     - \-
     - 6,165
     - `first pass <qru_slice_first_pass.rst>`_
   * - S3
     - slice
     - global route, four multipliers
     - +2.5
     - 0
     - +10.0
     - 0
     - \-
     - 6,179
     - `first pass <qru_slice_first_pass.rst>`_
   * - S4
     - slice
     - global route, four multipliers
     - +0.1
     - 0
     - +10.0
     - 47 edges
     - \-
     - \-
     - `first pass <qru_slice_first_pass.rst>`_
   * - S5
     - slice
     - global route, four multipliers
     - -148.7
     - -7,876
     - +10.0
     - 0
     - \-
     - 6,150
     - `first pass <qru_slice_first_pass.rst>`_
   * - S6
     - slice
     - global route, four multipliers
     - +0.4
     - 0
     - +10.1
     - 0
     - \-
     - 6,150
     - `first pass <qru_slice_first_pass.rst>`_
   * - S7
     - slice
     - global route, two multipliers
     - +0.08
     - 0
     - +10.0
     - 0
     - \-
     - 5,920
     - `S7 <qru_slice_s7.rst>`_
   * - S8
     - slice
     - GDS and sign-off, scan stitched
     - +17.1
     - 0
     - -1.6
     - 0
     - 0
     - 5,980
     - `S8 <qru_slice_s8.rst>`_
   * - T1
     - top
     - synthesis
     - -849
     - \-
     - \-
     - \-
     - \-
     - \-
     - `first pass <qru_top_first_pass.rst>`_
   * - T3
     - top
     - placement
     - -10,885
     - -2,153,000
     - \-
     - \-
     - \-
     - \-
     - `first pass <qru_top_first_pass.rst>`_
   * - T4
     - top
     - placement
     - +12.6
     - 0
     - \-
     - \-
     - \-
     - \-
     - `first pass <qru_top_first_pass.rst>`_
   * - T5
     - top
     - placement
     - -1.1
     - -1
     - \-
     - \-
     - \-
     - \-
     - `first pass <qru_top_first_pass.rst>`_
   * - T6
     - top
     - placement
     - -59.9
     - -2,270
     - \-
     - \-
     - \-
     - \-
     - `first pass <qru_top_first_pass.rst>`_
   * - T7
     - top
     - placement
     - +3.1
     - 0
     - +7.1
     - \-
     - \-
     - 5,161
     - `first pass <qru_top_first_pass.rst>`_
   * - T8
     - top
     - placement, S7's views, density 0.50
     - +3.4
     - 0
     - \-
     - \-
     - \-
     - 5,059
     - `T8 and T9 <qru_top_t8.rst>`_
   * - T9
     - top
     - placement, macros inside the core
     - +14.3
     - 0
     - \-
     - \-
     - \-
     - 5,054
     - `T8 and T9 <qru_top_t8.rst>`_
   * - T10
     - top
     - GDS and sign-off, S8's views
     - -56.6
     - -440.3
     - -14.2
     - 0
     - 0
     - 6,124
     - `T10 and T11 <qru_top_t10.rst>`_
   * - T11
     - top
     - GDS and sign-off, repair margins
     - -6.8
     - -6.8
     - -12.0
     - 0
     - 0
     - 6,351
     - `T10 and T11 <qru_top_t10.rst>`_
   * - S9
     - slice
     - GDS and sign-off, RTL of 7f77833, repair on the routed database
     - +17.4
     - 0
     - +2.6
     - 0
     - 0
     - 5,986
     - `S9 to S11 <qru_slice_s9.rst>`_
   * - S10
     - slice
     - GDS and sign-off, slew margin and tree repeaters, repair on the routed database
     - +30.8
     - 0
     - +7.0
     - 0
     - 0
     - 5,996
     - `S9 to S11 <qru_slice_s9.rst>`_
   * - S11
     - slice
     - GDS, S10's placement with the branch split, timing pass only
     - met
     - 0
     - met
     - 0
     - 0
     - \-
     - `S9 to S11 <qru_slice_s9.rst>`_
   * - S10b
     - slice
     - S10 with repeaters on long nets in the routed repair, sign-off
     - +30.8
     - 0
     - +7.0
     - 0
     - 0
     - 5,997
     - `S10b to S10d <qru_slice_s10_repair.rst>`_
   * - S10c
     - slice
     - S10b with port registers moved off a late leaf, sign-off
     - +30.8
     - 0
     - +7.0
     - 0
     - 0
     - 5,997
     - `S10b to S10d <qru_slice_s10_repair.rst>`_
   * - S10d
     - slice
     - S10c with one slow load split on the sign-off parasitics, SIGNOFF PASS
     - +30.7
     - 0
     - +7.0
     - 0
     - 0
     - 5,997
     - `S10b to S10d <qru_slice_s10_repair.rst>`_
   * - S11
     - slice
     - GDS from an empty build folder by the sign-off script's slice steps, SIGNOFF PASS
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `S11 <qru_slice_s11.rst>`_
   * - S12
     - slice
     - S11 repeated on a new machine from an empty build folder at e9138eb, SIGNOFF PASS
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `S11 <qru_slice_s11.rst>`_
   * - E1
     - slice ECO
     - rounding change on S10, routed, views
     - +23.1
     - 0
     - +4.0
     - \-
     - 0
     - \-
     - `E1 and E2 <qru_slice_eco.rst>`_
   * - E2
     - slice ECO
     - rounding change on S10 without reused nets, routed, views, sign-off
     - +25.3
     - 0
     - +0.9
     - \-
     - 0
     - \-
     - `E1 and E2 <qru_slice_eco.rst>`_
   * - E3
     - slice ECO
     - rounding change on S10 after its routed repair, proven reuse, routed, views
     - +26.8
     - 0
     - +4.3
     - \-
     - 0
     - \-
     - `E3 <qru_slice_eco.rst>`_
   * - E4
     - slice ECO
     - rounding change on S10d, proven reuse, routed, one load split, views, sign-off
     - +27.1
     - 0
     - +10.7
     - \-
     - 0
     - \-
     - `E4 <qru_slice_eco.rst>`_
   * - E5
     - slice ECO
     - rounding change on S12, proven reuse, routed, views, sign-off (SIGNOFF OPEN on the cell count)
     - +27.0
     - 0
     - +9.2
     - \-
     - 0
     - 6,067
     - `E5 <qru_slice_eco.rst>`_
   * - T12
     - top
     - GDS and sign-off without repair after global route; RTL of 1a7b07b, S9's views
     - -90.9
     - -6,137
     - -22.0
     - 0
     - 0
     - 6,437
     - `T12 <qru_top_t12.rst>`_
   * - T13
     - top
     - GDS and sign-off with the clock latency trim; S10b's views, S10d's layout
     - -39.0
     - -829
     - -19.2
     - 0
     - 0
     - 6,400
     - `T13 <qru_top_t13.rst>`_
   * - T14
     - top
     - GDS and sign-off of the flow's database (routed repair stopped on DRT-1231); SLVT for repair, wider branch split; S12's views and layout
     - -104.2
     - -3,334
     - -25.7
     - 0
     - 0
     - 6,308
     - `T14 <qru_top_t14.rst>`_
   * - T14R
     - top
     - GDS and sign-off after the routed repair stage on T14 (new clock-session rules; full reroute after three stops on DRT-1231; split round not run)
     - -57.9
     - -108
     - +5.1
     - 0
     - 0
     - 6,332
     - `T14R <qru_top_t14r.rst>`_
   * - S13
     - slice
     - GDS, repair stage and sign-off by one ``make signoff`` from an empty build folder (same figures as S12)
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `S13, E6 and T15 <signoff_s13.rst>`_
   * - E6
     - slice ECO
     - rounding change on S13 in the same ``make signoff``, beside the top's flow (SIGNOFF OPEN on the cell count)
     - +27.0
     - 0
     - +9.2
     - \-
     - 0
     - 6,067
     - `S13, E6 and T15 <signoff_s13.rst>`_
   * - T15
     - top
     - detailed route in the same ``make signoff``, stopped at the session's end (as T14 up to there); WNS is the flow's after the tree
     - -13.0
     - \-
     - \-
     - 0
     - \-
     - \-
     - `S13, E6 and T15 <signoff_s13.rst>`_
   * - T16
     - top
     - GDS of the flow on S13's views with the placement repair 55% under the slew limit; sign-off timing pass only
     - -59.8
     - \-
     - -8.1
     - 0
     - 0
     - \-
     - `T16 <qru_top_t16.rst>`_
   * - T16R
     - top
     - GDS and sign-off after the repair stage's first round on T16 (split round not run); SIGNOFF OPEN on setup, 5 slew pins and the LVS n-well row
     - -2.7
     - -3
     - +6.4
     - 0
     - 0
     - 6,648
     - `T16 <qru_top_t16.rst>`_
   * - S14
     - slice
     - GDS, repair stage and sign-off from an empty build folder on a new machine (same figures as S13)
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `S14, E7 and T17 <qru_top_t17.rst>`_
   * - E7
     - slice ECO
     - rounding change on S14 beside the top's flow (SIGNOFF OPEN on the cell count, as E6)
     - +27.0
     - 0
     - +9.2
     - \-
     - 0
     - 6,067
     - `S14, E7 and T17 <qru_top_t17.rst>`_
   * - T17
     - top
     - GDS of the flow on S14's views, 12 threads; sign-off timing pass only
     - -37.7
     - \-
     - -19.5
     - 0
     - 0
     - \-
     - `S14, E7 and T17 <qru_top_t17.rst>`_
   * - T17R
     - top
     - repair stage's first round with the port-register fix; timing pass only
     - +17.9
     - 0
     - -7.5
     - 0
     - 0
     - \-
     - `S14, E7 and T17 <qru_top_t17.rst>`_
   * - T17H
     - top
     - hold round on T17R, incremental route, views, sign-off; SIGNOFF OPEN on the LVS n-well row alone
     - +18.1
     - 0
     - +6.4
     - 0
     - 0
     - 6,695
     - `S14, E7 and T17 <qru_top_t17.rst>`_
   * - TE1
     - top ECO
     - tiny-diagonal change on T13, proven reuse, routed, views, sign-off
     - -38.9
     - -841
     - -21.0
     - \-
     - 0
     - \-
     - `TE1 and TE2 <qru_top_eco.rst>`_
   * - TE2
     - top ECO
     - tiny-diagonal change on T17H with E7's slice (40 cells, 4 registers, none moved), routed, views, sign-off;
       SIGNOFF OPEN on the base's LVS n-well row and the slice ECO's cell count
     - +17.1
     - 0
     - +6.0
     - \-
     - 0
     - 6,699
     - `TE1 and TE2 <qru_top_eco.rst>`_
   * - S15
     - slice
     - R1, ``make signoff`` from a clean checkout: GDS, repair stage, sign-off (SIGNOFF PASS, as S14)
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `R1 <release_r1.rst>`_
   * - E8
     - slice ECO
     - R1: rounding change on S15 (SIGNOFF OPEN on the cell count, as E7)
     - +27.0
     - 0
     - +9.2
     - \-
     - 0
     - 6,067
     - `R1 <release_r1.rst>`_
   * - T18
     - top
     - R1: GDS, repair stage, hold round, sign-off (SIGNOFF OPEN on the LVS n-well row alone, as T17H)
     - +18.1
     - 0
     - +6.4
     - 0
     - 0
     - 6,695
     - `R1 <release_r1.rst>`_
   * - TE3
     - top ECO
     - R1: tiny-diagonal change on T18 with E8's slice (SIGNOFF OPEN on the inherited rows, as TE2)
     - +17.1
     - 0
     - +6.0
     - \-
     - 0
     - 6,699
     - `R1 <release_r1.rst>`_
   * - T19
     - top
     - T18's flow with the slices' LVT tap master, repair stage, hold round, sign-off; SIGNOFF PASS
     - +18.1
     - 0
     - +6.4
     - 0
     - 0
     - 6,695
     - `T19 and TE4 <qru_top_t19.rst>`_
   * - TE4
     - top ECO
     - tiny-diagonal change on T19 with E7's slice, neighbours of new cells routed afresh, one route attempt;
       SIGNOFF OPEN on the slice ECO's cell count alone
     - +22.7
     - 0
     - +5.9
     - \-
     - 0
     - 6,699
     - `T19 and TE4 <qru_top_t19.rst>`_
   * - E10
     - slice ECO
     - rounding change with the sticky bit as a carry-free zero test, on S14; 177 cells added; sign-off failed only
       on the pending row that the cell count closed
     - +27.4
     - 0
     - +6.6
     - \-
     - 0
     - 6,062
     - `E10 <qru_slice_eco.rst>`_
   * - S16
     - slice
     - R2, ``make signoff`` from a clean checkout of 297eb74: GDS, repair stage, sign-off (SIGNOFF PASS, as S14)
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `R2 <release_r2.rst>`_
   * - E11
     - slice ECO
     - R2: rounding change on S16 (SIGNOFF PASS, 177 cells added, as E10)
     - +27.4
     - 0
     - +6.6
     - \-
     - 0
     - 6,062
     - `R2 <release_r2.rst>`_
   * - T20
     - top
     - R2: GDS, repair stage and hold round's placement as T19; stopped during the hold round's route
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `R2 <release_r2.rst>`_
   * - S17
     - slice
     - repaired RTL (slice unchanged), from an empty build folder: GDS, repair stage, sign-off (SIGNOFF PASS, as S16)
     - +27.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,047
     - `S17 to TE5 <rebuild_r3.rst>`_
   * - E12
     - slice ECO
     - rounding change on S17 with the clock wiring held (177 cells added, clock wires kept; frozen layers V4 and M5
       open, 43 nets)
     - +28.3
     - 0
     - +6.3
     - \-
     - 0
     - 6,062
     - `S17 to TE5 <rebuild_r3.rst>`_
   * - T21
     - top
     - repaired RTL on S17's views: GDS, repair stage (two stops mended), hold round; SIGNOFF FAIL on setup at SS
       (128 ``row_out_data`` registers), 1 hold endpoint, 7 slew pins and the shift SDC's cut at scan_out[20]
     - -113.8
     - -9,991
     - -0.1
     - 0
     - 0
     - 6,694
     - `S17 to TE5 <rebuild_r3.rst>`_
   * - TE5
     - top ECO
     - tiny-diagonal change on T21 with E12's slice (61 cells added, 0 moved, clock wires kept); SIGNOFF FAIL on the
       base's misses, hold at FF after the change's route and the earlier base's frozen exceptions; levels open
     - -115.1
     - -8,793
     - -2.3
     - \-
     - 0
     - 6,701
     - `S17 to TE5 <rebuild_r3.rst>`_
   * - E13
     - slice ECO
     - rounding change on S17, M5 left out of the change's global route and the nets wired on V4 or M5 held; 49 nets
       changed on V4 and M5
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `T22, E13 to E15 <rebuild_r4.rst>`_
   * - E14
     - slice ECO
     - as E13 with the router closed above M4; 7 nets changed on V4 and M5, but a held net's M2 over a new flop
       failed routing and LVS
     - +28.2
     - 0
     - +6.3
     - \-
     - 0
     - 6,062
     - `T22, E13 to E15 <rebuild_r4.rst>`_
   * - E15
     - slice ECO
     - as E14, a net held only where no new cell lies under its M1 or M2 wiring; SIGNOFF OPEN on the held layers
       (9 nets)
     - +28.5
     - 0
     - +6.3
     - \-
     - 0
     - 6,062
     - `T22, E13 to E15 <rebuild_r4.rst>`_
   * - T22
     - top
     - T21's flow with the repair stage that rebuilds ``row_out_ready``'s tree (three closures, the third round and
       a second split); SIGNOFF FAIL on setup at SS on one far load of the port
     - -35.5
     - -35.5
     - met
     - 0
     - 0
     - 6,693
     - `T22, E13 to E15 <rebuild_r4.rst>`_
   * - T23
     - top
     - west port's row-start count mended (1917068): flow, repair stage (two stops on DPL-0036 mended), hold round;
       SIGNOFF FAIL on setup at SS (1 endpoint) and one short left by the split round's port-skew step
     - -1.0
     - -1.0
     - +0.3
     - 0
     - 0
     - 6,585
     - `T23 to TE6 <rebuild_r5.rst>`_
   * - T24
     - top
     - T23 with a hold-only round at a 14 ps margin (89 hold buffers); sign-off stopped after setup -97.3 ps and 12
       slew pins
     - -97.3
     - -534.5
     - \-
     - 0
     - 0
     - \-
     - `T23 to TE6 <rebuild_r5.rst>`_
   * - T25
     - top
     - T23's hold round again with the shorted clock net routed again; SIGNOFF PASS (29 checks)
     - +4.5
     - 0
     - +0.3
     - 0
     - 0
     - 6,585
     - `T23 to TE6 <rebuild_r5.rst>`_
   * - TE6
     - top ECO
     - tiny-diagonal change on T25 with E15's slice (34 cells added, 0 moved, clock wires kept); SIGNOFF FAIL on the
       netlist's register pairing against the patched RTL, levels open
     - +4.5
     - 0
     - +0.9
     - \-
     - 0
     - 6,587
     - `T23 to TE6 <rebuild_r5.rst>`_
   * - T26
     - top
     - T25 with one more hold round after the fast views got early clock-to-output arrivals (1 hold buffer, 7 cells
       sized); SIGNOFF PASS (29 checks), flat timing met
     - +44.4
     - 0
     - +2.2
     - 0
     - 0
     - 6,585
     - `T26 and TE7 <rebuild_r6.rst>`_
   * - E15
     - slice ECO
     - E15 signed off again, its held layers naming the 9 nets that the change rewires, sweeps or routes round a new
       flop; SIGNOFF PASS (29 checks)
     - +28.5
     - 0
     - +6.3
     - \-
     - 0
     - 6,062
     - `T26 and TE7 <rebuild_r6.rst>`_
   * - TE7
     - top ECO
     - tiny-diagonal change on T26 with E15's slice (34 cells added, 0 moved, clock wires kept); SIGNOFF PASS
       (30 checks), flat timing met
     - +43.9
     - 0
     - +2.7
     - \-
     - 0
     - 6,588
     - `T26 and TE7 <rebuild_r6.rst>`_
   * - T27
     - top
     - ``make top`` and ``make top-closure`` at b06abf1 in a clean clone (repair stage and hold round, 75 hold
       buffers); SIGNOFF PASS (28 checks)
     - +7.5
     - 0
     - +2.7
     - 0
     - 0
     - 6,589
     - `T26 and TE7 <rebuild_r6.rst>`_

The bench runs B1 to B8 are recorded in `RTL against the bench <rtl_bench.rst>`_.

``signoff.csv`` is written by ``signoff run --record`` once a whole run has been made.

qru_top runs T10 and T11: GDS on the routed slice
=================================================

Trial
-----

A trial took the top of run T9 (S7's placed views of the slice) through scan stitching, the clock tree and global
routing, to find what the routed slice's run would meet. After the tree it stood at ``worst slack max -1571.79``.
Three causes were read from its paths, and each was fixed before the real run:

* ``test_mode``, left free in the flow with ``scan_en``, reached the reset synchronizers' asynchronous inputs as a
  recovery path (``-1403.4 ps``). ``test_mode`` now stays held in the flow.
* ``scan_en`` was buffered as a chain of more than 40 ``load_slew`` buffers across the band and failed its budget at
  the core period. Both sign-off modes hold it constant, so the flow frees it for the scan paths but gives it no
  timing path.
* ``row_in_valid`` reached the root clock gate of ``row_input``, which sees the clock at 299 ps while the port's
  budget counts from the registers' mean of 645 ps::

      Startpoint: row_in_valid (input port clocked by clk)
      Endpoint: u_row_input.u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk)
      u_row_input.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1304.54 1459.99 -155.45 (VIOLATED)

  The skid buffer of ``row_input`` now runs on the free clock, so the gate's enable comes from registers only. The
  bench, coverage and mutants were run again on the change.

In the shift mode both clock ports carry one clock, which joins the functional crossings. The request synchronizer
then missed hold by 466 ps against the skew between the ``pclk`` tree (89 ps) and the ``clk`` tree (672 ps)::

      u_request_sync.stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  683.71  217.21 -466.50 (VIOLATED)

Every flop loads its scan input in that mode, so the shift constraints no longer check hold into the synchronizers'
data inputs or from the held APB registers.

The trial's global route had no overflow (``Total 4732288 647415 13.68% 0 / 0 / 0``). It was stopped in detailed
routing when the routed slice's views were ready.

Run T10
-------

T10 took the top with the changed ``row_input`` (41,605 cells at synthesis) from synthesis to GDS on the views of
slice run S8, on 8 threads, with the flow of commit acd07b5. Chains 16 to 19 hold 1,398 or 1,399 flops and chain
20 holds 42.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - detailed placement
     - -3.4
     - -4.9
     - 44,604
     - 40.1% standard-cell utilization
   * - clock tree and repair
     - +0.6
     - 0.0
     - 45,374
     - 1,983 hold buffers
   * - global route and repair
     - +0.4
     - -1.8
     - 49,595
     - overflow 0
   * - detailed route
     - \-
     - \-
     - 49,595
     - violations 14,424, 1,919, 1,278, 70, 5, 5, 0
   * - final report
     - -56.6
     - -18.1
     - 49,595
     - 6,233.9 um2

``signoff run signoff/qru_top.toml --record`` passed 19 checks and failed nine::

    FAIL  slack        fail setup/func/SS: -0.056629 ns (at least 0), u_row_output.response_offset[2]$_DFFE_PP_/QN to
                       u_row_output.row_out_data[15]$_DFFE_PP_/D; 59 of 11843 endpoints miss, by 0.4403 ns in all
                       fail hold/func/FF: -0.014232 ns (at least 0), u_row_scheduler.word_fifo[0][51]$_DFFE_PP_/QN to
                       g_hop[1].u_ring_hop.out_beat[17]$_DFFE_PP_/SI; 110 of 11842 endpoints miss
                       fail output_hold/shift/SS: -0.30601 ns (at least 0), u_apb_bridge.apb_prdata[14]$_SDFFE_PN0P_/QN
                       to apb_prdata[14]; 26 of 176 endpoints miss
    FAIL  ir           fail drop/VDD: 3.1897 % (at most 2), 22.3 mV at u_slice0 (86.452, 169.612)
    FAIL  drc          fail rule/M6.W.2: 315 of 'Max. vertical width of M6 : 640nm'
                       fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  lvs          fail wells: 1380 n-wells reach no tap (fill every row)
    FAIL  clocks       fail slew/func/TT: 163.15 ps (at most 60), g_buffer[1].u_row_buffer.read_valid$_SDFF_PN0_/CLK
    FAIL  electrical   fail slew/func/SS: 12 pins over; worst _76621_/B 0.3413 ns (at most 0.32)
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
    FAIL  structure    10 constant outputs and 27 unread inputs not listed under [[allow]]
    FAIL  crossings    u_request_sync: logic between stage 1 and q takes u_reset_stretch.reset_n
    FAIL  levels       build/signoff/qru_slice/report.json says FAIL

    figures: synth_cells=41598 die_area_um2=90433 cell_area_um2=6124.4 power_mw=126.18 setup_slack_ns=-0.056629
             hold_slack_ns=-0.30601

The structure and crossing misses were configuration: the register map's unread and always-zero bits are now listed
with their reasons, and the synchronizers may be cleared by the two resets. Both checks pass on T10 since then. The
via stacks of the grid explain the DRC markers: ``via6_7_120_1600_20_1_78_78`` is 20 cuts tall, so its M6 and M7
pads are 1.5 um against the 0.64 um allowed. The IR drop was read again with the supplies fed at bumps 50 um apart
for each rail, each a 16 um pad on its M9 strap (``scripts/bump_sources.tcl``), and rose to 3.94% on VDD and 4.58%
on VSS, worst at the M5 pins of ``u_slice1`` and ``u_slice2``. The top's grid needs wider M8 and M9 straps, and the
via stacks fewer rows.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Result
     - Figure
   * - scan flush
     - pass
     - 21 chains of 42 to 1,399 flops, chains 0 to 15 through the slices' netlists, from zeros, ones and a random start
   * - flat timing
     - miss
     - func SS setup -56.63 ps, hold -35.81 ps; func FF hold -14.41 ps; shift hold -342.74 ps (SS), -222.99 ps (FF)
   * - SLVT share
     - pass
     - 0 of 45,839 cells
   * - IR split
     - miss
     - slice plus top 3.93% on VDD and 4.03% on VSS with the top fed at its M9 pins; 4.69% and 5.50% fed at bumps
       (run T11)
   * - four-state reset
     - miss
     - three runs pass, ``slice-gate-closed`` fails

The flat clock tree reaches the top's registers at 379 to 711 ps and each slice's registers at 457 to 643 ps at SS
(223 to 450 ps and 278 to 434 ps at FF), so the top's tree lies around the slices' insertion delay, with a spread
of 332 ps across all registers at SS. Flat hold at SS is 24 ps worse than the top's own sign-off reads, on the
path from ``scan_in[19]`` into ``u_backsub``, whose port budget counts from the mean of every register of the
hierarchy in the flat session and from the top's registers alone in sign-off.

Run T11
-------

T10 lost 57 ps of setup and about 20 ps of hold between global and detailed routing, after repairs that stopped at
zero slack. T11 restarted T10 from its placement with a setup margin of 40 ps and a hold margin of 20 ps for the
repairs after the tree and global route, on the same 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - clock tree and repair
     - +40.1
     - -72.6
     - \-
     - 968 hold buffers
   * - global route and repair
     - +40.1
     - +16.7
     - 52,676
     - 1,420 hold buffers, overflow 0
   * - detailed route
     - \-
     - \-
     - 52,676
     - violations 14,212, 1,899, 1,305, 52, 5, 5, 0
   * - final report
     - -6.8
     - -12.0
     - 52,676
     - 6,460.2 um2

Sign-off reads setup -6.8 ps on one endpoint (``u_slice0/rd_rsp_valid`` to ``u_backsub.header_fifo``) and hold
-12.0 ps at SS on one endpoint, where T10 had 59 and 110. Hold at FF is met. The shift mode's APB outputs miss hold
as before (-302 ps), and the skid registers of ``row_input``, now on the free clock, arrive 66 ps after the mean of
the port registers (58.8 ps allowed). The flat session reads setup -15.2 ps and hold -12.0 ps at SS and -1.6 ps at
FF, the last being the slices' own two scan inputs. A second run of T10's flow, set off by a rewritten slice LEF
of the same content and stopped in detailed routing, gave the same 14,424 violations after the router's first
iteration. The views are now written only when the slice's database changes.

A first sign-off of T11 ran while the slice's own run was rewriting its report, took each slice at no power
(``power_mw=14.775``) and so passed IR drop. It was run again, and with each slice at its own 27.9 mW the drop is
3.94% on VDD and 4.58% on VSS, as in T10::

    FAIL  ir           fail drop/VDD: 3.9423 % (at most 2), 27.6 mV at u_slice1 (318.818, 169.612)
                       fail drop/VSS: 4.5816 % (at most 2), 32.1 mV at u_slice2 (319.01, 53.434)

The second sign-off of T11 ends ``SIGNOFF FAIL qru_top (not signed off): 21 passed; failed: ir; open: drc, lvs,
slack, clocks, electrical, levels, goals``, with 126.3 mW on the workload. Idle standard-cell power on T11's
netlists and SPEF is 2.22 mW against 62.28 mW on the workload (3.56%, SRAMs left out), from a gate-level
simulation of both levels.

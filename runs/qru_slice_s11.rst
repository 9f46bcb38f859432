qru_slice run S11: the slice rebuilt by the sign-off script from an empty build folder
======================================================================================

Run S11 is the first half of ``scripts/signoff.sh`` (the slice's four steps: flow to GDS, timing pass and repair on
the routed database, views, ``signoff run``) at commit d99bea2, with ``build/`` a link to a new, empty folder. It
is the first time the whole repair stage (``scripts/routed_repair.sh``, both rounds) ran in one go from the flow's
own database; run S10d had its second round run by hand. Every session ran on 8 threads.

The flow took 37 minutes from synthesis to the final report, with no violation left by the detailed router. The
repair stage, the views and ``signoff run`` took another 38 minutes.

Repair stage
------------

The timing pass on the flow's database found the same two classes as S10, port skew and slew at the read port's
late leaf, and larger (the timing pass's report)::

    fail port_skew/func/SS/clk: 0.080177 ns (at most 0.0588), port_read/rd_rsp_data[118]$_DFFE_PP_/CLK at 0.3787,
         mean 0.2985; 8 of 348 port registers over
    fail slew/func/SS: 6 pins over; worst clkbuf_leaf_203_gated_clk/A 0.2239 ns (at most 0.2)
    pass hold/func/FF: 0.002487 ns, factor/m0_carry_q[46]$_DFF_P_/QN to lane/x_out[0]$_DFFE_PP_/SI

The first round moved the same eight ``rd_rsp_data`` registers as S10c, from ``clknet_leaf_203_gated_clk`` to
``clknet_leaf_209_gated_clk``, and repaired hold (25 buffers in the functional mode, none in shift)::

    port_skew_repair: port_read/rd_rsp_data\[118\]$_DFFE_PP_ at +80.2 ps moves from clknet_leaf_203_gated_clk
        to clknet_leaf_209_gated_clk (18.5 ps, 5.9 um)
    port_skew_repair: mean 298.5 ps, 8 registers moved, 2 clock nets cleared

Its incremental route ended with no violation (80, 19, 20, 1, 1, 0). The six slow pins were the inputs of six leaf
buffers on the 40 fF branch ``clknet_5_22__leaf_gated_clk``, so the second round split each of them halfway from
``clkbuf_5_22__f_gated_clk`` and routed clean (11, 0).

Sign-off
--------

``signoff run signoff/qru_slice.toml`` on the repaired database::

    PASS  slack        setup/func/SS 0.03068 ns, output_setup/func/SS 0.027755 ns (to scan_out[2]),
                       hold/func/FF 0.009358 ns (port_read/half[27] to port_read/low[31] SI)
    PASS  clocks       port_skew/func/SS/clk 0.040126 ns (at most 0.0588), 0 of 348 over
                       slew/func/TT 36.342 ps (at most 60)
    PASS  ir           drop/VDD 0.82686 %, drop/VSS 0.625 % (at most 1)
    SIGNOFF PASS qru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - S10d (repair by hand)
     - S11 (one script run)
   * - setup at SS, register to register
     - +30.7 ps
     - +30.7 ps
   * - hold at FF
     - +7.0 ps
     - +9.4 ps
   * - port skew at SS
     - 40.9 ps
     - 40.1 ps
   * - IR drop VDD, VSS
     - 0.79%, 0.62%
     - 0.83%, 0.63%
   * - cell area
     - 5,997 um2
     - 6,046.5 um2

The top, the late changes and the project's own checks were not run on S11 in this run, so S11 is not yet the
slice under the top's figures (run T13 used S10d). The layout picture ``img/qru_slice_routed.png`` is S11's.

Run S12 repeated the same four steps on a new machine, from another empty build folder, at commit e9138eb (the
changes since d99bea2 touch only the top's configuration and the repair stage's setup session, which the slice does
not enable). The flow took 73 minutes, the timing pass and repair stage 57, the views 2 and ``signoff run`` 18, at 8
threads with other runs beside them. Every step and figure came out as in S11: the same eight ``rd_rsp_data``
registers moved, the same six leaf-buffer inputs split, and ``signoff run signoff/qru_slice.toml`` ended in SIGNOFF
PASS with its ``record`` check passing against S11's recorded figures (setup +27.8 ps, hold +9.4 ps, port skew 40.1
ps, clock-pin slew 36.3 ps). S12's database is the slice under run T14.

qru_top ECO runs TE1 and TE2: zero increment and sticky bit for a tiny diagonal
===============================================================================

Run TE2 on T17H
---------------

TE2 applied the second late change to the routed top of run T17H (the flow, the repair stage and the hold round),
with the slice's ECO revision of run E7, by ``make eco ECO_LEVEL=qru_top`` on 4 threads at commit 4c619d3's ECO
scripts. Stage 2 placed the change without moving a base instance::

    eco: 45 changed endpoints proven equal to the new netlist
    eco: all 6576 endpoints match the new netlist in simulation
    eco: 20 nets of the base reused; proofs of candidates: 66 proven, 2 differ, 0 undecided
    eco: 40 cells added (4 registers, 12 by repair), 8 gates swept, 0 registers removed
    eco: 0 of 53422 base instances moved (limit 534)
    eco: 99 nets to route

The two flops of the change and the two previous-word bits that the patched synthesis keeps joined existing leaves
and chains:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Flop
     - Clock leaf
     - Chain, after
   * - ``u_backsub.f1_tiny``
     - ``clknet_leaf_51_u_backsub.gated_clk_regs``
     - ``u_backsub.u_reciprocal.clamp_value[11]``
   * - ``u_backsub.tiny_diagonal``
     - ``clknet_leaf_79_u_backsub.gated_clk_regs``
     - ``u_backsub.row_fifo[0][25]``
   * - ``u_row_output.previous_word[16]``
     - ``clknet_leaf_3_u_row_output.gated_clk``
     - ``u_row_output.response_data[3]``
   * - ``u_row_output.previous_word[18]``
     - ``clknet_leaf_32_u_row_output.gated_clk``
     - ``u_row_output.previous_word[73]``

The first detailed route stopped on DRT-1231 in its second iteration::

    [ERROR DRT-1231] Pin u_backsub.columns\[0\]$_SDFFCE_PN0P_/SI does not have access point

The stage's retry clears the named pin's net and routes again from stage 2's database. That retry, run with the same
list (``eco_reroute.txt``) and thread count, took 44 minutes and ended with no violation after five iterations
(540, 172, 149, 1, 0). The split round found slew met and added nothing. Slack of the changed registers with the
flow's SDC, one corner a session (``make eco-report``)::

    base slow     41 pins  changed setup     44.2 hold     87.6  design setup     18.1 hold     40.5
    eco  slow     45 pins  changed setup     44.5 hold     44.5  design setup     17.1 hold     40.2
    base fast     41 pins  changed setup    215.4 hold     37.4  design setup    196.5 hold      6.4
    eco  fast     45 pins  changed setup    215.6 hold     14.2  design setup    196.9 hold      6.0

``signoff run signoff/qru_top_eco.toml -j 6``, after the pending rows that described TE1's base were removed::

    PASS  frozen       10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed, 2087 s
    OPEN  lvs          6 of 7 items passed
    OPEN  levels       0 of 1 items passed
            fail qru_slice: build/signoff/qru_slice_eco/report.json says OPEN [open: listed at the block's level]
    PASS  goals        5 of 5 items passed
    FAIL  record       15 of 18 items passed
            fail setup_slack_ns: 0.017142, recorded as -0.038926 (within 0.0235)
    SIGNOFF FAIL qru_top_eco (not signed off): 28 passed; failed: record; open: lvs, levels

The record failed because ``runs/signoff.csv`` still held TE1's figures. The same run again with ``--record`` (on
4 cores, about 52 minutes) wrote TE2's figures::

    SIGNOFF OPEN qru_top_eco (not signed off): 28 passed; open: lvs, levels; not applicable: antenna, rebuilt, faults, record

Both open items are inherited. The LVS n-well row was then held to be the base's fault of the command, and
``levels`` is open because ``qru_slice_eco`` is OPEN on its cell-count goal. The n-well row was later traced to the
top's tap master and closed in run T19 (see `T19 and TE4 <qru_top_t19.rst>`_). Every check of the top's own change passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - TE1 (on T13)
     - T17H (base)
     - TE2
   * - setup at SS (ps)
     - -38.9
     - +18.1
     - +17.1
   * - hold at FF (ps)
     - -21.0
     - +6.4
     - +6.0
   * - port-register skew (ps)
     - 82.0
     - 50.4
     - 50.0
   * - clock-pin slew at TT (ps)
     - 255.5
     - 51.2
     - 51.2
   * - cells added, swept, moved
     - 28, 8, 0
     - \-
     - 40, 8, 0
   * - cell area (um2)
     - 6,402.5
     - 6,694.8
     - 6,699.0
   * - static IR drop, worst rail
     - \-
     - 1.35%
     - 1.35%

The scan flush passes on TE2's netlist (``PASS scan-flush qru_top: 21 chains, lengths 42 to 1436``) and the tap
check on its GDS (``2154 merged n-wells, 0 without a tap``). The layout picture is ``img/qru_top_te2_routed.png``.

Run TE1 on T13
--------------

Run TE1 applied the second late change (``eco/qru_top_tiny_diagonal.patch``) to the routed top of run T13, as the
flow left it, with the ECO stages of ``eco/eco_flow.mk`` (``make eco ECO_LEVEL=qru_top``) on 4 threads and the
stage 2 of commit 627833f. Its stages 1 to 3 ran with run S10d's slice views, whose ports and arcs the slice's ECO
revision keeps; the final stage merged the slice's ECO layout (run E4) and the views and sign-off read the slice's
ECO views.

Stage 2
~~~~~~~

::

    eco: 25 endpoints differ from the base netlist, 45 endpoints on 45 registers taken
    eco: 45 changed endpoints proven equal to the new netlist
    eco: all 6576 endpoints match the new netlist in simulation
    eco: 3 base gates kept and rewired, 1 base pins cut over to copies
    eco: 19 nets of the base reused; proofs of candidates: 65 proven, 2 differ, 0 undecided
    eco: 28 cells added (4 registers, 0 by repair), 8 gates swept, 0 registers removed
    eco: 0 of 51147 base instances moved (limit 511)
    eco: 83 nets to route

The two flops of the change and two bits of ``row_output``'s previous word, which the base's synthesis had removed
and the patched synthesis keeps, joined existing leaves and chains:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Flop
     - Clock leaf
     - Chain, after
   * - ``u_backsub.f1_tiny``
     - ``clknet_leaf_53_u_backsub.gated_clk_regs``
     - 18, ``u_backsub.u_reciprocal.inverse[13]``
   * - ``u_backsub.tiny_diagonal``
     - ``clknet_leaf_90_u_backsub.gated_clk_regs``
     - 19, ``u_backsub.row_count[2]``
   * - ``u_row_output.previous_word[16]``
     - ``clknet_leaf_33_u_row_output.gated_clk``
     - 19, ``u_row_output.response_data[39]``
   * - ``u_row_output.previous_word[18]``
     - ``clknet_leaf_31_u_row_output.gated_clk``
     - 19, ``u_row_output.previous_word[63]``

An earlier trial of this stage without proven reuse, on run T12, added 610 cells, more than 1% of the base.

Route
~~~~~

The detailed route took 56.7 minutes for 83 nets, because every pass of the router visits every tile of the die
(48,156 nets kept their wires), and ended with no violation after seven iterations (667, 227, 224, 5, 1, 1, 0). The stage's
retry on DRT-1231 was not needed.

Views, report and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack of the changed registers with the flow's SDC (95 ps of extra uncertainty on them, so sign-off's setup is
95 ps more), one corner a session (``make eco-report``)::

    base slow     41 pins  changed setup    -18.3 hold     69.6  design setup    -40.8 hold     -8.2
    eco  slow     45 pins  changed setup    -18.5 hold     53.6  design setup    -40.9 hold     -8.3
    base fast     41 pins  changed setup    180.1 hold     35.4  design setup    163.2 hold    -12.2
    eco  fast     45 pins  changed setup    179.8 hold      5.7  design setup    162.9 hold    -12.2

The scan flush passes on TE1's netlist (21 chains, 42 to 1,436 flops) and the tap check on its GDS. Stage 5, the
split round, was not run on the top, because the base's 81 slew pins would be split with it. ``signoff run
signoff/qru_top_eco.toml --record``, after ``qru_slice_eco`` had its own report::

    FAIL  frozen       clock_tree: 2 changes: u_row_output.previous_word[16]$_DFFE_PP_ (added), ...
                       listed: 2 frozen.except names that match no change
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL qru_top_eco (not signed off): 24 passed; failed: frozen; open: lvs, slack, clocks, electrical, levels

Slack, clocks, electrical and the n-well row are the base's (T13) and stand in ``signoff/pending``; ``levels`` is
open because ``qru_slice_eco`` is OPEN on its cell count. The exception patterns for the two kept previous-word
bits used ``?`` for their brackets and matched nothing; they are now written with ``*`` and have not been run
again.

A weakness of the ECO's placement script: where the base's folder has no ``scan_chains.txt``, ``eco_place.tcl``
traces the base's chains from the scan inputs itself, and that trace follows only scan flops and buffers, so it
stops on ``scan_in[0]`` to ``scan_in[15]``, which enter the slices' own chains (``FLW-0714 base chain from
scan_in[0] breaks after 0 flops``, seen on a copy of T14R's results without the file).
The flow writes the file into every base's results folder, so ``make eco`` on a base built by ``make`` does not take
that path.

qru_top ECO run TE1: zero increment and sticky bit for a tiny diagonal
=====================================================================

Run TE1 applied the second late change (``eco/qru_top_tiny_diagonal.patch``) to the routed top of run T13, as the
flow left it, with the ECO stages of ``eco/eco_flow.mk`` (``make eco ECO_LEVEL=qru_top``) on 4 threads and the
stage 2 of commit 627833f. Its stages 1 to 3 ran with run S10d's slice views, whose ports and arcs the slice's ECO
revision keeps; the final stage merged the slice's ECO layout (run E4) and the views and sign-off read the slice's
ECO views.

Stage 2
-------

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
-----

The detailed route took 56.7 minutes for 83 nets, because every pass of the router visits every tile of the die
(48,156 nets kept their wires), and ended with no violation after seven iterations (667, 227, 224, 5, 1, 1, 0). The stage's
retry on DRT-1231 was not needed.

Views, report and sign-off
--------------------------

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

Runs T26, TE7 and T27: early fast views, the late changes signed off again, the top rebuilt by make
===================================================================================================

Flat timing of T25 with S17 missed hold at FF by 6.63 ps on one endpoint, slice 0's ``ring_in_credit`` to the
scheduler's ``credits[0]``, while sign-off and the top's hold round timed the same path through the slice's fast view
at +0.3 ps. The gap was traced to the timing views, mended in the view step (commit c0afe76), and T25 was given one
more hold round with the new views (T26). The slice's late change was signed off again on E15 (SIGNOFF PASS) and the
top's late change was made again on T26 (TE7). Every step ran on this machine's 15 cores: the hold round on 12
threads, the late change on 4, sign-off runs on 4 to 6.

The fast view's clock-to-output
-------------------------------

``write_timing_model`` writes each clock-to-output arc from the late arrival at the output, with derates set aside,
and the top then derates the view's arc early (0.95) for hold. Inside the slice the late and early arrivals differ
even without derates, since late analysis takes the larger pin capacitances and slews. On S17 at FF, with the view
session's conditions (ideal clock port, no derate, no port load)::

    ring_in_credit  late rise 259.45 ps  early rise 250.05 ps  late fall 262.38 ps  early fall 253.06 ps

so the top read this output 9.4 ps late, 8.9 ps after its derate, against flat timing's gap of 6.93 ps. The view
step now measures both arrivals at every output in the session of each corner in ``VIEW_EARLY_CORNERS`` (``fast``)
and lowers that view's clock-to-output tables by the gap of each edge (``flow/scripts/early_view.py``): 9.31 to
15.85 ps on the slice's 171 outputs. The slow and typical views and the LEF came out byte for byte as before, for S17
and for E15. The slow view keeps the late arrival, since setup is judged at SS; hold at SS and TT through the slow
and typical views is still read with late clock-to-output arrivals (T26: +36.7 ps and +19.0 ps).

Sign-off's slack check on T25 with the new views (``--only slack``) then found what flat timing found::

    fail hold/func/FF: -0.008606 ns (at least 0), u_slice0/ring_in_credit to u_row_scheduler.credits[0]$_SDFF_PN0_/D;
      2 of 12125 endpoints miss, by 0.008819 ns in all

Flat timing of T25 run again with sign-off's parasitics in place of the flow's gave the same -6.63 ps, so the
extraction was not the cause.

T26: one hold round on T25 with the new views
---------------------------------------------

::

    HOLD_SPEF_DIR=build/signoff/check/qru_top_slack/parasitics ROUTED_REPAIR_HOLD_ONLY=1 scripts/routed_repair.sh qru_top

The functional session sized 7 cells for setup (41 endpoints under the 45 ps setup margin) and put in 1 hold buffer;
the shift session changed nothing, and the incremental route ended with no violation (22 minutes in all). Sign-off
(``signoff run signoff/qru_top.toml -j 6 --record``, 31 minutes) gave SIGNOFF PASS with 29 checks::

    PASS  slack        39 of 39 items passed, 265 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T25
     - T26
   * - Setup at SS
     - +4.5 ps
     - +44.4 ps (``u_row_output.flush_pending`` to ``row_out_data[53]``)
   * - Hold at SS, TT, FF
     - +37.5, +17.5, +0.3 ps (late fast view)
     - +36.7, +19.0, +2.2 ps (``ring_in_credit`` to ``credits[0]`` at FF)
   * - Port registers' skew at SS, TT, FF
     - 32.1, 28.0, 24.1 ps
     - 33.4, 28.8, 24.6 ps
   * - Clock-pin slew at TT
     - 54.2 ps
     - 54.2 ps
   * - Slew at SS
     - 305.7 ps
     - 305.7 ps (limit 320 ps)
   * - Static IR drop, VDD and VSS
     - 1.22%, 1.30%
     - 1.22%, 1.30%
   * - DRC, routing, LVS
     - clean
     - clean
   * - Cell area
     - 6,584.7 um2
     - 6,584.8 um2

The project's checks on T26: flat timing with S17 passes (setup +30.66 ps at SS, hold +4.13 ps at FF on the same
path), the scan flush of the 21 top chains passes (lengths 42 to 1,434), SLVT share 1.88%, the tap check passes on
2,154 n-wells, the IR split is 2.052% on VDD and 1.929% on VSS (at most 3%), and idle standard-cell power is 5.22%
of full load (3.33 mW idle against 63.78 mW on the workload, SRAMs left out; T22 gave 4.40%). The layout picture is
``runs/img/qru_top_t26_routed.png``.

T26 is T25's database with one more hold round, not what ``make`` gives from the present checkout: T23's closure ran
at commit 1e6f28d and both hold rounds were run by hand. ``make top-closure`` at the present commit has not been run.

E15 signed off again
--------------------

The slice's late change keeps the layers V4 and M5, which hold the slice's power straps, so that the grid stays as
built. In E15 nine signal nets differ there: four base nets whose loads the change rewires and three that it sweeps
with their gates, whose pins change so that no route keeps their wires, and two base nets whose M2 wiring crosses a
new lane flop. These nine are now named in the ECO configuration's [frozen] exceptions with that reason, and every
other net, via and strap on V4 and M5 is held. Sign-off of E15 (``signoff run signoff/qru_slice_eco.toml -j 4
--record``, 25 minutes)::

    PASS  frozen       8 of 8 items passed, 145 s
            note: clock_tree: frozen.except allows 6 changes
            note: layer/V4: frozen.except allows 9 changes
            note: layer/M5: frozen.except allows 9 changes
    SIGNOFF PASS qru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +28.5 ps and hold +6.3 ps as before.

TE6's netlist check
-------------------

TE6 failed ``rtl`` with 74 registers of the RTL and 70 of the netlist unpaired. The ECO configurations' design files
read the patched copy in ``build/eco/src``, which had been made from the RTL before the west port's row-start mend
and not made again, since the ECO flow patches a copy of its own. Sign-off had therefore compared TE6 with RTL that
lacks the mend. With the copy made again, ``signoff run signoff/qru_top_eco.toml --only rtl`` on TE6 passed every
item (the three pending rows for the miss then had nothing under them). The copy is now made again whenever the
content of the patches, the RTL or the bench differs from the copy's, and ``make eco`` makes it first (commit
d4066af).

TE7: the tiny-diagonal change on T26
------------------------------------

``make eco ECO_LEVEL=qru_top`` on T26 with E15's slice and its new views ran on 4 threads. Its view step first
stopped on the top's own fast view, whose APB outputs are clocked by ``pclk`` (commit 367717e lets each output name
its clock), and ``make eco`` then ran the view and report steps alone::

    eco: 24 unnamed registers paired or renamed, 0 of the base left unpaired
    eco: 39 changed endpoints proven equal to the new netlist
    eco: all 6580 endpoints match the new netlist in simulation
    eco: 34 cells added (2 registers, 14 by repair), 12 gates swept, 0 registers removed, 0 unused copies dropped
    eco: 0 of 52132 base instances moved (limit 521)
    early view: 176 clock-to-output arcs of build/qru_top_eco/views/qru_top_fast.lib moved by 5.54 to 25.29 ps

The two new flops joined existing leaves and chains (``u_backsub.f1_tiny`` on ``clknet_leaf_87``, after
``u_backsub.row_fifo[0][21]``; ``u_backsub.tiny_diagonal`` on ``clknet_leaf_132``, after a bit of the reciprocal's
multiplier). ``make clock-wires`` found 725 clock nets as routed in T26 and the two joined leaves routed again, and
the scan flush of the 21 chains passed (lengths 42 to 1,436). The changed registers' slack with the flow's SDC
(``make eco-report``, one corner a session)::

    base slow  37 pins  changed setup 222.2 hold 99.7                     design setup  42.9 hold 37.4
    eco  slow  39 pins  changed setup 222.4 hold 92.5  2 links setup 983.9  design setup  43.0 hold 37.0
    base fast  37 pins  changed setup 637.8 hold 47.4                     design setup 232.1 hold  2.6
    eco  fast  39 pins  changed setup 637.7 hold 25.0  2 links setup 1068.5 design setup 232.1 hold  2.7

Sign-off (``signoff run signoff/qru_top_eco.toml -j 8 --record``, 28 minutes) with nothing pending::

    PASS  frozen       10 of 10 items passed, 131 s
    PASS  rtl          6 of 6 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  levels       1 of 1 items passed, 0 s
            qru_slice: build/signoff/qru_slice_eco/report.json says PASS
    SIGNOFF PASS qru_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +43.9 ps at SS, hold +36.7, +18.8 and +2.7 ps at SS, TT and FF, port registers' skew 34.0, 29.3 and
25.0 ps, clock-pin slew 52.6 ps at TT, slew 305.7 ps, static IR drop 1.23% and 1.31%, 34 cells added and none of
52,132 moved. The layout picture is ``runs/img/qru_top_te7_routed.png``.

The project's checks on the ECO revision (TE7 with E15): flat timing passes (setup +25.73 ps at SS, hold +4.65 ps
at FF on ``ring_in_credit`` to ``credits[0]``), the tap check passes on 2,154 n-wells, SLVT share 1.88% at the top and
0.42% in the slice, the IR split is 2.054% on VDD and 1.931% on VSS, and idle standard-cell power is 5.20% of full
load (3.33 mW idle against 64.04 mW on the workload).

With S17, E15, T26 and TE7 every level of both revisions gives SIGNOFF PASS.

The west port's drops, derived
------------------------------

The bounds that the interface gives for ``row_in_ready``'s drops and for the lags of STATUS.ROWS_BUFFERED and
ERRORS.ROW_FORMAT come from two exhaustive searches run for the purpose (neither is part of the bench, CI or ``make``).

The west port. ``row_input``'s registers and next-state logic were written out cycle by cycle as a model and run
beside the RTL under Verilator: on 30 random runs of 3,000 cycles, with CLEARs, rows of one, two and three beats,
early and missing last flags, changed start columns and random accesses to both row buffers, ``row_in_ready``,
``format_error`` and the count of complete rows agreed in every cycle, and two altered models (the slot just taken
not hidden from the search; room judged without the beat being pushed) disagreed within 100 cycles. The search
explores every beat the front end can offer in every cycle (start columns giving rows of one, two and three beats,
either last flag) and every pattern of the running command's accesses to the two row buffers in runs of at most R
cycles, with six row slots: the port reads the slot count only through the number free, and room holds whenever four
or more are free. Whenever the slot map changes, the lowest free slot may lie in either buffer, and no command frees
slots (a command's frees at its end only add room). A slot counts as free for a waiting row start while fewer than
six well-formed rows have been offered in full, as a push-side format check counts them. The longest figures, in
cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 14

   * - R
     - 0
     - 1
     - 2
     - 4
     - 8
     - formula
   * - ``row_in_ready`` low with a beat offered and a slot free
     - 5
     - 7
     - 9
     - 13
     - 21
     - 5 + 2R
   * - final beat taken to the row counted
     - 5
     - 8
     - 11
     - 17
     - 29
     - 5 + 3R
   * - beat ending a malformed row taken to ERRORS.ROW_FORMAT set
     - 5
     - 7
     - 9
     - 13
     - 21
     - 5 + 2R
   * - row of one beat taken to the first cycle of the drop it causes
     - 7
     - 10
     - 13
     - 19
     - 31
     - 7 + 3R

The longest drop with no command running is the case that the interface's earlier five-cycle figure came from: two
rows of one beat just ahead of a malformed row of two beats, each row start waiting a cycle for the slot search, and
the malformed row's slot given back as its last beat leaves the check. While a command runs, each of the two beats
ahead can wait a further R cycles.

The scheduler. The read cursor and the write-back were abstracted: a reservation of four words, a cycle of SETUP
between rows, one pending read, which a write-back to the same buffer holds, the macro's two cycles to the word FIFO,
at most one entry emitted a cycle and a word popped with its last entry; a write-back the cycle after a returned
word completes, at most one returned beat a cycle, a word completed every six beats and at a row's end, and each
returned row of 125 - 4p entries, so at least five, ending on a last word of one, three or five entries. Every choice
that the RTL makes from data the abstraction does not hold is left free: emission (credits), word availability (the
previous pass's write-backs), SETUP's wait, each row's length and buffer, bubbles in the return stream and where each
returned row ends. The longest run of accesses to one row buffer in this abstraction is 8 cycles (13.4 million states;
9 when a row of a single one-entry word is allowed, which start columns of at most 127 exclude): a read of a row's
only word, the two write-backs that end a returned row, four reads of a row of four words, and a write-back. The
RTL's runs are therefore at most 8 cycles, against the longest run seen, 4 cycles in 29 probe runs. The abstraction
lets two returned rows of passes two apart follow each other, which the RTL does not, so 8 is a bound and not a run
seen.

With R = 8 the interface states 21 cycles for the drop, 29 and 21 for the two lags and 31 for the drop after a row of
one beat; with no command running, 5, 5, 5 and 7. The earlier figures (two and three cycles for the lags, one, three
and five for the drops) each held for one cause alone.

T27: the top rebuilt by make
----------------------------

To see whether ``make`` gives a top that signs off, a clean clone of commit b06abf1 with S17's slice results and
sign-off report copied into its build folder ran ``make top`` (52 minutes on 12 threads; slack after the clock tree
+17.80 ps, as in T23; the detailed route ended with no violation) and ``make top-closure`` (89 minutes). The flow
differs from T23's by three hold buffers, which its own hold repair put in against the slice's early fast view. The
closure found the expected miss in its timing pass and ran the repair stage (two legalisations finished in the wide
window), then found hold missed after it and ran the hold round, which put in 64 hold buffers in the functional mode
and 11 in shift and sized 14 cells. Sign-off in the clone (``signoff run signoff/qru_top.toml -j 12 --record``, 27
minutes)::

    PASS  drc          3 of 3 items passed, 1004 s
    SIGNOFF PASS qru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +7.5 ps at SS (``row_out_ready`` to ``row_out_data[84]``), hold +16.5, +8.0 and +2.7 ps at SS, TT and
FF, port registers' skew 35.2, 30.7 and 26.4 ps, clock-pin slew 54.8 ps at TT, slew 271.9 ps, static IR drop 1.22%
and 1.30%, and 6,589.3 um2 of cells (``lock`` is not applicable in a clone outside the project's workspace). The
layout picture is ``runs/img/qru_top_t27_routed.png``. T27 stands beside T26 as evidence that the committed flow
rebuilds a signed-off top; the late change (TE7) was made on T26, and neither the late change on T27 nor the
project's own checks on T27 were run.

Not checked
-----------

- The late change and the project's own checks on T27, and ``make signoff`` or ``make`` as one command.

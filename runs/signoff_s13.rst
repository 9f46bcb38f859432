Runs S13, E6 and T15: ``make signoff`` from an empty build folder on a new machine
==================================================================================

``make signoff`` (``scripts/signoff.sh``) ran at commit 4ec7721 on a new machine, with ``build/`` a link to a new,
empty folder. Every flow session ran on 8 threads and the slice's late change on 4. It is the first time the script
ran as one run from its first step. Since 4ec7721 the slice's late change and its sign-off run in the background
beside the top's flow, because they need only the routed slice.

The run was stopped at the end of the working session, during the top's detailed route. The steps after it (the
top's repair stage, views and sign-off, the top's late change and most of the project's own checks) did not run.

Steps and times
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time
     - Result
   * - slice, flow to GDS (S13)
     - 90 min
     - router ended with no violation, 231,715 um of wire
   * - slice, timing pass and repair stage
     - 82 min
     - same moves and splits as S11 and S12
   * - slice, views
     - 2 min
     - written one corner a session
   * - ``signoff run signoff/qru_slice.toml``
     - 13 min
     - SIGNOFF PASS, 29 checks
   * - slice's late change and its sign-off (E6), in the background
     - about 100 min
     - SIGNOFF OPEN on the cell-count goal alone
   * - top, flow (T15)
     - synthesis to global route 50 min
     - detailed route still running when the run was stopped

Slice
-----

The timing pass found the same misses as S11 and S12, and the repair stage moved the same eight ``rd_rsp_data``
registers and split the same six leaf-buffer inputs::

    port_skew_repair: mean 298.5 ps, 8 registers moved, 0 for slew, 0 tree buffers taken out, 0 leaves retapped,
        2 clock nets cleared
    routed_repair: 25 cells added or resized, 9 nets cleared
    routed_repair: slew before the split round: miss
    routed_repair: 6 cells added or resized, 1 nets cleared

The split round's new clock session (commit 8ff7010) measured the clock pins again and changed nothing
(``mean 298.7 ps, 0 registers moved``). Its incremental route took four iterations (31, 11, 11, 0) where S11's took
two, and the sign-off figures came out as S12's::

    figures: bench_update_cycles=25534 bench_backsub_cycles=4300 synth_cells=40847 die_area_um2=17926
             cell_area_um2=6046.5 wire_length_um=2.3177e+05 power_mw=27.755 setup_slack_ns=0.027755
             hold_slack_ns=0.009358
    PASS  record       16 of 16 items passed
    SIGNOFF PASS qru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture of S13's final database is byte for byte ``img/qru_slice_routed.png``.

Slice's late change
-------------------

E6 repeated E5 on S13's base. The slack of the changed registers was the same (180.0 ps kept at SS on the lane's
output stage, against the 175 ps required), and so was the sign-off::

    eco_timing: eco  slow     47 pins  changed setup      5.0 hold     73.8  12 links setup   1029.4 hold     41.2
    figures: synth_cells=40927 cell_area_um2=6067.2 setup_slack_ns=0.026986 hold_slack_ns=0.009233 moved_cells_pct=0
    OPEN  goals        2 of 3 items passed
            fail cells_added: 218 (at most 180)
    SIGNOFF OPEN qru_slice_eco (not signed off): 29 passed; open: goals

The scan flush on E6's netlist passed (``make eco-scan-flush ECO_LEVEL=qru_slice``: 4 chains, 1,202 to 1,208
flops). The four-state reset check (``make reset-check``) passed its four runs on the same checkout.

Top
---

T15 reproduced T14 step for step as far as it went: the same 29 branch nets cut, the same trim of the leaves (767.1
to 889.2 ps, mean 792.3 ps), 3,545 hold buffers, -13.04 ps after the repair behind the tree, 510,827 um of global
route with no overflow, and 15,745 and 2,379 violations after the detailed router's first two iterations, which was as far as it went in
110 minutes with CI and E6 beside it for the first hour. Its placement is
``img/qru_top_t15_placed.png``.

Slew on the seam's select net
-----------------------------

The worst slew pins of T14R and the split session's 56 buffers are on ``net7549``, which ``place7555`` (BUFx10)
drives from (61, 110) um to 86 loads spread over x = 11 to 62 um along the horizontal seam. On T15's placed database
with the flow's placement parasitics (``estimate_parasitics -placement`` and ``report_net`` in a session of its
own), its worst load sees 214 ps, under the 320 ps limit, so the repair at placement
left it alone; routed, its loads see 419 to 470 ps (T14, T14R). The placement estimate gives it 18.9 fF of wire::

    probe: place7555/Y net net7549 loads 86
    probe: worst placement-estimate slew 213.869125 at _45081_/A2
     Wire capacitance: 18.937-18.937
     Total capacitance: 51.748-76.668

At placement only 8 pins are over the limit, against 80 at SS after the routed repair. A slew margin for the
repair at placement (``SLEW_MARGIN``), sized from this ratio of routed to estimated slew, would buffer such nets
before the tree and route. It has not been run; T15 was left as the committed flow builds it.

CI
--

``.ci/run`` passed from a clean clone with an empty HOME at commit 4ec7721 (``ci``: 11 passed, 0 failed) in 34.7
minutes, with T15's detailed route and E6 on the same machine, against its 20-minute aim.

What did not run
----------------

- T15's detailed route did not finish, so the top's repair stage, views, sign-off and the top's late change did not
  run. T14R (commit 5628d8d) stays the top of record.
- The split round on T14R, started on the previous machine, was cut off by the machine's replacement during its full
  reroute. Its split session had added 79 cells on 7 nets, 56 of them on the one net that ``place7555`` (BUFx10)
  drives to 86 loads in a 28 by 5 um cluster, whose far loads see 470 ps. Those figures come from a log that is
  lost with that machine.
- Of the project's own checks only the reset check and the slice ECO's scan flush ran.

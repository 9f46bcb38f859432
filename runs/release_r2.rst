Run R2: make signoff at the release candidate
=============================================

R2 is ``make signoff`` from a fresh clone of commit 297eb74 with ``build/`` a link to a new, empty folder, on this
machine's 15 cores (slice flow on 8 threads, top flow on 12, the slice's sign-off and late change on 4 each beside the
top's flow). Runs S16, E11 and T20 below are R2's builds of the slice, the slice's late change and the top. An earlier
start of R2 was stopped with its machine during the top's repair stage, and its logs were lost with it, so nothing
from it is used here.

This machine ran the flow more slowly than R1's. The slice's flow took 81 minutes against R1's 44, with the same
thread count and nothing beside it but the four-state check, and its detailed route alone took 34 minutes. Once the
top's flow had started, the slice's sign-off and late change were given a lower scheduling priority (``renice 10``),
so that the top's flow, which the rest waits for, kept its 12 threads. That changes no result.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time
     - Result
   * - four-state reset check
     - 2 s
     - 4 of 4 runs pass
   * - slice, flow to GDS (S16)
     - 81.2 min
     - 0 router violations
   * - slice, timing pass and repair stage
     - 68.1 min
     - miss in the timing pass, hold met after the repair stage, as S13 and S14
   * - slice, views, one corner a session
     - 2.1 min
     -
   * - slice floorplan check
     - 7 s
     - pass
   * - ``signoff run signoff/qru_slice.toml -j 4``
     - 32.0 min
     - SIGNOFF PASS
   * - slice's late change (E11), its sign-off and scan flush
     - 116 min
     - SIGNOFF PASS; scan flush passes
   * - top, flow to GDS (T20)
     - 128.0 min
     - 0 router violations
   * - top, timing pass, repair stage, second pass and hold round
     - stopped after 141 min
     - moves as T19; stopped during the hold round's route

Slice
-----

The timing pass found the misses of S13 and S14, and the repair stage made the same moves::

    timing-closure: qru_slice setup, hold, slew, capacitance and port skew: miss in the timing pass
    routed_repair: 25 cells added or resized, 9 nets cleared
    routed_repair: slew before the split round: miss
    routed_repair: 6 cells added or resized, 1 nets cleared
    timing-closure: qru_slice hold: met after the repair stage

Sign-off gave the figures of S12 to S14 to the last digit, and the record check passed against ``runs/signoff.csv``::

    figures: bench_update_cycles=25534 bench_backsub_cycles=4300 synth_cells=40847 die_area_um2=17926
             core_area_um2=16969 cell_area_um2=6046.5 wire_length_um=2.3177e+05 power_mw=27.755 period_ns=1.176
             setup_slack_ns=0.027755 hold_slack_ns=0.009358 timed_endpoints=20360 exceptions=4 excepted_endpoints=0
    PASS  record       16 of 16 items passed
    SIGNOFF PASS qru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working folder (as in R1). The floorplan check passed on
S16's final database::

    scan           PASS  4809 flops, 0 without scan
    chains         PASS  4809 of 4809 flops on chains, 0 twice; 0: 1202 flops, 1: 1202 flops, 2: 1202 flops, 3: 1203 flops

Slice's late change
-------------------

E11 is ``make eco ECO_LEVEL=qru_slice`` on S16 at the priority given above, followed by
``signoff run signoff/qru_slice_eco.toml -j 4`` and the scan flush on its netlist. Stage 2 repeated run E10::

    eco: 47 changed endpoints proven equal to the new netlist
    eco: 25 nets of the base reused; proofs of candidates: 64 proven, 9 differ, 0 undecided
    eco: 177 cells added (6 registers, 5 by repair), 41 gates swept, 0 registers removed, 0 unused copies dropped
    eco: 0 of 47178 base instances moved (limit 471)
    eco: 269 nets to route

The incremental route ended with no violation after five iterations (795, 124, 133, 2, 0), as in E10, and the slack
report of the changed registers (flow SDC, with the 175 ps kept on the lane's output stage) equals E10's::

    base slow     41 pins  changed setup     19.2 hold     73.7  design setup     19.2 hold     33.7
    eco  slow     47 pins  changed setup     -0.7 hold     73.7  design setup     -0.7 hold     31.6
    base fast     41 pins  changed setup    215.5 hold     23.4  design setup    196.9 hold      9.4
    eco  fast     47 pins  changed setup    204.8 hold     22.9  design setup    196.8 hold      6.6

The stage keeps 174.3 ps at SS with sign-off's uncertainty, 0.7 ps under the 175 ps that the base kept for it.
The ECO took 70 minutes and its sign-off 44, both on 4 threads at the lower priority. Sign-off::

    PASS  frozen       6 of 6 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: synth_cells=40958 cell_area_um2=6062 wire_length_um=2.3356e+05 power_mw=27.796
             setup_slack_ns=0.027405 hold_slack_ns=0.006602 timed_endpoints=20384 moved_cells_pct=0
    SIGNOFF PASS qru_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS scan-flush qru_slice: 4 chains, lengths 1202 to 1208, 1272 cycles, starts zeros, ones, random, 0 broken

This is the first SIGNOFF PASS of the slice's ECO revision. The goals are the added cells (177, at most 180), the
instances moved (0%, at most 1%) and the die area (17,926 um2, at most 17,927).

Beside the top's repair stage, ``signoff run signoff/qru_slice_eco.toml --release -j 4`` ran on E11 at the lower
priority, with its own output folder (32 minutes). It also gave SIGNOFF PASS. At a release the slice's own bench does
not count for mutants, and the draws fell from 29 of 30 and 17 of 20 to 28 of 30 and 16 of 20, against bars of 26 and
14. Two of the survivors at a release are caught only by the slice's own bench (the inverted root clock, 12, and the
inverted reset term of the root gate's enable, 99). The other four (24, 92, 104 and 109) are those that
``runs/rtl_bench.rst`` reads as equivalent.

``signoff run signoff/qru_slice.toml --release -j 4`` on S16 (34 minutes, same priority) gave SIGNOFF PASS with the
figures above.

Top
---

T20 is the top's flow on S16's views. It took 128 minutes (R1's T18: 84) and ended with no router violation; its
detailed route alone took 76 minutes. The timing pass found a miss, as in T17 to T19, and the repair stage's first
round made the same moves as T19 and R1::

    timing-closure: qru_top setup, hold, slew, capacitance and port skew: miss in the timing pass
    routed_repair: 79 cells added or resized, 42 nets cleared
    routed_repair: 479 cells added or resized, 581 nets cleared

The slew check before the split round found nothing, the timing pass after the stage found a hold miss, and the
hold round placed the same 44 and 4 buffers as T19 and R1::

    routed_repair: slew before the split round: met
    timing-closure: qru_top hold: miss after the repair stage
    routed_repair: 44 cells added or resized, 0 nets cleared
    routed_repair: 4 cells added or resized, 0 nets cleared

R2 was stopped by hand 7.0 hours after its start, during the hold round's incremental route, because the rest of the
run could not end while the machine was still available. The top's views, sign-off and late change, the project's
own checks on the top and on the ECO revision, and the hand-off copy did not run. At R1's proportions, the remaining
steps would have taken three to four more hours on this machine.

Not run
-------

``qru_top`` and ``qru_top_eco`` were not signed off in R2, and nothing of T20 was kept. Every step that R2 did
complete repeated the hand-run builds S14 and E10 figure for figure and T19's repair moves, and the layout pictures
of S16 and E11 are byte for byte ``img/qru_slice_routed.png`` and ``img/qru_slice_e10_routed.png``.

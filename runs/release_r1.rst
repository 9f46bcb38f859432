Run R1: make signoff from a clean checkout
==========================================

R1 is the first ``make signoff`` run from start to end as one command. It ran from a fresh clone of commit b133ec7
with ``build/`` a link to a new, empty folder, on this machine's 15 cores (slice flow on 8 threads, top flow on 12,
ECO flows on 4). During the top's flow the clone was brought forward to commit a13ab96, which changes only
``runs/``, ``README.md`` and ``doc/``. It gave ``runs/signoff.csv`` the figures of run TE2, which the record check
of ``qru_top_eco`` compares with. No file that the flow, the checks or the sign-off configurations read differs
between the two commits.

Levels S15, E8, T18 and TE3 below are R1's builds of the slice, the slice's late change, the top and the top's late
change.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time
     - Result
   * - four-state reset check
     - 2 s
     - 4 of 4 runs pass
   * - slice, flow to GDS (S15)
     - 43.6 min
     - 0 router violations
   * - slice, timing pass and repair stage
     - 41.6 min
     -
   * - slice, views
     - 1.4 min
     -
   * - ``signoff run signoff/qru_slice.toml -j 4``
     - 23.5 min
     - SIGNOFF PASS
   * - slice floorplan check
     - 6 s
     - pass
   * - slice's late change, its sign-off and scan flush (E8)
     - 71.7 min
     - SIGNOFF OPEN on the cell-count goal alone; scan flush passes
   * - top, flow to GDS (T18)
     - 84.3 min
     - 0 router violations
   * - top, timing pass, repair stage, second pass and hold round
     - 74.5 min
     - 44 and 4 hold buffers in the hold round
   * - top, views
     - 1.5 min
     -
   * - ``signoff run signoff/qru_top.toml -j 4``
     - 45.4 min
     - SIGNOFF OPEN, only the LVS n-well row open
   * - scan flush, flat timing, SLVT share, idle power and tap check, one after another
     - 39 min
     - all pass
   * - IR split, after the top's sign-off
     - 1 min
     - pass

The steps beside the top's flow shared the machine with it (about 20 threads on 15 cores for an hour), so the
top's flow took 84 minutes against T17's 58 on the same commit's flow scripts.

Results
-------

Every figure repeats the hand-run steps of S14, E7, T17 to T17H and TE2 exactly. The timing pass on the top's flow
result gave the same setup (-37.7 ps), hold (-19.5 ps), port-register skew (100.5 ps) and clock-pin slew (165 ps) as
T17, the repair stage the same moves and the hold round the same 48 buffers as T17H::

    routed_repair: 79 cells added or resized, 42 nets cleared
    routed_repair: 479 cells added or resized, 581 nets cleared
    routed_repair: slew before the split round: met
    signoff: qru_top hold: miss after the repair stage
    routed_repair: 44 cells added or resized, 0 nets cleared
    routed_repair: 4 cells added or resized, 0 nets cleared

Sign-off verdicts::

    SIGNOFF PASS qru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN qru_slice_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN qru_top (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed on every level against ``runs/signoff.csv`` (``PASS  record  17 of 17 items passed`` at the
top). The lock check is not applicable in a clone outside the working folder, because the locked copy of the limits
is found only beside the working checkout; the runs made there (S14, T17H and TE2) passed it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - Bound
     - R1
   * - flat timing, func, SS setup and hold; FF hold
     - met
     - +18.08, +31.37, +6.41 ps
   * - IR split, slice plus top
     - at most 3% a rail
     - VDD 0.827% + 1.224% = 2.051%, VSS 0.625% + 1.347% = 1.972%
   * - idle standard-cell power
     - at most 15% of full load
     - 4.40% (2.78 mW idle, 63.30 mW workload)
   * - SLVT share
     - at most 25%
     - slice 0.42%, top 1.67%
   * - scan flush
     - every chain
     - slice 4 chains (1,202 to 1,203 flops), top 21 chains (42 to 1,433), slice ECO 4 chains (1,202 to 1,208)
   * - n-well taps in the merged top GDS
     - every n-well tapped
     - 2,154 n-wells, 0 without a tap
   * - four-state reset, slice floorplan
     - pass
     - pass

Top's late change (TE3)
-----------------------

The ECO's first detailed route stopped on DRT-1231 at the same pin as TE2's (``u_backsub.columns\[0\]$_SDFFCE_PN0P_/SI``),
after about 40 minutes, and the stage's retry routed it again with that net cleared. Every top ECO so far loses that
first attempt; the cause of the missing access point was not diagnosed.

At the time of writing the retry was routing, and the ECO's views, its sign-off, its scan flush, tap check and SLVT
share and the hand-off copy had not run.

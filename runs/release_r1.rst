Run R1: make signoff from a clean checkout
==========================================

R1 is the first ``make signoff`` run from start to end as one command. It ran from a fresh clone of commit b133ec7
with ``build/`` a link to a new, empty folder, on this machine's 15 cores (slice flow on 8 threads, top flow on 12,
ECO flows on 4). During the top's flow the clone was brought forward to commit a13ab96, which changes only
``runs/``, ``README.md`` and ``doc/``. It gave ``runs/signoff.csv`` the figures of run TE2, which the record check
of ``qru_top_eco`` compares with. Apart from that record, no file that the flow, the checks or the sign-off
configurations read differs between the two commits.

Runs S15, E8, T18 and TE3 below are R1's builds of the slice, the slice's late change, the top and the top's late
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

The top's late change took 104.6 minutes: stage 2 placed the same 40 cells as TE2 with no instance moved, and the
first detailed route stopped on DRT-1231 at the same pin as TE2's (``u_backsub.columns\[0\]$_SDFFCE_PN0P_/SI``)
after about 40 minutes. The stage's retry routed it again with that net cleared and ended with no violation. The
slack report of the changed registers is the same as TE2's to the last digit::

    eco  slow     45 pins  changed setup     44.5 hold     44.5  design setup     17.1 hold     40.2
    eco  fast     45 pins  changed setup    215.6 hold     14.2  design setup    196.9 hold      6.0

The pin's net (``_00022_``, from ``u_backsub.columns[4]`` QN to ``u_backsub.columns[0]`` SI) is a base net that the
change leaves as it is. Stage 2 legalised a new AND4 (``eco_cell_4``) in the row under the flop, below its SI pin,
and the net kept its routed wires. A likely fix, not yet tried, is to clear in the first attempt the wires of base
nets whose pins lie within a row of a new cell.

Sign-off (19.7 minutes) and the ECO revision's own checks::

    SIGNOFF OPEN qru_top_eco (not signed off): 28 passed; open: lvs, levels; not applicable: lock, antenna, rebuilt, faults
    PASS scan-flush qru_top: 21 chains, lengths 42 to 1436, 1500 cycles, starts zeros, ones, random, 0 broken
    tap-check: build/qru_top_eco/results/6_final.gds: 2154 merged n-wells, 0 without a tap
    slvt-share: qru_top   pass SLVT share 1.67% (at most 25%)

The record check passed against TE2's figures (``PASS  record  18 of 18 items passed``). The hand-off copy wrote
the four folders under ``build/handoff``. The run ended after 6 hours 5 minutes::

    23 passed, 0 failed
    signoff: not signed off: eco-qru_slice signoff-qru_top signoff-qru_top_eco
    make: *** [Makefile:83: signoff] Error 1

Every step passed, and the design is not signed off: ``qru_slice_eco`` is OPEN on its cell count,
``qru_top`` on the LVS n-well row (a fault of the command), and ``qru_top_eco`` on both of those, inherited. Flat
timing, idle power and the IR split were run on the base revision only.

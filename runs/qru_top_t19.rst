Runs T19 and TE4: the top with the slices' tap master, and its late change
==========================================================================

T19 is the top's flow from floorplan onwards at commit bcf9e3e, on run S14's slice views and T17's synthesis, with
the steps of ``make signoff`` from the top's flow to the ECO's sign-off run by hand in the script's order (top flow on
12 threads, ECO flow and sign-off runs on 4). TE4 is the top's late change on T19 with run E7's slice, at commit
c45b1bd's ECO stages. Both sign-off runs used ``--record``.

LVS n-wells
-----------

Every top layout from T10 to T17H ended with this LVS item, always with the same coordinates::

    wells: 1380 n-wells reach no tap (fill every row): 337.751,201.87 um, 337.751,161.37 um, 337.751,151.65 um,
    318.311,126.27 um, 337.751,140.85 um and 1375 more

The report prints only five places, all in ``u_slice1``, and the pending row took them for the whole finding. A trace
of T17H's GDS with KLayout, written for this diagnosis and not kept, repeats the count: 1,380 merged n-wells that
reach no well of a tap cell and hold logic, spread over all four slices (x = 67.5 to 337.8 um, y = 3.4 to 219.6 um).
The sign-off trace counts a cell as a tap only when its master is a WELLTAP that the top's own database places. The
top placed only the RVT tap (``TAPCELL_ASAP7_75t_R``, 3,756 instances), the platform's choice for its primary
threshold, while the slices are tapped with the LVT tap (``TAPCELL_ASAP7_75t_L``), since LVT is theirs. The same trace
with the LVT tap counted gives no untied n-well. The n-wells that the slices' taps tie but no RVT tap of the top
reaches were therefore reported, and the own tap check, which takes both masters, passed throughout.

The top now taps its rows with the LVT tap too (``TAP_CELL_NAME`` in the top's flow configuration), so one tap master
serves the whole hierarchy. The two masters have the same footprint and pins, so T19's placement, netlist and
extracted parasitics are exactly T17's. The flow's filler step, which now places LVT fillers and decaps beside the
LVT taps, changed the masters of 3,308 fillers and nothing else.

T19
---

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time
     - Result
   * - top, flow from floorplan to GDS
     - 64 min
     - 0 router violations
   * - timing pass, repair stage, hold round
     - 76 min
     - miss in the timing pass and hold miss after the repair stage, as T17; 4 hold buffers in the hold round
   * - views, one corner a session
     - 1.4 min
     -
   * - ``signoff run signoff/qru_top.toml -j 4 --record``
     - 40.7 min
     - SIGNOFF PASS, 29 checks passed

::

    SIGNOFF PASS qru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    lvs   wells: 0 n-wells reach no tap (fill every row)

Every timing, clock, electrical, IR and area figure equals T17H's: setup +18.1 ps at SS, hold +6.4 ps at FF,
port-register skew 50.4 ps, clock-pin slew 51.2 ps, IR drop 1.22% on VDD and 1.35% on VSS, cell area 6,695 um2,
0 DRC violations beyond the stock classes. ``runs/signoff.csv`` kept its qru_top rows unchanged. The own checks on
T19 pass with T17H's figures: flat timing (setup +18.08 ps, hold +31.37 ps at SS and +6.41 ps at FF, both modes),
IR split (2.051% VDD, 1.972% VSS), idle power 4.40% of full load, SLVT share 0.42% and 1.67%, the scan flush
(4 slice chains, 21 top chains of 42 to 1,433 flops) and the tap check. The layout picture is
``img/qru_top_t19_routed.png``.

TE4
---

Stage 2 now routes from the start the nets of base cells within one row of a new cell (``ECO_REROUTE_NEIGHBOURS``,
set for the top). In TE1 to TE3 the first detailed route stopped after about 36 minutes on DRT-1231 at
``u_backsub.columns[0]/SI``, whose net kept its base wires beside the new AND4 ``eco_cell_4`` until a late
iteration ripped it up with no access point left, and the stage's retry then routed it clean::

    eco: 40 cells added (4 registers, 12 by repair), 8 gates swept, 0 registers removed
    eco: 177 base cells within a row of a new cell, 389 more nets to route
    eco: 0 of 53422 base instances moved (limit 534)
    eco_route: 488 signal nets to route, 50034 keep their wires
    [INFO DRT-0199]   Number of violations = 0.

The route finished in one attempt in 39.6 minutes (TE2: 36 minutes lost and a retry of 44), and the whole ECO took
55 minutes against 105 in R1. Slack of the changed registers, one corner a session (``make eco-report``)::

    base slow     41 pins  changed setup     44.2 hold     87.6  design setup     18.1 hold     40.5
    eco  slow     45 pins  changed setup     46.5 hold     47.9  design setup     19.6 hold     41.0
    base fast     41 pins  changed setup    215.4 hold     37.4  design setup    196.5 hold      6.4
    eco  fast     45 pins  changed setup    217.3 hold     17.5  design setup    197.5 hold      5.9

Sign-off (``signoff run signoff/qru_top_eco.toml -j 4 --record``, 42.6 min)::

    SIGNOFF OPEN qru_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Only ``levels`` is open, because the slice's ECO revision that the top carries (E7) is OPEN on its added cells.
Setup +22.7 ps, hold +5.9 ps, port-register skew 50 ps, clock-pin slew 51.2 ps and IR drop 1.35% pass, and LVS finds
no untied n-well. The own checks of the ECO revision, now part of ``make signoff``, pass: flat timing (setup +22.67 ps,
hold +31.62 ps at SS and +5.87 ps at FF, both modes), idle power 4.37% of full load, IR split (2.054% VDD,
1.973% VSS), the scan flush (21 chains, 42 to 1,436 flops), the tap check and the SLVT share. The same three new
steps had first been run by hand on TE2 with E7, where they passed as well (flat timing setup +17.14 ps and hold
+5.99 ps at FF, idle power 4.37%, IR split 2.054% VDD and 1.973% VSS). The layout picture of TE4 is
``img/qru_top_te4_routed.png``.

Not run
-------

``make signoff`` as one command has not run at commits bcf9e3e or c45b1bd. The slice and its late change (S14, E7)
were not rebuilt. The slice's inputs are unchanged, and ECO stage 2 changed only in the block that
``ECO_REROUTE_NEIGHBOURS`` enables, which the slice's ECO leaves unset. TE4's slice views are E7's.

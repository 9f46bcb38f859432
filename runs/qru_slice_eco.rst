qru_slice ECO runs E1 to E3: round half to even in the update lane
==================================================================

Run E1 applied the first late change (``eco/qru_slice_rounding.patch``) to the routed base of run S10, with the
ECO stages of ``eco/eco_flow.mk`` (``make eco ECO_LEVEL=qru_slice``) on 4 threads. The base's RTL, scripts and
database stay as they are; the ECO's results are in ``build/qru_slice_eco``.

Stage 2 simulated the base and patched netlists and compared every register input: 46 endpoints differed, and with
the patch's register list 84 registers were taken. Every one of the 5,402 endpoints of the patched database then
matched the new netlist in simulation::

    eco: all 5402 endpoints match the new netlist in simulation
    eco: 275 cells added (6 registers), 147 gates swept, 0 registers removed
    eco: 0 of 46478 base instances moved (limit 464)
    eco: 443 nets to route
    eco: chain scan_in[0] to scan_out[0], 1208 flops (base 1202)

The six new flops are the sticky bit, the guard bit (merged by synthesis with ``total_2[17]``) and ``sum_1[3:0]``,
which the base drops because truncation never reads them. Each joined the clock leaf of a neighbouring lane
register and chain 0 after it. The net cost is 128 cells against the estimate of about 120 gates. The detailed
router ended with no violation and no antenna violation.

Slack at the slow and fast corners, one corner a session, each database with its own SPEF and the flow's SDC (which
keeps 175 ps of extra setup uncertainty on the lane's output registers, so the sign-off slack of those paths is
175 ps more than the flow's figure):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - base, SS
     - ECO, SS
     - base, FF
     - ECO, FF
   * - setup into the changed registers, sign-off uncertainty
     - 232.5
     - 228.6
     - 373.6
     - 372.1
   * - hold into the changed registers
     - 73.6
     - 93.6
     - 22.4
     - 45.4
   * - worst setup of the design, flow SDC
     - 28.1
     - 23.1
     - 198.6
     - 197.1
   * - worst hold of the design
     - 37.1
     - 37.2
     - 4.2
     - 4.0

The 175 ps kept in the base for this change held: the output stage keeps 228.6 ps of setup at SS after it.

Sign-off of E1
--------------

``signoff run signoff/qru_slice_eco.toml`` on E1 found what the random simulation of stage 2 had not::

    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 4816 registers' next states differ from the synthesised netlist: lane.overflow
    FAIL  frozen       6 of 8 items passed
            fail layer/V4: 146 changes: clknet_0_gated_clk (VIA45 new at 95.772 55.068), ...

Stage 2 had reused 84 nets of the base whose signatures over random cycles equalled those of new nets, and one of
them computes the saturation test before rounding, which differs from the new one only when rounding crosses the
bound. Reuse is now off unless ECO_REUSE is 1. The held layers V4 and M5 carry the slice's signal and clock wiring
as well as its grid straps, and the incremental route moved clock vias on them, so the slice ECO holds no layer
whole. The slew check also found 28 pins over at SS (2 in the base).

E2
--

Run E2 repeated stages 2 to 4 without reuse and without naming the unchanged ``sum_1`` registers::

    eco: 46 endpoints differ from the base netlist, 47 endpoints on 47 registers taken
    eco: 0 nets of the base reused
    eco: 437 cells added (6 registers), 156 gates swept, 0 registers removed
    eco: 0 of 46478 base instances moved (limit 464)
    eco: 604 nets to route

The net cost is 281 cells against the estimate of about 120 gates, because the low bits of the carry-save tree that
feed ``sum_1[3:0]`` are copied rather than shared.
The detailed router ended with no violation. Slack, as for E1 with the flow's SDC, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - base, SS
     - E2, SS
     - base, FF
     - E2, FF
   * - setup into the changed and new registers, sign-off uncertainty
     - 232.5
     - 270.7
     - 373.6
     - 541.4
   * - hold into the changed and new registers
     - 73.6
     - 67.0
     - 22.4
     - 35.1
   * - worst setup of the design, flow SDC
     - 28.1
     - 25.3
     - 198.6
     - 200.4
   * - worst hold of the design
     - 37.1
     - 21.9
     - 4.2
     - 0.9

The output stage keeps 270.7 ps of setup at SS after the change, more than the 175 ps kept for it, because the
copied output stage is new logic of its own rather than the base's. The design's worst hold at FF fell to 0.9 ps,
below the 4 to 6 ps that timing in the hierarchy costs.

E3
--

Run E3 applied the change to the routed base of run S10 after its routed repair, on 4 threads, with a new stage 2.
E2's three misses had these causes:

- Cells added. Without reuse the copy followed every cone back to registers, and with reuse by simulation word
  alone (E1) one reused net computed the saturation test before rounding.
- Slew. E2's worst new pin, ``eco_cell_416/A2`` at 261.7 ps, was a copied output select of ``x_out[6]`` at
  x = 113 um, driven by a copied INVx1 of the register's output 43 um away (15.6 fF of wire). The copy keeps the
  drive strengths of synthesis and was not repaired.
- Port buffers. The copy mapped a port to the port's own net.

Stage 2 now takes a routed net of the base in place of a new net only once ``sat -prove`` in yosys has shown the two
cones equal over the shared register outputs and ports. A pair that differs, is undecided within 60 s or has more
than 20,000 gates is refused. Each proof is listed in ``reports/eco_reuse.txt``, and the stage reuses unless
ECO_REUSE is 0. Where the new synthesis restructured the selects in front of ``r_out`` and ``x_out``, an input pin
of the base's cone is cut over to a copied net of the new cone, the cheapest one with which every endpoint the pin
reaches takes its new word in simulation, and the cut is kept only once those endpoints are proven. Every changed
endpoint is then proven again, and the stage stops on one that is not. The new nets get ``repair_design`` with 20%
slew and load margin on placement estimates, with the base held but for the loads of the new nets. A copied gate
that reads an input port joins the net behind the port's buffer chain (``net77`` for ``rst_n``).

::

    eco: 47 changed endpoints proven equal to the new netlist
    eco: all 5402 endpoints match the new netlist in simulation
    eco: 1 base gates kept and rewired, 37 base pins cut over to copies
    eco: 37 nets of the base reused; proofs of candidates: 76 proven, 7 differ, 0 undecided
    eco: 215 cells added (6 registers, 4 by repair), 40 gates swept, 0 registers removed
    eco: 0 of 46478 base instances moved (limit 464)
    eco: 335 nets to route

Among the seven refused pairs is the saturation test of E1. The repair resized one base buffer, ``lane/place5490``
(BUFx2 to BUFx3), whose output the copy reads. The detailed router ended with no violation and no antenna
violation. Slack with the flow's SDC, one corner a session (``make eco-report``):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - base, SS
     - E3, SS
     - base, FF
     - E3, FF
   * - setup into the changed and new registers, sign-off uncertainty
     - 242.0
     - 229.6
     - 385.6
     - 400.1
   * - hold into the changed and new registers
     - 73.6
     - 73.4
     - 22.4
     - 24.2
   * - worst setup of the design, flow SDC
     - 28.1
     - 26.8
     - 202.7
     - 201.8
   * - worst hold of the design
     - 37.1
     - 37.1
     - 8.8
     - 4.3

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - E2
     - E3
     - Goal
   * - cells added
     - 437
     - 215
     - 180
   * - gates swept
     - 156
     - 40
     -
   * - base instances moved
     - 0
     - 0
     - 464
   * - nets routed
     - 604
     - 335
     -
   * - new pins over the slew limit at SS, routed
     - 7
     - 1
     - 0
   * - new cells on a port's own net
     - 1
     - 0
     - 0

Slew was read at SS from the routed database and its SPEF with the flow's SDC. The base's ``wire10041/A`` fell
from 250.4 ps to 211.6 ps once ``net77`` was routed again, and the copied reset gate ``eco_cell_82`` on the same
net reads 203.1 ps at its pin B. Every other pin of a new cell's net is below 200 ps. A trial that moved that gate
to the nearest net of the reset's buffer tree kept every new pin below 200 ps, but it put the gate behind
``wire10041`` and left ``lane/overflow`` 115.8 ps of setup with the sign-off uncertainty, so the gate stays on
``net77``.

The 215 cells added are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Function
     - Cells
   * - new registers (guard, sticky, ``sum_1[3:0]``)
     - 6
   * - carry-save bits into ``sum_1[3:0]``
     - 15
   * - guard bit, on the base's carries
     - 2
   * - sticky bit, the low 18-bit sum and the OR of its 17 low bits
     - 64
   * - increment and saturation of ``total_2[40:18]``
     - 64
   * - overflow
     - 3
   * - selects copied for a single output register (8 bits of ``x_out``, 6 of ``r_out``)
     - 57
   * - repair buffers
     - 4

With a cut for every output register the copy would need about 158 cells. The sticky bit as synthesized is an
adder, and a carry-free zero test of the low sum (``a ^ b`` against ``(a | b) << 1``) would take about 40 gates,
which puts the floor of this change near 135 cells. Both need more than stage 2 does now, so the goal of 180 is
still missed.

Sign-off (``signoff run signoff/qru_slice_eco.toml``), the ECO bench and the scan flush were not run on E3.

E4
--

Run E4 is the change for the record: E3's stage 2 (commit 627833f) on the signed-off base of run S10d, by
``make eco ECO_LEVEL=qru_slice`` on 4 threads::

    eco: 47 changed endpoints proven equal to the new netlist
    eco: 37 nets of the base reused; proofs of candidates: 76 proven, 7 differ, 0 undecided
    eco: 215 cells added (6 registers, 4 by repair), 40 gates swept, 0 registers removed
    eco: 0 of 46491 base instances moved (limit 464)
    eco: 335 nets to route

The detailed router ended with no violation. The ECO's own sign-off parasitics then put one copied gate over the
slew limit (``eco_cell_191/B``, 201.5 ps), so the new stage 5 (``scripts/routed_repair.sh qru_slice
qru_slice_eco``, the repair stage's split round alone) drove it through a buffer halfway along its wire and routed
the net again, with no violation::

    routed_repair: eco_cell_191/B split from eco_net_198 halfway from eco_cell_192

That makes 216 cells added. The first run of stage 5 stopped because the split buffer's name was already taken by
S10d's own split buffer; names are now chosen free. Slack with the flow's SDC, one corner a session (the sign-off
figure of the changed registers adds the 175 ps kept in the flow):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - S10d, SS
     - E4, SS
     - S10d, FF
     - E4, FF
   * - setup into the changed and new registers, sign-off uncertainty
     - 239.0
     - 202.7
     - 401.3
     - 373.7
   * - hold into the changed and new registers
     - 73.6
     - 73.4
     - 22.0
     - 23.8
   * - worst setup of the design, flow SDC
     - 28.0
     - 27.1
     - 202.6
     - 198.7
   * - worst hold of the design
     - 37.1
     - 37.1
     - 3.0
     - 10.7

The 175 ps kept in the base for this change held: the output stage keeps 202.7 ps at SS after it.

``signoff run signoff/qru_slice_eco.toml --record`` on E4::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   14 of 14 items passed
    PASS  slack        36 of 36 items passed
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN qru_slice_eco (not signed off): 28 passed; open: goals

The open goal is the cell count, 216 against 180, kept in ``signoff/pending`` after the three attempts above. The
scan flush passes on E4's netlist (4 chains, 1,202 to 1,208 flops, ``make eco-scan-flush``).

E5
--

Run E5 is the same change on the signed-off base of run S12, by ``make eco ECO_LEVEL=qru_slice`` on 4 threads at
commit e9138eb, with no change to the ECO stages since E4::

    eco: 47 changed endpoints proven equal to the new netlist
    eco: 38 nets of the base reused; proofs of candidates: 77 proven, 7 differ, 0 undecided
    eco: 218 cells added (6 registers, 4 by repair), 41 gates swept, 0 registers removed
    eco: 0 of 47178 base instances moved (limit 471)
    eco: 341 nets to route

The detailed router ended with no violation after five iterations (1,291, 185, 175, 14, 0), in 28 minutes of its
39-minute stage. The ECO's sign-off parasitics put no pin over the slew limit, so stage 5 split nothing. Slack with
the flow's SDC, one corner a session (``make eco-report``; the changed registers carry the 175 ps kept in the flow,
so their sign-off figure is 175 ps more):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - S12, SS
     - E5, SS
     - S12, FF
     - E5, FF
   * - setup into the changed and new registers, sign-off uncertainty
     - 194.2
     - 180.0
     - 390.5
     - 383.6
   * - hold into the changed and new registers
     - 73.7
     - 73.8
     - 23.4
     - 27.1
   * - worst setup of the design, flow SDC
     - 19.2
     - 5.0
     - 196.9
     - 196.5
   * - worst hold of the design
     - 33.7
     - 33.5
     - 9.4
     - 9.2

The output stage keeps 180.0 ps at SS after the change, above the 175 ps kept for it. The first ``signoff run`` of
E5 failed design, bench, coverage, mutants, power and IR: the patched RTL and bench that the ECO configuration reads
(``make eco-src``) had not been made in the empty build folder, and ``scripts/signoff.sh`` now makes them before the
ECO sign-offs. Run again after ``make eco-src``, ``signoff run signoff/qru_slice_eco.toml --record``::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    OPEN  goals        2 of 3 items passed
            fail cells_added: 218 (at most 180)
    SIGNOFF OPEN qru_slice_eco (not signed off): 28 passed; open: goals

Sign-off setup is +27.0 ps and hold +9.2 ps. The cell count (218 against 180) stays the one open goal. The scan
flush passes on E5's netlist (4 chains, 1,202 to 1,208 flops, ``make eco-scan-flush``).

E10
---

E5 to E7 left the cell count at 218 against the goal of 180. Of those cells 64 were the sticky bit, which the patched
synthesis built as an 18-bit adder on ``sum_1`` and ``carry_1`` with an OR of its 17 low sum bits. Two further causes
were read in E7's stage 2 on run S14's base. A two-pin cut-over at the output selects, tried as a trial of stage 2,
found only three endpoints (``x_out`` bits 4, 9 and 10) whose whole new cone cost 3 to 5 cells, and no pair of pins
cheaper than that copy, so it was not kept. The other 40 output registers already took one cut each.

The patch now computes the sticky bit as a zero test without a carry chain (doc/plan.rst, Rounding in the ECO
revision), which gives the same function. The trial of stage 2 with it on S14's base added 177 cells, and commit
d0b722f made it the change. Run E10 is that commit's ``make eco ECO_LEVEL=qru_slice`` on run S14's base, on 4 threads,
beside the slice's flow of the release run::

    eco: 47 changed endpoints proven equal to the new netlist
    eco: all 5402 endpoints match the new netlist in simulation
    eco: 3 base gates kept and rewired, 35 base pins cut over to copies
    eco: 25 nets of the base reused; proofs of candidates: 64 proven, 9 differ, 0 undecided
    eco: 177 cells added (6 registers, 5 by repair), 41 gates swept, 0 registers removed, 0 unused copies dropped
    eco: 0 of 47178 base instances moved (limit 471)
    eco: 269 nets to route

The new synthesis also built the output selects differently. In the trial, 17 of the 20 ``x_out`` registers needed
no new cell beside their cut (E7: 4). The detailed router ended with no violation after five iterations (795, 124,
133, 2, 0), and stage 5 found no slew miss to split. The whole ECO took 34.7 minutes. Slack with the flow's SDC, one corner a
session (``make eco-report``; the changed registers carry the 175 ps kept in the flow):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (ps)
     - S14, SS
     - E10, SS
     - S14, FF
     - E10, FF
   * - setup into the changed and new registers, sign-off uncertainty
     - 194.2
     - 174.3
     - 390.5
     - 379.8
   * - hold into the changed and new registers
     - 73.7
     - 73.7
     - 23.4
     - 22.9
   * - worst setup of the design, flow SDC
     - 19.2
     - -0.7
     - 196.9
     - 196.8
   * - worst hold of the design
     - 33.7
     - 31.6
     - 9.4
     - 6.6

The output stage keeps 174.3 ps at SS after the change, 0.7 ps less than the 175 ps kept in the base for it (E5 kept
180.0 ps). The design's worst setup with the flow's SDC is that stage, and its sign-off figure is +27.4 ps.

``signoff run signoff/qru_slice_eco.toml -j 4`` on E10 (18.9 minutes), with ``signoff/pending`` still holding the
cell-count row::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/cells_added: nothing fails under the pending row qru_slice_eco:goals:cells_added: remove the row
    SIGNOFF FAIL qru_slice_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The sign-off counts 177 cells added. Every other check passed (setup +27.4 ps, hold +6.6 ps), and the scan flush
passes on E10's netlist (``make eco-scan-flush``). The row was removed (commit 6363fef), so that nothing stays in
``signoff/pending``. E10's sign-off was not run again after that; the release run's own build of the change is the
record of its verdict.

.. image:: img/qru_slice_e10_routed.png
   :width: 600

# Cobourg-QRU

Cobourg-QRU is the incremental Givens QR update and back-substitution unit of a SLAM accelerator. It keeps the
square-root information matrix of the active window (a 128-column upper-triangular block with its right-hand side),
folds new factor rows into it by Givens rotations, and solves for the state increments. It is implemented in ASAP7 at
850 MHz as four hardened `qru_slice` rotation slices in a ring under `qru_top`, with 15 SRAM macros in all.

![qru_slice routed](runs/img/qru_slice_routed.png)

`qru_slice` routed (run S11): SRAM A at the west edge, B and C back to back at the east with the port logic beside
the port edge, the update lane and factor unit between A and B. Flops are red, buffers orange, other cells blue, the
M5 straps green.

## Targets

Figures come from the runs named, at the commit given (the commit of the sign-off run, or of the flow for a flow
figure). Commit 297eb74 is the candidate for release 1.0. Run R2 (`runs/release_r2.rst`) is `make signoff` from a
clean clone of it. It gave SIGNOFF PASS on `qru_slice` (build S16) and on `qru_slice_eco` (build E11), each with the
figures of the hand-run builds S14 and E10 to the last digit and again with `signoff run --release`, and did not
reach the top's sign-off (see Status). `qru_slice` is also signed off by runs S11 to S14 (commits d99bea2 to
4c619d3), and `qru_top` by run T19 (commit bcf9e3e: the flow on S14's views with the slices' tap master, the repair
stage and a hold round on the routed database, 29 checks passed). `qru_top_eco` has not been built on the slice's
present ECO revision. Its last build, TE4 on T19, carried the slice's earlier revision E7 and ended in SIGNOFF OPEN
on `levels` alone, because E7 was OPEN on its cell count. The design is therefore not signed off, and release 1.0
has not been made. `signoff/pending` is empty.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | at most 28,000 cycles with two lane multipliers | 25,534 cycles | S12 sign-off bench | e9138eb |
| Back-substitution of 128 columns | at most 4,500 cycles | 4,300 cycles | S12 sign-off bench | e9138eb |
| `qru_slice` sign-off, rebuilt from an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 28 checks and the record | S14 (S11 at d99bea2, S12 at e9138eb and S13 at 4ec7721 the same) | 4c619d3 |
| `qru_slice` setup at SS, routed, 850 MHz | met | +30.7 ps register to register, +27.8 ps to an output | S12 | e9138eb |
| `qru_slice` hold, routed, every corner and mode | met | +9.4 ps | S12 | e9138eb |
| `qru_slice` port registers' clock skew | at most 58.8 ps at every corner | 40.1 ps at SS, 37.8 ps at TT, 36.8 ps at FF | S12 | e9138eb |
| `qru_slice` slew | at most 200 ps | met, worst 193 ps | S12 | e9138eb |
| `qru_slice` clock-pin slew | at most 60 ps at TT | 36.3 ps | S12 | e9138eb |
| `qru_slice` DRC, LVS, routing | clean | clean | S12 | e9138eb |
| `qru_slice` static IR drop | at most 1.0% | 0.83% VDD, 0.63% VSS | S12 | e9138eb |
| `qru_slice` die area | at most 17,927 um2 | 17,926 um2 (171.558 x 104.49 um) | S12 | e9138eb |
| `qru_slice` starting utilization | 46% | 44.9% after routing | S10 | 78b6a23 |
| `qru_slice` plain channel between B and C | at most 12 um | 2.18 um, no cells | S10 | 78b6a23 |
| `qru_slice` SLVT share | at most 25% | 0.42% | S12 | e9138eb |
| `qru_slice` cells at synthesis | 75,000 ceiling (1.5 times the 50,000 cells setting) | 40,847 (37,577 logic cells) | S12 | e9138eb |
| `qru_slice` coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.2%, 98.3%; 30 of 30, 17 of 20 (R2's S16: 29 of 30, the survivor equivalent by reading) | S12 | e9138eb |
| `qru_slice` power on the workload | reported | 27.8 mW | S12 | e9138eb |
| `qru_top` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | T19 | bcf9e3e |
| `qru_top` setup at SS, routed | met | +18.1 ps | T19 (T17H the same) | bcf9e3e |
| `qru_top` hold, routed, every corner and mode | met | +6.4 ps (FF) | T19 | bcf9e3e |
| `qru_top` port registers' clock skew | at most 58.8 ps at every corner | 50.4 ps | T19 | bcf9e3e |
| `qru_top` clock-pin slew | at most 60 ps at TT | 51.2 ps | T19 | bcf9e3e |
| `qru_top` slew | at most 320 ps | met at every corner | T19 | bcf9e3e |
| `qru_top` static IR drop, fed at bumps 50 um apart | at most 2.0% | 1.22% VDD, 1.35% VSS | T19 | bcf9e3e |
| `qru_top` die area | at most 90,434 um2 | 90,433 um2 (405.276 x 223.14 um) | T19 | bcf9e3e |
| `qru_top` DRC, routing and LVS | clean | DRC deck clean, router 0 violations, LVS clean with every n-well tapped | T19 | bcf9e3e |
| `qru_top` cells at synthesis | 48,000 ceiling (1.5 times the 32,000 cells setting) | 42,130 (38,318 logic cells) | T14 | a1a7b68 |
| `qru_top` SLVT share | at most 25% | 1.67% | T19 | bcf9e3e |
| IR split, slice plus top, per rail | at most 3% | 2.05% VDD, 1.97% VSS (earlier ECO revision, E7 with TE4, the same) | S14, T19 | bcf9e3e |
| Flat timing of the hierarchy | met | met: setup +18.1 ps, hold +31.4 ps at SS and +6.4 ps at FF, both modes; earlier ECO revision setup +22.7 ps, hold +5.9 ps at FF | S14, T19; E7, TE4 | bcf9e3e |
| Idle standard-cell power | at most 15% of full load | 4.40% (2.78 mW idle, 63.3 mW on the workload, SRAMs left out); earlier ECO revision 4.37% | S14, T19; E7, TE4 | bcf9e3e |
| N-well taps in the merged top GDS (own check) | every n-well tapped | pass (2,154 n-wells), TE4's GDS too | T19, TE4 | bcf9e3e |
| Four-state reset | no unknown control output | 4 of 4 runs pass | own check | 4c619d3 |
| Scan flush | every chain | 4 slice and 21 top chains pass (lengths 42 to 1,433); TE4's netlist too (42 to 1,436) | S14, T19, TE4 | bcf9e3e |
| ECO slice: rounding change, instances moved | at most 1% (471) | 0 | E10, E11 | 297eb74 |
| ECO slice: cells added | about 120 gates (goal at most 180) | 177 (6 registers, 5 of them repair buffers), 41 swept | E10, E11 | 297eb74 |
| ECO slice: setup on the lane's output stage | at least 175 ps at SS in the base, measured after the change | 194.2 ps in the base, 174.3 ps after the change | S14, E10 (E11 the same) | 297eb74 |
| ECO slice: sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +27.4 ps, hold +6.6 ps, cell area 6,062 um2) | E11 in R2 | 297eb74 |
| ECO slice: scan flush | every chain | 4 chains pass (1,202 to 1,208 flops) | E11 in R2 | 297eb74 |
| ECO top: tiny-diagonal change on T19, instances moved | at most 1% (534) | 0 | TE4 | bcf9e3e |
| ECO top: cells added | about 40 gates and two flops (goal at most 63) | 40 (4 registers, 12 of them repair buffers), 8 swept | TE4 | bcf9e3e |
| ECO top: sign-off | SIGNOFF PASS | not run on the slice's present ECO revision; with E7's slice, SIGNOFF OPEN on `levels` alone (E7 OPEN on its cell count); setup +22.7 ps, hold +5.9 ps, port skew 50.0 ps, frozen clock tree kept, LVS clean | TE4 | bcf9e3e |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size with the changes since its
freeze named in the plan (section RTL freeze), the testbench and the slice's own bench (all runs pass, mutants and
coverage in CI), constraints of both levels in both modes with one shift clock per clock port at the top, scan
chains with buffered ports on both levels, `qru_slice` to SIGNOFF PASS (runs S11 to S14, and S16 in R2), `qru_top`
to SIGNOFF PASS (run T19: setup +18.1 ps, hold +6.4 ps, port skew 50.4 ps, clock-pin slew 51.2 ps, LVS with every
n-well tapped), the IR split, flat timing of the hierarchy, idle power, the SLVT share, the scan flush and the tap
check on the base revision (S14 with T19) and on the earlier ECO revision (E7 with TE4), the four-state reset check
on the base RTL, the late changes' specification, model, cases and patches, the physical ECO stages with SAT-proven
reuse of base nets, the slice's late change to SIGNOFF PASS (177 cells added against the goal of 180, none moved,
routed clean in run E10 by hand and in E11, signed off in E11 in R2), and the top's late change on T19 with E7's
slice (run TE4: 40 cells added, none moved, routed clean in one attempt, every item of its sign-off passing but
`levels`).

Open:
- `qru_top_eco` on the slice's present ECO revision: `make signoff` builds it after the top's repair stage, and R2
  did not get that far (below). Until a run gives it SIGNOFF PASS, with flat timing, idle power and the IR split of
  that revision, the design is not signed off.
- `make signoff` as one command has completed only at commit b133ec7 (run R1, 6.1 hours, every step passed, ended in
  `not signed off` on the rows since closed). R2 at commit 297eb74 ran on a machine that took the slice's flow in 81
  minutes against R1's 44, and at the pace of its completed steps the whole run would take about 10 hours there.
  R2's state is in its record.
- `make` (the hand-off target) has not run end to end as one command. `make signoff` ends with the same hand-off
  copy (`make handoff-copy`), which R1 wrote for both revisions.
- After the slice's late change the lane's output stage keeps 174.3 ps of setup at SS, 0.7 ps less than the 175 ps
  that the base kept for it (runs E10 and E11). The ECO revision's sign-off setup is met at +27.4 ps.
- Weaknesses of the scripts, found by reading and not changed since the release candidate: the repair stage's first
  round repairs hold while its own clock moves are still unrouted, so a hold round follows it (15 endpoints up to
  7.5 ps in run T17R); `net_driver` is written three times, returning the driving instance in
  `flow/scripts/port_skew_repair.tcl` and `flow/scripts/clock_latency_trim.tcl` and its pin in
  `flow/scripts/net_ends.tcl`; and inside `make signoff` the top's flow shares the machine with the slice's sign-off
  and late change (about 20 threads on 15 cores), which made it a third slower in R1.

CI (`make ci`) passed from a clean clone with an empty HOME in 14.7 minutes (10 steps) at commit 7c80fe8, in
13.4 minutes at bcf9e3e and in 14.0 minutes at 297eb74. At 2a63a26 it passed in 23.8 minutes on R2's slower
machine, over its 20-minute aim there.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | sign-off of every level; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, flat timing |
| Verilator 5, Icarus Verilog | testbench, scan flush, idle power and four-state reset simulations |
| KLayout with its Python module (`$PYTHON_EXE`) | layout pictures and the n-well tap check |
| Python 3 with NumPy | reference model, cycle model, case generator and the own checks' scripts |

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, `qru_slice` through placement with its placed checks, early sign-off of both levels, the top's synthesis |
| `make` | both levels of both revisions to GDS and their hand-off views in `build/handoff/base` and `build/handoff/eco` (GDS, netlist, SPEF, SDC of each mode, LEF, Liberty for each corner, final timing report) |
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the project's own checks on both revisions; it lists each level's verdict line and fails unless every level printed SIGNOFF PASS and every step passed |
| `make slice-closure`, `make top-closure` | the timing pass with the sign-off parasitics and, where it finds a miss, the repair stage and hold round on the level's routed database (`scripts/timing_closure.sh`) |
| `make model` | cycle model, model self-checks and the bench cases in `tests/cases/` |
| `make reset-check`, `make scan-flush`, `make flat-timing`, `make slvt-share`, `make idle-power`, `make ir-split`, `make tap-check` | the project's own checks; each has a `-fault` target that must see it fail |
| `make handoff-copy` | the hand-off folders from results already built |
| `make eco ECO_LEVEL=qru_slice` (or `qru_top`) | the late change of that level on its routed base: patched synthesis, cone copy with proven reuse, incremental route, split of slow loads, views, slack report |
| `make eco-scan-flush ECO_LEVEL=...` | the scan flush on that level's ECO netlist |
| `scripts/routed_repair.sh LEVEL [ECO_CONFIG]` | the repair stage on a routed database: port registers, slew, setup sizing (top), hold, then a split round on the sign-off parasitics; with `ROUTED_REPAIR_HOLD_ONLY=1` a hold round alone on the final database (`make signoff` runs the stage when a timing pass finds a setup, hold, slew, capacitance or port-skew miss, and the hold round when the pass after it still finds a hold miss) |
| `make eco-bench`, `make eco-verify` | the ECO revision's bench, coverage and mutants on the patched RTL |
| `make picture ODB=... PNG=...` | a layout picture of a database |

`build/` holds every result and is made afresh. `.ci/run` installs what the tests need and runs `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, cycle model, case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each level |
| `scripts/` | the project's own checks and the picture generator |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, design review and integration notes |
| `eco/` | the late changes as patches, their make fragments and the physical ECO scripts |
| `runs/` | run table and records |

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
figure). The RTL holds the repairs of the west port's slot check, of SPILL_LAST and of the handshake outputs (run
B6) and of the west port's count of row starts after dropped beats (B7). Every level of both revisions gives SIGNOFF
PASS at the present RTL: `qru_slice` (S17), its late change (E15, signed off again with the nine signal nets that
the change must rewire named in its held layers' exceptions), `qru_top` (T26, which is T25 with one more hold round
after the fast timing views were given early clock-to-output arrivals) and the top's late change on T26 (TE7), with
flat timing of both revisions met (`runs/rebuild_r6.rst`). T26 is not what `make` gives from the present checkout,
though `make` at the present flow rebuilt a top that signs off (T27; Status, Open), and release 1.0 has not been
made. `signoff/pending` is empty. The bench's `arith` run has since gained a section that tells every one-bit change
of the factor unit's seed table (run B8, commit 603d48a): bench, coverage and mutants of all four levels pass with
it, and the gate-level runs of the sign-off (`gatesim`) have not run with it.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | at most 28,000 cycles with two lane multipliers | 25,534 cycles | S12 sign-off bench | e9138eb |
| Back-substitution of 128 columns | at most 4,500 cycles | 4,300 cycles | S12 sign-off bench | e9138eb |
| `qru_slice` sign-off, rebuilt from an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock and the record; signed off again at the present RTL, 28 checks | S17 (S11 to S16 the same figures) | 2cf7f77, again at 2e0a2e0 |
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
| `qru_top` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | T26 | c0afe76 |
| `qru_top` setup at SS, routed | met | +44.4 ps (`u_row_output.flush_pending` to `row_out_data[53]`) | T26 | c0afe76 |
| `qru_top` hold, routed, every corner and mode | met | +36.7 ps at SS, +19.0 ps at TT, +2.2 ps at FF | T26 | c0afe76 |
| `qru_top` port registers' clock skew | at most 58.8 ps at every corner | 33.4 ps at SS, 28.8 ps at TT, 24.6 ps at FF | T26 | c0afe76 |
| `qru_top` clock-pin slew | at most 60 ps at TT | 54.2 ps | T26 | c0afe76 |
| `qru_top` slew | at most 320 ps | met, worst 305.7 ps | T26 | c0afe76 |
| `qru_top` static IR drop, fed at bumps 50 um apart | at most 2.0% | 1.22% VDD, 1.30% VSS | T26 | c0afe76 |
| `qru_top` die area | at most 90,434 um2 | 90,433 um2 (405.276 x 223.14 um) | T26 | c0afe76 |
| `qru_top` DRC, routing and LVS | clean | DRC deck clean, router 0 violations, LVS clean | T26 | c0afe76 |
| `qru_top` cells at synthesis | 48,000 ceiling (1.5 times the 32,000 cells setting) | 41,859 | T23 | 1917068 |
| `qru_top` SLVT share | at most 25% | 1.88% | T26 | c0afe76 |
| IR split, slice plus top, per rail | at most 3% | 2.05% VDD, 1.93% VSS; ECO revision 2.05%, 1.93% | S17, T26; E15, TE7 | c0afe76, e5d99e2 |
| Flat timing of the hierarchy | met | met: setup +30.66 ps at SS, hold +4.13 ps at FF; ECO revision +25.73 ps, +4.65 ps | S17, T26; E15, TE7 | c0afe76, e5d99e2 |
| Idle standard-cell power | at most 15% of full load | 5.22% (3.33 mW idle, 63.78 mW on the workload, SRAMs left out); ECO revision 5.20% (3.33 mW, 64.04 mW) | S17, T26; E15, TE7 | c0afe76, e5d99e2 |
| N-well taps in the merged top GDS (own check) | every n-well tapped | pass (2,154 n-wells); ECO revision pass | T26, TE7 | c0afe76, e5d99e2 |
| Four-state reset | no unknown control output | 4 of 4 runs pass | own check | 4c619d3 |
| Scan flush | every chain | the 4 slice chains (S17) and the 21 top chains (T26, lengths 42 to 1,434) pass | S17, T26 | c0afe76 |
| ECO slice: rounding change, instances moved | at most 1% (471) | 0 | E15 (E10 to E14 the same) | 867c9e4 |
| ECO slice: cells added | about 120 gates (goal at most 180) | 178 (6 registers, 5 of them repair buffers, and 1 slew buffer), 41 swept | E15 | 867c9e4 |
| ECO slice: setup on the lane's output stage | at least 175 ps at SS in the base, measured after the change | 194.7 ps in the base, 179.0 ps after the change | S17, E15 | 867c9e4 |
| ECO slice: sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +28.5 ps, hold +6.3 ps), the held layers V4 and M5 naming the 9 signal nets that the change rewires, sweeps or routes round a new flop | E15 | e5d99e2 |
| ECO slice: clock wiring (own check) | every clock net as routed in the base but the leaves that new flops join | 318 clock nets kept, the 2 joined leaves routed | E15 | 867c9e4 |
| ECO slice: scan flush | every chain | 4 chains pass (1,202 to 1,208 flops) | E15 | 867c9e4 |
| ECO top: tiny-diagonal change, instances moved | at most 1% (521) | 0 of 52,132 | TE7 | e5d99e2 |
| ECO top: cells added | about 40 gates and two flops (goal at most 63) | 34 (2 registers, 14 of them repair buffers), 12 swept | TE7 | e5d99e2 |
| ECO top: sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +43.9 ps at SS, hold +2.7 ps at FF) | TE7 | e5d99e2 |
| ECO top: clock wiring (own check) | every clock net as routed in the base but the leaves that new flops join | 725 clock nets kept, the 2 joined leaves routed | TE7 | e5d99e2 |
| ECO top: scan flush | every chain | 21 chains pass (lengths 42 to 1,436) | TE7 | e5d99e2 |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size with the changes since its
freeze named in the plan (section RTL freeze) and the repairs of the west port's slot check, of SPILL_LAST, of the
handshake outputs' reset edges (run B6) and of the west port's count of row starts after dropped beats (B7), each
with a bench test that fails on the RTL before it, the testbench and the slice's own bench (all runs pass, mutants
and coverage in CI), constraints of both levels in both modes, scan chains with buffered ports on both levels,
`qru_slice` to SIGNOFF PASS (S17), `qru_top` to SIGNOFF PASS (T26), the late changes' specification, model, cases
and patches, the physical ECO stages with SAT-proven reuse of base nets and every clock wire held through the route,
the own clock-wire check, the slice's late change on S17 to SIGNOFF PASS (E15: 178 cells added against the goal of
180, none moved, routed below M5 with the grid and every net on V4 and M5 held but the 9 that the change rewires,
sweeps or routes round a new flop, 179.0 ps left on the lane's output stage), the top's late change on T26 to
SIGNOFF PASS (TE7: 34 cells added, none moved, every clock net but the two joined leaves as routed in the base), flat
timing of both revisions, the scan flush of every chain, the SLVT share, the IR split, the tap check and idle power
of both revisions, the interface's bounds on `row_in_ready`'s drops and on the lags of STATUS.ROWS_BUFFERED and
ERRORS.ROW_FORMAT, derived with every cause together (`runs/rebuild_r6.rst`), and the bench section that tells each
of the 2,112 one-bit changes of the seed table's labels, seeds and slopes at the ports (B8, `runs/rtl_bench.rst`).

Open:
- T26 is not what `make` gives from the present checkout: T23's closure ran at commit 1e6f28d, before the port-skew
  step cleared the net above a removed leaf (the cause of T23's short), and T25's and T26's hold rounds were run by
  hand with the committed repair script (`scripts/routed_repair.sh` with `ROUTED_REPAIR_HOLD_ONLY=1`, the first with
  a clock net named for a new route). `make top` and `make top-closure` at commit b06abf1, in a clean clone with the
  slice's results copied in, built T27, which gives SIGNOFF PASS (setup +7.5 ps, hold +2.7 ps at FF); the late
  change and the project's own checks were not run on T27, and TE7 stands on T26. `make signoff` as one command has
  completed only at commit b133ec7 (run R1), and `make` (the hand-off target) has not run end to end as one command.
- The gate-level runs (sign-off `gatesim`, the bench on the synthesized and final netlists) have not run with the
  seed-table section of `arith` (B8), since no netlist was built again for it; every sign-off run above comes
  before it. The ECO slice's mutant run left one mutant undecided that the base slice's run proved equivalent.
- The fast views carry early clock-to-output arrivals; the slow and typical views keep the late ones, so hold at SS
  and TT through them reads a block's outputs late by the gap between its late and early arrivals (9.3 to 15.9 ps at
  FF on the slice; flat timing meets hold at SS by 18.0 ps). The early view moves the delay tables alone, not the
  output slews, by the gap measured without a port load, across every load of the table.
- The bound of 8 cycles on the scheduler's accesses to one row buffer comes from an abstraction that admits patterns
  the RTL does not (returned rows of passes two apart next to each other); the longest run seen is 4 cycles, so the
  interface's 21, 29, 21 and 31 cycles under a running command are bounds, not runs seen. The two searches behind
  them are not part of the repository.
- Weaknesses of the scripts, found by reading: `net_driver` is written three times (`flow/scripts/port_skew_repair.tcl`,
  `flow/scripts/clock_latency_trim.tcl`, `flow/scripts/net_ends.tcl`), the wire-opcode walk twice
  (`eco/scripts/hold_clock_wires.tcl` and `scripts/clock_wires/clock_wires.tcl`), the top's first repair round routes
  every signal net again, the port-tree step copies or moves gates by distance alone and clears the net above a
  removed leaf without asking whether that net's own driver is left driving nothing, the hold repair's setup guard
  times new nets without wires and merges the loads' setup slack by their best value, and the repair's legalisation
  retry can place a cell up to 80 um from its net. The bench's `held_off` message prints a shortfall as an unsigned
  underflow, and the ECO revision's bench leaves the run `slots` out.

`scripts/net_instance_names.tcl` renamed six port-tree nets once on T22's final route, at commit c6d842b, before the
repair stage named those nets itself. The present layout does not need it, and neither `make` nor CI runs it.

CI (`make ci`) passed from a clean clone with an empty HOME in 14.0 minutes at commit 1e0b8ea (the commit
after it changes this paragraph alone). Earlier: 14.6 minutes at f4c2db8, 15.2 minutes at e5d99e2, 22.1 minutes at c6eef65, 11.8 at 1e6f28d,
11.5 at c123d6a, 17.9 at 16fc698, 14.7 at 7c80fe8, 13.4 at bcf9e3e, 14.0 at 297eb74, and 23.8 at 2a63a26 on a slower
machine.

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
| `make reset-check`, `make scan-flush`, `make flat-timing`, `make slvt-share`, `make idle-power`, `make ir-split`, `make tap-check`, `make clock-wires` | the project's own checks; each has a `-fault` target that must see it fail. `make clock-wires` compares every clock net's wiring in an ECO database with the routed base (`CLOCK_WIRES_BASE`, `CLOCK_WIRES_ECO`) |
| `make handoff-copy` | the hand-off folders from results already built |
| `make eco ECO_LEVEL=qru_slice` (or `qru_top`) | the late change of that level on its routed base: patched synthesis, cone copy with proven reuse, incremental route with every clock net's wiring held but the leaves that new flops join, split of slow loads, views, slack report |
| `make eco-scan-flush ECO_LEVEL=...` | the scan flush on that level's ECO netlist |
| `scripts/routed_repair.sh LEVEL [ECO_CONFIG]` | the repair stage on a routed database: port registers, slew, setup sizing (top), hold, then a split round on the sign-off parasitics, each route holding the wiring of every clock net whose pins stay; with `ROUTED_REPAIR_HOLD_ONLY=1` a hold round alone on the final database (`make signoff` runs the stage when a timing pass finds a setup, hold, slew, capacitance or port-skew miss, and the hold round when the pass after it still finds a hold miss) |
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

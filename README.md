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
figure). The RTL now holds the repairs of the west port's slot check, of SPILL_LAST, which a SPILL latches when it
starts, and of the handshake outputs, which are registers that a reset reaches only at a clock edge (run B6), and the
late-change route holds every clock wire. Both levels and both late changes were built again from an empty build
folder as runs S17, E12, T21 and TE5 (`runs/rebuild_r3.rst`), by the steps of `make signoff` run by hand in the
script's order at commits 2cf7f77 to 91d948e. `qru_slice` gives SIGNOFF PASS again (S17) with the figures of S11 to
S16. `qru_slice_eco` (E12) passes every check but the restored frozen layers V4 and M5, which 43 nets of the change
break. `qru_top` (T21) misses setup by 113.8 ps on the 128 east-port data registers behind `row_out_ready`, with
smaller misses listed in Status, and `qru_top_eco` (TE5) carries those misses and the slice's open layers. The design
is therefore not signed off, and release 1.0 has not been made. Commit 297eb74, the earlier release candidate, and
its runs (R1, R2, T19 and TE4) predate these repairs. `signoff/pending` lists every open item with its figure.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | at most 28,000 cycles with two lane multipliers | 25,534 cycles | S12 sign-off bench | e9138eb |
| Back-substitution of 128 columns | at most 4,500 cycles | 4,300 cycles | S12 sign-off bench | e9138eb |
| `qru_slice` sign-off, rebuilt from an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock and the record | S17 (S11 to S16 the same figures) | 2cf7f77 |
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
| `qru_top` sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; slack (setup in `signoff/pending`, hold), electrical (slew) and constrained failed. constrained passes with the shift SDC of 8a28f7f (partial run on T21) | T21 | 91d948e |
| `qru_top` setup at SS, routed | met | -113.8 ps on 128 endpoints (`row_out_ready` to `row_out_data`); +20.1 ps at TT, +86.7 ps at FF | T21 | 91d948e |
| `qru_top` hold, routed, every corner and mode | met | -0.13 ps at SS on 1 endpoint; +18.0 ps at TT, +6.2 ps at FF | T21 | 91d948e |
| `qru_top` port registers' clock skew | at most 58.8 ps at every corner | 52.1 ps at SS, 45.1 ps at TT, 40.7 ps at FF | T21 | 91d948e |
| `qru_top` clock-pin slew | at most 60 ps at TT | 46.2 ps | T21 | 91d948e |
| `qru_top` slew | at most 320 ps | 7 pins over at SS, worst 360.8 ps, on buffers of the repair stage's split round; met at TT and FF | T21 | 91d948e |
| `qru_top` static IR drop, fed at bumps 50 um apart | at most 2.0% | 1.35% VDD, 1.31% VSS | T21 | 91d948e |
| `qru_top` die area | at most 90,434 um2 | 90,433 um2 (405.276 x 223.14 um) | T21 | 91d948e |
| `qru_top` DRC, routing and LVS | clean | DRC deck clean, router 0 violations, LVS clean with every n-well tapped | T21 | 91d948e |
| `qru_top` cells at synthesis | 48,000 ceiling (1.5 times the 32,000 cells setting) | 42,147 (38,233 logic cells) | T21 | 91d948e |
| `qru_top` SLVT share | at most 25% | 1.91% | T21 | 91d948e |
| IR split, slice plus top, per rail | at most 3% | 2.17% VDD, 1.93% VSS | S17, T21 | 91d948e |
| Flat timing of the hierarchy | met | missed: setup -100.7 ps at SS on 128 endpoints, hold -0.13 ps at SS on 1; +82.0 ps setup and +6.2 ps hold at FF | S17, T21 | 91d948e |
| Idle standard-cell power | at most 15% of full load | 4.41% (2.81 mW idle, 63.7 mW on the workload, SRAMs left out); ECO revision 4.39% | S17, T21; E12, TE5 | 91d948e |
| N-well taps in the merged top GDS (own check) | every n-well tapped | pass (2,154 n-wells) | T21 | 91d948e |
| Four-state reset | no unknown control output | 4 of 4 runs pass | own check | 4c619d3 |
| Scan flush | every chain | 4 slice and 21 top chains pass (lengths 42 to 1,435) | S17, T21 | 91d948e |
| ECO slice: rounding change, instances moved | at most 1% (471) | 0 | E12 (E10, E11 the same) | 2cf7f77 |
| ECO slice: cells added | about 120 gates (goal at most 180) | 177 (6 registers, 5 of them repair buffers), 41 swept | E12 (E10, E11 the same) | 2cf7f77 |
| ECO slice: setup on the lane's output stage | at least 175 ps at SS in the base, measured after the change | 194.7 ps in the base, 177.8 ps after the change (E10 and E11: 174.3 ps) | S17, E12 | 2cf7f77 |
| ECO slice: sign-off | SIGNOFF PASS | SIGNOFF OPEN on `frozen` alone: 43 nets differ on the held layers V4 and M5; every other check passes (setup +28.3 ps, hold +6.3 ps, cell area 6,062 um2). E11 passed with no layer held | E12 | 2cf7f77 |
| ECO slice: clock wiring (own check) | every clock net as routed in the base but the leaves that new flops join | 318 clock nets kept, the 2 joined leaves routed | E12 | 2cf7f77 |
| ECO slice: scan flush | every chain | 4 chains pass (1,202 to 1,208 flops) | E12 | 2cf7f77 |
| ECO top: tiny-diagonal change, instances moved | at most 1% (530) | 0 | TE5 | 8a28f7f |
| ECO top: cells added | about 40 gates and two flops (goal at most 63) | 61 (8 registers, 19 of them repair buffers), 7 swept. Six of the registers are bits of `row_output`'s previous word that the base's synthesis removed and the patched synthesis keeps | TE5 | 8a28f7f |
| ECO top: sign-off | SIGNOFF PASS | SIGNOFF FAIL: the base's setup, hold and slew misses, hold -2.3 ps at FF on 2 endpoints after the change's route, and frozen, whose exceptions named the earlier base's kept bits (passes with the new list, partial run); `levels` behind the slice's open layers | TE5 | 8a28f7f |
| ECO top: clock wiring (own check) | every clock net as routed in the base but the leaves that new flops join | 789 clock nets kept, the 4 joined leaves routed | TE5 | 8a28f7f |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size with the changes since its
freeze named in the plan (section RTL freeze) and the repairs of the west port's slot check, of SPILL_LAST and of the
handshake outputs' reset edges, each with a bench test that fails on the RTL before it (run B6), the testbench and
the slice's own bench (all runs pass, mutants and coverage in CI), constraints of both levels in both modes, scan
chains with buffered ports on both levels, `qru_slice` to SIGNOFF PASS (S17, with the figures of S11 to S16), the
late changes' specification, model, cases and patches, the physical ECO stages with SAT-proven reuse of base nets
and every clock wire held through the route, the own clock-wire check (E12: 318 clock nets kept, the 2 joined
leaves routed), the slice's late change on S17 (E12: 177 cells added against the goal of 180, none moved, routed
clean, 177.8 ps left on the lane's output stage, every sign-off check passing but the frozen layers), the scan flush
of every chain, the tap check, the SLVT share, idle power and the IR split on both revisions (S17 with T21, E12 with
TE5).

Open:
- `qru_top` at the present RTL (T21): setup -113.8 ps at SS on the 128 `row_out_data` registers behind
  `row_out_ready`, whose 14-cell fan-out tree the repair stage's sizing cannot shorten; hold -0.13 ps on
  one row-buffer read register; 7 pins over the slew limit on buffers of the repair stage's split round. Flat timing
  fails on the same paths (setup -100.7 ps, hold -0.13 ps). T19, signed off on the RTL before the repairs, no longer
  describes the design.
- `qru_slice_eco` (E12): the restored frozen layers V4 and M5. 35 of the 43 nets could stay off M5 if the ECO's route
  held every net wired there; 8 had M5 wiring in the base and are swept or rewired by the change.
- `qru_top_eco` (TE5): the top's misses, hold -2.3 ps at FF on two endpoints after the change's route, which no ECO
  stage repairs once routed, and its hierarchy check, which cannot pass while the slice's ECO revision is open. Its
  full sign-off also failed `frozen` on the earlier base's exceptions; the list now names the bits that the patched
  synthesis keeps on T21, checked by a partial run.
- The builds were the steps of `make signoff` run by hand; `make signoff` as one command has completed only at commit
  b133ec7 (run R1), and `make` (the hand-off target) has not run end to end as one command.
- S17's repair stage ran with drafts of the clock hold from the working tree; its figures equal S16's to the last
  digit, but S17 was not rebuilt from the committed scripts.
- The bound of four cycles on `row_in_ready`'s drops during UPDATE is seen (at most two in probes), not derived from
  the scheduler; for LOAD it is derived. The bounds of 15 and 12 cycles on STATUS.ROWS_BUFFERED and ERRORS.ROW_FORMAT
  under a running command are reasoned from it, not measured.
- Weaknesses of the scripts, found by reading: `net_driver` is written three times (`flow/scripts/port_skew_repair.tcl`,
  `flow/scripts/clock_latency_trim.tcl`, `flow/scripts/net_ends.tcl`), the wire-opcode walk twice
  (`eco/scripts/hold_clock_wires.tcl` and `scripts/clock_wires/clock_wires.tcl`), and the top's repair stage routes
  every signal net again in each round, twice on T21.

CI (`make ci`) passed from a clean clone with an empty HOME in 17.9 minutes at commit 16fc698, beside the top's
late change and its sign-off. Earlier: 14.7 minutes at 7c80fe8, 13.4 at bcf9e3e, 14.0 at 297eb74, and 23.8 at 2a63a26
on a slower machine.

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

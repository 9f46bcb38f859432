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
figure). `qru_slice` is signed off: runs S11 (commit d99bea2), S12 (e9138eb) and S13 (4ec7721, the first single run of
`make signoff`, stopped in the top's detailed route), each from an empty build folder and the last two on new
machines, all ended in SIGNOFF PASS with the same figures. The design as a whole
is not signed off. The last `signoff run` of `qru_top` (run T16R at commit 05f341d, the first round of the repair stage on the routed database of run T16, on S13's views) ended in SIGNOFF OPEN with setup (-2.7 ps on one endpoint), slew (5 pins) and the LVS n-well row (a fault of the command) open. Of the ECO revision, `qru_slice_eco` (runs E5 on S12 and E6 on S13) ended in SIGNOFF OPEN on its cell-count goal alone, and `qru_top_eco` was last run on T13 (run TE1, SIGNOFF FAIL). Every miss stands in `signoff/pending` with its figure and cause.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | at most 28,000 cycles with two lane multipliers | 25,534 cycles | S12 sign-off bench | e9138eb |
| Back-substitution of 128 columns | at most 4,500 cycles | 4,300 cycles | S12 sign-off bench | e9138eb |
| `qru_slice` sign-off, rebuilt by `make signoff` from an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S13 (S11 at d99bea2 and S12 at e9138eb the same) | 4ec7721 |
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
| `qru_slice` coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.2%, 98.3%; 30 of 30, 17 of 20 | S12 | e9138eb |
| `qru_slice` power on the workload | reported | 27.8 mW | S12 | e9138eb |
| `qru_top` setup at SS, routed | met | -2.7 ps, 1 endpoint (`row_out_ready` to `row_out_data[127]`) | T16R | 05f341d |
| `qru_top` hold, routed, every corner and mode | met | +6.4 ps (FF) | T16R | 05f341d |
| `qru_top` port registers' clock skew | at most 58.8 ps at every corner | 52.6 ps at SS, 57.9 ps at TT, 57.8 ps at FF | T16R | 05f341d |
| `qru_top` clock-pin slew | at most 60 ps at TT | 51.8 ps | T16R | 05f341d |
| `qru_top` slew | at most 320 ps | 5 pins over at SS, worst 418 ps (two `test_mode` loads) | T16R | 05f341d |
| `qru_top` static IR drop, fed at bumps 50 um apart | at most 2.0% | 1.22% VDD, 1.40% VSS | T16R | 05f341d |
| `qru_top` die area | at most 90,434 um2 | 90,433 um2 (405.276 x 223.14 um) | T16R | 05f341d |
| `qru_top` DRC, routing and LVS | clean | DRC deck clean, router 0 violations, LVS clean but for the n-well finding listed as a fault of the command | T16R | 05f341d |
| `qru_top` cells at synthesis | 48,000 ceiling (1.5 times the 32,000 cells setting) | 42,130 (38,318 logic cells) | T14 | a1a7b68 |
| `qru_top` SLVT share | at most 25% | 1.21% | T16R | 05f341d |
| IR split, slice plus top, per rail | at most 3% | 2.05% VDD, 2.02% VSS | S13, T16R | 05f341d |
| Flat timing of the hierarchy | met | met: setup +20.4 ps, hold +17.2 ps at SS and +6.4 ps at FF, both modes | S13, T16R | 05f341d |
| Idle standard-cell power | at most 15% of full load | 4.56% (2.89 mW idle, 63.4 mW on the workload, SRAMs left out) | S13, T16R | 05f341d |
| N-well taps in the merged top GDS (own check standing in for LVS wells) | every n-well tapped | pass (2,154 n-wells; TE1's ECO GDS passed at 8174c9f) | T16R | 05f341d |
| Four-state reset | no unknown control output | 4 of 4 runs pass | own check | e9138eb |
| Scan flush | every chain | 4 slice and 21 top chains pass (lengths 42 to 1,433); TE1's top ECO netlist passed at 8174c9f | S13, T16R | 05f341d |
| ECO slice: rounding change, instances moved | at most 1% (471) | 0 | E5 | e9138eb |
| ECO slice: cells added | about 120 gates (goal at most 180) | 218 (6 registers), 41 swept | E5 | e9138eb |
| ECO slice: setup kept on the lane's output stage | at least 175 ps at SS | 194.2 ps before the change, 180.0 ps after | S12, E5 | e9138eb |
| ECO slice: sign-off | SIGNOFF PASS | SIGNOFF OPEN, only the cell-count goal open (setup +27.0 ps, hold +9.2 ps) | E6 (E5 at e9138eb the same) | 4ec7721 |
| ECO slice: scan flush | every chain | 4 chains pass (1,202 to 1,208 flops) | E5 | e9138eb |
| ECO top: tiny-diagonal change on T13, instances moved | at most 1% (511) | 0 | TE1 | 8174c9f |
| ECO top: cells added | about 40 gates and two flops | 28 (4 registers), 8 swept | TE1 | 8174c9f |
| ECO top: sign-off, on T13 (not rerun on T14) | SIGNOFF PASS | SIGNOFF FAIL: the base's setup, hold, skew and slew misses, and the frozen clock tree on two kept flops whose exception pattern matched nothing (corrected, not rerun) | TE1 | db5687e |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size with the changes since its
freeze named in the plan (section RTL freeze), the testbench and the slice's own bench (all runs pass, mutants and
coverage in CI), constraints of both levels in both modes with one shift clock per clock port at the top, scan
chains with buffered ports on both levels, `qru_slice` to SIGNOFF PASS (runs S11, S12 and S13, the slice's steps of
`make signoff` from an empty build folder, S12 and S13 on new machines with the same figures), the top's grid (IR drop and
the IR split met), the top's hold in every mode and corner, its port-register skew and clock-pin slew, and flat timing of the hierarchy (run T16R), the top's DRC, the four-state reset check, the late changes' specification, model, cases and
patches, the physical ECO stages with SAT-proven reuse of base nets, the slice's late change on S12 and S13 (runs E5 and E6, no
instance moved, routed clean, scan flush passing, SIGNOFF OPEN on its cell count alone), and the hand-off views of
both revisions and both levels as built in earlier runs (`make handoff-copy`). CI (`make ci`) passed from a clean
clone with an empty HOME at commit 81dd065, in about 24 minutes (above its 20-minute aim) with the top's own checks
running beside it (19.4 minutes at 0427aaf with less beside it).

Open (each in `signoff/pending` with its figure and cause):
- `qru_top` (run T16R): setup (-2.7 ps on one endpoint, `row_out_ready` to `row_out_data[127]`) and 5 slew pins
  at SS, two of them `test_mode` loads 218 um from their port. A placement repair 55% under the slew limit took the
  top from T14R's -57.9 ps, 80 slew pins and 60.08 ps clock-pin slew to these figures and met port skew and hold at
  every corner. The fixes for the slew pins (`REPAIR_FREE_PORTS` at placement, port drivers in the repair stage's
  split round) are committed and have not run in a full build, and the split round itself was not run on T16R.
- The top's late change was last run on T13 (run TE1, SIGNOFF FAIL on the base's misses and a frozen exception
  pattern since corrected); it has not been run on T16R, so the top's ECO revision and its hand-off views do not
  match the current base.
- `make signoff` has not run to its end. Its one single run (runs S13, E6 and T15 at 4ec7721, from an empty build
  folder on a new machine) signed off the slice, ran the slice's late change and reproduced T14 up to the top's
  detailed route, where it was stopped. The slice's steps took three hours in that run, and the top's flow and repair
  stage take about five by the times measured on T14 and T14R, more than one working session. T16R's figures come from the
  top's steps run by hand in the script's order from T15's global placement, with the split round left out. `make` has
  not run end to end.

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
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the project's own checks; it lists each level's verdict line and fails unless every level printed SIGNOFF PASS and every step passed |
| `make model` | cycle model, model self-checks and the bench cases in `tests/cases/` |
| `make reset-check`, `make scan-flush`, `make flat-timing`, `make slvt-share`, `make idle-power`, `make ir-split`, `make tap-check` | the project's own checks; each has a `-fault` target that must see it fail |
| `make handoff-copy` | the hand-off folders from results already built |
| `make eco ECO_LEVEL=qru_slice` (or `qru_top`) | the late change of that level on its routed base: patched synthesis, cone copy with proven reuse, incremental route, split of slow loads, views, slack report |
| `make eco-scan-flush ECO_LEVEL=...` | the scan flush on that level's ECO netlist |
| `scripts/routed_repair.sh LEVEL [ECO_CONFIG]` | the repair stage on a routed database: port registers, slew, setup sizing (top), hold, then a split round on the sign-off parasitics (run by `make signoff` when a timing pass finds a setup, hold, slew, capacitance or port-skew miss) |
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

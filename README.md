# Cobourg-QRU

Cobourg-QRU is the incremental Givens QR update and back-substitution unit of a SLAM accelerator. It keeps the
square-root information matrix of the active window (a 128-column upper-triangular block with its right-hand side),
folds new factor rows into it by Givens rotations, and solves for the state increments. It is implemented in ASAP7 at
850 MHz as four hardened `qru_slice` rotation slices in a ring under `qru_top`, with 15 SRAM macros in all.

![qru_top routed](runs/img/qru_top_routed.png)

`qru_top` routed (run T11): the four slices in the corners, the central band with both row buffers and the
increments SRAM, and the seam that joins the west and east ports to it. Flops are red, buffers orange, other cells
blue, the M8 and M9 mesh violet and blue.

## Targets

Figures come from the runs named, built from the flow of the commit given. Neither level is signed off: `signoff
run` ends in FAIL on both, and every miss stands in `signoff/pending` with its figure.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | 14,000 cycles (four lane multipliers); 28,000 accepted with two | 25,534 cycles with two | B4 | 757a75b |
| Back-substitution of 128 columns | 4,500 cycles | 4,299 cycles | B4 | 757a75b |
| `qru_slice` setup at SS, routed, 850 MHz | met | +17.1 ps | S8 | acd07b5 |
| `qru_slice` hold, routed, every corner | met | -1.55 ps at FF on two scan inputs | S8 | acd07b5 |
| `qru_slice` port registers' clock skew | at most 58.8 ps | 78.6 ps | S8 | acd07b5 |
| `qru_slice` DRC, LVS, routing | clean | clean (router 0, deck 0 judged) | S8 | acd07b5 |
| `qru_slice` starting utilization | 46% | 45.7% | S8 | acd07b5 |
| `qru_slice` plain channel between B and C | at most 12 um | 2.18 um, no cells | S8 | acd07b5 |
| `qru_slice` SLVT share | at most 25% | 0.30% | S8 | acd07b5 |
| `qru_slice` static IR drop | at most 1.0% | 0.92% VSS, 0.74% VDD | S8 | acd07b5 |
| `qru_slice` cells at synthesis | 50,000 ceiling | 41,839 (38,353 logic cells) | S8 | acd07b5 |
| `qru_top` setup at SS, routed | met | -6.8 ps, one endpoint | T11 | 218db88 |
| `qru_top` hold, routed | met | -12.0 ps at SS on one endpoint, met at FF; APB outputs -302 ps in shift | T11 | 218db88 |
| `qru_top` SLVT share | at most 25% | 0% | T11 | 218db88 |
| `qru_top` static IR drop | at most 2.0% | 3.94% VDD, 4.58% VSS, fed at bumps 50 um apart | T11 | 218db88 |
| `qru_top` cells at synthesis | 32,000 planned, 48,000 ceiling | 41,598 | T11 | 218db88 |
| Flat timing of the hierarchy | met | setup -15.2 ps, hold -12.0 ps (SS) and -1.6 ps (FF), shift hold -342 ps on APB outputs | T11 | 218db88 |
| Scan flush, both levels | every chain | 4 slice chains, 21 top chains pass | S8, T11 | 218db88 |
| Four-state reset | no unknown control output | 3 of 4 runs pass | | acd07b5 |
| Line and branch coverage | 90% | 99.5% and 98.8% (top), 99.2% and 98.3% (slice) | T11, S8 | 218db88 |
| Idle standard-cell power | at most 15% of full load | 3.56% (2.22 mW idle, 62.28 mW on the workload, SRAMs left out) | T11 | 218db88 |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench (all eleven
runs pass on both levels and on their netlists, with mutants and coverage), constraints of both levels in both
modes, scan chains on both levels, and routing and GDS of both levels with no router violations. The RTL is frozen
at commit a059d05 (doc/plan.rst, section RTL freeze).

Open (each in `signoff/pending` with its figure and cause):
- The locked UPDATE bound of 14,000 cycles holds for four lane multipliers. The slice runs two, chosen by the cell
  count of the first synthesis, and the requirements accept 28,000 cycles for two.
- `qru_slice`: hold of two scan inputs at FF, the read port's registers' clock skew, one register clock pin's slew,
  and the scan ports' slew and buffering.
- `qru_top`: setup on one path from a slice into `backsub`, hold on one path at SS, hold of the APB outputs in
  the shift mode, the port registers' clock skew, clock slew at two row-buffer registers, IR drop (worst at the slices' pins, under M8 and M9 straps 1.6 um wide), DRC on the grid's M6 and M7 via
  pads, n-wells without a tap in the LVS trace, and the slice's own open items, which the top inherits.
- Flat timing and the IR split of slice plus top (4.69% on VDD, 5.50% on VSS against 3%) miss with the same causes.
- The four-state reset check fails its run of a slice held in reset with `clk_en` low, which only the top's
  stretched reset avoids.
- The two late changes (ECOs) are not started.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | sign-off of every level; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, flat timing |
| Verilator 5, Icarus Verilog | testbench, scan flush, idle power and four-state reset simulations |
| KLayout with its Python module (`$PYTHON_EXE`) | layout pictures |
| Python 3 with NumPy | reference model, cycle model, case generator and the own checks' scripts |

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, `qru_slice` through placement with its placed checks, early sign-off of both levels, the top's synthesis |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, netlist, SPEF, SDC, LEF, Liberty for each corner, final timing report) |
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the project's own checks |
| `make model` | cycle model, model self-checks and the bench cases in `tests/cases/` |
| `make reset-check`, `make scan-flush`, `make flat-timing`, `make slvt-share`, `make idle-power`, `make ir-split` | the project's own checks; each has a `-fault` target that must see it fail |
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
| `runs/` | run table and records |

# Cobourg-QRU

Cobourg-QRU is the incremental Givens QR update and back-substitution unit of a SLAM accelerator. It keeps the
square-root information matrix of the active window (a 128-column upper-triangular block with its right-hand side),
folds new factor rows into it by Givens rotations, and solves for the state increments. It is implemented in ASAP7 at
850 MHz as four hardened `qru_slice` rotation slices in a ring under `qru_top`, with 15 SRAM macros in all.

![qru_top after placement](runs/img/qru_top_placed.png)

`qru_top` after placement (run T9): the four slices in the corners, the central band with both row buffers and the
increments SRAM, and the seam that joins the west and east ports to it. Flops are red, buffers orange, other cells
blue, the M8 and M9 mesh violet and teal.

## Targets

Figures come from the runs named, on the commit given in the last column. None of them is signed off.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Six-row UPDATE against a full block | 14,000 cycles (four lane multipliers); 28,000 accepted with two | 25,534 cycles with two | B4 | 757a75b |
| Back-substitution of 128 columns | 4,500 cycles | 4,299 cycles | B4 | 757a75b |
| `qru_slice` setup at SS after placement, 850 MHz | within 59 ps of the period | WNS 0.00 ps, TNS 0 | S7 | 743b3bf |
| `qru_slice` after clock tree and global route | met | setup +0.08 ps, hold +10.0 ps | S7 | 743b3bf |
| `qru_slice` global route overflow | none | 0 | S7 | 743b3bf |
| `qru_slice` starting utilization | 46% | 45.7% | S7 | 743b3bf |
| `qru_slice` plain channel between B and C | at most 12 um | 2.18 um | S7 | 743b3bf |
| `qru_slice` SLVT share | at most 25% | 0.32% | S7 | 743b3bf |
| `qru_slice` cells at synthesis | 25,000 estimated, 50,000 ceiling | 41,842 (38,356 logic cells) | S7 | 743b3bf |
| `qru_top` setup at SS after placement | within 59 ps of the period | WNS +14.3 ps, TNS 0 | T9 | 1b2b71a |
| `qru_top` cells at synthesis | 16,000 estimated, 32,000 planned | 41,358 (37,493 logic cells) | T9 | 1b2b71a |
| `qru_top` SLVT share | at most 25% | 0% | T9 | 1b2b71a |
| Mutants caught, `qru_top` | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | B4 | 757a75b |
| Line and branch coverage | 90% | 99.5% and 98.8% | B4 | 757a75b |
| Idle standard-cell power | at most 15% of full load | not measured | | |
| Static IR drop per rail | 3% (1.0% slice, 2.0% top) | not measured | | |
| Hold at FF, routed | met | not routed | | |

## Status

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench (all eleven
runs pass on both levels, with mutants and coverage), constraints of both levels in both modes, and placement of
both levels at 850 MHz at the slow corner.

Open:
- The locked UPDATE bound of 14,000 cycles holds for four lane multipliers. The slice runs two, chosen by the cell
  count of the first synthesis, and the requirements accept 28,000 cycles for two (`signoff/pending`).
- Both levels are well above their cell estimates (the plan's section Size and lane width).
- At the top, `scan_out[15:0]` are unconstrained endpoints until the slices' chains are stitched, and hold was not
  measured after placement.
- Detailed routing, GDS, scan stitching, the hand-off views, the full `signoff run` of either level, flat timing,
  idle power, IR drop, the scan flush and the four-state reset simulation are not done yet.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | sign-off of every level; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing |
| Verilator 5, Icarus Verilog | testbench, scan flush and four-state reset simulations |
| KLayout with its Python module (`$PYTHON_EXE`) | layout pictures |
| Python 3 with NumPy | reference model, cycle model and case generator |

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, `qru_slice` through placement with its placed checks, early sign-off of both levels, the top's synthesis |
| `make model` | cycle model, model self-checks and the bench cases in `tests/cases/` |
| `make slice-place`, `make slice-views`, `make top-place` | a level through placement, the slice's views for the top |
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

# Cobourg-QRU

Cobourg-QRU is the incremental Givens QR update and back-substitution unit of a SLAM accelerator. It keeps the
square-root information matrix of the active window (a 128-column upper-triangular block with its right-hand side),
folds new factor rows into it by Givens rotations, and solves for the state increments. It is implemented in ASAP7 at
850 MHz as four hardened `qru_slice` rotation slices in a ring under `qru_top`, with 15 SRAM macros in all.

LAYOUT_PICTURE

## Targets

FIGURES_TABLE

## Status

STATUS_TEXT

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | sign-off of every level; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing |
| Verilator 5, Icarus Verilog | testbench, scan flush and four-state reset simulations |
| KLayout | layout pictures |
| Python 3 with NumPy | reference model, cycle model and case generator |

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design and bench on both levels, `qru_slice` through global placement, early sign-off of both levels, floorplan rules |
| `make model` | cycle model, model self-checks and the bench cases in `tests/cases/` |
| `make slice-place`, `make top-place` | a level through placement |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table and records |

# Flat timing

The flat timing check times `qru_top` and its four slices as one design. The top's flow times the slices through
their Liberty views and sign-off times each level alone, so neither sees a path that crosses a slice boundary with
both sides' real wires, or the clock skew between the top's tree and the slices' trees. Here the top's netlist is
linked with the slice's netlist under every instance (`u_slice0` to `u_slice3`), the top's SPEF is read for the top
and the slice's SPEF once for each instance, and the top's SDC is read with the clocks propagated.

The check runs four OpenSTA sessions, one for each mode (`func`, `shift`) and corner (`slow`, `fast`). Every session
loads exactly one corner, because with several corners loaded the clock latency of one corner is mixed with another's.

## Running

```
make flat-timing
make flat-timing FLAT_TOP_NETLIST=... FLAT_SLICE_NETLIST=... FLAT_TOP_SPEF=... FLAT_SLICE_SPEF=...
make flat-timing-fault
```

The summary is written to `build/flat_timing/summary.txt` and printed. The target fails when the check fails.

| Variable | Default |
|---|---|
| `FLAT_TOP_NETLIST` | `build/qru_top/results/6_final.v` |
| `FLAT_SLICE_NETLIST` | `build/qru_slice/results/6_final.v` |
| `FLAT_TOP_SPEF` | `build/qru_top/results/6_final.spef` |
| `FLAT_SLICE_SPEF` | `build/qru_slice/results/6_final.spef` |
| `FLAT_FUNC_SDC`, `FLAT_SHIFT_SDC` | `constraints/qru_top.func.sdc`, `constraints/qru_top.shift.sdc` |
| `FLAT_SLICES` | `u_slice0 u_slice1 u_slice2 u_slice3` |
| `FLAT_SESSIONS` | `func_slow func_fast shift_slow shift_fast` |
| `FLAT_SLOW_LIBERTY`, `FLAT_FAST_LIBERTY` | SS or FF NLDM cells in RVT, LVT and SLVT, then both SRAM views |
| `FLAT_OUT` | `build/flat_timing` |
| `FLAT_TIMEOUT` | 3600 s for each session |

## Session

Every session reads the Liberty of its corner, links `qru_top` with black boxes refused, and requires each slice
instance to be a hierarchical instance. The top's SPEF must be read before the slices' SPEFs. A slice's port net is
added to the parasitic network of the top net outside the port, and a later read of the top's SPEF would replace that
network.

The SDC is read with `::clock_tree_built` set, so it propagates its clocks, and every clock must be propagated
afterwards. Derates of 0.95 early and 1.05 late are then set on all cells and nets. The SDC's own derates on the SRAM
cells are per cell and remain, and so does its clock uncertainty.

## Pass rule

The check passes only when every session meets all of the following:

- sta exits with status 0 within the time-out and writes no error or warning to its log
- every input file named above exists and is not empty
- every driver with a load has parasitics, and no driver is partially annotated
- no register or SRAM clock pin is unclocked or without a clock arrival, and no clock pin belongs to two clocks
- every slice instance has register and SRAM clock pins
- setup and hold worst slack are at least zero
- every report the summary reads can be parsed, and the figures agree with the timer's own reports

The worst slack of a session must equal the worst path in its path report, and the span of the grouped insertion
delays must equal the span in `report_clock_latency`.

`flat-timing-fault` runs the check twice on faulty inputs and succeeds only when both runs fail. The first names a
slice SPEF that does not exist. The second runs `func_slow` on a copy of the slice SPEF in which every net is renamed.

## Summary

| Section | Content |
|---|---|
| slack | worst slack, total negative slack and violating endpoints, for setup and hold in each mode and corner |
| worst paths | slack, startpoint, endpoint and path group of the worst setup and hold path |
| unconstrained endpoints | count for each mode and corner |
| insertion delay | for each clock and group of clock pins, the pin count and the earliest early and latest late arrival |
| skew | latest late minus earliest early arrival over all groups, and the setup and hold skew of `report_clock_skew` |
| sessions | wall time and peak memory |

The groups are the top's registers, the top's SRAMs, and each slice's registers and SRAMs. An arrival is that of the
rising transition at the clock pin, which is the active edge while the clock trees do not invert.

## Session files

| File | Content |
|---|---|
| `session.log` | sta's log |
| `figures.txt` | figures for the summary, ending in `complete` |
| `paths_setup.rpt`, `paths_hold.rpt` | five worst paths of every path group, with the clock paths expanded |
| `clock_latency.rpt`, `clock_skew_setup.rpt`, `clock_skew_hold.rpt` | the timer's clock reports |
| `unannotated.rpt`, `unconstrained.rpt`, `unclocked.rpt` | pins behind those counts |
| `time.txt`, `exit_code.txt` | wall time and peak memory, and sta's exit status |

## Test parasitics

Before the final SPEFs exist, `estimate_spef.tcl` writes an estimated SPEF and a matching netlist from a placed or
globally routed database. Physical-only cells are left out of the netlist, as in the final netlist.

```
PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LIBERTY_FILES="..." ODB=build/qru_slice/results/5_1_grt.odb \
  RC_FILE=flow/scripts/set_rc.tcl ESTIMATE=global_routing SPEF=... NETLIST=... \
  openroad -exit -no_splash -no_init scripts/flat_timing/estimate_spef.tcl
```

`ESTIMATE` is `placement` or `global_routing`. The netlist must come from the same database as the SPEF, because the
synthesized netlist has neither the buffers nor the names of placement.

## Clock gates under case analysis

The ASAP7 clock gates (`ICGx*`) have an unconditional CLK to GCLK arc and conditional arcs for the falling output
only. When case analysis makes a condition true (SE or ENA held at 1), OpenSTA disables the unconditional arc, so the
rising clock no longer reaches GCLK and every register behind the gate loses its clock arrival. `check_setup` does
not report these pins as unclocked. The check counts them for each group and fails when any are found.

# Clock wires

An ECO on a routed level must leave its clock tree as it was, wires included. Only a clock leaf that a new flop
joins (or that loses a removed flop) may be routed again. The sign-off tool's `[frozen]` section compares cells,
placement and sinks of the tree, not its wires, so this check compares the wiring of every clock net of the base
database with the same net in the ECO database.

The ECO route keeps the clock wires with `eco/scripts/hold_clock_wires.tcl`, which `eco/scripts/eco_route.tcl`
sources. The same file defines the clock nets for the ECO placement, the route and this check.

## Clock nets

A net is a clock net when its signal type is `CLOCK` (the tree builder and the flow's own clock scripts set it), or
when it reaches a clock pin (a LEF pin with `USE CLOCK`) through buffers, inverters and clock gates. The trace runs
upstream from each clock pin through the clock input of the driving cell, or through its only signal input. A
multi-input cell without a clock pin ends the trace, but its output net is still a clock net.

A net whose set of pins differs between the two databases is a changed leaf. It is routed again by the ECO and is
not compared.

## Hold during the ECO route

Before `detailed_route`, every clock net that has a wire and the same pins as in `ECO_BASE` is held:

1. Its wire is copied into special wires (`COREWIRE` boxes and vias), so the router reads it as fixed shapes.
2. The net is marked special, its guides are set aside and its pins lose their preferred access points.
3. Its `dbWire` is detached from the net.

After the route and the antenna repair, the special wires are destroyed, the nets are made ordinary again, and the
same `dbWire` objects are attached back, so the held wiring is unchanged to the byte. The guides are restored. An
instance that the router left without access points on its clock pins (a dummy load, for example) gets a pin access
index of -1, as a new instance has, so the next route computes its pin access again. A full `pin_access` would take
4.5 minutes on the slice.

Each step avoids a failure that was seen without it:

| Step left out | Failure |
| --- | --- |
| guides set aside | `DRT-0218` (guide not connected to design) on each held net |
| `dbWire` detached | the router writes every net's wire at its end, and a special net's wire is lost |
| access points cleared | SIGSEGV in `dbITerm::setAccessPoint` when the router writes its access points |

Without a base (as in `scripts/routed_repair.sh`), every clock net that still has a wire is held. A clock net whose
pins changed against the base but that still has a wire loses it and is routed. `HOLD_CLOCK_WIRES=0` turns the hold
off. Pins named in `ECO_REROUTE_LIST` on a held net are reported (`FLW-0731`) and keep their wires.

The ECO placement no longer sends clock nets of cells near a new cell to the router (`ECO_REROUTE_NEIGHBOURS`).

## Running

```
make clock-wires CLOCK_WIRES_BASE=build/qru_slice/results/6_final.odb \
  CLOCK_WIRES_ECO=build/qru_slice_eco/results/6_final.odb
make clock-wires-fault
```

| Variable | Default |
| --- | --- |
| `CLOCK_WIRES_BASE` | `build/qru_slice/results/6_final.odb` |
| `CLOCK_WIRES_ECO` | `build/qru_slice_eco/results/6_final.odb` |
| `CLOCK_WIRES_DIR` | `build/clock_wires` |

The report is written to `CLOCK_WIRES_DIR/report.txt` and printed. The target fails unless openroad exits with
status 0 and the report holds a `PASS` line.

`clock-wires-fault` compares the base with itself (it must pass), with a copy in which the longest clock wire is
destroyed (it must fail on that net), and with a truncated copy (it must fail).

## Report

Every clock net of the base is looked up by name in the ECO database. Its wire shapes (segments and patches by layer
and corners, vias by name and origin), its encoded wire, its special wires and its special flag must all be equal.

| Line | Meaning |
| --- | --- |
| `allowed, pins changed:` | leaves that new or removed flops changed, not compared |
| `new in the ECO, not compared:` | clock nets that the base does not have |
| `PASS N clock nets keep their wiring` | every other clock net is unchanged |
| `FAIL ...` | the count and the first five nets that differ, or the reason the comparison could not be made |

A net is listed as `missing`, `no wire`, `special wiring`, `N shapes differ` or `same shapes, encoded differently`.
A missing or unreadable database, a base without a routed clock net, and a base in which no clock net could be
compared all fail.

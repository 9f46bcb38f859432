qru_slice runs S10b to S10d: the last port skew and slew misses repaired on the routed database
===============================================================================================

Run S10 left ``qru_slice`` in SIGNOFF OPEN on two items after three attempts at each in the tree and repair stages:
five read-port registers 0.6 ps over the port-skew bound at SS, and two pins over the slew limit on the reset's
port-buffer net. Runs S10b to S10d keep S10's routed database (the flow of commit a14cbe5) and change only the repair
stage on the routed database (``scripts/routed_repair.sh``), each on 8 threads.

S10b: repeaters on long nets
----------------------------

The slew misses sat at the far end of a 110 um net (``net10040``) that the first repair had hung behind a BUFx16f.
The repair session's placement estimate kept it under 160 ps, so it saw nothing to do, while the routed wire gave
268.5 ps. S10b gave that session ``-max_wire_length 100`` (``ROUTED_MAX_WIRE_LENGTH``). It found one long wire and
split it, and the timing pass then showed one pin over, now at the input of the new buffer::

    fail slew/func/SS: 1 pins over; worst wire10041/A 0.2504 ns (at most 0.2)

Port skew was unchanged (59.35 ps at SS), and every other check passed (27 of 29, SIGNOFF OPEN).

S10c: port registers moved to an earlier leaf
---------------------------------------------

The five late registers hung on ``clknet_leaf_203_gated_clk``, below the 40 fF branch described in the record of
S9 to S11. A new first session of the repair stage (``flow/scripts/port_skew_repair.tcl``) reads the sign-off
parasitics, finds every port register whose clock arrives more than 52 ps from the mean of all registers, and moves
its clock pin to the nearest leaf of the same clock gate, within 25 um, whose registers sit within 30 ps of the mean.
Only port registers move, since the bound applies to them alone (a first version that moved every late register took
111, most of them the write-data registers of SRAM C). The paths into and out of the moved registers had room::

    port_read/rd_rsp_data[118]$_DFFE_PP_/D   setup 797.8 ps, hold 27.1 ps at FF
    rd_rsp_data[118] (output)               setup 229.0 ps

and the session moved eight::

    port_skew_repair: port_read/rd_rsp_data\[118\]$_DFFE_PP_ at +59.4 ps moves from clknet_leaf_203_gated_clk
        to clknet_leaf_210_gated_clk (29.1 ps, 3.5 um)
    port_skew_repair: mean 294.4 ps, 8 registers moved, 3 clock nets cleared

The abstract of S10c is the same file as that of S10b, so the top's run T13, placed with S10b's abstract, takes
S10c's layout and views unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S10
     - S10b
     - S10c
   * - port skew at SS, TT, FF (ps, at most 58.8)
     - 59.4, 55.4, 53.8
     - 59.35
     - 40.8, 38.2, 37.2
   * - slew, pins over 200 ps
     - 2, worst 268.5 ps
     - 1, 250.4 ps
     - 1, 227.6 ps
   * - setup at SS, hold (ps)
     - +30.8, +7.0
     - +30.8, +7.0
     - +30.8, +7.0
   * - verdict
     - OPEN (2 items)
     - OPEN (2 items)
     - electrical open, clocks pass

S10d: the slow load split on the sign-off parasitics
----------------------------------------------------

The last pin, ``wire10041/A`` at 227.6 ps, is the new buffer's input on ``net77``, the reset port buffer's net with
26.5 fF of wire from y = 39 to 90 um. The wire's resistance sets its slew, not the driver: in a session with the
sign-off parasitics, upsizing ``input78`` from BUFx12 to BUFx16f and BUFx24 gave 221.7 ps and 219.7 ps, and
``repair_design`` found the violation but changed nothing. The repair stage therefore has a second round: when the
repaired database's own timing pass still finds a slew miss, each load over the limit is driven through a BUFx6f
halfway between its driver and itself, the net is rerouted and the flow's final stage runs again::

    routed_repair: wire10041/A split from net77 halfway from input78
    [INFO DRT-0199]   Number of violations = 0.

S10d was made by running that round by hand on S10c with S10c's sign-off parasitics, the same commands that the
script runs after its first round. Its abstract is again the same file. The first run of ``signoff run`` on S10d
failed only on the two pending rows that no longer matched a miss; with them removed::

    PASS  clocks       10 of 10 items passed
    PASS  electrical   14 of 14 items passed
    PASS  slack        36 of 36 items passed
    figures: ... setup_slack_ns=0.030689 hold_slack_ns=0.006979 ...
    SIGNOFF PASS qru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are recorded in ``runs/signoff.csv``. Not run on S10d: the whole repair script from the flow's database
in one go (its two rounds ran as S10c and, by hand, S10d), and ``make signoff``.

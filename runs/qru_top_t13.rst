qru_top run T13: trimmed clock tree, run S10's slice views
=========================================================

Run T13 rebuilt the top from synthesis with the RTL of T12 and the slice views of run S10b, on 8 threads. Its one
change to the flow is the trim of the built tree (``flow/scripts/clock_latency_trim.tcl``, commit 6534048). The
slice was repaired twice more on its routed database while T13 ran (S10c and S10d). Both kept the abstract byte for
byte, so T13 was finished, merged and signed off with S10d's layout and views.

Why the tree was trimmed
------------------------

Run T12's sign-off arrivals at SS, read by unit (``build/diag/tree.tcl``), showed whole groups off the mean of 701 ps
together::

    u_row_input                    713  min  588.5  mean  684.5  max  793.7
    u_read_response_hop            129  min  801.3  mean  805.7  max  813.8
    u_core_reset_sync                2  min  846.8  mean  846.9  max  846.9
    g_buffer[0].u_row_buffer       122  ~ 610

The placement estimate of T12's tree stage gave the same picture within about 20 ps on most leaves (the reset
synchronizers 915 ps against 847 routed). The tree builder had put 72 delay buffers in front of its groups, shared
between them: thirteen in a row feed the free registers' whole tree, whose leaf at the reset synchronizers hangs on a
235 um wire. A late group therefore can't be advanced without moving others. A first version of the trim moved every
late leaf to a net higher in its branch, and diverged (leaves from -157 to +345 ps after its second round), because
each move loaded the shared nets. The version that ran delays every group below a clock gate, the free tree and each
slice (its clock pin plus 295 ps) to the latest group, then delays early leaves of their own and moves a late leaf
only to a driver within 80 um.

Tree stage
----------

::

    clock_branch_split: 19 branch nets cut in two, 38 buffers added
    clock_latency_trim: leaves from 620.4 to 862.7 ps, slices from 410.9 to 450.4 ps, target 798.1 ps, before the group pass
    clock_latency_trim: group pass: 30 buffers added, 0 leaves moved up their branch
    clock_latency_trim: leaf pass: 123 buffers added, 1 leaves moved up their branch
    clock_latency_trim: leaves from 714.8 to 876.2 ps, mean 794.7 ps, slices from 506.5 to 513.6 ps after trimming
    [INFO RSZ-0032] Inserted 4406 hold buffers.
    worst slack max -60.72

Read by group after the stage (``build/diag/cts_report.tcl``), every gated group but one now lies within 45 ps of
the mean. ``row_output``'s own tree spreads from -77 to +85 ps: six leaves in the north band (x = 197 to 227 um,
y = 173 to 199 um) hang on a long branch from the east seam, and one early leaf got faster, not slower, behind the
trim's buffers, whose sharper edge outweighed their delay. The free tree's synchronizer leaf stays +68 ps late. The
tree stage needed 4,406 hold buffers (5,184 in T12) and ended 20.7 ps short of setup (-60.7 ps against the 40 ps
margin; T12 -41.9 ps), on ``u_row_output.row_out_data``, whose capture leaves are the early ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage, placement estimate at SS
     - T12
     - T13
   * - register leaves, earliest to latest
     - 623 to 927 ps
     - 715 to 876 ps
   * - groups off the mean by more than 45 ps
     - row_input, read response hop, core registers, ring hops, row buffer 0, free tree
     - row_output (own spread), free tree (one leaf)
   * - hold buffers
     - 5,184
     - 4,406
   * - setup after the stage's repair (40 ps margin)
     - -41.9 ps
     - -60.7 ps

Routing
-------

Global route had no overflow (514,439 um). The first detailed route was killed by the kernel for lack of memory
48 minutes in (18.2 GB, with another design's detailed route beside it), and was run again from the global route's
database with nothing else routing: 43.5 minutes, five iterations (16,643, 2,366, 1,627, 8, 0), no violation.

Sign-off
--------

``signoff run signoff/qru_top.toml -j 6`` on T13, with S10d's views and layout, all checks (DRC included)::

    OPEN  slack        setup/func/SS: -0.03896 ns, u_backsub.header_pop$_SDFF_PN0_/QN to
                       u_backsub.u_reciprocal.u_multiplier.sum[23]$_DFFE_PP_/D; 82 of 12122 endpoints miss
                       hold/func/FF: -0.019242 ns, scan_in[17] to u_row_scheduler.writeback_buffer$_DFFE_PP_/SI; 6 miss
    OPEN  clocks       port_skew/func/SS/clk: 0.081715 ns (at most 0.0588), u_row_output.request_row[6]$_DFFE_PP_/CLK
                       at 0.8564, mean 0.7747; 6 of 400 port registers over
                       slew/func/TT: 255.66 ps (at most 60), u_row_output.response_final_beat[0]$_DFF_P_/CLK; 3 pins over
    OPEN  electrical   slew/func/SS: 81 pins over; worst u_row_scheduler.u_clock_gate.u_icg/ENA 0.4236 ns (at most 0.32)
    PASS  ir           drop/VDD 1.3243 %, drop/VSS 1.379 % (at most 2)
    PASS  drc          3 of 3 items passed
    OPEN  lvs          wells: 1380 n-wells reach no tap (the 'tool:' row)
    SIGNOFF FAIL qru_top (not signed off): 23 passed; failed: macros, levels, record; open: lvs, slack, clocks, electrical

``macros`` and ``levels`` failed only on the pending rows of T12 (the slice abstract and the slice's own verdict),
which no longer match a miss and are removed, and ``record`` on the figures of the last recorded run, which this run
did not write.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - T12
     - T13
   * - setup at SS
     - -90.9 ps, 154 endpoints
     - -39.0 ps, 82 endpoints
   * - hold, worst corner
     - -22.0 ps at SS, 50 endpoints
     - -19.2 ps at FF, 6 endpoints
   * - port skew at SS
     - 145.5 ps, 171 of 400 over
     - 81.7 ps, 6 of 400 over
   * - clock-pin slew at TT
     - 70.6 ps, 1 pin
     - 255.7 ps, 3 pins
   * - slew pins over at SS
     - 75
     - 81
   * - IR drop VDD, VSS
     - 1.22%, 1.30%
     - 1.32%, 1.38%
   * - flat timing: setup, hold SS, hold FF
     - -70.5, -35.9, -12.2 ps
     - -39.0, -26.0, -12.4 ps

The trim moved the top a long way towards its bounds, and what is left has two causes. ``row_output``'s branch net
``clknet_2_1__leaf_u_row_output.gated_clk`` runs 120 um from the east seam to six leaf buffers in the north band
and clocks ``response_final_beat[0]`` directly. The branch split skips a net with a register among its loads, so
that net kept its slow edge (255.7 ps at the register) and its leaves stay late, which is where the port skew is. The
repair stage on the routed database would move the six late port registers, split slow loads and repair hold, but
it has not run on T13: the top's late change was placed and routed on T13 as the flow left it, so that the two
stayed one base. Setup is left to the flow's stages, and the tree stage already ended 20.7 ps short.

Next: let the branch split take a branch net whose loads include registers (the register joining the nearer half),
run the repair stage on the top, and rerun the late change on that base.

With those two rows removed, ``signoff run signoff/qru_top.toml -j 4 --record`` on T13 gave the same figures and
recorded them::

    SIGNOFF OPEN qru_top (not signed off): 25 passed; open: lvs, slack, clocks, electrical

The project's own checks on T13 with S10d: scan flush (4 and 21 chains), SLVT share (0.40% and 0%), tap check
(2,154 n-wells, none untapped), four-state reset (4 of 4), IR split (2.11% VDD, 2.00% VSS) and idle power (4.62% of
full load) pass; flat timing misses (setup -39.0 ps, hold -26.0 ps at SS and -12.4 ps at FF).

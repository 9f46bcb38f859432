RTL against the bench (runs B1 to B8)
=====================================

These runs are ``signoff run signoff/qru_top.toml --only lock,design,bench`` and, from B3, ``mutants`` and
``coverage``, on the RTL of both levels.

B1: four runs wrong after UPDATE
--------------------------------

Seven of the eleven runs passed. workload, collide, queue and random failed after an UPDATE. In workload, R
rows 0 to 11 were exact and rows 12 to 127 wrong.

::

    fail run/test=workload: BENCH FAIL at 35511.084 ns, record 3082: row_out beat 252 (record 1882) is
    0cffed0ffbbeffd5f004adffca80c0c3, expected 0cffc69ffa47ffb5c004ab001a00ed47

The ring traffic was traced pass by pass against the model. The incoming rows were exact, but the stored
diagonal of row 12 was not, because the fifth LOAD had written row 32's data as row 12. ``row_input`` keeps
complete rows in arrival order, and its tail index added a 5-bit head and count, which wrapped past 31 (head 16
and count 16 gave a tail of 0 instead of 12). A completed row then overwrote the oldest entry. The compare was
widened to six bits, and all eleven runs passed.

B2: UPDATE cycles over budget
-----------------------------

With the fault mended, six dense rows took 14,879 cycles with four lane multipliers, against 14,000. Slice 0
waited 1,884 cycles for credits from slice 1. A slice needs about 30 credits to cover a row start (16 cycles of
factor loop, 7 from issue to output, 3 on the link, 4 for the credit's return), and the queue holds 24. Two
changes in the slice recovered the cycles without a deeper queue: a row may start its lane up to three cycles
before C and S are written, and a returned credit counts in the cycle it arrives.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Variant (four multipliers)
     - update_cycles
   * - Queue fault mended only
     - 14,879
   * - With the credit bypass
     - 14,498
   * - With the early start
     - 13,708
   * - With both
     - 13,332

``LANE_MULTIPLIERS`` was then set to 2 by the cell count of the first synthesis, 38,315 logic cells against
42,449 with four, the nearer to the 25,000 planned (the plan's section Size and lane width), and the UPDATE takes 25,534 cycles, against the 28,000 accepted at half rate. SOLVE takes 4,299.

B3: the mutation check's reference run fails
--------------------------------------------

bench and coverage passed (99.5% of lines, 98.8% of branches), but the mutation check's run with no mutant on
failed, differently for every random start.

::

    error run: with no mutant on, run test=workload of qru_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL at 56083.700 ns, record 1627: READ: read of 02c returned 00000002, expected 00000000

The RTL itself was right from every start. The scheduler's write-back wrote ``pack_word[position * 20 +: 20]``,
which Yosys writes out as a part-select with a negative offset, and Verilator 5.046 evaluates that wrongly. The
netlist-level runs therefore wrote back corrupted words. The six positions are now written by a loop of constant
slices, and the RTL and the Yosys netlist match register for register from zero and from random starts.

B4: mutants
-----------

The check caught 25 of the 30 mutants of the general draw, one short of its bar, and every mutant of the
control draw. The survivors are a scheduler pass condition, a carry-save bit of slice 2's lane, a bypass bit of
slice 3's lane, the east port's clock-gate enable held on, and the constant of back-substitution's saturation
edge. They get better tests, and the design and the draw stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - B1
     - B2
     - B3
     - B4
   * - Bench runs passing
     - 7 of 11
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - update_cycles
     - 14,879
     - 13,332
     - 25,534
     - 25,534
   * - Mutants caught (general, control)
     - not run
     - not run
     - reference run failed
     - 25 of 30, all

B5: survivors of the full sign-off runs
---------------------------------------

The full runs of both levels left five survivors in the slice's draw and two in the top's. Each was read against
its RTL and tried on a copy of the RTL with the change made by hand, with the eleven runs and with probes on the
signals it touches. Four are now caught and four change nothing that either specification names. The design and
the draw stay as they are. B5 is ``--only lock,design,bench`` of ``qru_top`` and ``--only mutants`` of both
levels, on the RTL of commit 1a7b07b, whose new root-gate enable moved the slice's numbers by one and added
survivor 99.

The credit counter of ``ring_port_out`` that ignores takes (slice 11, formerly 10) stays near full, so a slice
never waits for its downstream neighbour. No run made a slice slower than the one before it for long enough to
fill 24 entries. ``backpressure`` now loads seven rows at column 127 ahead of one at column 71, all owned by slice
3. Slice 3 takes one row per row spacing while slice 2 passes the long row every other cycle, so its input queue
fills, and with the mutant it overwrites its own entries::

    BENCH FAIL at 17637.060 ns, record 1180: row_out beat 772 (record 1170) is 47000000000000000000000000000000,
    expected 47ffad6ffcf3002c9ffd2e005b31bc18

An inverted root clock (slice 12, formerly 11) moves every slice flop to the falling edge. Every link of the slice is
valid or credit qualified, so at the top's ports only UPDATE_CYCLES (25,530 against 25,534) and SOLVE_CYCLES
(4,299 against 4,300) change, which no case can expect without fixing cycle counts in it. The top's bench may not
look inside the design, so ``qru_slice`` gets a bench of its own on its pins, ``tb/qru_slice_tb.sv`` (run
``ring``, an ``[[extra_bench]]`` of ``signoff/qru_slice.toml``). It fails when any slice output changes while
``clk`` is low, when ``ring_out`` sends more beats than its 24 credits and the credits returned allow, and when a
pass-through beat comes out changed. It also offers one credit while ``clk_en`` is low, which the slice must lose,
and so catches survivor 99 (``~rst_n`` inverted in the root-gate enable ``clk_en | ~rst_n``), whose gate stays
open whenever the slice is out of reset::

    BENCH FAIL at 94.080 ns: slice output changed while clk was low, 0.000 ns after its falling edge
    BENCH FAIL at 161.700 ns: ring_out sent 25 beats on 24 credits

The east port's gate enable held on (top 25, formerly 23) lets ``row_output`` load back-substitution's output word
while no SPILL or SOLVE runs. After a SOLVE that word is zero until back-substitution wakes again, and a CLEAR wakes
it, after which it shows the last two increments. The specification now states that ``row_out_data`` holds from
the end of a SPILL or SOLVE until the next one starts (Cobourg-QRU interface, section Ports), which the gated port
register always did. The bench checks it from every STATUS read that sees BUSY low to the next CTRL write with
SPILL or SOLVE set, and ``collide`` ends with a CLEAR after its 128-column SOLVE::

    BENCH FAIL at 50221.668 ns, record 2560: row_out_data changed from 00000000000000000000000000000000 to
    000000000000000000000000749ff3c2 with no SPILL or SOLVE running

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The first four below were tried on copies of the RTL with the change made by hand, with the eleven runs and the
slice's own bench, and no run failed. None changes a value at a port or register that the interface or the slice's
ports table names.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Why nothing at the ports changes
   * - slice 92, ``factor_unit`` loads ``x_zero`` in every cycle but that of ``stage[1]``
     - ``x_zero`` is read only while ``stage[15]`` is set, where the results, the diagonal and the overflow are
       written. ``x_value`` is loaded only by ``start``, which needs every stage bit clear, so from ``stage[2]`` to
       ``stage[15]`` both versions hold ``x_value == 0`` of the same row. The proof's induction stopped at 8 frames,
       short of the 15-stage sequence.
   * - slice 104, formerly 103, SRAM 1 loads ``held_data`` when no write is held
     - ``held_data`` is read only while ``held_valid`` is set, and SRAM 1 never holds a write. A write is held only
       when it meets a read of the same SRAM. Reads come from rotations, and a slice starts a row only after the
       previous row's last pair, so the previous row's writes that can still meet the new row's reads are those of
       words 20 and 21, in SRAMs 2 and 0. Word 19 is written 9 cycles after its last pair, while the nine pairs of
       words 20 and 21 take at least 18 cycles more. A diagonal written alone into word 19 (a row at column 119)
       goes 9 cycles after the row's first pair, and the next row starts 19 cycles after it at the earliest. A probe
       on every ``hold_load`` of the eleven runs saw SRAMs 0 and 2 only.
   * - slice 109, formerly 108, ``lane_slot_valid`` without its reset
     - The register shifts in ``stage_valid[2]``, which the reset clears, so five clock edges in reset empty it.
       The slice's ``rst_n`` is the top's stretched reset of 64 cycles, during which the root gate is open. Only a
       reset shorter than five cycles, which the slice's ports table rules out, would leave a stale valid.
   * - top 17, formerly 16, bit 5 of slice 3's lane bypass stuck at 1
     - In pass ``p`` slice 3 receives every ROTATE row at column ``4p + 3``, which it rotates, and every LOAD row
       that reaches it is its own. Its bypass therefore carries only CLEAR and FLUSH beats, whose entry the
       scheduler does not read. A probe saw 80 such beats in four runs and no other.
   * - slice 23 (R2's S16 and E11, numbered 24 in E11's draw), bit 11 of ``diagonal_shifted`` stuck at 1 in the
       compare that gives ``overflow_next``
     - The compare ``diagonal_shifted > 22'(ENTRY_MAX)`` with ``ENTRY_MAX`` = 0x7ffff is true exactly when one of
       bits 21 to 19 is set, so bit 11 never changes it. Sign-off run S12 reported 30 of 30 on the same RTL; R2
       reported this mutant as a survivor (29 of 30), and no run or probe was made for it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mutants caught
     - slice, before
     - slice, B5
     - top, before
     - top, B5
   * - General draw (bar 26 of 30)
     - 28 of 30
     - 30 of 30
     - 28 of 30
     - 29 of 30
   * - Control draw (bar 14 of 20)
     - 17 of 20
     - 17 of 20
     - 20 of 20
     - 20 of 20

The slice's own bench counts for mutants and coverage but not at a release, where the slice's draws fall to 29 of
30 and 16 of 20, still above both bars. Coverage and gate-level runs were not part of B5, and the slice's bench has
not run on a netlist. ``--only lock,design,bench`` of ``qru_slice`` passed with the new cases before the slice's
bench gained its ``clk_en`` step. The four equivalent mutants rest on the reading and the probes above, not on a
proof.

B6: west-port slots, SPILL_LAST and the reset edges of the handshake outputs
----------------------------------------------------------------------------

Three faults were mended at commit cf2b75d, each with a test that fails on the RTL before the mend (1b6e163) and
passes after it. The west port took up to three beats of a new row with all 20 slots in use, because the skid
buffer and the check stage asked for a slot only when a first beat reached the stage. ``row_in_ready`` is now held
low ahead of a row start unless a slot is free beyond the row starts already in flight. SPILL compared its cursors
with the live SPILL_LAST, so a lower value written during the command let them pass the bound and wrap; the value is
now latched at the start. ``row_in_ready``, ``row_out_valid``, ``apb_pready`` and ``irq_done`` were registers ANDed
with a synchronizer output that the reset clears asynchronously, so they fell between clock edges on an untimed path;
the registers now take the synchronizer output as a synchronous clear.

New checks: the run ``slots`` (one-beat rows, a 20-beat row and a stream of two-beat rows offered with every slot in
use), a SPILL_LAST write during a SPILL in ``backpressure``, and a monitor of the four handshake outputs against
the rising edges of their clocks, with resets that start while a west or east beat is taken and during an APB write
with ``irq_done`` high. On the RTL before the mend::

    BENCH FAIL at 2323.188 ns, record 28: row_in_ready high in 4 of 400 cycles and 3 beats of new rows taken with
    every row slot in use
    BENCH FAIL at 22989.036 ns, record 1418: unexpected row_out beat 00000000000000000000000000000000
    core_reset: ... record 162: row_in_ready changed 0.300 ns after the last rising edge of clk
    apb_reset: ... record 244: irq_done changed 3.100 ns after the last rising edge of pclk

With one old file put back at a time, each fault fails on its own runs. ``signoff run signoff/qru_top.toml --only
lock,design,bench,coverage,mutants -j 4`` on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - B6 (top)
   * - Bench items
     - 16 of 16
   * - Lines, branches
     - 99.5%, 98.8%
   * - General draw (bar 26 of 30)
     - 29 of 30
   * - Control draw (bar 14 of 20)
     - 20 of 20
   * - UPDATE, SOLVE cycles
     - 25,534, 4,300

The survivor is again mutant 17, bit 5 of slice 3's lane bypass, equivalent by the reading in B5. The ECO
revision's bench holds 12 runs, the bench's limit, and leaves ``slots`` out; the late changes do not touch
``row_input``. The monitor ignores changes at time zero. A STATUS read set up within three ``pclk`` cycles after
``rst_n`` falls crosses into the core before the APB side sees the reset and ends with ``apb_pslverr``; the
interface states this, and the bench's busy-port resets wait four ``pclk`` edges before their first access rather
than test that window.

B7: row starts counted after dropped beats
------------------------------------------

The slot check of B6 counts the row starts on their way to a slot. It added one after every beat with the last flag
and took one off when a beat left the check stage as a first beat, and the format check marks as first every beat
that it drops after a row without its last flag. Each dropped beat so took off a start that was never counted, and
the two-bit count read k low modulo 4 after k dropped beats. One dropped beat admitted a row with every slot in use,
and two or three held ``row_in_ready`` low with one or two slots free until a command freed more. The stage now
carries the push side's own mark of a row start, so the two counts agree for every beat (commit 1917068).

Six sections at the end of ``slots``, each after CLEAR: one, two and three dropped beats with 12, 12 and 14 rows
held and rows offered up to the last slot and one past it, and the same with 17, 18 and 19 rows held and two-beat
rows that must take the last slots. On the RTL before the mend each section fails on its own::

    BENCH FAIL at 22613.892 ns, record 1383: row_in_ready high in 3 of 400 cycles and 3 beats of new rows taken with
    every row slot in use
    READ: read of 008 returned 00001102, expected 00001402

``signoff run signoff/qru_top.toml --only lock,design,bench,coverage,mutants -j 2`` on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - B7 (top)
   * - Bench items
     - 16 of 16
   * - Lines, branches
     - 99.5%, 98.8%
   * - Mutants, control mutants
     - 29 of 30 (the other proved equivalent by the tool), 100%
   * - UPDATE, SOLVE cycles
     - 25,534, 4,300

The ECO revision's bench leaves ``slots`` out, as in B6, so the new sections run on the base RTL alone. When fewer
beats are taken than a ``held_off`` record expects, the bench's message prints the difference as an unsigned
underflow (4294967290 beats), and ``WAIT_SENT`` has no time-out of its own, so the held-off sections check the row
count with a STATUS read after a delay.

B8: every bit of the seed table
-------------------------------

One changed bit in an item of the factor unit's seed table, the slope of item 56 (9,877 made 9,876), passed every
run. Such a change moves Y0 by at most one LSB for some fractions, and the Newton step cancels most of that: over
random m a one-LSB change of Y0 moves Y0 * v by about 2^20 (median), against the 2^25 that Y keeps, so Y changes
for a few pairs in a hundred within the segment, and P, C or S for fewer. The runs' factor operations met segment 56
too seldom to show it.

The end of ``arith`` now holds a section made for the table (``seed_table`` in ``model/gen_cases.py``). For each of
the 2,112 changes of one bit in one item (the 6-bit label, the 22-bit seed or the 16-bit slope of each of the 48
items), the generator finds a factor operation whose spilled diagonal or right-hand side differs under the changed
table, and asserts that the whole set tells every change apart; the model's ``factor`` takes the table as an
argument and keeps the factor unit's widths of Y0, t, v and Y, so a changed table wraps as the RTL does, and a
model self-check shows that the unchanged table never reaches those widths. Pairs are drawn near a step of Y and
mostly at a normalizing shift of 2, where a change of Y shows most often in P. 86 operations cover every change; each
round loads stored rows 120 to 127 with a diagonal and a right-hand side alone, folds into each one new row with a
leading entry and a right-hand side alone, and spills the eight rows. Each slice takes the whole set, 43 rounds in
all. The default item is not read: m >> 34 is 16 to 63 whenever the factor unit's third rule applies.

The generator's check was seen to stop when the last operation was left out (``AssertionError: seed bit 0 of item
63``), and the width self-check when Y0 was given 20 bits. Built on copies of the RTL with one change each, the bench
gave::

    slope of item 56, 9877 to 9876    arith fails, the 11 other runs pass (also on the ECO revision)
    seed of item 16, bit 0            arith and random fail
    slope of item 63, bit 0           arith fails
    seed of item 45, bit 3            arith fails
    label of item 30, bit 0           11 of the 12 runs fail

    BENCH FAIL at 57085.980 ns, record 1771: row_out beat 538 (record 1763) is 7a000000000000000000000000078872,
    expected 7a000000000000000000000000078873; column 122 is 78872, expected 78873;

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` of the four levels with the new section:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``qru_top``
     - ``qru_slice``
     - ``qru_top_eco``
     - ``qru_slice_eco``
   * - Bench items
     - 16 of 16
     - 14 of 14
     - 16 of 16
     - 15 of 15
   * - Lines, branches
     - 99.5%, 98.8%
     - 99.2%, 98.3%
     - 99.5%, 98.8%
     - 99.2%, 98.3%
   * - Mutants, control mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20
   * - RTL simulation, all runs
     - 3.66 s (2.92 s before)
     - 3.06 s
     - 2.53 s
     - 2.72 s

The survivor of both tops is mutant 17, bit 5 of slice 3's lane bypass, as in B5 to B7. The slice ECO's survivor is bit 11
of ``diagonal_shifted`` stuck at 1 in the factor unit's overflow compare against 2^19 - 1, which the base slice's run
proved equivalent (its mutant 23) and the ECO run left undecided; by reading it changes no output, since setting a bit
below bit 19 neither lifts a value of at most 2^19 - 1 above it nor lowers one above it. The gate-level runs
(``gatesim``) have not run with the new section: the netlists were not built again for it.

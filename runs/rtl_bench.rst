RTL against the bench (runs B1 to B4)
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

Cobourg-QRU plan
================

Cobourg-QRU is the back-end solver of a SLAM accelerator. It keeps the square-root information matrix R of the active
window, a dense upper-triangular block of 128 state columns with the right-hand side d as column 128. It folds batches
of new factor rows into R by Givens rotations and solves R δ = d by back-substitution. It is built in ASAP7 at 850 MHz
(1.176 ns) as two levels. ``qru_slice`` is hardened once and placed four times, and ``qru_top`` holds the four slices,
the row buffers, the scheduler, back-substitution and the registers. Everything visible at the ports is given in the
interface document. This document gives the arithmetic, the micro-architecture, the clocks and the floorplan.

Arithmetic
----------

Entries are 20-bit two's complement Q4.15. Rotation coefficients are 20-bit two's complement Q1.18, so that 1.0 is
``2^18``. All shifts below are arithmetic and round toward minus infinity, which is called truncation. Saturation clamps
to the 20-bit range ``[-2^19, 2^19 - 1]`` and sets ERRORS.OVERFLOW.

Factor unit
~~~~~~~~~~~

For stored row ``i`` with diagonal ``r`` and a new row whose leading entry is ``x`` (both Q4.15 integers), the factor
unit gives ``C``, ``S`` (Q1.18) and the new diagonal ``P`` (Q4.15).

1. When ``x = 0``: ``C = 2^18``, ``S = 0`` and ``P = r``. This rule takes precedence.
2. Otherwise, when ``r = 0``: ``C = 0``, ``S = 2^18`` for ``x > 0`` and ``-2^18`` for ``x < 0``, and ``P = |x|``
   saturated.
3. Otherwise ``a = r^2 + x^2`` (unsigned, 40 bits). Let ``z`` be the number of leading zeros of ``a`` in 40 bits,
   ``h = z - (z mod 2)`` and ``m = a << h``, so that ``2^38 <= m < 2^40``.

   - Seed: ``k = m >> 34`` (16 to 63) and ``f = (m >> 24) mod 2^10``. ``T(k) = round(2^23 / sqrt(k))`` for ``k`` below
     64, computed in double precision with ties away from zero, and ``T(64) = 2^20``. ``G(k) = T(k) - T(k + 1)``.
     ``Y0 = T(k) - ((G(k) * f) >> 10)``.
   - One Newton step: ``mh = m >> 16``, ``t = (Y0 * Y0) >> 18``, ``u = (mh * t) >> 22``, ``v = 3 * 2^24 - u`` and
     ``Y = (Y0 * v) >> 25``. ``Y`` approximates ``2^40 / sqrt(m)`` to about 20 bits.
   - Outputs: with ``q = 22 - h / 2``, ``C = (r * Y) >> q`` and ``S = (x * Y) >> q``, each clamped to
     ``[-2^18, 2^18]`` without an error. ``P = (mh * Y) >> (24 + h / 2)``, saturated.

A diagonal that LOAD writes may be negative. Rule 3 then gives a negative ``C`` and a positive ``P``, which is still a
rotation. Rules 2 and 3 write a diagonal that is zero or positive. Rule 1 keeps ``r``, which LOAD may have written
negative.

Update lane
~~~~~~~~~~~

For every column ``j`` right of the diagonal (``i + 1`` to 128), with stored entry ``r_j`` and new-row entry ``x_j``:

- ``r'_j = sat((C * r_j + S * x_j) >> 18)``
- ``x'_j = sat((C * x_j - S * r_j) >> 18)``

The two products are added at full width (41 bits) and the sum is truncated once. Rules 1 and 2 make identity and
exchange rotations exact, so that neither drifts. The new diagonal ``P`` is written into column ``i`` of the stored
row and into the slice's diagonal register file, and the new row leaves with columns ``i + 1`` to 128.

An UPDATE gives exactly the result of this sequential order: for each stored row ``i`` from 0 to 127, for each batch
row in arrival order whose leading column is ``i``, rotate. A batch row whose leading column is above ``i`` is not
touched by row ``i``. After row 127 the batch rows hold only their residual in column 128, which is dropped.

Rounding in the ECO revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO revision rounds each of the two 41-bit sums half to even at bit 18 instead of truncating it. With the sum
``total`` (``C * r_j + S * x_j`` or ``C * x_j - S * r_j``), the kept value ``v = total[40:18]`` (23 bits, two's
complement), its LSB ``l = total[18]``, the guard bit ``g = total[17]`` and the sticky bit ``s``, the OR of
``total[16:0]``, the result is

- ``sat(v + (g & (s | l)))``

Saturation and ERRORS.OVERFLOW act on the rounded value exactly as in the base revision. The increment cannot wrap
the 23-bit value, because the magnitude of a sum is at most ``2^38``. The factor unit is unchanged, and identity and
exchange rotations stay exact, because their sums are multiples of ``2^18``.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - ``total``
     - ``v``, ``g``, ``total[16:0]``
     - Base
     - ECO
   * - ``3 * 2^17`` (``C = 2^17``, ``r_j = 3``, ``x_j = 0``)
     - ``0x000001``, 1, 0 (a tie, ``v`` odd)
     - 1
     - 2
   * - ``5 * 2^17`` (``r_j = 5``)
     - ``0x000002``, 1, 0 (a tie, ``v`` even)
     - 2
     - 2
   * - ``-3 * 2^17`` (``r_j = -3``)
     - ``0x7ffffe``, 1, 0 (a tie, ``v = -2`` even)
     - -2
     - -2
   * - ``(2^19 - 1) * 2^18 + 2^17``
     - ``0x07ffff``, 1, 0 (a tie, ``v`` odd)
     - ``2^19 - 1``
     - ``2^19 - 1``, OVERFLOW
   * - ``-2^19 * 2^18 - 2^17``
     - ``0x77ffff``, 1, 0 (a tie, ``v = -2^19 - 1`` odd)
     - ``-2^19``, OVERFLOW
     - ``-2^19``

The patch computes ``s`` without a carry chain. With ``a = sum_1[16:0]`` and ``b = carry_1[16:0]``, the two words
whose sum is ``total[16:0]``, the low 17 bits of the sum are all zero exactly when every bit's half sum ``a[i] ^ b[i]``
equals ``a[i-1] | b[i-1]`` (0 for bit 0): while the bits below ``i`` sum to zero, the carry into bit ``i`` is the OR
of the two bits below it, and bit ``i`` of the sum is zero exactly when its half sum equals that carry. So ``s`` is
the OR over the 17 bits of ``(a[i] ^ b[i]) ^ (a[i-1] | b[i-1])``. The guard bit keeps the carry chain into bit 17.

At the upper bound the rounded value ``2^19`` saturates, so the result is unchanged and OVERFLOW is set. At the lower
bound the rounded value ``-2^19`` fits, so OVERFLOW is no longer set. A result of the ECO revision is therefore one
LSB above the base result exactly when ``g & (s | l)`` holds and the rounded value fits, and OVERFLOW can differ in
either direction for a sum within half an LSB of the range.

Back-substitution
~~~~~~~~~~~~~~~~~

With ``n = min(NUM_COLS, 128)``, ``Δ_j = 0`` for ``j >= n``, and for ``i`` from ``n - 1`` down to 0:

1. ``acc = Σ r_ij * Δ_j`` over ``j = i + 1`` to ``n - 1``, exact (48 bits). ``t = d_i * 2^15 - acc``.
2. ``t15 = t >> 15``, clamped to ``[-2^23, 2^23 - 1]``. A clamp sets ERRORS.OVERFLOW.
3. When ``r_ii = 0``: ``Δ_i = 0`` and ERRORS.ZERO_DIAGONAL is set.
4. Otherwise ``ra = min(|r_ii|, 2^19 - 1)``, ``e`` is the shift that gives ``mr = ra << e`` with ``2^18 <= mr < 2^19``,
   and the reciprocal is seeded and refined twice. ``Z = floor(2^37 / (k * 2^12 + 2^11))`` with ``k = mr >> 12``
   (64 to 127), then twice ``w = 2^19 - ((mr * Z) >> 19)`` and ``Z = (Z * w) >> 18``.
5. ``Δ_i = (t15 * Z) >> (22 - e)``, negated when ``r_ii < 0``, then saturated.

The increments Δ are Q4.15. The sum in step 1 is exact, so the order of its terms is free.

In the ECO revision step 3 applies to every tiny diagonal, one whose magnitude is below ``2^10``, and sets
ERRORS.ZERO_DIAGONAL only for ``r_ii = 0``. The interface document gives the rule and its status bit in section
Revisions. The normalizing shift ``e`` of step 4 is at least 9 exactly for a tiny diagonal (18 for zero), so
``backsub`` takes the test from ``e``, which its pipeline already carries.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Level
     - Content
   * - ``row_input``
     - top
     - West port with a two-entry skid buffer, row format check, slot allocation in arrival order. Ready is held low
       ahead of a row start unless a slot is free beyond those that the row starts in flight will take.
   * - ``row_buffer`` (two)
     - top
     - 256x128 SRAM each, ten slots of 24 words, one access a cycle, ring accesses ahead of west writes
   * - ``row_scheduler``
     - top
     - Commands, batches and passes, ring injection and write-back, slice clock enables
   * - ``ring_hop`` (four)
     - top
     - One register stage on each link between slices and on the link back to the top
   * - ``backsub``
     - top
     - Two multiply-accumulate lanes, seeded reciprocal, increments SRAM (128x64, three entries a word)
   * - ``row_output``
     - top
     - East port, spilled rows and increments, realigns stored words to row beats
   * - ``apb_regs``
     - top
     - APB slave in ``pclk``, four-phase request and acknowledge into ``clk``, register file in ``clk``, ``irq_done``
   * - ``factor_unit``
     - slice
     - Seeded reciprocal square root, diagonal register file (32 x 20 bits)
   * - ``update_lane``
     - slice
     - ``LANE_MULTIPLIERS`` (2 or 4) 20 x 20 multipliers in two stages, add, truncate, saturate
   * - ``word_select``, ``word_merge``
     - slice
     - Six entries in a 128-bit word, entry position by column
   * - ``ring_port`` (in and out)
     - slice
     - One entry a beat with credit flow, a 24-entry input queue
   * - ``slice_ram`` (three)
     - slice
     - 256x128 SRAM with a one-word write-holding register and read bypass

Slice storage
~~~~~~~~~~~~~

Slice ``k`` holds the global rows ``i = 4q + k`` for ``q`` from 0 to 31. Entry ``j`` of row ``i`` lies in word
``w = j / 6`` at position ``j mod 6`` (bits ``20p + 19`` to ``20p``), so a row uses words 0 to 21 of its 24-word slot.
Word ``w`` of local row ``q`` is held in SRAM ``w mod 3`` at address ``8q + w / 3``. Consecutive words so fall in
different SRAMs. The diagonal register file holds ``r_ii`` of all 32 local rows and is written by CLEAR, LOAD and every
rotation, so the factor unit never reads the SRAM for it.

Ring
~~~~

Every link carries one beat a cycle with credit flow. A beat is 35 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 19:0
     - Entry
   * - 27:20
     - Column, 0 to 128
   * - 30:28
     - Batch row, the row's slot tag within the command
   * - 31
     - First beat of a row
   * - 32
     - Last beat of a row
   * - 34:33
     - Kind: 0 ROTATE, 1 LOAD, 2 CLEAR, 3 FLUSH

A row is a run of beats from first to last with consecutive columns ending at 128. Slice ``k`` treats a row by the
column ``c`` of its first beat.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Slice ``k``
   * - ROTATE
     - When ``c < 128`` and ``c mod 4 = k``, rotates the row against local row ``q = c / 4`` and sends on columns
       ``c + 1`` to 128. Otherwise the row passes unchanged.
   * - LOAD
     - When ``c mod 4 = k``, writes columns ``c`` to 128 into local row ``q = c / 4``, with positions left of ``c`` in
       the first word written as zero, and sets the diagonal register. The row is consumed. Otherwise it passes.
   * - CLEAR
     - One beat. Writes zero to every address of the three SRAMs and to the diagonal register file, then passes the
       beat on.
   * - FLUSH
     - One beat. Passes on once every earlier beat has been sent on and every SRAM write it caused has been made.

A FLUSH that reaches the top so proves that the slices have finished the command. The input queue of every slice holds
24 beats and its sender starts with 24 credits. A credit returns when the queue releases a beat.

Slice ports
~~~~~~~~~~~

Every slice port except ``clk``, ``clk_en`` and ``rst_n`` is registered inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``clk_en``
     - in
     - 1
     - Clock, synchronous reset from the top's stretched reset, root clock gate enable
   * - ``slice_id``
     - in
     - 2
     - ``k``, tied at the top
   * - ``ring_in_valid``, ``ring_in_beat``
     - in
     - 1, 35
     - Beats from the upstream link
   * - ``ring_in_credit``
     - out
     - 1
     - One credit back to the upstream sender
   * - ``ring_out_valid``, ``ring_out_beat``
     - out
     - 1, 35
     - Beats to the downstream link
   * - ``ring_out_credit``
     - in
     - 1
     - One credit from the downstream receiver
   * - ``rd_req_valid``, ``rd_req_row``, ``rd_req_word``
     - in
     - 1, 5, 5
     - Word read for SPILL and SOLVE, local row and word
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - out
     - 1, 128
     - Read word at a fixed latency, at most one request in two cycles
   * - ``overflow``
     - out
     - 1
     - One-cycle pulse when the lane or the factor unit saturates
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

Reads are issued only while no ring command runs in the slice. ``clk_en`` must be high while ``rst_n`` is low,
because every slice flop resets synchronously behind the root gate, and the top drives it high from the stretched
reset. A slice held in reset with ``clk_en`` low keeps unknown state (four-state reset check, run
``slice-gate-closed``).

Pass schedule
~~~~~~~~~~~~~

A batch is the oldest BATCH_ROWS complete rows, up to eight. The scheduler runs it in 32 passes. In pass ``p`` slice
``k`` rotates every active batch row, in batch order, against its local row ``p`` (global row ``4p + k``), and sends each
rotated entry on as soon as it leaves the lane. Slice 3 sends its output back to the top, where it is packed into the
batch row's own slot, start-aligned, for the next pass. The ring is therefore a pipeline closed through the row buffer,
and back-pressure always ends at a slot that is already allocated, so it cannot deadlock.

A row is injected in pass ``p`` only when ``floor(c / 4) <= p``, where ``c`` is its current start column, so a row that
starts at column ``s`` skips the passes below ``floor(s / 4)``. In pass ``floor(s / 4)`` it passes slices ``k < s mod 4``
unchanged. The scheduler reads a row for pass ``p + 1`` while slice 3 is still writing it back, word by word, as soon as
each word is complete. After pass 31 each batch row holds only its residual, which is dropped. A FLUSH then ends the
command.

Factor loop
~~~~~~~~~~~

The factor loop runs from a row's leading entry in the slice's input register to the new diagonal in the diagonal
register file. Its bound is 18 cycles, on which the row spacing rests.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Input and leading-zero count
     - 1
   * - Normalize
     - 1
   * - Squares
     - 2
   * - Sum
     - 1
   * - Seed table and interpolation
     - 2
   * - One Newton step (three dependent products)
     - 6
   * - Outputs
     - 2
   * - Denormalize and write
     - 1
   * - Total
     - 16

Entries that arrive while the factor loop runs wait in the 24-entry input queue. The next batch row at the same stored
row waits for the new diagonal, so rows at one stored row are spaced by at least 18 cycles.

Cycle budgets
~~~~~~~~~~~~~

Slice 0 carries the most work. Six dense rows against a full block give it ``6 * Σ (128 - 4p) = 12,672`` pairs over
the 32 passes. Each row's leading entry takes a link cycle of its own, and a row of fewer than 18 pairs still occupies
18 cycles because of the factor loop, which adds 360 cycles. Fill, drain, the row-buffer round trip and FLUSH add about
80. The cycle model (``make model``) gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Lane
     - Row floor
     - Fill
     - Total
     - Budget
   * - UPDATE, six dense rows, four multipliers
     - 12,672
     - 360
     - 83
     - 13,115
     - 14,000
   * - UPDATE, six dense rows, two multipliers
     - 25,344
     - 72
     - 83
     - 25,499
     - 28,000
   * - SOLVE, 128 columns
     - 4,064
     - 0
     - 220
     - 4,284
     - 4,500

Back-substitution forms 8,128 products on two lanes in 4,064 cycles. The short rows near the bottom, where a row's
last term waits for the previous increment, and the reciprocal of the first rows add about 220. The model keeps 24
entries in every slice input queue. With 16 entries the UPDATE takes 14,726 cycles and with 8 it takes 19,835, which
is why the queue holds 24.

Read and write of one slice SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane reads a word, rotates its six pairs in six cycles (twelve with two multipliers) and writes it back. When the
next batch row starts reading a stored row while the previous one is writing its last words, a read and a write meet
in one SRAM (for example slice 0, pass 7, stored row 28: batch row 0 writes word 20, SRAM 2 address 62, in the cycle
in which batch row 1 reads word 5, SRAM 2 address 57). The write then waits one cycle in the SRAM's write-holding
register, and a read of the held address is served from that register.

Size and lane width
-------------------

The lane width was set from the first synthesis of ``qru_slice`` (OpenROAD-flow-scripts, slow corner, LVT and RVT,
hierarchy kept). Logic cells are all cells but buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``LANE_MULTIPLIERS``
     - Logic cells
     - All cells
     - UPDATE cycles (bench)
   * - 4 (run B4)
     - 42,449
     - 46,143
     - 13,332
   * - 2
     - 38,315
     - 41,805
     - 25,534

Two multipliers come nearer the 25,000 cells planned for a slice, so ``LANE_MULTIPLIERS`` is 2. The UPDATE of six dense
rows then takes 25,534 cycles, within the 28,000 that the requirements accept at half rate. Both widths stay far
above the estimate, because the factor unit (three shared multipliers and its pipeline), the 24-entry input queue and
the word select and merge logic of three SRAMs are larger than the estimate allowed. The top level synthesizes to
37,493 logic cells (41,358 in all, run T9) against the 16,000 estimated, most of it back-substitution. The sizes that
the floorplans are drawn for are therefore about 38,000 logic cells for a slice and 37,000 for the top. Four
multipliers remain a measured alternative that meets the 14,000-cycle update at about 4,100 more logic cells a slice.

Floorplan
---------

qru_slice
~~~~~~~~~

The slice is drawn as slice 0 (R0), with its port edge to the east. SRAM A stands at the west edge with its M4 pins
facing east (MY). The lane, the factor unit, the input queue and the word select and merge of A and B fill the lane
region between A and B. B (R0) and C (MY) stand back to back with a plain channel of 2.16 um. C's word logic, the
ring ports and the read port fill the port region east of C. Every signal pin is on the east edge. The SRAMs are
never rotated by 90 degrees, because their pins are on M4. The slice routes signals on M2 to M5 and carries its grid
on M1 and M2 rails with M5 straps that reach the SRAMs' M4 supply pins.

The SRAMs are 84 um tall and span most of the slice, with M4 blocked over them and M5 vertical, so every signal
between the lane region and the port region passes in the strips above and below the macros. 393 nets cross B and
C, about twice the 200 first planned. One 11 um strip above the SRAMs did not route. The SRAMs are therefore centred
between two strips of about 8.1 um, about 550 horizontal tracks on M2 and M4 after the router's derating, and soft
blockages keep logic out of both strips over every SRAM and the channel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells at the floorplan, with scan flops (two multipliers)
     - 5,562 um2
   * - Free area at 46% starting utilization
     - 12,091 um2
   * - SRAMs with their row halos of 1.08 um
     - 4,880 um2
   * - Core height (84 um SRAM and two strips)
     - 100.17 um
   * - Core width, (12,091 + 4,880) / 100.17
     - 169.40 um
   * - Lane region, A to B
     - 97.08 um
   * - Channel, B to C
     - 2.16 um
   * - Port region, C to the east edge
     - 20.00 um
   * - Die
     - 171.56 x 104.49 um

qru_top
~~~~~~~

The slices sit in the corners, slice 0 north-west (R0), 1 north-east (MY), 2 south-east (R180) and 3 south-west
(MX), so that the ring runs clockwise and every port edge faces the central band. The band holds both row buffers,
north and south, and the increments SRAM between them near the east seam beside ``row_output``. A seam of 12 um
joins the west and east ports to the band. The band was planned at 50 um, but the top's logic is 2.4 to 3 times its
estimate and did not legalize there, so it is 60 um wide.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Die width, two slices, the band and two core margins of 1.08 um
     - 2 x 171.56 + 60 + 2.16 = 405.28 um
   * - Die height, two slices, the seam and two margins
     - 2 x 104.49 + 12 + 2.16 = 223.14 um
   * - Aspect ratio
     - 1.82

Row input pins are on the west edge, row output pins on the east edge, APB, ``irq_done``, the clocks and the resets
on the north edge, and scan on the south edge. The top routes on M2 to M7 and crosses the slices on M6 and M7. Its
grid has M1 and M2 rails and M5 straps in the band and seam, and a mesh of M8 and M9 over the whole die, with via
stacks down to every M5 strap below it, the slices' included (Top grid, below).

The top's rows are tapped with the slices' tap cell, the LVT ``TAPCELL_ASAP7_75t_L``, although the top's primary
threshold is RVT. The sign-off trace of the merged layout counts as taps only the masters that the top's own
database places, so with the RVT tap at the top it found 1,380 n-wells of the slices untied (runs T10 to T17H).

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is shared 1.0% to the slice and 2.0% to the top, because the drop in the top's
mesh and the drop inside a slice add. The supplies are fed at bumps 50 um apart for each rail. The SRAMs are counted
at 3.0 mW for each 256x128 and 1.2 mW for the 128x64.

Top grid
^^^^^^^^

The top carries both rails on alternating M8 and M9 straps over the whole die, with via stacks from M8 down to every
M5 strap below it: the slices' pins, the band and seam straps and the SRAM straps. Every crossing of an M8 strap with a
slice pin gets its own stack.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch of one net (um)
   * - M8, horizontal
     - 0.60
     - 1.013
     - 3.2276
   * - M9, vertical
     - 1.50
     - 1.00
     - 5.00

The stack takes the width of the M8 strap above it, so the M8 width is set by the M6 pad. The ASAP7 PDK Design Rule
Manual allows M6 at most 0.64 um wide across its direction (M6.W.2, Table 3.16.1), and the 1.6 um straps of run T11
made 1.5 um pads. A 0.60 um strap gives a stack of 8 cuts on each of V5, V6 and V7 at 78 nm pitch and a 0.600 um
pad, which is not an even multiple of 32 nm (M6.W.3). The platform's KLayout deck reads M8.S.8 and M9.S.8 as 1.0 um
of space beside any edge longer than 1 um, so every M8 and M9 strap keeps 1.0 um from its neighbour. An M9 pitch of
5.0 um puts a strap of each net every 50 um, where the bumps sit. V8 is an array of 5 by 13 cuts at 114 nm pitch.

The resistances are taken from the kit. The sheet resistances are those of the Extraction Rules for OpenRCX of the
ASAP7 platform (resistance per um at the minimum width, times that width), and the via resistances per cut are those
of the platform's layer RC settings (setRC.tcl). The sign-off analysis reads 0.463 ohm/sq for M5 and 0.40 ohm/sq for
M8 and M9, above the extraction rules, and the calculation below uses these larger values.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Extraction rules (ohm/sq)
     - Calculation (ohm/sq)
     - Via below, per cut (ohm)
   * - M5 (0.12 um strap: 3.86 ohm/um)
     - 0.456
     - 0.463
     - V4: 11.8
   * - M6
     - 0.380
     - 0.380
     - V5: 11.8
   * - M7
     - 0.400
     - 0.400
     - V6: 8.2
   * - M8
     - 0.338
     - 0.40
     - V7: 8.2
   * - M9
     - 0.356
     - 0.40
     - V8: 6.3

The workload of run T11 draws 126.3 mW, 180 mA from each rail at 0.7 V, and 2.0% of the supply is 14 mV. Each slice
draws 27.88 mW, so 39.8 mA flows through its 32 pins of each net, 1.24 mA a pin. The drop analysis joins a slice's
pins in one node at the middle of every pin (y = 53.420 um in the south slices and 169.612 um in the north ones), so
each pin's current first runs along its 0.12 um M5 strap to the nearest stacks. In run T11 those middles lay 5.9 to
10.5 um from the nearest M8 strap of their net, and about 20 mV of the 27.6 mV drop on VDD arose along M5. The M8
offset therefore puts every pin middle halfway between a VDD and a VSS strap, because the north and south middles lie
116.192 um apart, exactly 72 half-pitches of 1.6138 um. The nearest stack of each net is then 0.81 um away.

The drop at a pin is its current through the M5 strap and the stacks on either side of its middle::

    stack            11.8/8 + 8.2/8 + 8.2/8                        = 3.53 ohm
    near side        0.81 um x 3.86 ohm/um + 3.53                  = 6.65 ohm
    far side         2.42 um x 3.86 ohm/um + 3.53                  = 12.87 ohm
    pin              6.65 || 12.87 = 4.38 ohm, x 1.24 mA           = 5.4 mV

In the mesh, a net's straps act as sheets of 0.40 x 3.2276 / 0.60 = 2.15 ohm/sq along M8 and 0.40 x 5.0 / 1.5 =
1.33 ohm/sq along M9. A slice's current leaves the mesh along the line of its pin middles at 39.8 mA / 171.6 um =
0.232 mA/um. The worst place is VSS under the south slices, whose bump rows lie at y = 26.07 and 76.07 um, so that the
edges of the 16 um pads are 19.35 and 14.65 um from the line. The two sides in parallel give 0.232 mA/um x 1.33 ohm/sq
x 8.34 um = 2.6 mV. Each bump then spreads about 6.6 mA into the mesh, which adds 6.6 mA / 2 pi x (2.15 x 1.33)^0.5
ohm/sq x ln(50 / (pi x 4 um)) = 2.4 mV. On VDD the north bump pads cover the line, and the south pads end 2.15 um
from it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Drop (mV)
     - VDD
     - VSS
     - T11, VSS
   * - Along the pin and stacks
     - 5.4
     - 5.4
     - 19.0
   * - Mesh, bump rows to the line
     - 0.6
     - 2.6
     - 12.1
   * - Spreading from the bumps
     - 2.4
     - 2.4
     - 7.7
   * - Total, of the 14 mV limit
     - 8.4 (1.2%)
     - 10.4 (1.5%)
     - 38.8 (5.5%)

The same calculation for the grid of run T11 gives 5.5% on VSS where sign-off measured 4.58%, so it overstates the drop
by about a fifth. OpenROAD's analyze_power_grid on the routed T11 database with this grid, the same bumps and the
workload's power gives 1.23% on VDD and 1.31% on VSS (an estimate, with M8 and M9 at 0.40 ohm/sq). With the M8 straps
moved by 0.81 um, so that the pin middles lie under straps of one net, the same analysis gave 1.02% and 1.45%.

Port budgets
~~~~~~~~~~~~

Every slice port except ``clk``, ``clk_en`` and ``rst_n`` is registered inside the slice, and every top path between
two slices has one register in the band. The slice SDC gives the outside 60% of the period on its registered inputs
and outputs, so the top keeps more than half of every such path. ``scan_en`` and ``test_mode`` fan out inside the
slice and get 50%. ``clk_en`` gets 40%, less than half, because it meets the root clock gate, which sees the clock
before the tree's insertion delay while the registers see it after. ``rst_n`` also holds the root gate open during
reset, so it gets the 40% of ``clk_en``. At 50% the gate's enable failed by
149 ps with an ICGx1 at the port edge (run S5).

Room for the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~

The first late change rounds the lane's two sums half to even in the lane's output stage. After the slice's clock
tree (run S4, four multipliers) that stage had 217 ps and 364 ps of setup slack, but the lane's overflow flop had
138 ps, below the 175 ps kept for the change. Synthesis also removes the low bits of the registered sum
``total_2[17:0]``, since truncation reads only the carry out of them.

The change therefore takes its guard and sticky bits from the carry-save pair ``sum_1`` and ``carry_1`` of the
final-add stage, which the base keeps because its low 18 bits form the carry into bit 18. Bits 3:0 of ``carry_1``
are constant zero, so ``sum_1[3:0]`` never carries and synthesis removes those four flops as well. The ECO adds
them back, the carry into bit 17, a zero test of the 17 bits below it, two flops beside ``total_2`` (the guard bit,
which synthesis merges with ``total_2[17]``, and the sticky bit) and an increment of ``total_2[40:18]`` ahead of the
existing saturation in the output stage: six flops and about 100 gates a slice. This costs the base no cell. The
alternative, a kept hierarchy boundary that holds ``total_2[17:0]``, would cost 18 flops and their adder bits in
every slice and was not taken. The flow keeps 175 ps of setup at the slow corner on the
clock pins of ``r_out``, ``x_out`` and ``overflow`` with a clock uncertainty of 210 ps on those pins, which only
the flow reads (``flow/qru_slice/late_change_room.sdc``); the sign-off SDC is unchanged.

The second late change adds about 40 gates and two flops next to ``backsub`` and ``apb_regs``, where the band's rows
are about half full after placement.

Applied to the routed bases, the first change took 216 cells in each slice (run E4) against the estimate of about
100, because the copy of the patched synthesis brought its own sticky OR over an 18-bit adder (64 cells), its own
increment and saturation (64) and copies of output selects that serve a single register (57). With the sticky bit
as a zero test without a carry chain it took 177 cells (run E10). The ECO stage reuses a net of the base only
where a SAT proof shows it equal to the new one, so the copy stops at 37 proven base nets. The second change took 28
cells (run TE1).

Clocks, resets and modes
------------------------

``clk`` is 850 MHz and ``pclk`` 100 MHz, asynchronous to each other. The modes are ``func`` and ``shift``. In ``shift``
both clock ports carry the 100 MHz shift clock, ``scan_en`` and ``test_mode`` are 1, and no chain mixes the two clocks.

Every flop resets synchronously except those of the two reset synchronizers, which assert asynchronously and release
through two flops. ``test_mode`` forces their asynchronous input inactive. The synchronized core reset is stretched to
64 cycles on the ungated clock and holds every root clock gate of the ``clk`` domain open while active, because a
synchronous reset needs clock edges. The slices' ``rst_n`` is that stretched reset. The 64 cycles also exceed the time
in which the APB side sees the reset and withdraws an open request (three ``pclk`` cycles, 30 ns). After its reset the
core side takes a request only once it has seen the request low. The handshake outputs (``row_in_ready``,
``row_out_valid``, ``apb_pready`` and ``irq_done``) are registers that their synchronizer's output clears, so a reset
reaches them at the first rising edge of their own clock and never between edges.

The crossings are the four-phase request and acknowledge, the APB address and data held stable by it and read only
behind the synchronized request, the read data held behind the synchronized acknowledge, ``irq_done``'s synchronizer,
the core-reset status into ``pclk`` and the two resets. Each is bounded by ``set_max_delay`` of one ``clk`` period.

Every slice has one clock gate at its root, enabled by ``clk_en``. Every top unit has its own root gate. The scheduler
raises a slice's enable one cycle before its first beat and keeps it high until every link credit has returned, then
for 32 more cycles.

Scan
~~~~

Every flop is a scan flop (SDFH), except the four asynchronous flops of the two reset synchronizers, which
``test_mode`` holds released and which stay out of the chains. Synthesis maps plain flops, and the floorplan step
rebuilds each one as the SDFH of the same drive and threshold. After global placement the chains are stitched by
clock branch and location. The flops of one clock are grouped by the net at their clock pins (a unit's root gate, or
the free clock), the groups are taken west to east, each group's flops in bands of 5.4 um rows with alternate bands
running east and west, and the order is cut into chains of equal length. Grouping keeps the scan inputs away from
the insertion-delay differences of up to 230 ps that the tree builder leaves between gated branches: a trial run of
the top stitched by location alone needed more than 8,000 hold buffers after the tree and still missed by 59 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Level
     - Chains
     - Clock
     - Flops per chain
   * - ``qru_slice``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - 1,202 or 1,203 (run S10)
   * - ``qru_top``
     - 16 to 19
     - ``clk``
     - 1,433 (run T12)
   * - ``qru_top``
     - 20
     - ``pclk``
     - 42

Top chains 0 to 15 enter slice ``k`` at ``scan_in[4k+3:4k]`` and leave it at ``scan_out[4k+3:4k]``, with no top flop
on them. SDFH has only an inverted output, so each stage inverts the shifted bit. No chain mixes the two clocks. A
synchronizer's first stage is always followed on its chain by its own second stage, so the chain adds no path out of
the first stage.

The flow repairs functional and shift paths in one pass, with ``scan_en`` free and ``test_mode`` held at 0. Both
sign-off modes hold ``scan_en`` constant, so the flow gives it no timing path. Every scan port has a buffer of its
own beside the port, added when the chains are stitched, because the flow buffers the ports before the chains exist.

In ``shift`` each clock port carries its own shift clock (``shift_clk`` on ``clk``, ``shift_pclk`` on ``pclk``) with
the tester's waveform, and each port's budget counts from the mean clock arrival of its own domain's registers: the
APB ports, ``irq_done``, ``preset_n`` and chain 20 from ``pclk``'s, every other port from ``clk``'s. With one clock on
both ports (run T11) the APB outputs counted from the joined trees' mean, 370 ps after the ``pclk`` registers, and
missed hold by 302 ps. The functional crossings run between the two shift clocks. Every flop then loads its scan
input, so the synchronizers' data inputs and the held APB registers carry no data there, and their hold against the
skew of the two trees is not checked in that mode.

RTL freeze
----------

The RTL of both levels is frozen at commit a059d05. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit. Each change below reran the bench, coverage, mutants and equivalence.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Effect
   * - ``qru_slice`` root gate enabled by ``clk_en`` or reset
     - four-state reset run ``slice-gate-closed``: a slice held in reset with ``clk_en`` low kept unknown valids
     - every slice flop resets whatever ``clk_en`` does; ``rst_n`` gets the 40% input budget of ``clk_en``
   * - one carry-save reduction (``carry_save_tree``) for both multipliers
     - the same three-to-two tree was written out in ``carry_save_multiplier`` and ``pipelined_multiplier``
     - no function changed; the slice is synthesized with constants crossing kept boundaries (SYNTH_OPT_HIER)
   * - band register on the merged read response (``read_response_hop``)
     - ``u_slice0/rd_rsp_valid`` to ``u_backsub.header_fifo`` missed setup by 6.8 ps with 40 ps of repair margin
       (run T11), 56.6 ps without it (run T10) and 15.2 ps flat, behind the slice's 517 ps clock-to-output
     - one cycle more read latency; SOLVE takes 4,300 cycles in the bench (4,299 before)

The late changes are applied as patches in ``eco/`` to a copy of the RTL, never to ``rtl/``.

Clock trees
~~~~~~~~~~~

Each level's tree is built by the flow's tree builder after placement. The SRAM clock pins leave their net before
the tree is built, because the builder would give them a macro tree of their own that clocks them well ahead of
the registers. Afterwards each SRAM gets a driver of its own, a copy of the nearest register leaf's buffer placed
beside its clock pin and fed from that buffer's input net, so that the SRAM sees a leaf's insertion delay while no
register leaf carries its 25 fF pin. In runs S8 and T11, where the SRAM pins hung on register leaves, those leaves
broke the 60 ps clock slew limit (189 ps and 200 ps) and delayed the read port's registers (78.6 ps of port skew).
The top keeps its SRAMs on the builder's macro tree instead: its row buffers' registers sit up to 190 um from their
SRAMs, and a driver taken from their tree clocked row buffer 0's SRAM 190 ps late (run T12). After the tree, every
branch net of the top that feeds at least five tree buffers over more than 30 um, and at most two registers
directly, is cut in two, each half behind a copy of its driver at the half's centre and each register joining the
nearer half (``clock_branch_split.tcl``). In run T13 a 120 um branch of ``row_output`` that also clocked one
register directly was left whole, and gave that register 255.7 ps of clock slew. A 59 fF branch of the scheduler's tree had
made its leaf buffers take 181 ps and put the word FIFO 165 ps after the row buffers that feed it. The slice's tree
is built with repeaters every 40 um instead.

The builder balances the top's free tree, its gated trees and the slices' clock pins from its own delay estimates,
and in run T12 whole groups of registers missed the mean together (the read response hop's 100 ps late, row_input's
gated registers 90 ps early), which cost 5,184 hold buffers and 145.5 ps of port skew. The top therefore trims the
built tree (``clock_latency_trim.tcl``). The delay buffers that the builder put in front of the groups are shared
between them, so a late group cannot be advanced alone. Every group below a clock gate, the free registers' tree and
each slice (counted at its clock pin plus the slice's own mean register latency, 295 ps at SS) is instead delayed to
the latest group by copies of the tree's buffer in front of its gate, and leaves still early after that get buffers
of their own. Timing is then repaired with the port budgets taken from the built tree (``post_cts.tcl``), and the
top's legalisations after repair search 80 by 40 um for a site. Clock wires are estimated on M5.

Hold misses left after routing are repaired on the routed database with the sign-off parasitics
(``scripts/routed_repair.sh``). Its first session moves each port register (any register on a timed path from an input port, or
one that reaches an output port through repeaters) whose clock arrives more than 52 ps from
the mean to a leaf of the same gate within 25 um whose registers sit within 30 ps of it, which takes the slice's
read-port registers off the slow branch that three changes to the tree stage left 0.6 ps over the bound (runs S9 to
S11). In the top the same session also mends three faults of the built tree that run T14 showed after routing. A
register clocked straight from a branch net, or far from its own leaf's driver, sees a slow edge (row_output's
final-beat register, 99.6 ps at SS), so it moves to a nearer leaf of its gate, or a copy of its leaf's driver is
placed beside it. A delay buffer of the trimming pass above a branch whose every register now arrives over 30 ps
late comes out again (91 of row_output's registers at +55 to +78 ps). A leaf with a late port register whose input
wire alone costs over 30 ps takes its clock from a net higher in its branch, never past its clock gate, where the
wire delay scaled by length puts it within 30 ps of the mean (the reset synchronizer's leaf, 200 um from its branch
buffer and 77 ps late). One session then repairs slew and capacitance on placement estimates, with repeaters on nets longer than
100 um in the slice because the estimate kept a 110 um reset net under 160 ps where its routed wire gave 268.5 ps. One
repairs hold in the functional mode and one in shift, each with every other cell locked, and the new nets are guided
and routed incrementally before the flow's own final stage. In the top, the functional session first resizes cells
for 45 ps of setup margin (the reroute after it cost run T16R's worst endpoint 25 ps), without new buffers, pin swaps or clones, so that the sign-off parasitics still describe
every net while it runs. ``make signoff`` runs the stage on a level when a timing pass of the sign-off command
finds a setup, hold, slew, capacitance or port-skew miss. The sessions after the first see moved clock pins without
their new wires, so a second timing pass follows, and a hold round (hold repair alone in both modes on the final
database with that pass's parasitics, routed incrementally) runs when it still finds a hold miss, as it did in run
T17R (15 endpoints, -7.5 ps).

Both levels are synthesized to LVT and RVT cells, and SLVT cells are offered to timing repair only, because ABC maps
nearly half of a slice's cells to SLVT when it may. The top has offered them since run T14, because run T13, with
RVT and LVT alone, ended 39.0 ps short of setup on the reciprocal's shared multiplier.

In the top, the four slices are sinks of the macro tree, and the builder balances them with the delay that their
views carry. The project's flat timing session measures insertion delay over the whole hierarchy (run T10).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pins, ``clk``
     - SS (ps)
     - FF (ps)
   * - ``qru_top`` registers
     - 379 to 711
     - 224 to 450
   * - ``qru_top`` SRAMs
     - 521 to 698
     - 308 to 415
   * - registers of each slice
     - 456 to 643
     - 278 to 435
   * - SRAMs of each slice
     - 487 to 572
     - 305 to 362

``pclk`` reaches its 44 registers at 90 to 105 ps at SS.

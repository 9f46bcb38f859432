Cobourg-QRU interface
=====================

Cobourg-QRU keeps the square-root information matrix R of the active window, an upper-triangular block of 128 state
columns (0 to 127) with the right-hand side d stored as column 128. Firmware drives it over APB with five commands
(UPDATE, LOAD, SPILL, SOLVE and CLEAR). Rows arrive on the west row port and leave on the east row port. This document
gives everything that is visible at the ports of ``qru_top`` and is the reference for the testbench. The arithmetic that
produces the data values is given in the plan, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``row_in_valid``
     - in
     - 1
     - ``clk``
     - Row beat valid
   * - ``row_in_data``
     - in
     - 128
     - ``clk``
     - Row beat
   * - ``row_in_ready``
     - out
     - 1
     - ``clk``
     - Row beat accepted when valid and ready are both high at a rising edge
   * - ``row_out_valid``
     - out
     - 1
     - ``clk``
     - Output beat valid
   * - ``row_out_data``
     - out
     - 128
     - ``clk``
     - Output beat, a spilled row or the increment vector
   * - ``row_out_ready``
     - in
     - 1
     - ``clk``
     - Output beat taken when valid and ready are both high at a rising edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Access end and error
   * - ``irq_done``
     - out
     - 1
     - ``pclk``
     - Level interrupt, high while IRQ_STATUS.DONE and IRQ_ENABLE.DONE are both set. It follows them within
       three ``pclk`` cycles.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - shift
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - shift
     - Scan chains, 16 through the four slices, four in the core logic, one in the APB logic

Both row ports use the usual valid and ready rules. Once ``row_out_valid`` is high it stays high, with the same data,
until the beat is taken. ``row_out_data`` also holds the value it shows at the end of a SPILL or SOLVE, which comes at
most two ``clk`` cycles after its last beat is taken, until the next SPILL or SOLVE starts, unless a core reset comes
between. That value is free. ``row_in_valid`` may be raised and dropped freely by the sender.

The handshake outputs ``row_in_ready``, ``row_out_valid``, ``apb_pready`` and ``irq_done`` are registers and change
only at rising edges of their own clock, resets included.

Number format
-------------

Every entry is a 20-bit two's complement number in Q4.15, so an entry ``N`` stands for ``N / 32768`` and the range is
-16.0 to 16.0 less one LSB. The upper-triangular block is held as rows 0 to 127. Row ``i`` holds columns ``i`` to 128,
where column ``i`` is the diagonal ``r_ii`` and column 128 is the right-hand side ``d_i``.

Row beat
--------

A row beat carries six entries. The west and east ports use the same format.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 19:0, 39:20, ... 119:100
     - Entries for columns ``s + 6b`` to ``s + 6b + 5`` of beat ``b``, lowest column in the lowest bits
   * - 126:120
     - Start column ``s`` of the row, 0 to 127, the same in every beat of the row
   * - 127
     - Last flag, set in the final beat of the row and in no other

A row that starts at column ``s`` runs to column 128 in exactly ``ceil((129 - s) / 6)`` beats. Entries past column 128
are padding. On input they are ignored, and on output they are zero.

An input row breaks the format when a beat other than the final one has the last flag, when the final beat lacks it,
or when its beats disagree on the start column. The start column of the first beat sets the beat count. Such a row is
dropped whole and ERRORS.ROW_FORMAT is set. A beat with the last flag always ends the row, so after an early last flag
the next beat starts a new row. When the last flag is missing, every beat up to and including the next beat with the
last flag is dropped too, and the beat after that starts a new row.

A row is complete, and counts in STATUS.ROWS_BUFFERED, once its final beat has been accepted. STATUS.ROWS_BUFFERED
includes it within five ``clk`` cycles of the rising edge at which that beat is accepted, and ERRORS.ROW_FORMAT is set
within five cycles of the edge that takes the beat ending a malformed row, which is its final beat by count or a beat
with an early last flag. While an UPDATE or LOAD runs, the two bounds become 29 and 21 cycles.

Row buffers
-----------

The two row buffers hold 20 rows in all. Rows are kept in arrival order. UPDATE and LOAD take the oldest BATCH_ROWS
complete rows, wherever they are held, and free them when the command ends. A row that is still arriving is never taken.
A beat starts a row after a core reset, after CLEAR and after every beat with the last flag. ``row_in_ready`` is low
while the next beat taken would start a row and no row slot is free for it, while a CLEAR runs, and while the core is
in reset. No beat of a new row is therefore taken while all 20 slots are in use. ``row_in_ready`` can also be low
while a beat is offered and a slot is free for it, a malformed row's slot counting as free once the beat with the last
flag that ends the row has been taken, because beats wait at the format check: a row's first beat for a cycle after a
row of one beat takes a slot, the next row's first beat until the beat that ends a malformed row has left the check,
and any beat while the running UPDATE or LOAD reads or writes the row buffer that the beat goes to. With all of these
together, ``row_in_ready`` stays low so for at most 5 cycles running with no command running and at most 21 while an
UPDATE or LOAD runs, and the drop that a row of one beat causes begins at most 7 cycles (31 while a command runs) after
the edge that takes that row's beat. Rows keep arriving while a command runs.

CLEAR empties both row buffers, including a row that is partly received, and ends the dropping that follows a row
without its last flag. The front end must be stopped at a row boundary before firmware issues CLEAR.

Commands
--------

A command starts when CTRL is written with exactly one command bit set and STATUS.BUSY is low. It ends by setting
IRQ_STATUS.DONE and dropping STATUS.BUSY. A CTRL write while a command runs, or with no bit or several bits set, is
ignored and sets ERRORS.COMMAND but not IRQ_STATUS.DONE. CTRL bits above bit 4 are ignored. STATUS.WINDOW_VALID is
cleared by a core reset and set when a CLEAR ends. While it is clear, UPDATE, LOAD, SPILL and SOLVE end at once, change
nothing, and set ERRORS.WINDOW alone, whatever BATCH_ROWS holds.

BATCH_ROWS, SPILL_FIRST, SPILL_LAST and NUM_COLS are read when a command starts. A write while it runs applies to the
next command. A refused command leaves UPDATE_CYCLES and SOLVE_CYCLES as they are. A command's errors are set in ERRORS
no later than its IRQ_STATUS.DONE.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Function
   * - CLEAR
     - Sets every entry of R, d and the increment vector to zero and empties the row buffers, then sets
       STATUS.WINDOW_VALID.
   * - LOAD
     - Takes the oldest BATCH_ROWS rows and writes each one into R as row ``s``, where ``s`` is its start column. Columns
       ``s`` to 128 of row ``s`` are replaced. Rows are written in arrival order, so a later row with the same start
       column wins. Waits for rows when fewer than BATCH_ROWS are complete.
   * - UPDATE
     - Takes the oldest BATCH_ROWS rows as new factor rows and folds them into R by Givens rotations, as the plan's
       section Arithmetic gives. The rows are consumed. Waits for rows like LOAD. Its length in cycles goes to
       UPDATE_CYCLES.
   * - SPILL
     - Sends rows SPILL_FIRST to SPILL_LAST of R in increasing order on the east port, each in the row beat format
       with start column equal to the row number. Nothing is sent when SPILL_FIRST is above SPILL_LAST.
   * - SOLVE
     - Solves R δ = d by back-substitution for rows NUM_COLS - 1 down to 0, with δ taken as zero at and above
       NUM_COLS, then sends the increment vector δ on the east port as 22 beats with start column 0. Entries 0 to
       127 carry δ_0 to δ_127, and entry 128 and the padding are zero. Its length in cycles, from the CTRL write to the
       last increment computed, goes to SOLVE_CYCLES.

BATCH_ROWS outside 1 to 8 makes UPDATE and LOAD end at once with ERRORS.COMMAND and nothing taken. SPILL and SOLVE end
only when their last beat has been taken on the east port, so a second SOLVE can never overwrite increments that are
still waiting. Outputs leave in command order and the beats of two commands never interleave, so a spilled row 0 and
an increment vector, which both start at column 0, are told apart by the command that produced them.

Registers
---------

All registers are 32 bits wide at word addresses. Fields not listed read as zero and ignore writes. Writes to
read-only registers are ignored without an error. Addresses not listed
answer with ``apb_pslverr`` and have no effect. Every register but ID and STATUS lives in the ``clk`` domain and is
reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5152_5501
     - Design identifier
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] UPDATE, [1] LOAD, [2] SPILL, [3] SOLVE, [4] CLEAR. Reads as zero.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] WINDOW_VALID, [2] CORE_RESET, [3] TINY_DIAGONAL (ECO revision, zero in the base
       revision), [12:8] ROWS_BUFFERED (complete rows waiting, 0 to 20)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, set when any command ends, refused ones too
   * - 0x014
     - BATCH_ROWS
     - RW
     - 6
     - [3:0] rows taken by UPDATE and LOAD
   * - 0x018
     - SPILL_FIRST
     - RW
     - 0
     - [6:0] first row sent by SPILL
   * - 0x01C
     - SPILL_LAST
     - RW
     - 127
     - [6:0] last row sent by SPILL
   * - 0x020
     - NUM_COLS
     - RW
     - 128
     - [7:0] columns solved by SOLVE. Values above 128 act as 128.
   * - 0x024
     - UPDATE_CYCLES
     - RO
     - 0
     - [15:0] ``clk`` cycles of the last UPDATE, saturating
   * - 0x028
     - SOLVE_CYCLES
     - RO
     - 0
     - [15:0] ``clk`` cycles of the last SOLVE, saturating
   * - 0x02C
     - ERRORS
     - RW1C
     - 0
     - Sticky. [0] ROW_FORMAT, [1] OVERFLOW (a result saturated), [2] ZERO_DIAGONAL (SOLVE met r_ii = 0),
       [3] WINDOW (command refused, window not valid), [4] COMMAND (bad CTRL write or BATCH_ROWS)

APB accesses
------------

The APB port follows AMBA APB with wait states. An access to a ``clk``-domain register, and a STATUS read while the
core runs, crosses into the core by a four-phase request and acknowledge and takes a few ``pclk`` cycles. ID reads,
STATUS reads while the core is in reset, STATUS writes and errors are answered in the first access cycle. Firmware
must not rely on the number of wait states.

When the core is in reset, an access to any register but ID and STATUS ends at once with ``apb_pslverr`` high, read data
zero and no effect. A STATUS read then returns CORE_RESET = 1 and every other field zero.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous and independent. Each is synchronized to its own clock. The core reset is
held inside for 64 ``clk`` cycles after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - ``row_in_ready`` and ``row_out_valid`` fall at the first rising edge of ``clk`` after ``rst_n`` falls, and a
       beat taken at that edge is abandoned with the rest. ``row_in_ready`` rises again at the 67th rising edge of
       ``clk`` after ``rst_n`` rises (two for the synchronizer, 64 for the stretch, one for the port register), so a
       waiting beat is taken at the 68th. Every command, row buffer, partly received row and partly sent output is
       abandoned, and every ``clk``-domain register returns to its reset value, so STATUS.WINDOW_VALID is clear. The
       APB side keeps working and answers as given above once it has seen the reset. An access in flight when
       ``rst_n`` falls, or whose setup phase is sampled at one of the first three rising edges of ``pclk`` after it, a
       STATUS read included, ends with ``apb_pslverr`` and has no effect, unless the core had already carried it out.
       Such an access may still end normally, by the fourth rising edge of ``pclk`` after ``rst_n`` falls.
       ``irq_done`` falls within three ``pclk`` cycles.
   * - APB (``preset_n``)
     - ``apb_pready`` and ``irq_done`` fall at the first rising edge of ``pclk`` after ``preset_n`` falls, and an
       access that has not ended by then is abandoned. A write that had already reached the core may still take
       effect. The APB side leaves its reset at the second rising edge of ``pclk`` after ``preset_n`` rises. An access
       whose setup phase is sampled at the first or second rising edge of ``pclk`` after ``preset_n`` rises waits
       with ``apb_pready`` low, and is answered as usual. ``irq_done`` follows IRQ_STATUS again from the fourth
       rising edge of ``pclk`` after ``preset_n`` rises. The core keeps working, and its rows, commands and registers
       are unchanged.

No port accepts a transfer while the logic behind it is in reset. The first access after either reset ends, in the first
cycle in which it is allowed, completes normally.

Revisions
---------

The design is delivered in a base revision and an ECO revision, with the same ports and register map. The ECO
revision makes two changes, and every result that is not listed here is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Results that differ from the base revision
   * - Rounding in the update lane
     - The entries right of the diagonal that an UPDATE rotates, by one LSB wherever the rounded lane sum is the
       higher one, and every later result that reads them (SPILL rows, SOLVE increments, later UPDATEs).
       ERRORS.OVERFLOW for a lane sum within half an LSB of the saturation bound. The rule and examples are in the
       plan, section Arithmetic.
   * - Tiny diagonal in back-substitution
     - The increment of every row with a tiny diagonal (zero instead of a large or saturated value), the
       increments of the rows above it that read it, ERRORS.OVERFLOW that such a row's increment would have set,
       and STATUS.TINY_DIAGONAL.

Tiny diagonal
~~~~~~~~~~~~~

A SOLVE of the ECO revision treats the diagonal ``r_ii`` of a solved row as tiny when its magnitude is below
``2^10``. The magnitude of the 20-bit two's complement entry is taken as a 20-bit unsigned number, so that ``-2^19``
has the magnitude ``2^19``. Bits 19 to 10 of the magnitude are then all zero exactly for ``-1023 <= r_ii <= 1023``,
zero included, and ``r_ii = 1024`` or ``-1024`` is the smallest diagonal that is not tiny. A tiny diagonal gives the
increment zero in place of the reciprocal steps, so its own row cannot set ERRORS.OVERFLOW through its increment.
The clamp of ``t15`` (step 2 of the back-substitution in the plan) still sets ERRORS.OVERFLOW as in the base
revision.

A zero diagonal is tiny too. It gives the increment zero and sets both ERRORS.ZERO_DIAGONAL and
STATUS.TINY_DIAGONAL, so that ERRORS keeps its base meaning and one STATUS bit tells firmware that some increment of
the last SOLVE was forced to zero.

STATUS.TINY_DIAGONAL is set while a SOLVE runs, once the SOLVE has met a tiny diagonal, and is always set before
STATUS.BUSY falls at the end of that SOLVE. It stays set until the next SOLVE or CLEAR starts, or a core reset
occurs. A command that is refused, or ignored because another one runs, leaves it as it is, and writes to STATUS
never change it. The bit therefore describes the increment vector that was last computed, and firmware reads it in
the same STATUS read that sees the SOLVE end, with no write and no effect on the sticky errors.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - STATUS.TINY_DIAGONAL
   * - SOLVE starts
     - Cleared, then set when a solved row has a tiny diagonal
   * - CLEAR starts
     - Cleared
   * - Core reset (``rst_n``)
     - Cleared. STATUS reads CORE_RESET alone during the reset, and the first read after it returns the bit clear.
   * - APB reset (``preset_n``)
     - Unchanged, and returned by the first STATUS read after the reset

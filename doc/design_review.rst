Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements
and the plan. Each finding below came with a concrete failing case. The plan was corrected for every one, and no
requirement was eased. A second review of the same kind added the cases marked S1 to S5. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slice ``k + 1`` cannot rotate until ``C`` and ``S`` are ready about 15 cycles after a row's leading entry, and
       the link registers hold about four entries. Six dense rows took 18,300 to 19,400 cycles against 14,000.
     - serious
     - A 24-entry input queue in every slice with credit flow across the hop. The factor unit takes the leading entry
       on arrival.
     - cycle model, ``test=workload`` (UPDATE_CYCLES)
   * - R2
     - Slice 0, pass 7, stored row 28: batch row 0 writes word 20 (SRAM 2, address 62) in the cycle in which batch
       row 1 reads word 5 (SRAM 2, address 57). The same happens at stored row 44.
     - serious
     - A one-word write-holding register in each slice SRAM wrapper, with an address compare and read bypass.
     - ``test=collide``
   * - R3
     - The new diagonal went only to the diagonal register file, so SPILL sent the old ``r_55`` and SOLVE solved
       with it.
     - serious
     - The new diagonal is merged into the row's first word, with a write of its own when that word holds no pair.
     - ``test=collide``, ``test=workload``
   * - R4
     - The slice SRAMs span nearly the slice height and the slice routes only to M5. About 520 signals had to pass
       in about 314 horizontal tracks above and below the macros.
     - serious
     - SRAM C gets its own word register and entry select beside its pins, read words cross as two 64-bit halves,
       and the crossing falls to about 200 signals. The slice grows to about 95 um.
     - ``qru_slice`` global route without overflow
   * - R5
     - A synchronous reset reaches no flop behind a closed root clock gate, so a slice whose enable came up 0 kept
       random valid bits through reset.
     - serious
     - The synchronized reset is stretched on the ungated clock and holds every root gate open. Synchronizers sit on
       ungated clocks. ``row_in_ready`` and ``row_out_valid`` fall with the reset.
     - ``test=gated_reset``, the gate-level bench from random starts (sign-off ``gatesim``), the four-state reset
       check (runs ``top-ready-low`` and ``top-ready-high`` pass; ``slice-gate-closed``, a slice held in reset with
       ``clk_en`` low, fails and is listed, since only the top holds the gate open)
   * - R6
     - A core reset in pass 12 left R part-rotated while STATUS showed idle with no error, and a later SOLVE returned
       wrong increments.
     - serious
     - STATUS.WINDOW_VALID is cleared by a core reset and set by CLEAR. Without it every other command ends at once
       with ERRORS.WINDOW.
     - ``test=core_reset``
   * - R7
     - After CLEAR a row starting at column 5 meets rows 0 to 4 with ``r = 0`` and ``x = 0``, and the two exact
       rules disagreed. Separately ``r = 3.0``, ``x = 0`` lost one LSB per identity rotation.
     - serious
     - ``x = 0`` gives the identity with ``P = r`` and takes precedence. ``r = 0`` with ``x`` nonzero gives the
       exchange.
     - ``test=arith``, model self-checks
   * - R8
     - Each product was truncated before the add, which left the rounding change no bits to round.
     - serious
     - The lane adds the full-width products and truncates the sum once.
     - model arithmetic, ``test=arith``
   * - M1
     - Skipping passes below ``s / 4`` skipped pass 1 for ``s`` of 5 to 7, yet rows 5 to 7 are rotated in pass 1.
     - minor
     - Skip passes below ``floor(s / 4)``, pass slices ``k < s mod 4`` unchanged in pass ``floor(s / 4)``.
     - ``test=format``
   * - M2
     - Increments and a spilled row 0 both leave as 22 beats with start column 0.
     - minor
     - Outputs leave in command order and never interleave.
     - ``test=backpressure``
   * - M3
     - The short-pass term of the update budget was given as +168. By the plan's own rule it is +192.
     - minor
     - Budget corrected. The total of about 13,000 cycles still holds.
     - cycle model
   * - M4
     - Two 91 um slices and a 12 um seam did not fit a 190 um die.
     - minor
     - The die height is derived as two slice heights plus the seam.
     - floorplan rule script
   * - S1
     - With BATCH_ROWS = 6 and twelve rows sent before the first UPDATE, no rule said when ``row_input`` changes
       buffers, so the second UPDATE could hang or take rows out of order.
     - serious
     - A batch is the oldest BATCH_ROWS complete rows in arrival order, from either buffer. Slots are freed one by
       one, and west-port writes stall when they meet ring accesses.
     - ``test=queue``
   * - S2
     - After a core reset alone, the rows of a refused UPDATE stayed buffered and a later LOAD wrote them into R.
     - serious
     - CLEAR empties both row buffers and any partly received row, with ``row_in_ready`` low while it runs.
     - ``test=queue``, ``test=core_reset``
   * - S3
     - A slice clock could stop before its last credit returned, losing one credit per UPDATE until the ring hung
       after 24 updates.
     - serious
     - Every slice enable stays high until all link credits have returned, then 32 more cycles.
     - ``test=queue`` (30 updates in a row)
   * - S4
     - A second SOLVE issued while the first one's increments were held up by back-pressure overwrote them.
     - serious
     - SPILL and SOLVE stay busy until their last beat is taken. A CTRL write while busy is ignored with
       ERRORS.COMMAND.
     - ``test=backpressure``
   * - S5
     - A 16-cycle core reset ended before the APB side saw it, and the core then carried out a write that the APB
       side answered with an error.
     - serious
     - The core reset is stretched to 64 cycles (75 ns), longer than the APB side needs to withdraw its request,
       and the core takes a request only after seeing it low since its reset.
     - ``test=core_reset``

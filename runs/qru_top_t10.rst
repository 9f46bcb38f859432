qru_top runs T10: trial with the placed slice's views, then GDS on the routed slice
=====================================================================================

Trial
-----

A trial took the top of run T9 (S7's placed views of the slice) through scan stitching, the clock tree and global
routing, to find what the routed slice's run would meet. After the tree it stood at ``worst slack max -1571.79``.
Three causes were read from its paths, and each was fixed before the real run:

* ``test_mode``, left free in the flow with ``scan_en``, reached the reset synchronizers' asynchronous inputs as a
  recovery path (``-1403.4 ps``). ``test_mode`` now stays held in the flow.
* ``scan_en`` was buffered as a chain of more than 40 ``load_slew`` buffers across the band and failed its budget at
  the core period. Both sign-off modes hold it constant, so the flow frees it for the scan paths but gives it no
  timing path.
* ``row_in_valid`` reached the root clock gate of ``row_input``, which sees the clock at 299 ps while the port's
  budget counts from the registers' mean of 645 ps::

      Startpoint: row_in_valid (input port clocked by clk)
      Endpoint: u_row_input.u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk)
      u_row_input.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1304.54 1459.99 -155.45 (VIOLATED)

  The skid buffer of ``row_input`` now runs on the free clock, so the gate's enable comes from registers only. The
  bench, coverage and mutants were run again on the change.

In the shift mode both clock ports carry one clock, which joins the functional crossings. The request synchronizer
then missed hold by 466 ps against the skew between the ``pclk`` tree (89 ps) and the ``clk`` tree (672 ps)::

      u_request_sync.stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  683.71  217.21 -466.50 (VIOLATED)

Every flop loads its scan input in that mode, so the shift constraints no longer check hold into the synchronizers'
data inputs or from the held APB registers.

The trial's global route had no overflow (``Total 4732288 647415 13.68% 0 / 0 / 0``). It was stopped in detailed
routing when the routed slice's views were ready.

First full sign-off of the top
==============================

The first whole run of ``signoff run signoff/csitx.toml`` read the top after the rebudget and its ECO round (commit b6ef34f). It ended ``SIGNOFF FAIL csitx (not signed off): 25 passed; failed: gatesim, structure, ir, levels, record``. Timing, clocks, electrical, routing, DRC, LVS, crossings, equivalence, power and mutants passed.

::

  FAIL  structure    5 of 6 items passed, 30 s
          fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[14], ...
  FAIL  gatesim      0 of 24 items passed, 248 s
          fail synth/test=workload: fails from seed1, seed3, ones: %Error: slice_fifo.sv:60: Assertion failed in
          csitx_tb.dut.u_u_slice2.u_fifo_control.a_requests_bounded
  FAIL  ir           1 of 2 items passed, 422 s
          fail drop/VDD: 4.8051 % (at most 2), 33.6 mV at u_slice0 (39.447, 74.337)
  FAIL  levels       0 of 1 items passed, 0 s
          fail csitx_slice: build/signoff/slice/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - structure
     - No register has a writable bit above bit 13, so ``reg_wdata[31:14]`` are never read.
     - Listed under ``[[allow]]`` with that reason, as the interface specification states.
   * - gatesim
     - At the top the slices are simulated as RTL from random and all-ones starts. Their assertions judged counters before any reset had set them.
     - The testbench turns the design's assertions off until every domain has seen its reset.
   * - ir
     - The bottom row of VDD bumps was missing, each bump fed its strap at one point, and M7 met the slices' M6 pins only every 10.8 um per net.
     - ``runs/top_ir_drop.rst``: VDD 0.65%, VSS 0.88%.
   * - levels
     - The slice's own run still failed on two pending rows with nothing under them.
     - Rows removed and the slice run again.
   * - record
     - No row for the top in ``runs/signoff.csv``.
     - The next whole run records it.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +246.8 ps (top's own paths, slices by their views)
   * - hold slack, fast
     - +11.7 ps
   * - clock latency, slow
     - 302.8 ps
   * - clock skew
     - 31.4 ps
   * - port skew
     - 18.3 ps
   * - power
     - 90.0 mW (85.7 mW in the four slices)
   * - DRC violations
     - 0 (69,261 stock markers)
   * - pixels per cycle
     - 3.973

Top sign-off after the IR-drop fix
==================================

The second whole run of the top read the layout with the full bump array and the added straps (commit 1559e29), with the slice's own run passing on the same GDS and RTL. The testbench turned the design's assertions off until reset (commit 8094b72), and the register write data above bit 13 was listed as unread. The run was made with ``--record`` and ended:

::

  PASS  gatesim      24 of 24 items passed, 467 s
  PASS  ir           2 of 2 items passed, 515 s
  PASS  mutants      2 of 2 items passed, 1455 s
  PASS  drc          3 of 3 items passed, 1459 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS csitx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - verdict
     - FAIL (gatesim, structure, ir, levels, record)
     - PASS
   * - setup slack, slow (top's own paths)
     - +246.8 ps
     - +249.2 ps
   * - hold slack, fast
     - +11.7 ps
     - +8.5 ps
   * - clock latency, slow
     - 302.8 ps
     - 308.5 ps
   * - clock skew
     - 31.4 ps
     - 30.9 ps
   * - port skew
     - 18.3 ps
     - 18.6 ps
   * - static IR drop, worse rail
     - 4.81% (VDD)
     - 0.88% (VSS)
   * - power
     - 90.0 mW
     - 90.0 mW
   * - DRC violations
     - 0
     - 0

The top is timed with the slices by their Liberty views, so its slack leaves out paths inside the slices. The project's flat timing script covers both levels together: +62.9 ps setup, +28.3 / +8.6 ps hold, 333.0 ps insertion and 44.5 ps core skew on this layout. Power and IR drop count the SRAMs' Liberty power plus 1.2 mW per macro, and paths through the SRAMs rest on a typical-only view, so those figures are estimates.

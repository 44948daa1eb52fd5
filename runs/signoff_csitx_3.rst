Top sign-off after the floorplan change
=======================================

The top was laid out again at commit 29b0054, with the upper row mirrored about the x axis, the merge where
the channels cross, no setup margin in its repair and no overflow allowance in its global route
(``runs/top_routing.rst``). Its ECO round found nothing to repair, and the slice's own run passed on the same
GDS and RTL (``runs/signoff_slice_3.rst``). The whole run, with ``--record``, ended:

::

  PASS  gatesim      24 of 24 items passed, 464 s
  PASS  ir           2 of 2 items passed, 371 s
  PASS  drc          3 of 3 items passed, 1206 s
  PASS  mutants      2 of 2 items passed, 1288 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS csitx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``runs/signoff_csitx_2.rst``)
     - After the floorplan change
   * - setup slack, slow (top's own paths)
     - +249.2 ps
     - +207.7 ps
   * - hold slack, fast (func / shift)
     - +8.5 ps
     - +11.0 / +3.8 ps
   * - clock latency, slow (mean arrival)
     - 308.5 ps
     - 302.1 ps
   * - clock skew
     - 30.9 ps
     - 19.5 ps
   * - port skew
     - 18.6 ps
     - 5.4 ps
   * - static IR drop, worse rail
     - 0.88% (VSS)
     - 0.88% (6.15 mV)
   * - power
     - 90.0 mW
     - 89.6 mW
   * - placed cells of the top (spine, tree, repair)
     - 18,859
     - 16,494
   * - die, aspect
     - 163.468 x 336.08 um
     - 163.468 x 336.08 um, 2.056 (goals: at most 54,940 um2, 1.9 to 2.2)
   * - DRC violations
     - 0
     - 0

The top is timed with the slices by their Liberty views, so its slack leaves out paths inside the slices.
Flat timing on the same layout gives +29.3 ps of setup (inside the slices), +27.1 / +8.5 ps of hold in func and
+26.6 / +4.5 ps in shift, 348.5 ps of insertion from ``clk_core`` to every flop and SRAM, 112.6 to 112.9 ps to
the slice clock pins and 39.9 ps of core skew (``runs/top_flat_setup.rst``). Power and IR drop count the SRAMs'
Liberty power plus 1.2 mW per macro, and paths through the SRAMs rest on a typical-only view, so those figures
are estimates.

Slice sign-off after the floorplan change
=========================================

The slice was laid out again at commit 29b0054, with its segment port on the north edge and its clock pin at
the north end of the spine-facing edge (``runs/top_routing.rst``). The partition constraints are the same as
after the rebudget. Its ECO round found nothing to repair. The whole run, with ``--record``, ended:

::

  PASS  slack        36 of 36 items passed, 96 s
  PASS  clocks       10 of 10 items passed, 251 s
  PASS  ir           2 of 2 items passed, 643 s
  PASS  mutants      2 of 2 items passed, 807 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - After the rebudget (``runs/signoff_slice_2.rst``)
     - After the floorplan change
   * - setup slack, slow
     - +75.3 ps
     - +47.5 ps
   * - hold slack, fast
     - +8.6 ps
     - +8.4 ps
   * - clock latency, slow, with the source latency
     - 316 ps (143 ps above the pin)
     - 353.6 ps (210.6 ps above the pin)
   * - clock skew
     - 31.4 ps
     - 23.0 ps
   * - port skew
     - 11.5 ps
     - 13.6 ps
   * - power
     - 21.43 mW
     - 21.41 mW
   * - static IR drop
     - 0.53%
     - 0.39%
   * - placed cells, utilization
     - 13,687, 53.9%
     - 13,595, 53.7%
   * - DRC violations
     - 0
     - 0

The worst setup path lies inside the context store and the quantizer (``u_context``, ``u_quant``), and moved
with the new placement. The clock now enters at the north end of the slice, so its tree reaches the south
end later than before; the top's tree reaches the pin that much earlier (112.7 ps against about 140 ps in
flat timing). The power counts the SRAMs' Liberty power and the 1.2 mW per macro of the specification on top
of it, so power and IR drop are estimates on the high side. Paths that touch the SRAMs rest on its
typical-only view with a 10% derate, so they are estimates too.

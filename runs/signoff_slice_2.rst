Slice sign-off after the rebudget
=================================

The slice was laid out again with the rebudgeted partition constraints (commit 944d7d4), and its ECO round found nothing to repair. The first whole run on it, with ``--record``, failed only on the two pending rows, under which nothing failed any more: the new stall runs of the testbench catch 28 of 30 mutants, and the record was written. With the rows removed, the second whole run (commit 8094b72) ended:

::

  PASS  gatesim      24 of 24 items passed, 837 s
  PASS  mutants      2 of 2 items passed, 957 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (15:26 layout)
     - After the rebudget
   * - setup slack, slow
     - +61.0 ps
     - +75.3 ps
   * - hold slack, fast
     - +8.3 ps
     - +8.6 ps
   * - clock latency, slow, with the source latency
     - 463 ps (300 ps above the pin)
     - 316 ps (143 ps above the pin)
   * - clock skew
     -
     - 31.4 ps
   * - port skew
     - 12 ps
     - 11.5 ps
   * - power
     - 21.43 mW
     - 21.43 mW
   * - static IR drop
     - 0.55%
     - 0.53%
   * - utilization
     -
     - 53.9%
   * - DRC violations
     - 0
     - 0

The power counts the SRAMs' Liberty power and the 1.2 mW per macro of the specification on top of it, so power and IR drop are estimates on the high side. Paths that touch the SRAMs rest on its typical-only view with a 10% derate, so they are estimates too.

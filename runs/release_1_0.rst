Release 1.0 sign-off
====================

Release 1.0 is commit 0bebda3. The sign-off command's release bars, under which an open item fails, were
applied to both levels on the build of that commit (the layout of commit 29b0054, which later commits did
not change): ``signoff run signoff/slice.toml --release -j 8`` and then ``signoff run signoff/csitx.toml
--release -j 8``, each with an output folder of its own. Neither level has a pending list. Both runs
compared their figures with ``runs/signoff.csv`` and found them within 2%.

::

  PASS  mutants      2 of 2 items passed, 824 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 1487 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS csitx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice run took 13.8 minutes and the top run 24.9 minutes; the top ran beside a clean-checkout
``make signoff`` (``runs/make_signoff_2.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top (slices by their views)
   * - setup slack, worst mode and corner
     - +47.5 ps (func, slow)
     - +207.7 ps (func, slow)
   * - hold slack, worst mode and corner
     - +8.4 ps (fast)
     - +3.8 ps (shift, fast); +11.0 ps in func
   * - clock latency (mean arrival, slow) and skew
     - 353.6 ps with the 143 ps source latency, 23.0 ps
     - 302.1 ps, 19.5 ps
   * - workload power
     - 21.41 mW
     - 89.56 mW, each slice counted at its own 21.41 mW
   * - static IR drop
     - 0.39% (2.7 mV)
     - 0.88% (6.15 mV)
   * - die, core and utilization
     - 74.574 x 146.88 um (10,953 um2), 53.7%
     - 163.468 x 336.08 um (54,938 um2, aspect 2.056)
   * - cells after synthesis, placed
     - 12,053, 13,595
     - 10,873, 16,494
   * - wire length
     - 87,678 um
     - 120,968 um
   * - timed endpoints, exceptions
     - 22,586, 2
     - 17,645, 20 (656 endpoints excepted)
   * - testbench throughput
     - 3.973 pixels per cycle
     - 3.973 pixels per cycle
   * - line and branch coverage
     - 99.5% and 99.5%
     - 98.3% and 97.1%
   * - mutants caught, general and control draw
     - 93.3% and 95.0%
     - 93.3% and 95.0%
   * - DRC violations
     - 0
     - 0

What was run and what was not
-----------------------------

* Not applicable, as the command reports: ``antenna`` (the kit has no antenna rules), ``frozen`` (the
  configuration freezes nothing), ``rebuilt`` (no committed view is listed), ``faults`` (no planted fault is
  listed) and, at the slice, ``levels`` (it holds no hardened block).
* The DRC deck ran on a sample of windows, 36 of the slice's 120 and 116 of the top's 578; markers in rules that
  the kit's stock blocks break too are not judged (14,326 at the slice, 101,459 at the top).
* The kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
* The RTL check is a proof for all but 14 of the top's 13,083 compare points (the packetizer's CRC register),
  which rest on 20,000 random cycles. Equivalence compares with ``scan_en`` at 0.
* Mode shift only shifts the scan chains and was not searched for paths beyond them; the project's scan-shift
  run covers the chains.
* Power comes from a run without cell delays, so glitch power is left out. The SRAM has a typical view only, so
  SRAM paths, power and IR drop are estimates.
* The surviving mutants are the ones ``tb/README.rst`` gives reasons for.

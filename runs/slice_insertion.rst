Slice clock insertion
=====================

The specification gives the slice 250 ps from its clock pin to every flop and SRAM. The routed slice as
found reached 291 ps at the slow corner (late derate included, with the port driver), from 250 ps at the
earliest flop, so 41 ps too much and a spread of 40 ps at late arrival.

Cause
-----

The tree was built of regular-Vt buffers, five to six levels deep. The latest flops were those behind the
context clock gates: ICGx1 (RVT) and a BUFx8 behind it added two stages to that branch, and the rest of the
tree was padded towards it. The platform estimates clock wires at 51 ohm/um, but the tree builder prices its
trunks by their routing layers anyway, so that setting changed no cell (run s2 gave the same 264.7 to 296.3 ps
as the run found).

Fix
---

* The tree uses low-Vt BUFx8, BUFx12 and BUFx16f (``flow/slice/cts.mk``).
* Every clock gate is sized to ICGx4 low-Vt before the tree (``flow/scripts/pre_cts.tcl``), so a gate drives its
  flops straight or through one buffer.
* Clock wires are estimated on M5 in every stage (``flow/scripts/set_rc.tcl``).
* A skew limit of 20 ps (s4) was tried and dropped: it raised the insertion by 30 ps and kept the same skew.

.. list-table:: Slow corner, late arrival below the slice pin, port driver and derates included
   :header-rows: 1

   * - Run
     - Stage
     - Insertion min to max, ps
     - Spread, ps
     - Setup WNS, ps
     - Hold slow / fast, ps
   * - as found
     - routed, extracted
     - 250.4 to 290.8
     - 40.4
     - +22.2
     - +27.4 / +13
   * - s1 (LVT buffers)
     - tree
     - 197.8 to 236.5
     - 38.7
     - +34.4
     - +24.3 / +6.7
   * - s3 (LVT buffers and gates)
     - tree
     - 193.2 to 216.4
     - 23.2
     - +38.7
     - +26.6 / +7.3
   * - final
     - tree
     - 183.4 to 209.9
     - 26.5
     - +34.9
     - +27.8 / +7.3
   * - final
     - global route
     - 178.1 to 207.5
     - 29.4
     - +36.4
     - +28.4 / +9.3
   * - final
     - routed, extracted
     - 163.9 to 194.5
     - 30.7
     - +50.6
     - +29.7 / +10.0

The final rows come from ``make final-slice`` with the settings of s3, on the netlist that synthesis gave
after a change to the synthesis script (the runs s1 to s4 used the earlier, equal-sized one).

The SRAMs stay on the register tree: each has a leaf buffer of its own, which hangs from the same branch
buffers as the flops' leaves (no separate macro tree is built), and their clock pins arrive at 173 to 186 ps
(late, slow), among the flops. The slice views of the final run give a clock tree path of 167 to 203 ps
(slow, late, rising) over the range of input slews.

Report lines
------------

The tree builder's own figures, before the port driver and derates, went from 264.7 to 296.3 ps (skew 31.6 ps,
11,492 um of clock wire) as found to 185.2 to 206.3 ps (skew 21.1 ps, 10,816 um) in s3, and the largest
slew at a register stayed at 45 ps.

::

  clock gates: 145 sized to ICGx4_ASAP7_75t_L

Slice sign-off, first full run
==============================

The whole sign-off ran on the routed slice (``6_final.def`` and ``6_final.gds`` of the base flow, with the
synthesized netlist ``synth.v``), in six threads. The first run gave SIGNOFF FAIL on two checks. The
configuration then got a power window, and the two misses were entered in ``signoff/pending``. A second run
on the same layout and netlist gave SIGNOFF OPEN. Between the two runs the testbench files changed, and the
mutants drew the same 30 and 20 and left the same survivors.

::

  FAIL  mutants      1 of 2 items passed, 972 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
  SIGNOFF FAIL slice (not signed off): 26 passed; failed: mutants, record

  SIGNOFF OPEN slice (not signed off): 26 passed; open: mutants, record

Every timing, layout, deck and logic check passed. The main figures of the second run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - 61.0 ps
   * - hold slack, func, FF (``rc_apply[0]`` to ``u_quant.update_apply[0]``)
     - 8.3 ps
   * - clock arrival at SS, 300 ps source latency included
     - 463 ps
   * - port skew at SS
     - 12.0 ps
   * - power, TT, workload
     - 21.43 mW
   * - static IR drop, VSS
     - 0.55%
   * - synthesized cells
     - 12,061
   * - cell area
     - 2,789 um2

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
     - Owner
   * - ``mutants:all``
     - 83.3%, 25 of 30 caught, 26 needed
     - Five survivors, described below. The control draw passes (19 of 20).
     - testbench
   * - ``record``
     - no row
     - ``runs/signoff.csv`` holds no slice figures yet.
     - sign-off, once the slice's clock tree is final

The survivors show what the runs never do:

* Survivors 14 and 15 (the length of a report that moves up the slice's report queue: bit 8 held at 0, and
  read from the wrong entry) and survivor 93 of the control draw (every entry's ``first`` written on a push)
  change a report only when a second report waits behind another with different values. The stall run
  drops lines, so its queue fills, but the queued reports seem to be of lines truncated at x = 0 with equal
  length and first column. No run queues a full 256-word segment behind another report. A run that stalls
  the PHY across a line end while the queued lines have different lengths, one of them 256 words, would
  catch all three.
* Survivor 5 lets an uncoded pixel update context 12 (\|g1\| < 2, \|g2\| >= 64, \|g3\| < 4 with 128
  contexts). No truncated line in any case reaches that context before a coded pixel of the same frame uses
  it.
* Survivor 11 holds bit 2 of the slice FIFO's request count at 0. The count reaches 4 only when four pops
  wait in the slice while packer writes block the reads, and no run brings that about.
* Survivor 17 keeps a pending step update at a frame start. The rate controller sends t_min with every frame
  start, so the branch that drops a pending update (``rtl/slice_quant.sv`` lines 87 and 88, the only lines
  that coverage misses) cannot be reached from the top. Only a bench of the slice alone reaches it.

One more caught mutant passes the bar. The first point above is the cheapest.

Changes
-------

``signoff/slice.toml`` now averages power over the workload's frame input only, from 600 to 37,000 ns of the
39,457 ns run. Before, the reset, the register setup and the 2.3 us in which the packets drain after the
last pixel were averaged in. Power rose from 21.09 to 21.43 mW (logic alone from 6.07 to 6.41 mW), and the
VSS drop from 0.540% to 0.546%.

``signoff/csitx.toml`` has the top's crossing entries. A crossings-only run on the routed top found 1,158
crossings, every one under an entry, and failed on one item:

::

  fail synchroniser/u_packet_fifo.write_gray: u_packet_fifo.read_gray[0] to u_packet_fifo.g_read_sync[0].u_sync.meta:
       stage 1 of 2 (u_packet_fifo.g_read_sync[0].u_sync.meta) must feed one flip-flop of its own clock and nothing else,
       and feeds scan_out[8], u_packet_fifo.g_read_sync[0].u_sync.q

The spine's core chain ends on a synchronizer's first stage. The stitch recognises a first stage by a flop
of another clock driving its D pin directly, but the scan flops have only QN, so an inverter stands between
``read_gray[0]`` and the synchronizer and the test misses it.

Open
----

* ``mutants:all`` and ``record`` of the slice stand in ``signoff/pending``.
* The slice's run judges no top-level figure. The top has had no full run, and its crossing entries were
  tried only on their own.
* The SRAM power counts Liberty's 2.55 mW per macro and the specification's 1.2 mW on top, so the power and
  IR figures are estimates on the high side. Their timing rests on a typical-only view.

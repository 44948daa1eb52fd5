Compact derivative (release 2.0)
================================

The compact derivative lays release 1.3's RTL out again at both levels in an outline of 16% less area: the slice
is 66.96 x 134.19 um (8,985 um2, goal 9,000) and the assembled block 148.24 x 310.70 um (46,058 um2, goal 46,700,
height over width 2.10). The outline and the arrangement are derived in the specification's Compact derivative
section, and the review of that section is in the design review record. Both levels are built by the released
scripts with the settings of ``flow/compact.mk`` (``make compact``), in ``build/compact``. The figures below come
from that build with ``THREADS=8`` for the slice and ``THREADS=6`` for the top's last run, and the sign-off
command's runs with ``-j 8``.

Floorplan trials
----------------

Every trial ran both levels from synthesis to routing. The first floorplan (A) was the plan as first written:
the released arrangement in the smaller slice, a 31 um band, 30 rounds of congestion in the top's global route.
Each trial below changes A as stated and was judged at global route, by the router's count of gcell edges over the
adjusted capacity (a quarter of each layer is kept for detailed routing) at the end of the first route, and by the
worst gcell.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slice, first route
     - Top, first route
     - Result
   * - A
     - the plan as first written
     - 0 edges, worst 89%
     - 9 edges, worst 102%, horizontal in the channel between the rows just west of the crossing and vertical
       at its corners; 8 at the end of the stage; detailed routing clean
     - flat timing -3.8 ps, see below
   * - B
     - A, and a partial blockage holding the channel between the rows to 40% density for 8 um on each side of
       the crossing
     - as A
     - 44 edges, worst 108%
     - the cells moved into the crossing itself, dropped
   * - C
     - A at a placement density of 0.70
     - as A
     - 31 edges, worst 107%
     - dropped
   * - D
     - band back to 28 um (the 43.5% that the plan scaled was release 1.0's band before its routing fix), 60
       rounds, scan-out port buffers
     - 0 edges
     - 2 edges, worst 101%, 3 at the end of the stage
     - kept
   * - E
     - D, and the top's M6 straps shifted so that one pair, not two, lies in the channel between the rows
     - 0 edges
     - 0 edges, worst 101%; 2 at the end of the stage
     - kept
   * - F
     - E with the slice's setup margin, hold floor and own partition constraints (below)
     - 0 edges, worst 97%
     - 15 edges, worst 107%, vertical where the central channel leaves the crossing; 17 at the end of the stage
     - the slice's views moved the top's placement
   * - G
     - F, and the top's router keeps a tenth of M7 instead of a quarter
     - 0 edges, worst 97%
     - 4 edges, worst 107%; 1 at the end of the stage; detailed routing clean
     - kept
   * - H
     - G, the reset bypasses rebuilt as plain multiplexers and the top's ``seg_step`` nets padded in its ECO stage
       (below)
     - as G
     - 5 edges, worst 103%; 3 at the end of the stage; detailed routing clean
     - released

In A the congestion lay where the four segment ports meet the merge: the channel between the rows carried two
pairs of the top's M6 straps at the compact height, where release 1.0's carried one, and the segment ports' wires
enter the crossing through it on the horizontal layers. E centres one pair in that channel, found by query from
the slices' placement (``CSITX_ROW_CHANNEL_M6``). The vertical congestion at the corners of the crossing moved by
several edges from run to run with the same settings (0 in E, 15 in F), as it did in release 1.0's trials (0 to
38). Global route alone on F's placement with 60 and with 100 rounds ended at 12 edges either way, and with M7's
reserve at a tenth at 1 edge, since M7 carries about 4% of its tracks over the slices and the channels. G takes
that setting. The released top (H) ends its first global route with 5 edges one track over the adjusted capacity,
all at the crossing's corners, and the stage with 3; detailed routing ends with no violation at both levels.

.. list-table:: Nets across the central channel just above the crossing (y = 150 um), released layout (H)
   :header-rows: 1

   * - Figure
     - Release 1.0 (y = 163 um)
     - Compact
   * - nets whose guides cross the line
     - 372
     - 353
   * - free vertical tracks in the channel (M3, M5, M7)
     - 603
     - 610
   * - guide crossings per free track, M3 / M5 / M7
     - not recorded
     - 0.61 / 0.61 / 0.60
   * - placed cells in the band, upper channel, row channel, lower channel
     - 22.0%, 49.6%, 29.7%, 24.0%
     - 26.3%, 50.5%, 32.8%, 27.2%

Timing closure
--------------

A's slice met setup by +24.6 ps alone in the flow, and flat timing of the assembled block read its worst path at
-3.8 ps (``u_slice1/u_quant.pixel[0]`` to ``u_context.s3_residual[7]``, prediction to context). Flat timing reads
a slice's own paths lower than the slice alone, since clock reconvergence is credited differently and the timer
adds delay where a full adder's inputs switch together (``runs/release_1_1.rst``). The compact slice's flow now
repairs setup with 40 ps in hand, and its ECO rounds repair hold up to 9 ps, as release 1.3's did.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - Released (H)
   * - slice setup / fast hold alone, in the flow
     - +24.6 / +10.0 ps
     - +62.6 / +11.8 ps (hold after the ECO round)
   * - flat setup, func at slow
     - -3.8 ps
     - +62.2 ps
   * - flat hold at fast, func / shift
     - +8.9 ps / not kept
     - +10.1 / +10.1 ps

Partition constraints
---------------------

The released ``constraints/slice.sdc`` was tried unchanged first. Its budget table on the derivative
(``constraints/budget_compact_before.rst``) kept every setup share inside its window in all four instances, but the
top's hold margin of ``rc_sum`` fell to -7 and -6 ps in ``u_slice0`` and ``u_slice1``, whose path to the rate
controller is short. A first change moved that group's -min delay alone, and the derivative laid out again with it
left ``seg_step`` at -2 ps in ``u_slice1``, so that change was replaced before release by one rebudget of every
group whose -min of 0 lay less than 15 ps inside either end of its hold window in the table before it: each went
to the middle of its window, rounded to 5 ps (``rc_sum`` -20, ``rc_tag``, ``seg_line`` and ``seg_step`` -10,
``scan_in`` -5 ps). The shares stay release 1.0's. ``constraints/slice_compact.sdc`` is the derivative's own set,
and the released set is unchanged.

::

  budget table: rc_sum falls short of its committed budget, 2 negative margin(s)
  budget table: FAIL, 2 figures are negative with the committed budgets (51 s)
  ...
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 39 s

The set stayed as it is after that. The top's later layouts moved the top's side of ``seg_step``'s hold budget,
whose paths from the slices to the merge are short: the layout with the rebuilt reset bypasses (H, below) left it
at -2 ps in ``u_slice0`` and ``u_slice2`` (flat hold +64 ps there). The top's ECO stage now gives each of the twelve
``seg_step`` nets one buffer after the slice pin (``ECO_PAD_PINS``), which leaves setup and hold in the flow
unchanged, and every margin of every port in every instance is then non-negative, 8 ps at the least
(``constraints/budget_compact_after.rst``, ``make compact-budget-check``).

Reset bypass
------------

The top's first sign-off run with ``--record`` failed the crossing check on ``rst_core_n``:

::

  FAIL  crossings    14 of 15 items passed, 147 s
        fail reset/rst_core_n: rst_core_n to g_rate[0].u_rate.change: logic between stage 1 (g_rate[0].u_rate.change)
        and g_rate[0].u_rate.rc_step_valid takes u_pixel_in.near_frame_start[0] ... and 203 more

Release 1.3's sources synthesized afresh give the core reset synchronizer's test bypass
(``scan_mode ? rst_n_async : stage2_n``) as one OA222, ``(~scan_mode | rst) & (scan_mode | synced) & (rst | synced)``,
with the multiplexer's consensus term. With ``scan_mode`` held at 0 the term passes nothing, but the check follows
it as a path of the raw reset into every flop that the core reset clears. Releases 1.0 to 1.3 have an AO22 there,
which the ECOs of releases 1.1 and 1.2 kept from release 1.0's synthesis for this reason. Banning OA222 and AO222 in
a trial synthesis gave the same term as an AO21, so the top's floorplan now finds each such gate by its nets
(``CSITX_PLAIN_RESET_BYPASS``) and rebuilds it as the AO22 on the same nets: the core reset's and the register
reset's. The equivalence checker proves the layout's netlist equal to release 1.3's RTL, and the crossing check
passes 15 of 15. The top was laid out again with it: its first global route ended with 5 edges over the adjusted
capacity and the stage with 3, and detailed routing with no violation. Flat timing on it gives +62.2 ps of setup and
+10.1 ps of hold at the fast corner in both modes.

Sign-off
--------

Both levels were run with ``--record`` and then ``--release`` on the released layouts (H), the slice first, since
the top's levels check reads the slice's own run on the same GDS. The top's first record run failed that check,
because the slice's GDS had been merged again after its run; the slice was run again with ``--release`` and the top
recorded once more.

::

  SIGNOFF PASS slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS csitx_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup / hold slack in sign-off
     - +70.3 / +11.5 ps
     - +211.0 / +9.8 ps
   * - static IR drop, share
     - 0.47%, 1.0%
     - 0.74%, 2.0%
   * - power on the workload
     - 12.823 mW
     - 55.300 mW with four slices
   * - coverage, lines / branches
     - 99.54% / 99.47%
     - 98.98% / 97.38%
   * - mutants caught, general / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - cells placed
     - 14,111
     - 17,731 (74,175 with the slices)

The project's own checks on the same layouts (``make signoff-compact``) passed:

::

  check_floorplan: 0 misses                                   (slice and top, placed)
  equivalence: PASSED, csitx_slice equal to its RTL, proved in 10.0 s
  equivalence: PASSED, csitx equal to its RTL, proved in 5.0 s
  flat timing: PASS in func and shift at slow and fast       (+62.2 ps setup, +10.1 ps hold at fast)
  budget table: PASS, every instance keeps non-negative slack with the committed budgets, in 51 s
  scan shift: csitx: PASS, 0 misses, simulation 4 s           (eleven chains, lengths as release 1.3's)
  four state: PASS, 0 of 3 runs failed
  check_targets: 0 targets missed
  reset crossings: PASS, 2 listed crossings, 4326 flops checked against 3 resets in 8.6 s
  power breakdown: PASS, every instance read and every figure matched
  release 1.3: build/release_1_3/slice/7_eco.def: OK, build/release_1_3/eco/7_eco.def: OK

Power
-----

``make compact-power`` groups both levels' sign-off power runs by unit and kind, as ``make release13-power`` does
for release 1.3, on the same workload. The slice draws 12.823 mW where release 1.3's draws 12.855 mW (-0.25%), and
the block 55.300 mW where release 1.3's draws 55.445 mW (-0.26%; the spine 4.007 mW against 4.025 mW). The change stays far under 5%, and the slice's breakdown shows where it lies: the clock
tree draws 0.029 mW less on its shorter wires, the context store 0.019 mW more after the setup repair's larger cells,
and the cells that the breakdown gives to the three line-buffer wrappers move between them (-0.014 mW together).
The SRAMs (6.471 mW), the running length sum (2.256 mW) and the other units stay within 0.01 mW.

.. list-table:: Slice power by unit, release 1.3 and the compact derivative (mW, sign-off power runs)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Compact
   * - SRAM macros, with 1.2 mW each
     - 6.471
     - 6.471
   * - ``u_ratesum``
     - 2.255
     - 2.256
   * - clock tree
     - 1.531
     - 1.502
   * - ``u_context``
     - 0.831
     - 0.850
   * - line-buffer wrappers and ``u_linebuf``
     - 0.609
     - 0.590
   * - other units, ports and unloaded cells
     - 1.158
     - 1.154
   * - total
     - 12.855
     - 12.823

What failed or went unchecked
-----------------------------

* The first compact slice failed the sign-off command's port-buffer check on ``scan_out[0]``: its chain ended on a
  flop that also drives logic, and the placement's port buffering left that port out. The scan stitch now buffers
  such a port. The floorplan and targets checks took the core from the rows alone and failed on the compact slice,
  whose line-buffer column spans the rows' height on the east edge; they now take the rows and the macros.
* The first global route of the released top ends with 5 edges over the adjusted capacity, not none. The plan asked
  for none; the count moves by several edges from run to run at the crossing's corners, and detailed routing clears
  them in every run.
* ``scripts/congestion_map.py`` counts 59 gcell edges above 100% on the released top, every one of them in the last
  gcell row along the north edge, which the die's height leaves 0.05 um tall; the script counts the few tracks of
  that partial row where the router does not. The router's own counts are the figures above, and the picture
  (``doc/images/csitx_compact_congestion.png``) shows that row.
* A trial at a placement density of 0.60 did not reach global route (a build fault in the trial's folder) and was
  not repeated.
* The project's changed checks were each seen to fail on a bad input: ``check-release13-defs`` on a hash list with
  one hash changed (``FAILED`` for the slice's DEF, exit 1), ``scripts/check_targets.py`` on the compact layout with
  ``--utilization 53`` (``FAIL  slice utilization 53% +/- 2 points  66.4%``), and ``scripts/check_floorplan.py`` on
  the compact placed slice with the released bounds (``MISS  utilization ... 64.8% (47% to 59%)``).

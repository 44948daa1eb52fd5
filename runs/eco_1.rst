ECO stage, first run on both levels
===================================

The ECO stage (``make eco-slice eco-csitx``, script ``flow/scripts/eco.tcl``) reads each level's routed
database and extracted parasitics, counts setup, hold, slew, capacitance and fanout violations at the slow and
fast corners with the flow's constraints, and repairs what fails in rounds. It ran on the slice and top
layouts built with the rebudgeted partition constraints of commit 944d7d4, in four threads, and wrote
``build/<level>/eco/7_eco.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``.

Findings and changes
--------------------

The slice had nothing to repair, so its outputs are the routed layout unchanged (the DEF and netlist
compared equal to ``6_final``). The top had 10 slew violations at the slow corner and 7 at the fast one, all
at loads in the upper channel or in the band just above its mouth (x = 65 to 87 um, y = 269 to 314 um). The
worst was 503 ps against the 320 ps limit, at the input of a hold buffer (``hold10379``) at the mouth. Setup
and hold met at both corners.

One round cleared them. Only the failing kind was repaired, so the round ran the slew repair alone:

::

  [INFO RSZ-0034] Found 13 slew violations.
  [INFO RSZ-0037] Found 16 long wires.
  [INFO RSZ-0039] Resized 25 instances.
  [INFO RSZ-0038] Inserted 38 buffers in 23 nets.
  eco: round 1: 38 cells added, 0 removed, 14 resized or moved, 67 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Every other cell was locked during legalization. The router still moved the wires of about 660 nets that the
repair had not touched, and no net grew by more than 10.4 um.

.. list-table:: Top level, worst slack and violation count
   :header-rows: 1

   * - Corner
     - Setup before / after
     - Hold before / after
     - Slew violations before / after
   * - slow
     - +199.2 / +238.9 ps
     - +35.3 / +35.3 ps
     - 10 / 0
   * - fast
     - +404.2 / +404.2 ps
     - +11.6 / +11.6 ps
     - 7 / 0

The slice read +62.9 ps setup and +28.3 ps hold at the slow corner, and +9.0 ps hold at the fast one, with no
limit broken. Flat timing of both ECO netlists with their parasitics is the same as before the ECO in both
modes: setup +62.9 ps in func at the slow corner, hold +28.3 ps (slow) and +9.0 ps (fast), insertion to every
flop and SRAM at most 329.1 ps, core skew 46.5 ps.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - slice ECO (read, report, write)
     - 4 s
   * - top ECO
     - 176 s, of which 165 s detailed routing
   * - both ECOs with their GDS merges, the hand-off and the targets checks
     - 3 min 27 s

Earlier runs of the script
--------------------------

The first version always ran all three repairs. Hold repair then padded 10 to 22 ends that met hold narrowly
with 9 to 15 buffers, which no limit asked for, so each repair now runs only when its kind fails. One run on
the previous top layout ended with a single slew violation left (362 ps on ``arrived_data[30]`` of the same
fetch unit): the router had moved an untouched net from 35 um to 299 um around the crowded channel mouth. The
script therefore repeats the round while violations remain, up to ``ECO_ROUNDS`` (3). Detailed routing took
between 39 s and 986 s in the four runs on the top, depending on how long two violations at the edge of
``u_slice3`` held out.

Not checked
-----------

The sign-off command has not run on the ECO outputs, since ``signoff/*.toml`` still names ``6_final``. The
equivalence of ``7_eco.v`` with the RTL and the GDS against the full DRC deck were not run. The slice's timing
views were not written again, as the slice did not change.

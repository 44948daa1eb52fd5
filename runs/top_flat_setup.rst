Flat setup of the routed top
============================

The first routed top (global route allowed to end with overflow) was timed flat with
``make flat-timing``: both routed netlists linked, each slice instance with the slice's SPEF under its path,
modes func and shift, slow and fast corners in sessions of their own.

Cause
-----

Func at the slow corner missed setup by 82 ps (TNS -2.10 ns). All 44 failing ends run from the configuration
registers in the band (``u_config_cdc.active``) to the four rate controllers (``g_rate[k].u_rate``), which
stand beside their slices' ``rc_`` ports, the lower two near the south edge. At global route these paths met
with 31 ps; the detailed router then detoured their long wires around the crowded upper channel, and one
stage went from an estimate of a few tens of ps to 282 ps (BUFx6f driving 16.5 fF behind a BUFx5 driving
66.7 fF).

::

  u_config_cdc.active[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    86.9   386.8
  load_slew10674/Y (BUFx5_ASAP7_75t_R)                        71.8   573.6
  rebuffer5912/Y (BUFx6f_ASAP7_75t_R)                        281.9   855.4
  g_rate[0].u_rate.hold_count[5]$_DFFE_PP_/D                        1426.1
  slack (VIOLATED)                                                   -82.0

Fix
---

Repair at the tree and at global route keeps 100 ps of setup in hand at the top (``SETUP_SLACK_MARGIN`` in
``flow/csitx/cts.mk``). The slice keeps 0, since it has no such detours.

.. list-table:: Flat timing, func
   :header-rows: 1

   * - Run
     - Setup SS, ps
     - TNS SS, ns
     - Hold SS / FF, ps
     - Insertion max, ps
     - Core skew, ps
     - Router violations
   * - base2 (margin 0)
     - -82.0
     - -2.10
     - +29.7 / +8.4
     - 322.2
     - 42.6
     - 0
   * - t9 (margin 100)
     - +45.3
     - 0
     - +29.7 / +9.2
     - 319.1
     - 38.6
     - 0
   * - final (margin 100, spine RTL with the dropped-line fix)
     - +45.3
     - 0
     - +28.2 / +9.6
     - 327.7
     - 39.2
     - 0

In the final run the worst setup path lies inside a slice (``u_slice3``, +45.3 ps), 5 ps worse than in the
slice alone, and shift gives the same hold figures. The top alone, timed with the slice views, has
+178.1 ps of setup and +28.2 / +9.6 ps of hold.

The same script, given ``FLAT_SKEW_PS=20`` on make's command line, reported
``FAIL core skew across both levels 39.2 ps, at most 20 ps`` on the final run and exited with 1.

Margin dropped with the new floorplan
-------------------------------------

With every segment port facing the channel between the rows (``runs/top_routing.rst``), the configuration
paths no longer cross a crowded channel, and the top's repair runs without a setup margin. The layout of
commit 29b0054, timed flat after its ECO round:

.. list-table:: Flat timing, func, commit 29b0054
   :header-rows: 1

   * - Run
     - Setup SS, ps
     - TNS SS, ns
     - Hold SS / FF, ps
     - Insertion max, ps
     - Core skew, ps
     - Router violations
   * - margin 0
     - +29.3
     - 0
     - +27.1 / +8.5
     - 348.5
     - 39.9
     - 0

The worst setup path lies inside the slices (``u_context.s3_residual``, +29.3 ps in all four). The top alone,
timed with the slice views after its ECO round, keeps +199.5 ps of setup, so no top path needs a margin. The
top's tree reaches the slice clock pins at 112.6 to 112.9 ps at the slow corner, within the 143 ps of the
partition constraints, and the budget table with the committed budgets passes. Shift gives +712.7 ps of
setup and +26.6 / +4.5 ps of hold.

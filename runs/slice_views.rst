Slice views from the routed slice
=================================

The top had been placed against slice views written at the slice's placement, when the clock net was still
a single unbuffered net of 5,369 sinks. Their clock tree path was 71 ps (min) and 1,739 ps (max) at the slow
corner, so the top could not balance its tree against them.

The views are now written from the routed slice (``VIEW_STAGE = 6_final``), with its extracted SPEF read in
place of the placement estimate, from the SDC without ``set_driving_cell`` (``SDC_VIEW``), and with one corner
a session: slow, then typical, then fast. The LEF comes from the slow session.

.. list-table:: Clock pin of ``csitx_slice`` in each view (rising input, smallest and largest input slew)
   :header-rows: 1

   * - View
     - min_clock_tree_path, ps
     - max_clock_tree_path, ps
     - ``rc_valid`` clock to output, ps
   * - slow
     - 126.8 to 163.3
     - 166.6 to 202.7
     - 257.2 at the smallest load
   * - typical
     - 96.0 to 121.1
     - 126.8 to 151.4
     - 183.4
   * - fast
     - 79.3 to 96.5
     - 106.4 to 122.5
     - 142.1

Each view has its own corner's clock to output, so the fast view does not hide hold at the top. The tree of
the top, built against these views, reaches the slice pins 132 to 137 ps after ``clk_core`` and the spine's
flops at 291 to 319 ps, so that the slices' flops (281 to 315 ps in flat timing) fall among the spine's.

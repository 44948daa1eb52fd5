Release 2.0 flat timing
=======================

This is the flat timing of release 2.0's released layout across both levels, which the README's release 2.0 column
quotes. ``make compact-flat-timing`` ran on the build of the compact derivative whose final DEFs equal release 2.0's
released hashes (``eco/release_2_0_defs.sha256``, checked by ``make check-release20-defs``), at commit 5caf802. Each
mode and corner ran in a session of its own, with both netlists after the ECO rounds and each slice instance reading
the slice's parasitics.

Earlier, the README's release 2.0 column gave hold of +7.3 ps (func) and +5.3 ps (shift) at the fast corner, which
are trial G's (``runs/runs.csv``, ``compact_G_csitx``), and 343.9 ps of insertion, 107.7 to 107.8 ps at the slice
pins and 30.6 ps of skew, which no record in ``runs/`` holds. The table below replaces them all.

.. list-table:: Release 2.0, flat timing by mode and corner
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - worst setup slack
     - +62.2 ps
     - +419.3 ps
     - +698.6 ps
     - +914.5 ps
   * - worst hold slack
     - +28.2 ps
     - +10.1 ps
     - +28.2 ps
     - +10.1 ps
   * - insertion to the four slice clock pins
     - 110.2 to 110.4 ps
     - 72.7 to 72.9 ps
     - 110.2 to 110.4 ps
     - 72.7 to 72.9 ps
   * - insertion to every flop and SRAM
     - 344.7 ps
     - 213.6 ps
     - 344.7 ps
     - 213.6 ps
   * - core skew across both levels
     - 28.8 ps
     - 17.3 ps
     - 28.8 ps
     - 17.3 ps

Setup at the fast corner is reported for information only, as the limits ask setup at the slow corner. The lines of
the run in func at both corners::

  flat timing: pass worst setup slack (func)                         62.2 ps, at least 0 ps
  flat timing: pass worst hold slack (func)                          28.2 ps, at least 0 ps
  flat timing: pass insertion to u_slice0/clk_core                  110.2 ps, at most 143 ps
  flat timing: pass insertion to u_slice1/clk_core                  110.3 ps, at most 143 ps
  flat timing: pass insertion to u_slice2/clk_core                  110.3 ps, at most 143 ps
  flat timing: pass insertion to u_slice3/clk_core                  110.4 ps, at most 143 ps
  flat timing: pass insertion to every flop and SRAM                344.7 ps, at most 600 ps
  flat timing: pass core skew across both levels                     28.8 ps, at most 100 ps
  flat timing: PASS in func at slow
  flat timing: pass worst hold slack (func)                          10.1 ps, at least 0 ps
  flat timing: info worst setup slack (func)                        419.3 ps
  flat timing: pass insertion to u_slice0/clk_core                   72.7 ps, at most 143 ps
  flat timing: pass insertion to u_slice1/clk_core                   72.8 ps, at most 143 ps
  flat timing: pass insertion to u_slice2/clk_core                   72.8 ps, at most 143 ps
  flat timing: pass insertion to u_slice3/clk_core                   72.9 ps, at most 143 ps
  flat timing: pass insertion to every flop and SRAM                213.6 ps, at most 600 ps
  flat timing: pass core skew across both levels                     17.3 ps, at most 100 ps
  flat timing: PASS in func at fast

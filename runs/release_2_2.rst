Release 2.2
===========

Release 2.2 is the next release of the compact derivative. It changes neither the function nor a layout: both
levels are release 2.1's routed layouts, used in place from release 2.1's build, and release 2.2's RTL differs from
release 2.1's only in the reset synchronizer's test bypass, which is now built from kit cells. The release adds a
minimum low time for the reset pins and an MTBF for every synchronizer, both from a transistor-level
characterization of the synchronizer flops, bench runs that catch release 2.1's surviving top mutant and pulse each
reset in mid-traffic, and a proof of the running length sum against release 2.0's. The figures below come from the
build in ``build/release_2_2`` and ``build/release_2_1`` (``THREADS=4`` to ``8``, the sign-off command with ``-j 8``),
whose inputs are those of the release commit.

The change
----------

``eco/release_2_2.patch``, applied after release 2.1's patch, touches ``reset_sync.sv`` alone. The bypass
``scan_mode ? rst_n_async : stage2_n`` becomes an INVx1 (``u_select``) and an AO22x2 (``u_bypass``) instantiated in
the wrapper beside its two flops. With ``scan_mode`` at 0 the AO22's A1 input holds its first product at 0, so
``rst_n_async``, which enters only at A2, cannot reach the output, and the cell gives synthesis no consensus term to
add (the specification's Release 2.2 resets section). The bench additions are a patch of their own,
``eco/release_2_2_bench.patch``, which make checks to touch ``tb/`` alone and to add lines only.

The released top's floorplan rebuilt the consensus gates as AO22 cells (``CSITX_PLAIN_RESET_BYPASS``), so release
2.1's routed netlist already has the new structure: an ``AO22x1`` and an ``AO22x2`` named ``_bypass`` on
``rst_core_n`` and ``rst_reg_n``, with synthesis' inverter of ``scan_mode``. The equivalence checker proves both
final netlists equal to release 2.2's RTL (``make release22-equiv-slice``, 6.8 s; ``make release22-equiv-top``,
6.1 s, the slice at its pins), and both DEFs equal release 2.1's released hashes (``make check-release22-layouts``).

``make release22-bypass-place`` synthesizes the top afresh from release 2.2's sources and, as a control, from release
2.1's, and places each with release 2.1's slice views and ``CSITX_PLAIN_RESET_BYPASS`` unset. Release 2.2's
synthesis keeps ``u_core_reset.u_bypass``, ``u_ppi_reset.u_bypass`` and ``u_reg_reset.u_bypass`` as AO22x2 cells,
while release 2.1's again builds OA222 gates on ``rst_core_n`` and ``rst_reg_n``. The sign-off crossing check on each
placed netlist (``make release22-bypass-check``, ``signoff/csitx_2_2_bypass.toml`` with ``--only crossings``)::

  release 2.2:  PASS  crossings    15 of 15 items passed, 63 s
  release 2.1:  FAIL  crossings    14 of 15 items passed, 69 s
        fail reset/rst_core_n: rst_core_n to g_rate[0].u_rate.change: logic between stage 1 (g_rate[0].u_rate.change)
        and g_rate[0].u_rate.rc_step_valid takes u_pixel_in.near_frame_start[0] ...

The project's reset-crossing check passes on release 2.2's synthesized top and on the kept layout (2 listed
crossings, 4,326 flops, ``make reset-crossings-22``). Release 2.0's and 2.1's builds keep the rebuild, and their
final DEFs still equal their released hashes. The placements only show the crossing structure: their timing was not
closed (synthesis estimated release 2.2's top 15 ps short of the period and release 2.1's 3 ps inside it).

Bench additions
---------------

Release 2.1's sign-off left one mutant of the general draw alive at the top: bit 4 of entry 111 of ``u_slice2``'s
running length sum stuck at 0. No run gave a slice a length with bit 4 set in that entry while its sum stood near the
budget, so the error of 16 never changed a step. The new ``windows`` case (``tests/cases_2_2/windows``, generated from
the reference model by ``tests/cases_2_2/make_cases.py``) is one three-line frame under rate control with a budget of
551 bits. In lines 0 and 1 each slice codes 19 pixels of every 256-pixel window with 16 or 17 bits and predicts the
others exactly, so its sum holds at 550 to 551 bits, and the long codes move one position later in each window, so
every entry holds a length with bit 4 set by the fourteenth window. A stuck bit then raises the sum by 16 from that
entry's next eviction on, which raises the step and changes the bytes that the bench compares with the model's
packets. Line 2 is noise that takes the step to 7 and back to 0. The generator codes each slice again with each of
its 1,024 (slice, entry) registers masked and stops if any leaves the output unchanged; none does.

The short reset pulses (``reset_pulse_core``, ``_ppi`` and ``_reg``) hold each reset pin low alone for 40% of its
clock's period (0.444, 1.422 and 4.0 ns), falling 0.2 of a period after a rising edge so that the pulse spans no
edge, while pixels enter and the PHY takes a line packet:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome checked, as the interface specification gives it
   * - core
     - the open packet is completed with filler and a failing CRC, then Frame End; ``DROPPED`` +1, ``STATUS``
       0x60; a frame start held from the pulse is taken in the first cycle that ``pix_ready`` is high, and that
       frame equals the model's
   * - PPI
     - the burst ends at once without Frame End; ``DROPPED`` +1, ``STATUS`` 0x20; the PHY holds ready high from
       the first cycles after the pulse; the next frame is taken in the first cycle of ``pix_ready`` and equals the
       model's
   * - register
     - a write presented before the pulse is answered as a new request after the release; a read presented in
       the first ``clk_reg`` cycle after the release is acknowledged in the next cycle; the registers read their
       defaults, the counters 0, and the next frame uses the defaults

A new monitor, active in every run, holds ``pix_ready``, ``ppi_request_hs`` and ``reg_ack`` low after every edge
from the first edge after a pin falls to the second edge after it rises, the span in which the synchronizer keeps
its domain in reset. The sign-off command's design check takes twelve runs at most, so the new tests follow the
``rate`` and reset runs in the same simulation through ``+then=``, each after its own power-on, and four run names
change (``test=rate`` is now ``test=rate,then=windows``). The first part of every run is unchanged.

.. list-table:: Release 2.2's bench on each release's sources (``signoff run --only design,bench``)
   :header-rows: 1

   * - Sources
     - Result
     - Runs' time in all
     - Make target
   * - release 1.3
     - PASS, 17 of 17 items
     - 58 s
     - ``make bench22-csitx-1-3``
   * - release 2.1
     - PASS, 17 of 17 items
     - 113 s
     - ``make bench22-csitx-2-1``
   * - release 2.2
     - PASS, 17 of 17 items
     - 128 s
     - ``make bench-2-2`` (CI)

``make bench-mutant-2-1`` runs ``windows`` on release 2.1's sources (pass) and on a copy in which only ``u_slice2``
holds the bit at 0 (fail, ``line 0: 115 bytes differ from the expected packet``). The sign-off mutant check with the
same draw catches it at release 2.1's top (28 of 30, survivor 1 caught by ``test=rate,then=windows``; run with
``--only design,bench,mutants`` on release 2.1's sources), and release 2.2's top sign-off gives the score below.
Forcing each output high at the second edge of its reset span, in a copy of the bench, makes the span monitor report
each of the three.

Running length sum proof
------------------------

The equivalence checker twice ended without an answer in its sequential mode from reset (release 2.1). The third
attempt is an inductive proof with the open formal tools, which stand in for that step: SymbiYosys with smtbmc and
Yices 2, on both units behind the same input-rule harness, with the clock gates modelled by the kit cell's function
(a latch open while the clock is low, holding the enable or the test enable, ANDed with the clock) and the clock
toggling at every solver step, so that inputs may change with the clock high or low (``make ratesum-proof``,
``tests/ratesum_equiv/ratesum_invariant.sv``).

* The read lemma (``read``, 180 s, k-induction of depth 4): the new unit's read tree gives ``entry[position]`` in
  every state; after the first reset edge both units' ``rc_valid``, ``rc_tag`` and ``window_full`` agree with the
  harness, and a ghost count of pixels since the frame start fits them; for an entry index ``watch`` chosen freely
  and then held, the stage of release 2.0's shift register that holds that entry's value equals ``entry[watch]``
  and is stage ``position`` - 1 - ``watch``; where ``position`` equals ``watch``, both units' ``leaving`` agree.
* The port proof (``ports``, 9 s): with both units' ``leaving`` equal, ``rc_sum``, ``rc_valid`` and ``rc_tag`` are
  equal.

``watch`` drives no signal of either unit and the lemma holds for every value of it, so at each step the lemma
taken at ``watch`` equal to that step's ``position`` gives the port proof's assumption. That last step is argued
here, not checked by a tool. The planted read difference fails the lemma with a counterexample in 14 s
(``make ratesum-proof-planted``), and the surviving mutant of release 2.1 fails its induction step. The proof assumes
``scan_mode`` at 0, the harness's input rule (no valid pixel after a reset before a frame start) and free power-up
registers, and covers later resets at any step. It does not cover scan, timing, unknown values or the netlists,
which the equivalence checker proves against the RTL at both levels. Of the two earlier attempts,
``make ratesum-equiv`` still ends without an answer and stays a listed miss, and the simulation comparison
(``make ratesum-compare``) still passes beside the proof.

Where release 2.1's slice SLVT cells sit
----------------------------------------

Release 2.1's slice has 994 SLVT cells of 13,872 (7.2%) where release 2.0's has 266 of 14,111 (1.9%).
``make slvt-by-stage`` writes every saved database of both slice builds as DEF, counts the cells by threshold at
each stage and follows each final SLVT cell back to the stage that made it SLVT (``scripts/vt_by_stage.py``), then
times the worst path through each one on the routed slice at the slow corner with its parasitics
(``scripts/slvt_paths.tcl``). No layout was run again.

.. list-table:: SLVT cells after each stage that changes them, release 2.1 and release 2.0
   :header-rows: 1

   * - Stage
     - Release 2.1
     - Release 2.0
   * - synthesis
     - 411 (3.5%)
     - 346 (2.9%)
   * - floorplan repair
     - 434 (3.7%)
     - 429 (3.6%)
   * - global placement
     - 1,157 (9.1%)
     - 903 (6.9%)
   * - repair after the clock tree
     - 977 (7.3%)
     - 633 (4.7%)
   * - global route
     - 994 (7.3%)
     - 266 (2.0%)
   * - spares and ECO rounds
     - 994 (7.2%)
     - 266 (1.9%)

Of release 2.1's final 994, synthesis chose 115, the floorplan's setup repair 125, the repairs during global
placement 443 and the repair after the clock tree 294, and the global route's hold repair 17; 517 of them are
buffers that the repairs inserted (563 are ``rebuffer`` cells). The two builds part after the clock tree. There the
repair found 126 endpoints under the flow's 40 ps setup margin in release 2.1 against 1 in release 2.0 and ended
with 977 SLVT cells against 633. The global route's repair then swapped 387 of release 2.0's SLVT cells back to LVT
or RVT, from 75.6 ps of slack, while in release 2.1 it started from 61.1 ps, took its sizing pass back and changed no
cell (``5_1_grt.log`` of both builds).

On the routed slice, 340 of the SLVT cells lie on the scan-enable tree from ``scan_en`` to the scan flops of every
unit (release 2.0: 95), paths that only the flow's own mode times, at the core clock with 60% of the period outside
the slice, and that have no constrained path in func. 192 lie on the new running length sum's read from
``u_ratesum.position`` to ``u_ratesum.rc_sum`` (worst +101.9 ps, median +136.7 ps), where release 2.0 had none; 386
lie inside ``u_context`` or between ``u_context`` and ``u_coder`` (release 2.0: 125) and 26 between ``u_quant`` and
``u_context`` (13). Every one has at least +60 ps of setup slack in that session and 944 have +100 ps or more. The
``u_context`` cells lie in the south-west of the slice and the ``u_ratesum`` cells on the west side, where the
entries are placed; the scan-enable buffers spread with the flops they drive. Whether timing would still close with
these cells swapped back was not tried, since release 2.2 keeps the layout.

Characterization of the synchronizer flops
------------------------------------------

``make flop-characterize THREADS=6`` simulated the reset synchronizer's flop (``DFFASRHQNx1_ASAP7_75t_R``) and the
``sync_bit`` first stage (``SDFHx1_ASAP7_75t_R``) in ngspice 45 with the kit's BSIM-CMG models through OSDI and the
cells of the kit's R netlist with their extracted parasitics, read in place (a run-time copy in the build folder
renames the devices as ngspice needs), in 42 minutes. Every input is driven by a BUFx2 with 4 fF of wire (10-90%
slews 31 to 43 ps at SS 100 C, 15 to 18 ps at FF), and QN drives an INVx1 and 1 fF. The script fails on a missing
kit file or simulator, an error line, a failed or missing measurement or an output it cannot read
(``scripts/flop_characterize.py``).

Minimum pulse: the 1.111 ns clock runs throughout, and a low pulse on RESETN or SETN is placed at six phases
(mid-high, mid-low, ending 10 ps before and starting 10 ps after each clock edge), with the flop starting in either
state and D at 0 or 1, 144 cases in all. The width steps by 5 ps until four widths in a row pass and a 300 ps pulse
passes too, then by 1 ps above the widest failure, at a 2 ps maximum time step; a width passes when QN reaches
within 10% of the rail and holds it until the next rising edge. The worst phase is a pulse that ends just before a
rising edge::

  corner    RESETN    SETN      (at the flop's pin, worst of 24 cases each; runs/data/flop_pulse.csv)
  SS 100 C  106.1 ps  76.8 ps
  TT 25 C    65.1 ps  45.6 ps
  FF 0 C     43.0 ps  29.3 ps

``make reset-pulse-paths`` times each edge of each reset pin to both synchronizer flops on the routed top, one
corner a session: the fall is 6.5 ps slower than the rise for ``rst_core_n`` at the slow corner (2.5 and 2.0 ps for
``rst_ppi_n`` and ``rst_reg_n``, 3.4 ps or less at the fast corner), with 32 to 35 ps of slew at the flop pins. The
pin therefore needs 112.6 ps at the slow corner, and the interface asks for 250 ps (the specification's Minimum
reset low time section).

Metastability: the SDFH first stage takes a rising and a falling D against one clock edge (SE and SI at 0), and the
reset synchronizer's first stage takes the release of RESETN against the edge with D at 1. A bisection finds the
balance offset to 1e-18 s, and then four offsets a decade from 1e-17 to 1e-10 s on the switching side set the sweep,
at a 0.5 ps maximum step and a relative tolerance of 1e-4; at TT the sweeps were run again at 0.1 ps and tau moved
by under 0.01 ps. ``scripts/metastability_fit.py`` fits ``t_cq = t0 - tau ln(|dt| / 1 s)`` over the steepest stretch of
at least two decades and eight points with R^2 of 0.999 or more and residuals within a tenth of tau, and sets
Tw = 2 exp((t0 - t_nom) / tau), so that a data event resolves later than t_nom + t_r with probability
Tw exp(-t_r / tau) f_clk. It fails on a sweep that does not bracket the balance point (seen on
``tests/cases/metastability_fit/one_side.csv``, 15 rows of the switching side of a real sweep), on a sweep that never
switches, on too few points and on a poor fit (``make test-metastability-fit``). The fit's lines::

  DFFASRHQNx1 release ss_100c: t_cq = -418.13 ps - 20.769 ps * ln(|dt| / 1 s), Tw 17.78 ps, nominal 110.37 ps, R^2 0.999974
  DFFASRHQNx1 release ss_0c:   t_cq = -851.87 ps - 37.365 ps * ln(|dt| / 1 s), Tw 14.64 ps, nominal 106.17 ps, R^2 1.000000
  DFFASRHQNx1 release ss_m40c: t_cq = -1302.48 ps - 54.169 ps * ln(|dt| / 1 s), Tw 11.02 ps, nominal 101.84 ps, R^2 1.000000
  DFFASRHQNx1 release tt_25c:  t_cq = -273.50 ps - 13.174 ps * ln(|dt| / 1 s), Tw 10.3 ps, nominal 68.91 ps, R^2 0.999984
  DFFASRHQNx1 release ff_0c:   t_cq = -140.93 ps - 7.080 ps * ln(|dt| / 1 s), Tw 6.377 ps, nominal 46.48 ps, R^2 0.999902
  SDFHx1 d_rise ss_100c:       t_cq = -476.27 ps - 21.645 ps * ln(|dt| / 1 s), Tw 5.584 ps, nominal 99.58 ps, R^2 0.999924
  SDFHx1 d_fall ss_100c:       t_cq = -480.46 ps - 21.269 ps * ln(|dt| / 1 s), Tw 3.363 ps, nominal 96.17 ps, R^2 0.999898
  SDFHx1 d_rise ss_0c:         t_cq = -896.73 ps - 36.449 ps * ln(|dt| / 1 s), Tw 2.993 ps, nominal 95.69 ps, R^2 0.999872
  SDFHx1 d_rise ss_m40c:       t_cq = -1410.56 ps - 53.912 ps * ln(|dt| / 1 s), Tw 1.58 ps, nominal 91.78 ps, R^2 0.999909
  SDFHx1 d_rise tt_25c:        t_cq = -317.97 ps - 13.804 ps * ln(|dt| / 1 s), Tw 2.142 ps, nominal 62.50 ps, R^2 0.999318
  SDFHx1 d_fall ff_0c:         t_cq = -162.23 ps - 7.427 ps * ln(|dt| / 1 s), Tw 1.995 ps, nominal 43.00 ps, R^2 0.999986

(all 15 in ``runs/data/flop_fit.csv``). At 0.63 V the flops resolve more slowly when cold, by temperature inversion:
tau is 2.5 times larger at -40 C than at 100 C, so SS 0.63 V -40 C gives the worst figure. A first run of the same
script, with a 1 ns window after the edge at SS 100 C, gave the same fits at SS 100 C, TT, FF and -40 C to the last
digit.

Synchronizer MTBF
-----------------

``make mtbf-table`` lists the 30 synchronizers of the routed top by name (three reset releases and 27 ``sync_bit``
first stages), checks each against release 2.2's RTL and the crossing list, and checks that the timer finds no other
endpoint that samples another clock or a reset pin (171 endpoints, each a listed first stage, a reset synchronizer's
own pin, a qualified receiver of a held word or a bypass pin held by ``scan_mode``; ``scripts/sync_inventory.py``).
It times each first stage's output to its second stage at the slow, typical and fast corners, one a session, with
the routed parasitics and the func constraints (``flow/scripts/sync_paths.tcl``), and takes t_r as that setup slack:
921 to 964 ps into ``clk_core`` at the slow corner, over 3.27 ns into
``clk_ppi`` and over 9.53 ns into ``clk_reg``. The rates are the fastest toggling that the design allows
(``scripts/synchronizer_rates.toml``, one reason a line); a reset pin's release is assumed once every two cycles of
its clock, since the interface does not bound it. The cold corners take the 100 C timing, since the kit has no cold
slow Liberty::

  mtbf: ss_100c (library corner): block MTBF 8,060 years over 30 synchronizers
  mtbf: ss_0c (slow timing at 100 C): block MTBF 2.7e-4 years over 30 synchronizers
  mtbf: ss_m40c (slow timing at 100 C): block MTBF 1.4e-7 years over 30 synchronizers
  mtbf: tt_25c (library corner): block MTBF 4.7e+16 years over 30 synchronizers
  mtbf: ff_0c (library corner): block MTBF 4.2e+44 years over 30 synchronizers
  mtbf: worst corner: ss_m40c, block MTBF 1.4e-7 years

At the specification's slow corner the block's MTBF is 8,060 years, led by the ten synchronizers into ``clk_core``
with fast inputs (the packet FIFO's read pointer, 37,624 years for its five bits; the restart handshake; the core
reset's own synchronizers, 20,849 years at one assertion every two cycles). At SS 0.63 V and 0 C or -40 C, outside
the specification's corners, the same synchronizers give hours and seconds. The table is generated into the
integration notes (``doc/synchronizer_mtbf.rst``), which tell integration what that means. The script fails on a
missing synchronizer or fit, a resolution time that is not positive, an unparsed line and a placeholder fit, each
seen once (``make test-mtbf-table``), and the inventory fails on six broken copies of the netlist
(``make test-sync-inventory``).

Flat timing, budgets and the other checks
-----------------------------------------

Every check that reads the layouts was run again on release 2.1's build from release 2.2's steps, and each gives
release 2.1's figure, since the layouts and views are the same:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.2
     - Make target
   * - flat timing, func: setup at slow, hold at slow / fast
     - +70.4 ps, +28.2 / +10.0 ps
     - ``make release22-flat-timing``, and the same from the hand-off views (``make release22-flat-timing-handoff``)
   * - flat timing, shift: hold at slow / fast
     - +28.2 / +10.0 ps
     - as above
   * - insertion to every flop and SRAM, slow / fast; to the slice pins, slow; core skew, slow / fast
     - 344.7 / 214.8 ps; 108.1 to 108.2 ps; 25.9 / 18.2 ps
     - as above
   * - budget table of ``constraints/slice_compact.sdc``, unchanged
     - every margin non-negative, the table equal to ``constraints/budget_2_1.rst`` but for its run name
     - ``make release22-budget-check``
   * - scan shift
     - slice chains 2,686 and 2,687 flops, the top's eleven chains, 25,785 scan flops, no miss
     - ``make release22-scan-shift-slice``, ``release22-scan-shift-csitx``
   * - four-state run on release 2.2's RTL and both final netlists
     - 4,447 checks each, no unknown
     - ``make release22-four-state``
   * - targets
     - every target met; SLVT 7.2% slice, 3.0% top, 6.2% block; slice 68.0% of its core; channels 9.960 and
       9.996 um; die 148.240 x 310.700 um
     - ``make release22-check-targets``
   * - reset-domain crossings, release 2.2's synthesized top and the kept layout
     - 2 listed crossings, 4,326 flops, pass
     - ``make reset-crossings-22``
   * - releases 1.3, 2.0 and 2.1 as released
     - every final DEF equal to its released hash
     - ``make check-release13-defs``, ``check-release20-defs``, ``check-release21-defs``

Sign-off
--------

Both levels ran with ``--record`` on this build, ``-j 8`` and one after the other, and wrote their figures to
``runs/signoff.csv``::

  SIGNOFF PASS slice_2_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=10.181 period_ns=1.111 setup_slack_ns=0.075795 hold_slack_ns=0.009141 ...
  SIGNOFF PASS csitx_2_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=44.737 period_ns=1.111 setup_slack_ns=0.21095 hold_slack_ns=0.009793 ...

Every figure of both runs equals release 2.1's, since both layouts, netlists and views are release 2.1's: power
10.181 and 44.737 mW (the power goals of 11.3 and 49.2 mW pass), setup +75.8 and +211.0 ps, hold +9.1 and +9.8 ps,
IR drop 0.27% and 0.73%, wire length 105,426 and 121,926 um. The equiv and rtl checks pass at both levels against
release 2.2's RTL (at the top 103 of 103 outputs, and 4,283 of 4,299 registers proved with 16 of the packetizer's CRC
registers on random cycles, as in release 2.1). The power breakdown (``make release22-power``) gives release 2.1's
table line for line. The function checks differ as the bench does:

* The top's mutant check catches 28 of 30 of the general draw (release 2.1: 27) and 19 of 20 control mutants. The
  draw is the same; survivor 1 of release 2.1, bit 4 of entry 111 of ``u_slice2``'s running length sum, is caught
  by ``test=rate,then=windows``. Survivors 8, 29 and 93 stay, each with the reason that ``tb/README.rst`` gives,
  that no port can show it. The slice's check catches 28 of 30 and 19 of 20 with its three survivors, as before.
* The top's coverage is 98.987% of lines (1,270 of 1,283) and 97.561% of branches (520 of 533), against 98.988%
  (1,271 of 1,284) and 97.383% (521 of 535) in release 2.1: the bypass's conditional, one line and two branches of
  ``reset_sync.sv``, one of them never taken, is now a cell. The slice's is 99.546% and 99.468%, as before.
* The twelve runs take 164 s at the top (release 2.1: 124 s), with the new tests, and 126 s at the slice.

Both levels then ran under the release bars (``--release``) in a fresh clone of the release commit, in ``make
signoff-2-2 THREADS=6 SIGNOFF_ARGS=--release`` (32 of 32 steps in 86.2 minutes, ``runs/make_signoff_2_2.rst``):
``SIGNOFF PASS slice_2_2: 28 passed`` with record 16 of 16 and ``SIGNOFF PASS csitx_2_2: 29 passed`` with levels 1 of
1 and record 18 of 18, every figure as above, and the DEFs and GDS files byte for byte this build's.

Release 2.1 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - slice and block power on the workload
     - 10.181 / 44.737 mW
     - 10.181 / 44.737 mW
   * - slice / top setup and hold in sign-off
     - +75.8 / +9.1 ps, +211.0 / +9.8 ps
     - the same
   * - flat setup, func, slow; hold func and shift, fast
     - +70.4 ps; +10.0 / +10.0 ps
     - the same
   * - final DEFs of both levels
     - released hashes (``eco/release_2_1_defs.sha256``)
     - the same files
   * - reset bypass in the top's netlist
     - AO22 cells rebuilt by the floorplan from synthesis' OA222
     - the same cells, which release 2.2's RTL instantiates; a new placement needs no rebuild
   * - minimum low time of each reset pin
     - none given
     - 250 ps
   * - synchronizer MTBF, block, SS 0.63 V 100 C / worst corner
     - none computed
     - 8,060 years / 1.4e-7 years at SS 0.63 V -40 C
   * - top mutants caught (all, control)
     - 27/30, 19/20
     - 28/30, 19/20
   * - top coverage, lines / branches
     - 98.988% / 97.383%
     - 98.987% / 97.561%
   * - bench runs' time, top / slice sign-off
     - 124 / 126 s
     - 164 / 126 s
   * - running length sum against release 2.0's
     - simulation comparison; no proof
     - proof by induction with an argued last step, and the comparison

What failed or went unchecked
-----------------------------

* At SS 0.63 V and 0 C or -40 C the synchronizers into ``clk_core`` give a block MTBF of 2.4 hours and 4 s, because
  the flops' tau grows from 21.6 ps at 100 C to 36.4 and 53.9 ps. These corners are outside the specification's and
  have no Liberty, so their resolution times come from the 100 C timing; the fits' nominal clock-to-output delays
  are 4 to 9 ps shorter at those temperatures, and the cold paths were not timed at all. No temperature between 0 C
  and 100 C was characterized. A fix needs a third stage, a functional change.
* The MTBF's rates are the fastest toggling that the design allows; a reset pin's release is taken as once every two
  cycles, which the interface does not bound. The characterization used RVT cells alone, with no process
  variation, supply noise or aging, did not sweep the holding side (Tw assumes it mirrors the switching side) and
  drove the second stage as a constant or a step, not from a real first stage. The 0.1 ps time-step check ran at TT
  alone. Pulse widths were searched at six phases, not at every offset from an edge.
* The running length sum's proof joins its two parts by an argued step, and covers neither scan, timing, unknown
  values nor the netlists. The equivalence checker's proof (``make ratesum-equiv``) still ends without an answer and
  stays a listed miss.
* The sign-off command takes twelve runs at most, so the new tests follow four existing runs in the same
  simulation and those runs' names change. The short reset pulses were placed at 0.2 of a period alone, and the
  bench's mutant harness was built for entry 111 of ``u_slice2`` alone (the generator checks the other 1,023 entries
  in the model).
* Two make runs started side by side rebuilt the shared release source folders at once early in this build, and
  the second one's patches were rejected; the sources were rebuilt alone and compared with the first build's copies,
  which differed only by the reject files. Make steps that share those folders are run one at a time.
* The placements of ``make release22-bypass-place`` were not timed to closure; they show the crossing structure
  alone. The SLVT cells of release 2.1's slice were not swapped back, since the layout is kept.

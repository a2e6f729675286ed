============================================================
Run 015: the closing run of release 1.3, and its release run
============================================================

Run 015 is the closing run of release 1.3: one ``make signoff
SIGNOFF_FLAGS=--record`` of a depth-1 clone at one commit, which builds
release 1.2 from RTL, holds its 22 stage digests to run 010's, signs it off,
makes release 1.3's patched copy, patches, routes and signs it off; then
``signoff run signoff/tfe_chi2_cut.toml --release`` in the copy on that
build. Its flow is the one that run 014 used (commit 2ad59b2's); the commits
between 2ad59b2 and the clone's change records, the README, the integration
notes and ``signoff/pending`` only.

The clone
=========

- Commit 4775867, whose only change against c424b95 is run 014's stage
  digest table (``runs/014_stage_digests.txt``) and the record's lines on
  it.
- ``git clone --depth 1 file:///work/main /work/closing`` at 07:27:23 UTC
  on 2026-12-23, ``build/`` linked to a new, empty folder under
  ``/var/cache``. No commit was taken into the clone while it ran, and its
  tree had no change other than ``runs/signoff.csv`` (below).
- Machine: 15 cores, 47 GB, nothing else of the project's running but what
  is named below. Thread counts as the flow pins them: 4 for the stages, 14
  for release 1.2's detailed route and for the patch route, 8 for the
  ECO's router, 12 sign-off jobs.
- Memory was sampled every 20 s (the machine's used memory and the largest
  process); times by stage are from the build's stamp and log files, which
  the flow writes at each stage's start and end.

Invocations
===========

.. list-table::
   :header-rows: 1

   * - invocation
     - process
     - start (UTC)
     - end (UTC)
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record`` in the clone
     - 7372
     - 07:27:30
     - 10:30:20
     - make's ``Error 1`` at its signoff rule, from the listed clock layers; SIGNOFF PASS on ``signoff/tfe.toml`` and on ``signoff/tfe_chi2_cut.toml``
   * - ``signoff run signoff/tfe_chi2_cut.toml -j 12 --release --out build/signoff/release`` in the copy
     - 6469
     - 11:43:38
     - 11:56:33
     - SIGNOFF PASS, 31 checks

The project's CI (``.ci/run`` on two other fresh depth-1 clones, 11 of 11
each) ran beside the first 23 minutes of the make, from synthesis to global
route, on about three cores; no other flow run or sign-off ran on the
machine while a route ran.

Release 1.2: start and sign-off
===============================

``make start`` built release 1.2 from RTL in the clone's empty build and
compared its 22 stage outputs with run 010's table::

    PASS: all 22 stage outputs equal runs/010_stage_digests.txt

Release 1.2's detailed route gave the same markers by iteration as run 010
and as run 014's reference (29,695, 7,714, 7,746, 352, 40, 6, 1, 1, 0).
Its sign-off (``make signoff-1.2``, 12 jobs, 08:43:53 to 08:56:12)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  drc          3 of 3 items passed, 582 s
    PASS  routing      5 of 5 items passed, 599 s
    PASS  faults       20 of 20 items passed, 126 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.012767 hold_slack_ns=0.003745 ... power_mw=65.858 ... lane_cycles_per_track=4410
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its ``--record`` rows equal the committed ``runs/signoff.csv`` (the clone's
file did not change). Its own checks read run 010's figures: clock tree
315.4/59.6 ps at SS and 196.7/40.6 ps at FF, crossing 91.0 and 49.1 ps,
scan shift of 6,337 flops, reset X, views, SLVT 3.85%, bit slices and
floorplan pass; the clock layers fail with 25 segments, as listed. So
``signoff-1.2`` ends with an error by design of the listed miss, and the
make goes on to release 1.3.

Release 1.3: build
==================

The make then wrote the copy (``make eco-copy``), synthesized the new RTL,
gave the access points, patched, routed and finished release 1.3 in it.
``eco/compare_synthesis.py``::

    cells: 71865 in ../../flow/synth.v, 72777 in build/flow/synth.v (+912)
    registers: 6337 and 6361

The patch: ``Cells added: 278, pins moved: 52``, ``Patch nets: 429``, 0
global-route overflow. The held-wire check before the route named the same
two clock leaves as in run 014. The patch route (``eco/route_patch.tcl``,
14 threads) rerouted 78,407 nets; the router's markers by iteration equal
run 014's::

    31,662  4,593  2,990  207  9  5  5  0
    [INFO DRT-0267] cpu time = 08:31:24, elapsed time = 00:42:28, memory = 25636.89 (MB), peak = 30480.01 (MB)
    Untouched wires put back: 970, changed by the router and kept: 0
    Clock nets rerouted: 63 (...)
    patch route: 2607.60 s, peak 31211528 kB

The check after the route: ``Corners facing held wires: 0, patch cells at
held M2 wires: 0``. The timing before the ECO read setup +13.0 ps and hold
+4.2 ps, and the ECO found nothing to buffer or swap (``eco.odb`` equals
``routed.odb``).

Time and memory by stage
------------------------

Times from the stamp and log files; memory is the largest process in the
20 s samples (``/usr/bin/time`` where named). Run 014's figures are from its
development build and run 014b.

.. list-table::
   :header-rows: 1

   * - stage
     - run 015
     - peak
     - run 014 / 014b
   * - release 1.2 from RTL to its final database, with ``make start``
     - 76 min (07:27:30 to 08:43:53)
     - 29.5 GB (detailed route, 36.5 min)
     - 88 min (run 013)
   * - release 1.2 sign-off (12 jobs) and own checks
     - 12.3 min and 8.2 min
     - 10.0 GB (sign-off's largest process; machine 20.3 GB)
     - about 20 min (run 013)
   * - release 1.3 copy, synthesis and access points
     - 2.7 min
     - 0.5 GB
     - about 2.5 min
   * - patch
     - 17 s
     - 1.6 GB (``/usr/bin/time``)
     - 17 s
   * - patch route
     - 43.5 min (route 42 min 28 s)
     - 31.2 GB (``/usr/bin/time``)
     - 49.6 min (route 48 min 39 s), 31.1 GB; 014b 57 min 51 s with CI beside it
   * - timing before the ECO, ECO and finish
     - 7.4 min and 2.2 min
     - 2.9 GB
     - not timed apart
   * - release 1.3 sign-off (12 jobs) and own checks
     - 14.0 min and 15.4 min
     - 10.3 GB (machine 22.9 GB)
     - not timed apart
   * - whole ``make signoff``
     - 3 h 2 min 50 s (07:27:30 to 10:30:20)
     -
     - none

Release 1.3: sign-off in the closing run
========================================

``signoff run signoff/tfe_chi2_cut.toml -j 12 --record`` in the copy
(10:00:58 to 10:14:54; tool's lines, notes and the ``lock`` line, not
applicable because the locked limits lie outside the copy, left out)::

    PASS  equiv        6 of 6 items passed, 153 s
    PASS  frozen       7 of 7 items passed, 247 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  gatesim      22 of 22 items passed, 509 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  routing      5 of 5 items passed, 664 s
    PASS  rtl          7 of 7 items passed, 684 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       23 of 23 items passed, 150 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe_chi2_cut: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``frozen``: ports, pins, pin order, outline, placement and clock tree 0
changes each (the clock tree's 24 new sinks under ``frozen.except``);
cells_added 278, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 56,681. Goals: ``cells_added`` 278 (at most 400),
``cells_moved`` 0 (at most 0), ``die_area_um2`` 29,328 (at most 29,328),
``lane_cycles_per_track`` 4,410 (at most 4,800). Figures: setup +13.0 ps
(``func``, SS), hold +4.2 ps (FF), +18.8 ps at SS; 79,145 cells, 10,178
um2; 612,211 um of wire, 930,651 vias; power 65.84 mW at TT (estimate); IR
drop 1.49% on VDD and 1.30% on VSS (estimates); DRC 0 in 258 rules on 62 of
the die's 308 windows. These equal run 014's development sign-off in every
figure.

The make carried the 18 ``tfe_chi2_cut`` rows of the copy's
``runs/signoff.csv`` into the clone's, which is committed with this record;
release 1.2's ``tfe`` rows did not change.

Own checks of release 1.3
-------------------------

All from ``make signoff-1.3`` in the same run:

- ``check_floorplan``: passes; 57.7% of the core (cells 10,298 um2 with
  taps, macros 6,180 um2); scan 6,361 flops in 8 chains of 262 and 867 to
  892 flops, spread 2.8%.
- ``check_bitslice``: 672 sites, worst distance 0.000 um; ``check_vt``:
  SLVT 3.83% of 79,145 cells.
- ``check_clock_tree`` on sign-off's parasitics: 317.5 ps and 59.6 ps at
  SS, 196.1 ps and 38.7 ps at FF (limits 350 and 80); the tree builder's
  estimate against it as in release 1.2.
- ``check_clock_layers``: fails, 25 segments below M5 over 2 um (the longest
  5.51 um on M4; trunk wire 4.3% on M4, 91.1% on M5 to M7), listed in
  ``signoff/pending``; against release 1.2's final DEF it passes, 25
  against 25 (two new segments, on the plane clocks 2 and 6).
- ``report_crossing``: 91.4 ps at SS and 49.3 ps at FF (bound 1,176 ps).
- ``run_scan_shift`` on the final netlist: 6,361 of 6,361 flops shifted, 8
  chains, spread 2.8%. ``check_reset_x``: passes.
- ``check_views``: passes on the views written from the final database,
  each Liberty model in a session of its own corner. The pin table equals
  release 1.2's (``PASS pins equal release 1.2's table``), and the LEF is
  byte-identical to release 1.2's.
- The ECO's own timing against sign-off's: largest difference 0.11 ps.
- Endpoint slack against release 1.2's sign-off by name
  (``compare_endpoint_slack: PASS, 4 modes and corners``): in each mode
  and corner 15,295 endpoints in both, 48 new (the 24 CHI2_CUT flops' D and
  SI), 0 gone, 52 reached by the patch; every move beyond 2 ps names a
  cause; worst slack +13.010 ps setup and +4.212 ps hold. The report is
  byte-identical to run 014's, so its distribution and ten largest moves
  are those in ``runs/014_chi2_cut_reroute.rst``. At func SS::

    setup moves: 0-2 ps 10090, 2-5 ps 2615, 5-10 ps 1293, 10-20 ps 721, 20-50 ps 537, over 50 ps 39
    hold moves: 0-2 ps 12580, 2-5 ps 1936, 5-10 ps 593, 10-20 ps 121, 20-50 ps 34, over 50 ps 31
    caused   u_config_registers.gen_plane[7].u_gate.u_icg/ENA  setup 195.280 -> 158.589 (-36.69)
             cause: net net1228: wire 10.2245 -> 10.1353 fF

  The listed weakness stands: the script names the first changed net on a
  path, which is not always the one that moved it most.

``signoff-1.3`` and so the make ended with an error, from the clock layers
alone; every other own check passed.

Stage digests
=============

Release 1.2: all 22 equal run 010's (``make start``, and again in
``build/backend/stage_digests.txt`` after its sign-off). Release 1.3's 15,
from the copy's build, against run 014's committed table::

    $ python3 scripts/stage_digests.py --stages release-1.3 --compare <checkout>/runs/014_stage_digests.txt
    PASS: all 15 stage outputs equal /work/main/runs/014_stage_digests.txt

Run 014 (development build), run 014b (a second ECO run from the same start
in another folder) and run 015 (a depth-1 clone that rebuilt the start as
well) thus gave the same release 1.3 through the final DEF and GDS. No
further ECO run was made in this session; the comparison stands on these
three.

Release run
===========

The locked limits were linked beside the copy by hand in the build folder,
so that its ``lock`` check had them; the copy's
``signoff/tfe.limits.toml`` equals them byte for byte. Then, in the copy,
``signoff run signoff/tfe_chi2_cut.toml -j 12 --release --out
build/signoff/release`` (process 6469, 11:43:38 to 11:56:33, 12 min 55 s;
memory not sampled; tool's lines, notes left out)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  gatesim      22 of 22 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 561 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 579 s
    PASS  routing      5 of 5 items passed, 595 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       23 of 23 items passed, 171 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.01301 hold_slack_ns=0.004212 ... power_mw=65.835 ... lane_cycles_per_track=4410
    SIGNOFF PASS tfe_chi2_cut: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the figures with the ``tfe_chi2_cut`` rows that
the closing run's ``--record`` had written. Release 1.3 is commit 4775867
with this run.

Layout picture
==============

``runs/layout_015_patch.png``: the final GDS of release 1.3 with the
patch's 278 cells marked (the klayout command of ``make patch-picture``,
run in the copy after the make had ended). It is byte-identical to run
014's picture, which it replaces in the tree.

What failed or went unchecked
=============================

- The clock layers: 25 segments below M5 over 2 um in both releases
  (listed). ``make signoff`` therefore exits with an error although both
  sign-off runs gave SIGNOFF PASS.
- The closing run's sign-off of release 1.3 had no ``lock`` check (N/A:
  the locked limits lie outside the copy); the release run had it and
  passed.
- DRC ran on 62 of the die's 308 windows, as the command draws them; the
  two mutant survivors, the ICG ``when`` condition and the SRAM estimates
  stand as listed in the README.
- Memory was sampled every 20 s, so a shorter peak can be missed; the
  release run's memory was not sampled.
- The project's CI ran beside the first 23 minutes of the make; this
  changes times, not results (the digests equal).

===============================================================
Run 014: the chi-square cut with every signal net routed again
===============================================================

Runs 012 and 013 routed release 1.3's 429 patch nets beside the untouched
wires and did not close: the router checks spacing, corners included, only
among the wires that it routes, so sign-off found what it did not report
against held wires (``runs/013_chi2_cut_route.rst``). This record is the
third attempt: every signal net is routed again from its guides on the
patched placement, with the clock nets' wires held, as ``signoff help
closing`` describes for an ECO that stopped on DRT-1231. All runs below are
development builds in the checkout's copy, ``build/release-1.3/src``, on
release 1.2's start build, whose 22 stage digests equal run 010's (``make
start``).

The route
=========

``eco/chi2_cut.tcl`` now starts the incremental global route before its
first edit and ends it after the patch nets have lost their wires, so that
the patch's 429 nets take guides from it and every other net keeps release
1.2's. It reported 0 overflow::

    [INFO GRT-0009] rerouting 429 nets.
    Total          2660125         17463            0.66%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 429
    Patch global route overflow: 0

The stage fails on an overflow total other than 0, on a missing total, and on
a patch net of two pins or more without guides.

``eco/route_patch.tcl`` then reads the patched database and sources
``eco/eco_route.tcl`` with ``route_every_signal_net`` set: every signal net
with guides loses its wire and is routed again, and so are the patch's nets
(four clock leaves with new flops among them) and the clock nets named
below. The other clock nets lose their guides and keep their wires, which
the router reads as regular wires and checks against. Each held wire is kept
in its net's global-wire slot, compared after routing shape by shape and put
back where the router left its shapes unchanged (a changed one would be kept
and listed). The stage fails on a net of two pins or more that is neither
routed nor holds a wire. The router runs alone on 14 threads with 64
iterations at most, as the flow's route stage does, with the access points
that release 1.2's route wrote (``-no_pin_access``; the eight Vt-swapped
cells are routed as the masters of their points, the patch's cells take
their twins' points or the access table's).

Release 1.2's route as the reference
------------------------------------

The reference is the detailed route of release 1.2's own route stage in the
start build's log (``build/backend/route.log``, 14 threads, the same stage
digests as run 010). Markers and time by iteration, with the router's peak
memory, beside the two runs of attempt c:

.. list-table::
   :header-rows: 1

   * - iteration
     - release 1.2 route
     - 014a (all clock nets held)
     - 014 (non-default clock nets routed)
   * - 0
     - 29,695 (10:53)
     - 32,029 (10:16)
     - 31,662 (11:12)
   * - 1
     - 7,714 (13:21)
     - 4,482 (13:24)
     - 4,593 (17:22)
   * - 2
     - 7,746 (8:31)
     - 3,102 (9:48)
     - 2,990 (11:41)
   * - 3
     - 352 (4:47)
     - 244 (4:03)
     - 207 (4:13)
   * - 4
     - 40 (1:35)
     - 107 (1:40)
     - 9 (1:23)
   * - 5
     - 6 (0:33)
     - 88 (1:30)
     - 5 (1:17)
   * - 6
     - 1 (0:12)
     - 88 (0:00)
     - 5 (0:18)
   * - 7
     - 1 (0:09)
     - stopped by the kernel (out of memory)
     - 0 (1:08)
   * - 8
     - 0 (0:26)
     -
     -
   * - detailed route
     - 40:33, peak 29.2 GB
     - 46:32 to the stop, 49.0 GB at the stop
     - 48:39, peak 29.7 GB

The tables come from the logs' ``Number of violations`` and ``DRT-0267``
lines. Both runs stood below the reference at their third iteration, so
neither was stopped on that rule.

014a: every clock net held
--------------------------

The first run held all 1,033 clock nets. Its markers stalled at 88 from the
fifth iteration (M2 metal spacing 78, M1 metal spacing 7, M2 shorts 3); the
sixth did nothing, and the seventh, a stubborn-tile iteration, had grown to
37.7 GB at 20% when the kernel stopped the process at 49.0 GB (2,792 s into
the stage). The router writes its marker report only at the end, so the 88
markers were not read one by one. Their causes, as far as they were found:

- Run 012a's last report (``runs/013_chi2_cut_route.rst``) held 86 markers of
  the same kind between untouched nets only: M2 spacing of a clock wire to a
  supply rail or a signal wire. The 57 clock nets with the tree's non-default
  rule (``CTS_NDR_0``: double spacing) carry TAPER marks on their segments at
  the pins, and the router reads those wires without them, takes the rule's
  double spacing there and marks its own reading; sign-off found none of them
  in release 1.2. The router cannot move a wire without guides, so such a
  marker never clears. A try to list these markers on release 1.2's own
  database (every guide removed but one net's, one iteration) stopped on
  DRT-1231: the router reads no access points for pins of nets without
  guides. The count was therefore not confirmed on the start.
- ``eco/check_held_wires.py`` on the patched database found three patch flops
  (``chi2_cut[0]``, ``[1]`` and ``[19]``) whose own M2 shapes stand at the M2
  wires of two clock leaves, ``clknet_8_129__leaf_clk_core_regs`` and
  ``clknet_8_130__leaf_clk_core_regs``: a short that only moving the clock
  wire clears. That the run's three M2 shorts are these is likely, not shown.
- Reading the run's log found a fault of the script: the four clock leaves
  that take the new flops are patch nets of type CLOCK, which the first
  version routed neither as signal nets nor as patch nets, so they would have
  stayed open. The stage now routes the patch's nets by name and fails on
  any net left without a wire.

Fixes at these causes, all in the next run:

- the 57 non-default clock nets are routed from their guides, as release
  1.2's own route routed them;
- before routing, the held-wire check runs on the patched database and the
  clock nets that it names are routed too (``held_release.txt``: the two
  leaves above);
- the patch's nets are routed by name.

014: the route that closed
--------------------------

78,407 nets were routed again: every signal net with guides (78,344, the
patch's 425 signal nets among them), the four patch clock leaves, the 57
non-default clock nets and the two leaves at the patch flops. The other 970
clock nets kept their wires: after routing, each held wire's shapes equalled
its copy and was put back (970 put back, 0 changed by the router). The
router reached 0 markers at its seventh iteration, in 48 min 39 s; the stage
took 2,974 s with a peak of 31.1 GB (``/usr/bin/time``), against 40 min 33 s
and 29.9 GB for release 1.2's detailed route. Wire: 612,213 um.

The clock nets routed, 63 in all, are listed in the stage's log (``Clock net
routed`` and ``Clock nets rerouted``); the tree's cells, places and sinks are
release 1.2's, so sign-off's ``frozen`` keeps ``clock_tree``.

After the route, ``eco/check_held_wires.py`` counts what the router does not
report against held wires, on the routed database with its DEF: a routed
corner that faces a held clock wire's corner closer than 20 nm (M2, M3) or
40 nm (M4, M5), and a patch cell's own M2 shapes at a held clock net's M2
wire.

Its first run on run 014's routed patch found one corner: the M2 enclosure
of a via of ``_16917_`` at (103.091, 26.586) um, 8 nm across and 18 nm up
from the enclosure of a held via of ``delaynet_1_clk_core``. That via stands
inside the M2 clock pin of ``u_config_registers.u_geometry_gate.u_icg``
(ICGx4, pin from 102.721 to 103.127 um), so its lower left corner lies on
the pin's lower edge and is no corner of the net's outline; the two shapes
face each other edge to edge, 18 nm apart, the layer's spacing. The check
took the wire's shapes alone for the outline. It now counts a corner as
convex only on the outline with the net's pin shapes, and found none on run
014's routed patch. On attempt a's database (run 013's development build,
every untouched net held) it finds 101 of the 102 net pairs of a patch net
and an untouched net that sign-off's ``routing`` check listed there as
corner spacings, and none that sign-off did not list.

Before the fix, one more pass was tried on the routed database: the two nets
of that corner routed again in a window around them, with every other wire
held, as the timing ECO routes its nets. It stood at 26 markers from the
first iteration (M2 spacing 22, M1 spacing 2, shorts on M2 and M4, all at
held nets in the window), released one more net for a pin without access
points, and stopped in its seventeenth iteration on DRT-0255 at held clock
nets (``clknet_4_13_0_u_field_interpolator.address_clock``,
``clknet_0_u_field_interpolator.operand_clock``), as run 012a did: in a
window the router rips up held nets at markers it cannot clear. That pass is
not in the flow; a fault found after the route stops the build.

The route's inputs did not change with the check's fix: the list of clock
nets to route, written before the route from the patched database, is the
same two leaves, and ``eco/route_patch.tcl`` and ``eco/eco_route.tcl`` are
byte for byte those of the run. The development build went on from run
014's routed database (``make -o build/backend/routed.odb``) rather than
route again. The clock layers
(``scripts/check_clock_layers.py`` on ``routed.def``): 25 segments below M5
longer than 2 um, as in release 1.2 (two of them new, two of release 1.2's
gone), so no worse than the start.

Code that left the tree
-----------------------

The held-wire passes of attempts a and b, ``eco/route_held.py`` and
``eco/route_patch.py`` (scratch session from the DEF, special wires, cell
moves, corner keep-out rounds, splice), are no longer run and left the tree.
Commit a3e941f is the last that holds them. Their corner and patch-count
checks went into ``eco/check_held_wires.py``.

The timing ECO
==============

Sign-off's timing of the routed patch (``-D stage=routed``) read setup
+13.0 ps and hold +4.2 ps. The timing ECO round of release 1.2's flow then
found no driver to buffer and swapped no cell, so ``eco.odb`` equals
``routed.odb`` byte for byte; ``cells_added`` stays at the patch's 278.

Development sign-off
====================

``signoff run signoff/tfe_chi2_cut.toml -j 12`` in the copy on the
development build (``make -f eco/release.mk signoff-1.3``, with the routed
database taken as it stood): 29 checks passed, among them ``routing`` (5 of
5), ``drc`` (3 of 3, 62 of the die's 308 windows, as the command draws them),
``lvs`` (7 of 7), ``frozen`` (7 of 7), ``equiv`` (6 of 6), ``rtl`` (7 of 7),
``slack`` (36 of 36), ``faults`` (23 of 23) and ``goals`` (4 of 4). ``record``
failed: ``runs/signoff.csv`` has no row for ``tfe_chi2_cut`` until a run
with ``--record`` writes it, which the closing run does. Not applicable:
lock (its files lie outside the copy), antenna, rebuilt, levels. Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 010)
     - release 1.3, development build (run 014)
   * - setup slack at SS (``func``)
     - +12.8 ps
     - +13.0 ps
   * - hold slack at FF
     - +3.7 ps
     - +4.2 ps
   * - cells, cell area
     - 78,867; 10,143 um2
     - 79,145; 10,178 um2
   * - wire
     - 607,438 um
     - 612,213 um
   * - power at TT (estimate)
     - 65.86 mW
     - 65.84 mW
   * - ``frozen`` figures
     -
     - 278 cells added, 0 removed, resized or moved; 56,681 nets rerouted

``nets_rerouted`` counts the nets whose wiring differs from release 1.2's:
56,681 of the 78,407 that were routed again; the rest came out as they
were.

The project's own checks of ``signoff-1.3`` on the same build:

- clock tree on sign-off's parasitics: 317.5 ps insertion and 59.6 ps skew
  at SS, 196.1 ps and 38.7 ps at FF (limits 350 and 80; run 010: 315.4/59.6
  and 196.7/40.6); the tree builder's estimate against it as in release 1.2;
- clock layers: 25 segments below M5 longer than 2 um (listed in
  ``signoff/pending``), no worse than release 1.2's 25; trunk wire on M5 to
  M7 91.1%, on M4 4.3%;
- floorplan, bit slices (672 flops on their sites), Vt (SLVT 3.83% of
  79,145 cells), crossing (request and echo within 49.3 ps at FF), reset X,
  scan shift on the final netlist (8 chains, 6,361 flops, spread 2.8%);
- views: ``check_views`` passes on the views written from the final
  database; the pin table equals release 1.2's;
- the ECO's own timing against sign-off's: largest difference 0.11 ps;
- endpoint slack against release 1.2's sign-off (``make compare-slack``):
  passes, below.

Endpoint slack against release 1.2
----------------------------------

Every endpoint's setup and hold slack in both modes at SS and FF, on each
release's sign-off parasitics, by name (``scripts/compare_endpoint_slack.py``,
``build/backend/endpoint_slack.txt``). 15,295 endpoints are in both, 48 are
new (the 24 CHI2_CUT flops' D and SI) and none is gone; 52 are reached by
the patch. With every signal net routed again, most endpoints move, and each
one beyond 2 ps names the first net or cell on its worst path that changed
(its wire's capacitance or its master); none is left without a cause. The
moves, as counts of endpoints:

.. list-table::
   :header-rows: 1

   * - session
     - check
     - to 2 ps
     - 2 to 5
     - 5 to 10
     - 10 to 20
     - 20 to 50
     - over 50
     - worst slack
   * - func SS
     - setup
     - 10,090
     - 2,615
     - 1,293
     - 721
     - 537
     - 39
     - +13.010 ps
   * - func SS
     - hold
     - 12,580
     - 1,936
     - 593
     - 121
     - 34
     - 31
     - +18.781 ps
   * - func FF
     - setup
     - 11,987
     - 2,020
     - 688
     - 549
     - 27
     - 24
     - +322.403 ps
   * - func FF
     - hold
     - 13,949
     - 1,073
     - 200
     - 38
     - 33
     - 2
     - +4.212 ps

The moves over 50 ps are endpoints that the patch reaches. ``shift`` gives
the same counts within 12 endpoints. No endpoint has a negative slack in
either mode at either corner, so every endpoint still meets its constraint,
as sign-off's ``slack`` check says too.

The ten largest moves of unreached endpoints at func SS are setup losses of
35.4 to 36.7 ps at the configuration registers' write path: the ENA of
``u_config_registers.gen_plane[7].u_gate.u_icg`` (-36.69 ps, to 158.6 ps),
``map_data[27]``, ``[25]``, ``[26]`` and ``[24]`` (-36.62 to -36.38 ps, to
366.5 to 367.4 ps) and ``plane_half[64]``, ``[61]``, ``[65]``, ``[133]`` and
``[160]`` (-36.07 to -35.36 ps, to 286.2 to 293.9 ps). The script names the
non-default clock net ``net1228`` (wire 10.22 to 10.14 fF) as the first
changed net on their paths; the same endpoints lost about 36 ps in run 013's
development build, where only the patch's nets were routed again, so the
loss comes with the patch's new loads on that write path rather than with
the rerouting. At func FF the ten largest are setup losses of 19.7 to 21.4
ps at the result output's ``res_data[27]``, ``[47]``, ``[26]``, ``[29]``,
``[46]``, ``[45]``, ``[39]``, ``[34]``, ``[41]`` and ``[43]`` registers
(still 322.5 ps or more), whose first changed net is ``res_ready``.

Time and memory against the rebuild
-----------------------------------

On this machine (15 cores, 47 GB), development build: the copy's synthesis
about 2.5 min, access points and patch 25 s, the patch route 49.6 min and
31.1 GB, the timing before the ECO about 8 min, the ECO and its finish
about 3 min: about 63 min from the checked start to the final database,
against 88 min for release 1.2's rebuild from RTL (run 013), whose detailed
route alone took 40.5 min and 29.9 GB.

Two ECO runs from one start
---------------------------

Run 014b is a second ECO run of the same flow from the same start: a copy
of the development build's sources in another folder with an empty build,
``make -f eco/release.mk START_BUILD=<the checkout's build> eco``, from the
new RTL's synthesis to the final views. Its 15 stage outputs
(``scripts/stage_digests.py --stages release-1.3``: synthesis, access
points, patch, patch route, the extraction before the ECO, the ECO and its
finish, through the final DEF and GDS) are byte-identical to the development
build's. The router's markers by iteration were the same (31,662, 4,593,
2,990, 207, 9, 5, 5, 0). It took 75 min (4,497 s) with a peak of 30.6 GB,
and its route 57 min 51 s, longer than the development build's because the
project's CI and a release 1.2 sign-off ran beside it: the sign-off was
started by mistake by ``make -n signoff``, whose recursive lines make runs
even in a dry run, and it rewrote release 1.2's sign-off folder from the
same database. The development build's table was written by
``python3 scripts/stage_digests.py --stages release-1.3 --out
<file>`` in the development checkout, and run 014b's by the same command
in its folder, with ``--compare`` against the first: the two tables are
equal line for line, and the first is committed as
``runs/014_stage_digests.txt`` (no input of the flow; the closing run's
table is compared with it). In the development build, the synthesis and the access
points came from the day before, and the route from before the held-wire
check's fix, with the same inputs.

Not done in this run
====================

- The closing run: one ``make signoff SIGNOFF_FLAGS=--record`` of a depth-1
  clone at one commit, then ``signoff run signoff/tfe_chi2_cut.toml
  --release`` in its copy. Release 1.3 is not signed off until then.
- Two ECO runs compared byte for byte within the closing run.
- Views, pin table and layout picture of release 1.3 from the closing run.

===================================================
Run 013: the chi-square cut routed beside held wires
===================================================

Run 012a placed and proved release 1.3's patch, but its incremental route on
the patched database never converged: the router ripped up untouched nets at
its markers and stopped on a pin without access points (DRT-1231) and then
on an untouched clock net at the window's edge (DRT-0255). This record reads
those markers, describes the route that replaced it, and gives the closing
run.

Run 012a's markers
==================

The last marker report of run 012a is the one after the third iteration of
the first round (238 markers), which attempts 5 and 7 share; attempt 7's own
log was overwritten by this session's first patch run, and its run record
keeps its per-iteration counts. ``eco/marker_table.py`` sorts the report by
rule, layer and the objects that a marker names. A marker on a patch net is
"at a patch cell" when it touches a patch cell's outline in the placed patch
of this session (the same places, one buffer fewer), and "on a patch wire"
otherwise::

    Rule                   Layer  Objects                                          Markers
    Metal Spacing          M2     untouched: clock+supply                          58
    Metal Spacing          M2     untouched: clock+signal                          28
    Lef58EolKeepOut        M2     at a patch cell: patch net and patch net         27
    Short                  M2     at a patch cell: patch net and signal            25
    Short                  M2     untouched: cell+signal                           16
    Lef58EolKeepOut        M2     at a patch cell: patch net and signal             9
    Lef58EolKeepOut        M2     untouched: cell+signal                            9
    Short                  M2     at a patch cell: patch net and patch net          7
    Lef58SpacingEndOfLine  M2     at a patch cell: patch net and patch net          6
    Lef58CutSpacingTable   V5     on a patch wire: patch net and patch net          5
    Metal Spacing          M3     on a patch wire: patch net and supply             4
    ... 25 rows of 1 to 4 markers
    Total                                                                          238

.. list-table:: Run 012a's 238 markers
   :header-rows: 1

   * - objects
     - markers
     - where
   * - untouched nets only
     - 124
     - 86 are M2 spacing between a clock wire and a supply rail or a
       signal wire; the router reads the clock nets' non-default wires
       without the TAPER marks at their pins and flags its own reading
   * - a patch net at a patch cell
     - 96
     - M2 shorts and end-of-line rules at the cells' pins, where the
       access points meet untouched wires
   * - a patch net along its wire
     - 18
     - on the long nets from the configuration registers to the compare
       tree and the result output: V5 cut spacing, M3 spacing to supply
       via stacks, three M2 shorts

The untouched markers are the cause of the rip-ups: the router tried to mend
them by moving untouched clock and scan nets, which then lost their access
points (DRT-1231) or found no path at the window's edge (DRT-0255).

Global-route congestion where the patch stands
----------------------------------------------

The global router reports overflow only, so the usage of the held wires was
counted per gcell (0.57 um) from the patched database's wires, as wire length
over track length on each layer, for the 242 gcells that hold a patch cell:

.. list-table::
   :header-rows: 1

   * - layer
     - mean at the patch
     - 90th percentile
     - highest
     - mean over the die
   * - M2
     - 0.14
     - 0.25
     - 0.38
     - 0.12
   * - M3
     - 0.21
     - 0.39
     - 0.54
     - 0.20
   * - M4
     - 0.28
     - 0.52
     - 0.91
     - 0.26
   * - M5
     - 0.09
     - 0.28
     - 0.77
     - 0.17
   * - M6
     - 0.12
     - 0.34
     - 0.56
     - 0.18

The patch stands in ordinary gcells, so the markers come from the pins and
from the router's treatment of untouched nets, not from crowding.

Attempt a: held wires
=====================

``eco/route_held.py`` follows the ECO recipe for held wires. The patch stage
writes the placed patch as ``patched.odb`` and ``patched.def``, with its 429
nets listed and their wires removed. A scratch session reads the DEF (a
database read from the ``.odb`` stops the router once nets are held), and
every other net but the supplies becomes a special net: each wire shape and
via is a special wire of its net, 1,716,630 shapes over 78,982 nets. The
decoder's RECT entries give no offsets in Python, so the 164,826 patches that
the router had added for minimum area are read from the DEF's NETS section,
and their count is held to the wires' own.

The global router counts no special signal wire, so the held shapes on M2 to
M7 stand in as 925,311 routing obstructions while it runs, and the layer
adjustments stay at zero. The resources of M2 to M4 fell by 37%, of M5 by
23%. The patch nets then routed with no overflow::

    [INFO GRT-0004] Blockages: 950803
    Total          3626750         17389            0.48%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 429

The detailed router routes only regular nets, so it touched no held wire. In
the first trial (30 iterations, 32 min) its markers fell from 1,117 to 44 in
five iterations and then stalled at 12 from the eleventh on. The first
splice of that trial did not run, because a misplaced function ended the
script after routing; the splice now copies each patch net's wire opcode by
opcode, with the patches again from the routed scratch session's DEF. All 12
markers stood at patch cells' pins (M2 shorts against held wires at nine
cells, M3 spacing to a supply via stack at two). In the make flow, pass a
runs six iterations (10 min) and leaves 31 markers, all at patch cells.

Attempt b: the cells at the markers move
========================================

A held M2 wire over a patch cell's pin cannot move, and the pin access that
the router computes does not see it. Pass b starts again from the DEF and
moves each patch cell at one of pass a's markers to the nearest other free
sites, with one free site each side, where each signal pin has three M2
tracks free of held wires and their line ends. A first try moved only cells
whose pins lacked such tracks (11 of them, proactively): 4 of the 12 marker
cells were among them. A second moved every patch cell that the literal rule
"a held wire over a pin" named, 189 of 278 and 21 without a place, which is
no fix. In the make flow pass b moved the 22 cells at pass a's markers, by
54 nm to 7.5 um (the flop ``chi2_cut[1]_reg``, whose four pins found no
place with free tracks within 6 um, went to the place with one pin short),
and routed with none left::

    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    Markers: 0, on routed nets: 0
    Nets spliced: 429, without wire: 0

No untouched net was released, so the route changed the wires of the 429
patch nets only. Passes c (moving the cells at b's markers too) and d
(releasing the untouched nets that c's markers name) exist but did not run.
Attempt c of the plan, routing every signal net again, was not tried.

.. list-table:: Patch route, development build (26089cb)
   :header-rows: 1

   * - pass
     - cells moved
     - iterations
     - markers
     - time
   * - a
     - 0
     - 6
     - 31, all at patch cells
     - 10 min 15 s routing
   * - b
     - 22
     - 8
     - 0
     - 6 min 52 s routing
   * - both, with sessions and splice
     -
     -
     -
     - 21 min 14 s, peak 12.2 GB

What the router did not see
===========================

The development build routed the patch with 0 markers (26089cb), and its
timing ECO found nothing to mend (setup +13.2 ps, hold +3.9 ps on the routed
patch). Its sign-off then failed in three checks, all at the patch:

- ``lvs``: 12 shorts, each between an untouched net and the inside of one
  of the new scan flops. ``SDFHx1`` has M2 shapes of its own (the D, SE and
  SI pins and an obstruction), and 14 of the 24 new flops had been placed
  under held M2 wires. The router marks no short between a held wire and a
  placed cell, since neither can move.
- ``routing``: the same 30 M2 shorts and 10 end-of-line keep-outs at those
  flops, and 96 corner-to-corner spacings between a patch wire and a held
  one (85 on M3, 10 on M2, 1 on M4).
- ``drc``: the same corners as M2.S.6 (8) and M3.S.6 (34) in the 62
  windows that the deck ran on.

The router checks no corner spacing against special wires: a patch via's
M3 enclosure at (107.172, 50.429) um stood 18 nm across and 0 nm along from
a held via's enclosure corner, against the rule's 20 nm.

The rest of that sign-off, and the own checks of ``make signoff-1.3`` on the
same build, passed: ``frozen`` 7 of 7 (278 cells added, 0 removed, resized
or moved, 429 nets rerouted, which are the patch's nets), ``equiv`` 6 of 6,
``slack`` 36 of 36 (setup +13.2 ps, hold +3.9 ps), ``faults`` 23 of 23,
``gatesim``, ``electrical``, ``clocks``, ``crossings`` and ``goals``, 26
checks in all (``record`` had no ``--record`` run behind it):

.. list-table:: Development build of 26089cb, release 1.3's own checks
   :header-rows: 1

   * - check
     - result
   * - clock tree on sign-off's parasitics
     - 316.5 ps insertion and 58.6 ps skew at SS, 197.6 ps and 40.3 ps at
       FF (release 1.2: 315.4/59.6 and 196.7/40.6)
   * - clock layers against the start
     - 25 segments below M5 over 2 um, against 25 in the start: no worse
   * - scan shift on the final netlist
     - 8 chains shift; chain 2 has 892 flops with the 24 new ones, spread
       2.8% (limit 10%)
   * - pins against release 1.2's table
     - equal
   * - views, crossing report, reset X, floorplan, bit slices, SLVT
     - pass (SLVT 3.83% of 79,145 cells)
   * - endpoint slack against release 1.2, both modes, SS and FF
     - passes: 48 new endpoints (the CHI2_CUT flops' D and SI); of the
       2,622 endpoints that moved more than 2 ps at ``func`` SS, 206 are
       reached by the patch and every other one is listed with its cause,
       the largest a 0.34 fF heavier address net that the decode taps
       (``net1228``, -36.3 ps of setup with +158 ps left)

Two changes followed (775532a, 79c9363, 2710e9e):

- Every patch cell whose own M2 shapes lie within a held M2 shape's spacing
  across, or its end-to-end spacing (31 nm) along, moves in every pass to
  the nearest free sites where they are clear (up to 12 um; 14 flops, the
  farthest 11.2 um).
- After routing, each patch corner that faces a held corner closer than the
  layer's corner spacing gets an obstruction at the held corner in its
  outward quadrant, and its net is routed again, up to three rounds. On the
  development database this check found 95 of sign-off's 96 pairs (the
  other is at a flop's M2 pin), and 9 more that sign-off did not flag. A
  first try that put such an obstruction at every held corner near the
  patch (1.35 million) took 28 GB and 9,229 markers in the first iteration,
  and was stopped.

The closing run
===============

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` in a
``git clone --depth 1`` of main (``build/`` linked to an empty folder),
started at 22:51 on 97c288b. Release 1.3's route was still being mended
while its start was built, so the clone took the later commits with
``git fetch --depth 1`` and ``git reset --hard``; they change
``eco/route_held.py`` and the Makefile's sign-off rule, none of release
1.2's inputs. In order:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - what it did
   * - 1 (22:51)
     - 97c288b, with 775532a to 3e1cd49 taken in during the build
     - built release 1.2 from the empty ``build/`` in 88 min, and
       ``make start`` passed: all 22 stage outputs equal run 010's table.
       Release 1.3's build then stopped at once, because it and release
       1.2's sign-off, started side by side, rewrote release 1.2's content
       stamps at the same time (``rm: cannot remove
       'build/flow/synthesis.stamp.new'``)
   * - 2 (00:24)
     - 874e87b, which has release 1.3's build take ``make start``'s check
       as it stands (``-o``)
     - rebuilt nothing of release 1.2 and started release 1.3; stopped by
       hand once the development build, running the same route, crashed
       after pass a's routing (signal 11 in ``dbHashTable<_dbInst>::find``:
       rebinding the name ``tech`` freed the scratch session's database)
   * - 3 and 4 (00:37)
     - 773667c
     - the third was stopped by a command meant for the development build;
       the fourth built release 1.3 from the route on. Its release 1.2
       sign-off stopped on ``another run is using .../signoff/tfe``, the
       folder of the third's run, so ``make signoff-1.2
       SIGNOFF_FLAGS=--record`` ran again in the same clone beside it
   * - ``make signoff-1.2`` (00:48)
     - 773667c
     - SIGNOFF PASS for release 1.2, 29 checks (frozen, antenna, rebuilt,
       levels and record not applicable), and its own checks as below

Release 1.2 from the depth-1 clone
----------------------------------

The clone has no history, so this is the failing case of the earlier
layout, and it now builds::

    PASS: all 22 stage outputs equal runs/010_stage_digests.txt
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its own checks passed as in run 010 (floorplan, bit slices, SLVT 3.85%,
clock tree 315.4/59.6 ps at SS and 196.7/40.6 ps at FF, crossing report,
scan shift, reset X, views, ECO timing against sign-off within 0.35 ps),
but the clock layers, which stay listed. Its ``runs/signoff.csv`` rows
equal the committed ones. A leftover sign-off run of the third invocation,
on the same output folder, also printed into the fourth's log and failed
there, because the rerun had emptied its folder; it wrote no figures that
differ.

Release 1.3 in the closing run
------------------------------

Pass a routed with 30 markers, and its corner rounds then found 74, 59 and
58 patch corners facing held ones, 60 left after the third, with 88
markers once the rerouted nets had had their six iterations::

    Corner round 1: 74 held corners faced by 60 nets, 9 at patch cells
    Corner round 2: 59 held corners faced by 45 nets, 8 at patch cells
    Corner round 3: 58 held corners faced by 45 nets, 7 at patch cells
    Corners left after 3 rounds: 60, on 45 nets
    Markers: 88, on routed nets: 88

Each round rerouted its nets into new corners elsewhere, so keep-outs at the
corners found do not converge. Pass b (46 cells moved) was stopped by
mistake after 5 min, by a ``kill`` meant for a leftover process of the
development build, and ``make signoff-1.3`` of the same invocation then
started the route again from pass a. It had not ended when this record was
written, so release 1.3 has no closing figures.

A last trial on the development build put a keep-out at every outer corner of
the held shapes in the guides of the nets that each round routes again
(``--guide-keep-outs``). Its first round rerouted 60 nets to 0 markers in
298 s, and the second round still found 65 corners against 77. So the
router does not keep patch corners off these small obstructions either,
and the cause is not found. The next attempt is item c of the plan: route
every signal net again from its guides with the clock nets held, so that the
router sees all wires as its own and checks their corners.

Not run
-------

- Release 1.3's closing sign-off, ``signoff run --release`` with its
  configuration, the second ECO run for the byte-identical comparison and
  the stage digests of release 1.3's stages: the route did not close.
- The corner rounds' keep-outs were not checked against the router's
  handling of obstructions; only the counts above were read.

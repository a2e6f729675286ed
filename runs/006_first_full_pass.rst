===================================
Run 006: first full pass to GDS
===================================

Run 006 takes the clock tree of run 005 through global routing, detailed
routing, filler and GDS, and then runs ``signoff run signoff/tfe.toml`` in
full, in both modes. The RTL, constraints and placement are those of run 002
(commit 061b526 for the RTL). The stages ran with ``make global_route``,
``make route`` and ``make finish`` at commits faf4647 to 5200470; global
routing and repair at 4 threads, detailed routing at 8.

RTL freeze
==========

We declare RTL freeze with this run. The logic and function groups of
``signoff run`` on the clock-tree database (``-D stage=clock_tree``) asked for
no RTL change. Bench, coverage, mutants, gate simulation, size, equivalence
and the RTL match passed as they stood, and structure and crossings needed
only entries in ``signoff/tfe.toml`` for the reserved port bits and the
configuration crossing::

    FAIL  structure    4 of 6 items passed, 40 s
            fail constant_output: 16 constant outputs not listed under [[allow]] ...
            fail unread_input: 16 unread inputs not listed under [[allow]] ...
    FAIL  crossings    2 of 3 items passed, 100 s
            fail unlisted/func: 86 crossings with no [[crossing]] entry ...

and after the entries::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  crossings    6 of 6 items passed, 92 s

Timing, layout and the decks have not yet judged a routed database, so a
change that they ask for will come as an ECO on the frozen design. The
outline is frozen as the floorplan of run 002 built it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - frozen value
   * - die
     - 215.946 x 135.810 um, 29,327.6 um2
   * - core
     - 213.786 x 133.650 um, 28,572.5 um2, ratio 1.600
   * - starting utilization
     - 54.0% (9,241 um2 of cells with scan flops and 6,180 um2 of macros)

``scripts/check_floorplan.py`` now holds every database to this outline.

Global routing
==============

The first attempt took the shift paths into the repairs by leaving
``scan_en`` free in the back-end stages (sign-off holds it by case analysis
in each mode), and moved wiring off M2 with layer adjustments of 0.65 on M2,
0.45 on M3, 0.25 on M4, 0.15 on M5 and M6 and 0.10 on M7. Global routing
needed 15 extra iterations (6 min 54 s) and ended with no overflow::

    M2   261757   146055   55.80%   0 / 0 / 0
    M3   542853   256240   47.20%   0 / 0 / 0
    M4   612352   267615   43.70%   0 / 0 / 0
    Total wirelength: 775502 um

One round of repair reached -17.4 ps, but rerouting the repaired nets took
setup to -102 ps. The worst path ran through two sequencer nets of 35 and
55 fF whose drivers (``BUFx2``, ``NOR2x1``) had not been resized, with slews
of 232 and 866 ps. ``flow/global_route.tcl`` now repeats whole rounds (slew
and capacitance, setup, hold, legalization, reroute) while anything is
missed, and a gate stops the stage before detailed routing if setup is below
-50 ps. Three rounds gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - after
     - setup WNS
     - setup TNS
     - hold WNS
   * - global route
     - -217.7 ps
     -
     - -8.2 ps
   * - round 1
     - -102.0 ps
     - -1,628 ps
     - -0.3 ps
   * - round 2
     - -0.35 ps
     - -0.35 ps
     - +5.1 ps
   * - round 3
     - +0.52 ps
     - 0
     - +5.1 ps

A second attempt routed the clock nets on M5 to M7 only, as the
specification asks. Global routing had not removed its overflow after 25
extra iterations and 20 minutes (the run above needed 15 iterations in
7 minutes), so it was stopped, and the clock nets route on M4 to M7 as
before. This stays open.

Detailed routing
================

The first detailed routing, at 8 threads, reached 0 violations in its fifth
iteration, about 2 h 35 min after the stage started:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - iteration
     - violations after it
     - time
   * - 0
     - 28,462
     - 34 min 35 s (10,551 of them M2 end-of-line keep-out)
   * - 1
     - 6,385
     - 50 min 42 s
   * - 2
     - 5,713
     - 39 min 30 s
   * - 3
     - 187
     - about 20 min
   * - 4
     - 0
     - about 2 min

The stage then stopped in filler placement before it wrote its database::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler list held only LVT cells, and gaps beside RVT cells need RVT
filler for their implant layer. ``flow/route.tcl`` now saves
``route_unfilled.odb`` right after routing, fills with the filler cells of all
three Vts (tried first on the global-route database), and runs at 14 threads
as the only job on the machine. The second detailed routing below is that
stage run again from the same global routes.

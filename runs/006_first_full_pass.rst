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

The second detailed routing (14 threads) went the same way, violation for
violation, in 1 h 33 min, and the stage took 1 h 41 min in all (30 GB)::

    Number of violations = 28462.    iteration 0, 23 min 45 s
    Number of violations = 6385.     iteration 1, 32 min 04 s
    Number of violations = 5713.     iteration 2, 22 min 33 s
    Number of violations = 187.      iteration 3, 12 min 40 s
    Number of violations = 0.        iteration 4,  2 min 17 s
    Total wire length = 638230 um.
    Total number of vias = 966777.

The stage's own report after extraction (both corners loaded) gave setup
+98.76 ps and hold -29.35 ps (TNS -898 ps). ``make finish`` then wrote the
final database, DEF, netlist and GDS in about a minute.

.. image:: routed_006.png
   :width: 600

*Routed tfe of run 006, all metals drawn alike; the dense area in the west
half is the datapath.*

Own checks on the final database
================================

``scripts/check_clock_tree.py`` (extracted parasitics, one corner a
session)::

    PASS  SS insertion delay 215.9 ps (limit 350)
    PASS  SS skew 46.5 ps (limit 80)
    PASS  FF insertion delay 127.1 ps (limit 350)
    PASS  FF skew 26.2 ps (limit 80)

The tree of run 005 read 336.3 ps at SS on placement estimates, so the
extracted clock wires are faster than the estimate.

``scripts/check_vt.py``: SLVT is 3.97% of 77,589 cells.
``scripts/check_bitslice.py``: 672 sites, worst distance 0.000 um, bit order
equal in every lane. ``scripts/check_floorplan.py`` first read 94.4% of the
core because it counted the filler, and now leaves filler and decap out:
57.2% (cells 10,173 um2, macros 6,180 um2), the frozen outline holds.

The scan shift simulation first stopped at compile, because the final
netlist has the ``ICGx4_ASAP7_75t_L`` clock gates and ``tb/models`` held only
the ``ICGx1`` model. A model of the ``ICGx4`` was added.

``tests/scan/run_scan_shift.py`` on ``final.v``: every chain returns its
pattern (262 and 7 x 867 or 868 flops), 6,337 of 6,337 scan flops shifted.

Sign-off on the final database
==============================

``signoff run signoff/tfe.toml --only timing`` and ``--only
routing,placement,grid,macros,antenna,power,ir`` ran side by side on the
final database (``build/signoff/timing_006``, ``build/signoff/layout_006``).
What had reported when this record was written::

    PASS  parasitics   3 of 3 items passed, 551 s
    FAIL  electrical   5 of 13 items passed, 551 s
            fail slew/func/SS: 599 pins over; worst u_operand_network._34886_/A1 0.3838 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst u_register_file._48698_/Y 23.57 fF (at most 23.04)
    FAIL  slack        34 of 36 items passed, 553 s
            fail hold/func/FF: -0.005656 ns (at least 0), u_field_interpolator.gen_bank[2].u_bank.enable_reg/QN
                 to u_field_interpolator.gen_bank[2].u_bank.u_ram/ce_in; 5 of 13553 endpoints miss, by 0.01437 ns in all
            fail hold/shift/FF: (the same)
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 553 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  macros       11 of 11 items passed, 269 s
    N/A   antenna      the kit has no antenna rules

Later in the same runs::

    PASS  power        4 of 4 items passed, 726 s
            pass total: 65.98 mW on the run test=workload, mode func, corner TT
    PASS  routing      5 of 5 items passed, 918 s
    PASS  constrained  19 of 19 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 922 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  sdc          21 of 21 items passed, 922 s
    setup_slack_ns=0.006466 hold_slack_ns=-0.005656 clock_latency_ns=0.29164
    clock_skew_ns=0.058479 port_skew_ns=0.025422 clock_slew_ps=49.722

    FAIL  ir           0 of 2 items passed, 1106 s
            fail drop/VDD: 6.4291 % (at most 3), 45 mV at u_context_store.u_bank_1.u_ram (11.254, 105.792)
            fail drop/VSS: 8.7084 % (at most 3), 61 mV at clkbuf_macro_u_field_interpolator_gen_bank_6__u_bank_u_ram (186.732, 134.46)

Power and drop are estimates, because the SRAM views are typical only; the
macros take 47.8 mW of the 66.0 mW. The misses stand in ``signoff/pending``
with their figures. DRC, LVS and the function and
logic groups on the final netlist were not started. They are the first work
of the next run, with the ECO stage for the hold, slew and capacitance
misses.

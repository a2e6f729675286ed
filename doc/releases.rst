===================
Releases 1.0 to 1.3
===================

Releases 1.0 to 1.3 of ``tfe`` share one outline, frozen at RTL freeze in
run 006 (commit faf4647 for the flow, RTL unchanged since run 002): a die of
215.946 x 135.810 um (29,327.6 um2) around a core of 213.786 x 133.650 um.
Releases 1.0, 1.1 and 1.2 are one design built from RTL by the flow, and each
of them closed more of the clock tree. Release 1.3 adds the chi-square cut as
a functional ECO on release 1.2's final database. Release 2.0, which the
README describes, keeps release 1.3's function on a smaller outline and
replaces all four.

.. list-table::
   :header-rows: 1
   :widths: 9 14 17 34 26

   * - release
     - commit
     - runs
     - sign-off when released
     - sign-off now
   * - 1.3
     - 4775867 (flow of 2ad59b2)
     - 012 to 014, closing run and release run 015
     - SIGNOFF PASS on ``signoff/tfe_chi2_cut.toml`` with 29 checks, 31 in
       the release run. Clock layers missed.
     - ``lock`` fails at 4775867 (limits, bench and one case differ)
   * - 1.2
     - 94be157
     - 010, 011, 011i, release run 011r; rebuilt in 012a, 013 and 015
     - SIGNOFF PASS with 29 checks, 30 in the release run. Clock layers
       missed.
     - ``lock`` fails on the locked bench and limits
   * - 1.1
     - f18ad4b
     - 009e, 009, release run 009r
     - SIGNOFF PASS with 28 checks, 29 in the release run. Clock layers
       missed.
     - not run again; ``lock`` fails on the locked bench and limits
   * - 1.0
     - 07fc219
     - 008c to 008e, 008, release run 008r
     - SIGNOFF PASS with 28 checks, 29 in the release run. Clock tree
       insertion delay and skew, and clock layers, missed.
     - not run again; ``lock`` fails on the locked bench and limits

Sign-off of an older release
============================

Each release was closed by one ``make signoff SIGNOFF_FLAGS=--record`` of a
fresh clone at its commit, with ``build/`` linked to an empty folder, and is
rebuilt the same way. The flow pins the thread counts: 4 for the stages, 14
for detailed routing and 8 for the ECO's router. The release run,
``signoff run --release`` on the same build, then holds the figures to the
rows that the closing run recorded in ``runs/signoff.csv``.

The ``lock`` check holds the testbench, its cases and the limits to the
locked copy. The testbench and its cases were locked at release 1.3's, and
the locked limits now hold release 2.0's outline, ``die_area_um2`` at most
25,167 um2. The limits of releases 1.0 to 1.3 hold 29,328 um2, and every
bench before release 1.3's lacks the ``chi2_cut`` run. So a sign-off of any
of these releases now fails ``lock``, wherever the locked copy is beside the
checkout. A clone of 4775867 was tried on this: ``signoff run --only lock``
on either configuration fails with 3 of 12 locked files changed
(``signoff/tfe.limits.toml``, ``tb/tfe_tb.sv`` and
``tests/cases/chi2_cut.hex``), because release 1.3's bench lived in the
patched copy that ``make signoff`` writes. In that copy only the limits would
differ, which was not run. Release 1.3's die of 29,327.6 um2 is also over
the new bound. No full sign-off of an older release was run after the locks
changed.

Release 1.0
===========

Release 1.0 is commit 07fc219, the first release at the frozen outline
(``runs/008_closure.rst``). Run 008 set the repair margins to 30% for slew
and for capacitance, routed the clock trunk and branches on M5 to M7 at
global route, and gave the ECO a routing window with the access points that
the routed database holds, together with Vt swaps for the clock arrival of
port registers and for setup.

Run 008 was one ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone in
2 h 48 min. It gave SIGNOFF PASS with 28 checks, with setup +7.79 ps at SS
and hold +8.57 ps at FF, and its final DEF was byte-identical to that of
run 008e. The release run on the same build (008r) gave SIGNOFF PASS with 29
checks, record 20 of 20. Three of the project's own checks failed:

- the clock tree, 353.7 ps of insertion delay and 95.7 ps of skew at SS and
  93.8 ps of skew at FF against 350 and 80 ps, because lane 0's clock gate
  hung behind a trunk wire of 275 um;
- the clock layers, 70 trunk segments below M5 with 9.3% of the trunk wire
  on M4;
- the scan shift simulation, which had no model of the clock gate that the
  ECO had moved to SLVT.

To rebuild it, run ``make signoff`` at 07fc219. The scan shift simulation
needs the clock gate models that commit 5217cd7 added, with which all eight
chains shift on run 008's netlist. A rebuild on another machine of the same
kind (at 46034a1) matched run 008 through global routing and differed from
detailed routing on, by a few tenths of a ps of slack and about 1 ps of
clock figures, with the same verdicts (``runs/009_clock_tree.rst``). Its
cause was not found.

Release 1.1
===========

Release 1.1 is commit f18ad4b (``runs/009_clock_tree.rst``). It removed the
clock detour of release 1.0 and changed the flow in these ways:

- global routing gives M5 to M7 no adjustment and, after repair, routes the
  trunk and branch nets once more on their own;
- trunk guides below M5 are moved to the first layer of their direction
  from M5 up before the global route is written;
- ``scripts/check_clock_guides.py`` stops the build between global and
  detailed routing on a clock net that detours or has a trunk guide below
  M5;
- the ECO mends hold by moving the cells of a path's data side one Vt
  slower, launching flop first;
- the crossing's request and echo are bounded between 0 and 588 ps, and
  ``scripts/report_crossing.py`` reports their arrivals.

The first closing run (009e, commit 4664c05) failed hold by 1.1 ps at FF,
which led to the ECO's hold step. Run 009, one ``make signoff
SIGNOFF_FLAGS=--record`` of a fresh clone in 1 h 23 min, gave SIGNOFF PASS
with 28 checks: setup +7.40 ps at SS, hold +2.94 ps at FF, and a clock tree
of 314.1 ps and 59.3 ps at SS and 195.4 ps and 40.2 ps at FF. Every own check
passed but the clock layers, with 25 segments below M5 (the longest 8.5
um), which were listed in ``signoff/pending``. The release run (009r) gave
SIGNOFF PASS with 29 checks, record 20 of 20.

To rebuild it, run ``make signoff`` at f18ad4b. Note that the rebuild does
not repeat. Runs 009e and 009 had identical stitched databases, and their
clock-tree stages mirrored 25,808 and 25,810 cells in ``optimize_mirroring``,
whose choices follow the layout of memory (``runs/010_rebuild.rst``). Every
later stage then differs.

Release 1.2
===========

Release 1.2 is commit 94be157 (``runs/010_rebuild.rst``). It made the build
repeat and the ECO route beside its own swaps:

- ``optimize_mirroring`` left the flow (commit 7fd0c9d);
- ``flow/def_to_gds.py`` writes the GDS without time stamps;
- ``scripts/stage_digests.py`` lists the SHA-256 of every stage's output,
  and ``make compare-digests`` names the first stage that differs;
- the ECO routes a Vt-swapped cell as its original master, and adds to its
  hold floor and setup target the offset between its shared reference
  register and each corner's own pick;
- ``make prove-crossing`` proves the crossing's reset rule, and sign-off's
  ``faults`` check plants 20 faults.

Run 010, one ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone in 1 h
29 min, gave SIGNOFF PASS with 29 checks, faults 20 of 20, setup +12.8 ps at
SS and hold +3.7 ps at FF. The clock tree read 315.4 ps and 59.6 ps at SS and
196.7 ps and 40.6 ps at FF on sign-off's parasitics. Every own check passed
but the clock layers: 25 segments below M5 over 2 um, the longest 5.5 um on
M4, with 4.0% of the trunk wire on M4. The machine was replaced before the
release run. Run 011 repeated the build on another machine of the same kind
in 1 h 40 min, and run 011i built it a second time there. All 22 stage
outputs of the three builds are byte-identical, through the ECO's final DEF
and GDS. The release run on run 011's build (011r) gave SIGNOFF PASS with 30
checks, lock 2 of 2 and record 20 of 20.

To rebuild it, run ``make signoff`` at 94be157, or ``make start`` at
4775867, which builds the same commit and holds its outputs to run 010's
table (``runs/010_stage_digests.txt``). Runs 012a, 013 and 015 did so, and
all 22 digests were equal each time. A machine with another core count,
other thread counts or other tool versions was not tried, and its build may
differ from detailed routing on.

Its sign-off now fails ``lock``, at 94be157 and in release 1.2's half of
``make signoff`` at 4775867, because its bench is release 1.2's and release
1.3's is locked, and its limits hold the die of 29,328 um2. In run 015,
before that lock, release 1.2's sign-off passed ``lock`` 2 of 2.

Release 1.3
===========

Release 1.3 adds the register CHI2_CUT (0x0034, RW*, reset 0x007F_FFFF) and
result flag 4 (beat 0, bit [20]), which is set when a track's chi-square is
greater than the cut, both taken as signed values. CAPABILITY reads version
2 (``doc/interface.rst``). The result timing and the track rate are those of
release 1.2.

The change was made as a functional ECO on release 1.2's frozen final
database. The patch adds 278 cells (the CHI2_CUT register's 24 scan flops,
decode, read-back and the compare tree) and moves, removes and resizes
none. It has its own sign-off configuration, ``signoff/tfe_chi2_cut.toml``,
with a ``[frozen]`` table and the goals ``cells_added`` (at most 400) and
``cells_moved`` (0). Three ways of routing it were tried:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - route
     - result
   * - 012a
     - incremental route of the patch nets in a window
     - stopped on DRT-1231 in attempts 1 to 6 and on DRT-0255 at an
       untouched clock net in attempt 7 (``runs/012_chi2_cut_eco.rst``)
   * - 013d, 013
     - the patch nets routed beside held wires
     - 0 router markers, but sign-off found shorts and corner spacings
       against held wires, since the router checks spacing only among the
       wires that it routes (``runs/013_chi2_cut_route.rst``)
   * - 014, 014b
     - every signal net and 63 clock nets routed again from their guides,
       the other 970 clock nets held
     - 0 markers in 7 iterations; sign-off failed ``record`` only, and 014b
       repeated 014 byte for byte (``runs/014_chi2_cut_reroute.rst``)

Run 015 is the closing run (``runs/015_release_1_3.rst``): one ``make
signoff SIGNOFF_FLAGS=--record`` of a depth-1 clone at 4775867, from an
empty ``build/``, in 3 h 3 min. It built release 1.2 from RTL with all 22
stage digests equal to run 010's, and its sign-off gave SIGNOFF PASS with 29
checks. Release 1.3's patch route reached 0 markers in 7 iterations, the
timing ECO found nothing to mend, and ``signoff/tfe_chi2_cut.toml`` gave
SIGNOFF PASS with 29 checks, ``frozen``, ``equiv``, ``rtl`` and ``faults``
among them. Its 15 stage digests equal run 014's. The release run gave
SIGNOFF PASS with 31 checks, lock 1 of 1 and record 20 of 20. Every own
check passed but the clock layers, with 25 segments, no more than release
1.2's. The views that were handed off are those of this build.

To rebuild it, run ``make signoff`` at 4775867. It builds release 1.2 from
RTL, then release 1.3 as the functional ECO on that final database in a
patched copy of the checkout. After this release the branch took release
1.3's RTL, testbench, cases, faults and flow whole, so that ``make`` builds
release 1.3's function from RTL, and the patched copy, the patch and its
route left the branch. Release 1.3 as it was handed off is therefore built
from 4775867.

Release 1.3's sign-off at 4775867 runs in the patched copy, whose bench
equals the locked one. Its ``lock`` check now fails, because the locked
limits hold release 2.0's outline, ``die_area_um2`` at most 25,167 um2,
while release 1.3's die is 29,327.6 um2, over that goal. In the copy alone
the locked limits are absent and ``lock`` is not applicable, as in the
closing run. It fails where they are linked beside the copy, as they were
for the release run.

Targets and measured results
----------------------------

The table holds release 1.3's targets as they stood at its release, against
the figures of run 015, one ``make signoff SIGNOFF_FLAGS=--record`` of a
depth-1 clone with an empty ``build/`` at commit 4775867
(``runs/015_release_1_3.rst``), on release 1.3's final database, unless the
row says otherwise. Release 1.2's figures are in ``runs/010_rebuild.rst``.
Where release 1.3's differ, the row gives release 1.2's (run 010) in
brackets. Power, IR drop and paths through the SRAMs are estimates, because
the SRAM views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - target
     - limit
     - measured
     - from
   * - clk_core setup at SS, 0.63 V, 100 C
     - 1.176 ns, no negative slack
     - +13.0 ps in ``func`` (release 1.2: +12.8), +443 ps in ``shift``,
       extracted parasitics
     - run 015, ``signoff run`` (slack)
   * - hold
     - no negative slack
     - +4.2 ps at FF (+3.7), +18.8 ps at SS (+15.5), in both modes
     - run 015, ``signoff run`` (slack)
   * - sustained track rate
     - 4,800 lane cycles per reference track
     - 3 lanes x 1,470 cycles = 4,410
     - run 015, goal ``lane_cycles_per_track``
   * - cells
     - about 50,000 (requirements' estimate); the plan is the synthesized
       count at ``LANES`` = 3
     - 72,767 after synthesis (65,258 logic cells, 6,361 flops); 79,145
       placed in the final database (78,867 of release 1.2 and the patch's
       278). Over the estimate: the field interpolator (21,664), the
       register file with the operand network (7,993 + 7,852) and the
       configuration registers (6,715)
     - run 015, ``signoff run`` (size, placement); units from
       ``runs/001_first_synthesis.rst``
   * - patch: cells added
     - at most 400
     - 278 (the CHI2_CUT register's 24 scan flops, decode, read-back and the
       compare tree)
     - run 015, ``signoff run`` (frozen, goal ``cells_added``)
   * - patch: start cells moved, removed, resized
     - moved 0
     - 0 moved, 0 removed, 0 resized; ports, pins, pin order, outline,
       placement and clock tree unchanged (the tree's 24 new sinks listed
       under ``frozen.except``)
     - run 015, ``signoff run`` (frozen, goal ``cells_moved``)
   * - patch: nets rerouted
     - (no limit)
     - 56,681 nets whose wires differ from release 1.2's: every signal net
       and 63 clock nets were routed again from their guides (78,407 nets),
       since the router checks spacing only among the wires that it routes;
       the other 970 clock nets kept their wires
     - run 015, ``signoff run`` (frozen); ``runs/014_chi2_cut_reroute.rst``
   * - outline (frozen)
     - 54%, 1.6:1; die at most 29,328 um2
     - die 215.946 x 135.810 um (29,327.6 um2), core 213.786 x 133.650 um;
       57.7% of the core used (cells 10,298 um2 with taps, macros 6,180
       um2); sign-off's cell area 10,178 um2 (10,143)
     - run 015, ``scripts/check_floorplan.py``, goal ``die_area_um2``
   * - SLVT share
     - at most 25% of cells
     - 3.83% of 79,145 cells
     - run 015, ``scripts/check_vt.py``
   * - bit-slice placement
     - each flop within 2 um of its site
     - 672 flops, all on their sites
     - run 015, ``scripts/check_bitslice.py``
   * - signal layers
     - M1 to M7
     - routed on M2 to M7, 0 detailed-routing violations, 612,211 um of wire
       (607,438), 930,651 vias
     - run 015, ``signoff run`` (routing)
   * - clk_core insertion delay and skew
     - 350 ps, 80 ps
     - 317.5 ps and 59.6 ps at SS, 196.1 ps and 38.7 ps at FF (315.4/59.6
       and 196.7/40.6), on sign-off's parasitics
     - run 015, ``scripts/check_clock_tree.py``
   * - clock trunk and branches on M5 and above
     - no trunk or branch segment below M5 over 2 um
     - **missed**: 91.1% of the trunk wire on M5 to M7, 4.3% on M4; 25
       segments below M5 over 2 um, the longest 5.5 um, no more than release
       1.2's 25 (two new, two of release 1.2's gone)
     - run 015, ``scripts/check_clock_layers.py``
   * - clock guides at global route
     - no detour beyond 1.6 times the pin box and 40 um, no trunk guide
       below M5
     - passes on release 1.2's global route, whose clock guides the patch
       route keeps: longest trunk guide 72.4 um for a 42.7 um box (17 pins);
       0 um of trunk guides below M5
     - run 015's start build (release 1.2),
       ``scripts/check_clock_guides.py``
   * - power and static IR drop
     - 3% per rail
     - 65.84 mW at TT on the workload run (65.86); drop 1.49% (10.4 mV) on
       VDD and 1.30% (9.1 mV) on VSS (estimates)
     - run 015, ``signoff run`` (power, ir)
   * - port budgets (470, 590, 1,290 ps), clocks and constraints
     - met at sign-off
     - port skew 25.1 ps at SS and 16.7 ps at FF (at most 58.8), clock slew
       49.7 ps (at most 60); clocks, sdc, constrained, exceptions, corners
       and parasitics pass
     - run 015, ``signoff run``
   * - crossing request and echo
     - arrive within one ``clk_core`` period of each other
     - bounded between 0 and 588 ps each in ``constraints/func.sdc``;
       arrivals differ by at most 91.4 ps at SS and 49.3 ps at FF
     - run 015, ``scripts/report_crossing.py``
   * - slew and capacitance
     - Liberty limits
     - worst slew 0.293 ns (0.32), worst load 15.12 fF (23.04); no pin over
     - run 015, ``signoff run`` (electrical)
   * - bench, coverage, mutants, gate simulation
     - every run passes; 90% lines and branches; 85% of mutants, 70% of
       control mutants
     - 11 runs pass on RTL and on both netlists (the new ``chi2_cut`` among
       them); 99.78% lines, 99.36% branches; 29 of 30 mutants (96.7%), 19 of
       20 control mutants (95%); gate simulation 22 of 22
     - run 015, ``signoff run``
   * - faults
     - each RTL fix of the design review caught
     - 23 of 23 faults caught (the three of release 1.3 by the ``chi2_cut``
       run, the ``armed_q`` fault by a bounded search of the crossing's
       formal model)
     - run 015, ``signoff run`` (faults)
   * - crossing reset rule
     - proved or shown by a failing case
     - RTL proved with ``abc pdr``; the copy without ``armed_q`` refuted
       once the clock sources may drift
     - ``make prove-crossing``, ``runs/010_rebuild.rst``
   * - equivalence, RTL match, structure, crossings
     - proved, listed
     - all pass; the placed patch is equivalent to the new RTL's synthesis
     - run 015, ``signoff run``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 violations in 258 rules on 62 of the die's 308 windows, as the
       command draws them; LVS 7 of 7
     - run 015, ``signoff run`` (drc, lvs)
   * - scan chains
     - 8 chains, balanced within 10%
     - 8 chains of 262 and 867 to 892 flops, 6,361 flops, spread 2.8% (0.1%:
       the 24 new flops join chain 2); every chain shifts on the final
       netlist
     - run 015, ``tests/scan/run_scan_shift.py``
   * - reset
     - no control output unknown after each reset
     - passes
     - run 015, ``scripts/check_reset_x.py``
   * - hand-off views
     - LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS
     - built from release 1.3's final database, each Liberty model in a
       session of its own corner; ``scripts/check_views.py`` passes; pin
       table equal to release 1.2's (``doc/generated/pins.rst``)
     - run 015, ``make check-views compare-pins`` in the copy
   * - timing against release 1.2
     - every endpoint's move beyond 2 ps named with its cause, none negative
     - 15,295 endpoints in both, 48 new, 0 gone, in each mode and corner;
       every move beyond 2 ps named; worst slack +13.0 ps setup and +4.2 ps
       hold
     - run 015, ``scripts/compare_endpoint_slack.py``
   * - rebuild
     - one commit gives one database
     - release 1.2's 22 stage outputs equal run 010's (runs 010, 011, 011i,
       013 and 015); release 1.3's 15 equal in runs 014, 014b and 015,
       synthesis through the final DEF and GDS
     - ``scripts/stage_digests.py``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 29 checks pass; lock (its files lie outside the copy),
       antenna, rebuilt, levels and record not applicable; release run
       SIGNOFF PASS with 31 checks, lock 1 of 1, record 20 of 20; antenna,
       rebuilt and levels not applicable
     - run 015, ``signoff run``; run 015's release run, ``signoff run
       --release``

The outline of releases 1.0 to 1.3 is stated in the specification as it
stood at 4775867.

Open items of releases 1.2 and 1.3
----------------------------------

- **Clock layers.** Detailed routing leaves 25 runs of the clock trunk and
  branches on M4, M3 or M2 that are longer than the 2 um pin stubs that
  ``scripts/check_clock_layers.py`` allows. In release 1.2 (run 010) the
  longest is 5.5 um and 4.0% of the trunk wire lies on M4, and in release
  1.3 (run 015) the longest is 5.5 um and 4.3% lies on M4. Global routing
  gives the trunk no guide below M5, and the detailed router still leaves
  M6 guides for M4 beside the buffer pins. Three attempts were made: the
  clock layer range M5 to M7 at global route (run 008, 70 segments), the
  trunk routed alone on an empty grid (run 009a, still 82 um of guides
  below M5), and those guides moved up to M6 (run 009, 25 segments). The
  miss is listed in ``signoff/pending``.
- **Held wires of the patch route.** Release 1.3's patch route held the
  wires of 970 clock nets. The router checks them as regular wires, but it
  marks what it misreads on the 57 clock nets with a non-default rule, so
  those are routed again, and it is not known to check every rule against
  a held wire. ``eco/check_held_wires.py`` therefore counts corners and new
  cells at held clock wires after the route and stops the build on any. A
  fault that it finds is not mended in the flow. A windowed reroute of the
  two nets of a corner was tried once and stopped on DRT-0255 at held clock
  nets, as in run 012a.
- **Access points for new masters.** Release 1.3's patch took the access
  points of a master or class that the start database lacks from pin
  access in a scratch session. That session gives no vias, so each point
  reached from above takes the kit's one fixed via above its layer. The
  patch used this for two classes of AND4x2 only. A master that is absent
  from the start was not tried.
- **Pin and endpoint comparison.** Release 1.3's pin comparison (at
  4775867) was not seen to fail. The endpoint slack scripts agreed with
  sign-off's own slack at every endpoint of release 1.2's final database to
  0.0001 ps. After a full signal reroute they name as the cause the first
  changed net on a path, which is not always the net that moved the slack
  most (runs 014 and 015).
- **Lock in the closing run.** Release 1.3's sign-off in the closing run
  had no ``lock`` check, because the locked limits lie outside the copy.
  The release run had them linked beside the copy, and its ``lock`` check
  passed.

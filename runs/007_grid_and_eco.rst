=====================================================
Run 007: power grid through M7, ECO stage, clean build
=====================================================

Run 007 mends the two layout faults that run 006 left (static drop and the
DRC deck), adds the ECO stage to ``make signoff``, and then rebuilds the
block from a clean checkout to GDS and runs the whole sign-off. The RTL and
constraints are those of run 006.

Static drop
===========

Run 006 dropped 6.43% on VDD and 8.71% on VSS against 3%::

    fail drop/VDD: 6.4291 % (at most 3), 45 mV at u_context_store.u_bank_1.u_ram (11.254, 105.792)
    fail drop/VSS: 8.7084 % (at most 3), 61 mV at clkbuf_macro_u_field_interpolator_gen_bank_6__u_bank_u_ram (186.732, 134.46)

The drop was not local to the macros. On the VSS voltage map the whole band
above y = 96 um sat at 55 to 61 mV, while the south half stayed under 7 mV.
The current through the vias between M7 and M8 showed why. Of the seven M8
straps of each net only four carried current down, and VSS had none above
y = 92 um:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - M8 strap (um)
     - VDD current (mA)
     - M8 strap (um)
     - VSS current (mA)
   * - 8.7
     - 22.4
     - 5.1
     - 13.1
   * - 28.7
     - 0
     - 25.1
     - 16.4
   * - 48.7
     - 14.9
     - 45.1
     - 0
   * - 68.7
     - 18.8
     - 65.1
     - 16.8
   * - 88.7
     - 0
     - 85.1
     - 48.0
   * - 108.7
     - 0
     - 105.1
     - 0
   * - 128.7
     - 38.2
     - 125.1
     - 0

The M8 straps joined M5 through via stacks that passed M6 and M7 on pads.
On a 20 um pitch, some M8 straps lay over an M6 strap of the other net
(for example VDD at 27.88 to 29.48 um over VSS M6 at 28.449 to 28.737 um),
and pdngen left those without a stack. Such a strap is still fed from M9,
so ``check_power_grid`` passed. The power-grid stage now fails on an M8
strap without vias down to M7; it fails on the run 006 grid::

    Error: pg.tcl, 76 VDD M8 strap at y 107.88 um has no vias down to M7

DRC
===

``signoff run --only drc,lvs -D stage=final`` on run 006's GDS passed LVS
and failed DRC on two rules that stock blocks do not break::

    PASS  lvs          7 of 7 items passed, 311 s
    FAIL  drc          3 of 5 items passed, 1435 s
            fail rule/M6.W.2: 73 of 'Max. vertical width of M6 : 640nm' at (39.37, 48.68) in tfe, ...
            fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both lie at the same stacks. The stack's via arrays took the whole overlap
of the 0.12 um M5 strap and the 1.6 um M8 strap (21 cuts in one column), so
its M6 pad was 1.51 um tall and its M7 pad 32 nm wide, with the end cuts
flush to its edges.

Grid change
===========

M7 now carries straps of 0.544 um (an odd multiple of the M7 minimum width,
as rule M7.W.3 asks) on a 10.8 um pitch, and every via between M5 and M9
joins two straps: M6 to M7 and M7 to M8 with a 78 nm cut pitch, M8 to M9
with 114 nm. M8 and M9 went to a 10.8 um pitch as well. The stacks from M8 to
M5 are gone.

Both grids were judged on run 006's routed database, with its grid ripped
up and rebuilt, by a scratch run of OpenROAD's ``analyze_power_grid`` with
the instance powers, layer resistances and M9 feed points of run 006's
sign-off log. This is not a sign-off result, and the signal wires of run 006
stayed in place:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - grid
     - VDD drop
     - VSS drop
   * - run 006 (as signed off)
     - 6.43%
     - 8.71%
   * - run 006, rebuilt by the same script
     - 6.43%
     - 8.71%
   * - M8 in the gaps between M6 pairs, M5-to-M8 stacks
     - 1.03%
     - 1.01%
   * - M7 straps, no stacks (this run)
     - 1.49%
     - 1.30%

The second row shows that the scratch analysis repeats the sign-off figure.
The third grid was dropped for its stacks' DRC errors. On run 006's placed
database with the new grid (no signal wires), ``signoff run --only drc``
passed, with 62 of the 308 windows drawn::

    PASS  drc          3 of 3 items passed, 472 s
            note: 37986 markers lie in 11 rules that stock blocks break too, and are not judged

The drop figures are estimates, since the SRAM views are typical only.

ECO by repair and rerouting
===========================

The ECO stage of run 006 (repair with buffers, then detailed routing of the
touched nets) had not run before. On run 006's final database, with the
parasitics of run 006's sign-off timing, its first attempt stopped after the
repairs on a call that does not exist (``dbITerm isSignal``), which is fixed.
The second attempt repaired, in the stage's own report (SPEF for unchanged
nets, wire-load estimates for new ones)::

    worst slack max 6.47
    worst slack min -5.66
    [INFO RSZ-0034] Found 213 slew violations.
    [INFO RSZ-0036] Found 7 capacitance violations.
    [INFO RSZ-0038] Inserted 209 buffers in 213 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
        final |       0 |      11 |            0 |    +0.0% |   5.136 |   0.000 | ...gen_bank[6].u_bank.u_ram/we_in
    Nets rerouted: 485

The stage's starting slacks equal sign-off's (+6.5 ps and -5.7 ps). Its
detailed routing then took the whole die again, not only the 485 nets::

    Completing 30% with 3820 violations.
        elapsed time = 00:08:00, memory = 27542.29 (MB).
    Completing 70% with 6529 violations.
        elapsed time = 00:19:34, memory = 27671.73 (MB).

At 10 threads this is the pace of the first full routing, so it would have
needed more than an hour, and it was stopped to leave the memory to the
clean build. To need less from an ECO, repair on global routes now keeps a
15% slew margin and a 15 ps hold margin, since the estimates there read slews
up to 20% low and hold 10.8 ps high against sign-off in run 006. The first
clean build below ran with ``make signoff`` stopping at the final database.

Clean build
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
``build/`` (commit 0d798bc for synthesis to the clock tree, aeccb2a from
global routing on; the commits between change only the ECO stage, the
global-route margins and the ``signoff`` target). Every stage ran at
4 threads, detailed routing at 14.

The clock-tree stage ended at -0.73 ps setup and +6.17 ps hold on
placement estimates. Global routing needed 7 extra iterations and ended
with no overflow; M7 now carries 10.8% of its capacity. Repair on global
routes, with the new margins:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - after
     - setup WNS
     - hold WNS
     - repairs
   * - global route
     - -111.2 ps
     - -10.8 ps
     -
   * - round 1
     - -62.1 ps
     - +2.7 ps
     - 176 slew nets, 287 + 44 buffers, 1,575 hold buffers
   * - round 2
     - -1.1 ps
     - +11.7 ps
     - 47 slew nets, 84 + 3 buffers, 162 hold buffers
   * - round 3
     - +0.19 ps
     - +15.0 ps
     - 1 slew net, 3 buffers, 1 hold buffer

Detailed routing went as in run 006 and ended clean in its fifth iteration
(1 h 28 min at 14 threads, 30 GB at its peak)::

    Number of violations = 27702.    iteration 0
    Number of violations = 6408.     iteration 1
    Number of violations = 5705.     iteration 2
    Number of violations = 157.      iteration 3
    Number of violations = 2.        iteration 4 (first pass)
    Number of violations = 0.
    Total wire length = 625630 um.
    Total number of vias = 965667.

``make finish`` wrote the final database, netlist and GDS, and the whole
sign-off run followed (``-j 12``, 21 min)::

    PASS  lvs          7 of 7 items passed, 539 s
    OPEN  electrical   5 of 13 items passed, 598 s
            fail slew/func/SS: 40 pins over; worst u_operand_network._33433_/B 0.347 ns (at most 0.32) ...
            fail capacitance/func/FF: 1 pins over; worst u_register_file._48826_/Y 23.48 fF (at most 23.04) ...
    FAIL  slack        36 of 37 items passed, 603 s
            fail pending/hold/*/FF: nothing fails under the pending row tfe:slack:hold/*/FF: remove the row
    FAIL  ir           2 of 3 items passed, 980 s
            fail pending/*: nothing fails under the pending row tfe:ir: remove the row
    PASS  drc          3 of 3 items passed, 1190 s
            note: 56481 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1191 s
    PASS  routing      5 of 5 items passed, 1246 s
    SIGNOFF FAIL tfe (not signed off): 24 passed; failed: ir, slack; open: electrical; not applicable:
        lock, frozen, antenna, rebuilt, levels, faults, record

Slack and IR failed only because their pending rows no longer had anything
under them. The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 006
     - run 007
   * - setup WNS at SS
     - +6.5 ps
     - +11.2 ps
   * - hold WNS at FF
     - -5.7 ps (5 endpoints)
     - +3.2 ps
   * - slew pins over 0.32 ns at SS
     - 599 (worst 0.384 ns)
     - 40 (worst 0.347 ns)
   * - capacitance pins over
     - 1 (23.57 fF)
     - 1 (23.48 fF)
   * - IR drop
     - 8.71%
     - 1.49% (10.4 mV)
   * - DRC
     - M6.W.2, V7.M7.EN.1 (95 markers)
     - 0
   * - placed cells
     - 77,589
     - 79,308
   * - utilization
     - 57.2%
     - 57.7%
   * - wire
     - 638,230 um
     - 625,630 um
   * - power at TT (estimate)
     - 65.98 mW
     - 65.96 mW

The own checks passed except ``scripts/check_floorplan.py``, which still held
the supply layers to the old plan without M7::

    FAIL  routing/supply_layers: supply straps on M1 M2 M5 M6 M7 M8 M9 (plan M1 M2 M5 M6 M8 M9, M4 in macros)

The plan now has M7, and the check fails on the run 006 database, which has
no M7 straps. Clock tree: 215.9 ps and 46.5 ps skew at SS, 127.1 ps and
26.2 ps at FF. SLVT 3.89% of 79,308 cells; bit-slice placement, scan shift
(8 chains, 6,337 flops), reset X and the hand-off views (``make views`` from
the final database, ``scripts/check_views.py``) pass.

ECO by Vt swap
==============

An ECO that adds a buffer costs a detailed routing of the whole die, so the
ECO stage now mends slew misses without new wires. ``flow/eco.tcl`` reads
the final database with the parasitics that sign-off extracted from it, and
moves the driver of each late net to the next faster Vt (R to L, L to SL),
whose cell has the same footprint and pins. On run 007's final database and
its sign-off parasitics, the stage's own analysis started from sign-off's
figures and cleared every slew miss in one round::

    worst slack max 11.20
    worst slack min 3.17
    Round 1: 12 drivers of late nets, 12 moved to a faster Vt
    worst slack max 11.20
    worst slack min 3.17

Nine ``BUFx2``, two inverters and one ``OR3x1`` moved (nine from R to L, three
from L to SL). The capacitance miss is out of its reach: the driver is an
``AOI21x1``, the largest AOI21, every Vt has the same 23.04 fF limit, and the
load is mostly wire to one far scan flop. It stays in ``signoff/pending``.
``make signoff`` now runs sign-off timing on the final database, the ECO, its
finish to ``eco_final``, and then the whole run and the own checks on
``eco_final``.

Sign-off after the ECO
======================

``make signoff SIGNOFF_FLAGS=--record`` ran again in the same clone at
commit 1e80903. Synthesis to the final database were up to date by their
content stamps; sign-off timing on the final database (16 min), the ECO
(the same 12 swaps as above) and its finish followed, then the whole run on
``eco_final`` (23 min)::

    OPEN  electrical   7 of 13 items passed, 619 s
            fail capacitance/func/FF: 1 pins over; worst u_register_file._48826_/Y 23.48 fF (at most 23.04) [open: ...]
    PASS  slack        36 of 36 items passed, 631 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1368 s
    SIGNOFF OPEN tfe (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record

Setup (+11.2 ps at SS), hold (+3.2 ps at FF), power (65.96 mW) and drop
(1.49%) are as before the ECO to the figures' last digit. The own checks
(floorplan, bit-slice, SLVT 3.89%, clock tree, scan shift on
``eco_final.v``, reset X, views) passed. ``runs/signoff.csv`` holds this
run's figures.

Not run or not judged: the ``lock`` check has no locked copy in a clean
checkout; the DRC deck ran on 62 of 308 windows, as sign-off draws them; the
drop and power rest on typical-only SRAM views and are estimates. The ECO
that adds buffers and routes again was stopped, as described above.

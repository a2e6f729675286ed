=================================================
Runs 018 and 019: clock layers, pins and the tree
=================================================

Run 018 is a development build in the session's build folder under
``/var/cache``. It takes run 017's stages up to the tree builder's
``clock_tree_built.odb`` and runs the rest with two changes of the flow: the
clock stage holds the slice flops (5b55979, checked at the clock stage only
in 017e), and the trunk and branch nets get their global route in a stage of
their own, ``flow/trunk_route.tcl``, with the fix below. Four threads a
stage, 14 for detailed routing.

Where the 28 segments sit
=========================

Run 017's final DEF has 28 trunk or branch segments below M5 longer than
2 um. Seventeen of them, on 15 nets, are on the first nets behind the
configuration unit's clock gates (``clknet_0_u_config_registers.*``)::

    clknet_0_u_config_registers.gen_plane\[2\].gen_register\[1\].u_gate.gated_clock M4 6.06 (58.37,23.68)-(64.43,23.68)
    clknet_0_u_config_registers.gen_plane\[1\].gen_register\[2\].u_gate.gated_clock M4 5.18 (73.09,23.87)-(78.27,23.87)
    clknet_0_u_config_registers.gen_plane\[4\].gen_register\[2\].u_gate.gated_clock M4 4.37 (53.15,23.15)-(57.52,23.15)

The configuration unit has 57 of the design's 64 clock gates. The tree
builder gives each of the 40 gates of the planes' wide registers (24 flops
each) a root buffer beside the gate and two leaf buffers at the halves of
its registers, which reach from x 35 to x 90 um. So their 40 first nets, each 20 to 35 um long, double-spaced
by the tree's non-default rule and all horizontal, cross one band between
y 18 and 25 um from a cluster of gates and root buffers at x 55 to 70 um.
Horizontal trunk wire has only M6 there, and the M6 straps (a VSS and VDD
pair every 5.4 um) leave no more than 4 free tracks in the two gcell rows
that a pair covers, and 9 elsewhere.

Routed alone, the trunk saw no signal demand and no overflow, but its guides
filled those rows past their free tracks. Counting each double-spaced net at
1.5 tracks, on run 017's global route:

.. list-table::
   :header-rows: 1

   * - gcell row (um)
     - free M6 tracks
     - trunk demand, 017
     - trunk demand, 018
   * - 19.38 to 19.95
     - 9
     - 9.5
     - 7.5
   * - 20.52 to 21.09
     - 9
     - 9.5
     - 7.0
   * - 22.80 to 23.37
     - 4
     - 5.5
     - 4.0
   * - 23.37 to 23.94
     - 4
     - 5.5
     - 4.0
   * - 23.94 to 24.51
     - 9
     - 9.5
     - 6.5

The detailed router then ran the excess under the straps on M4 (the 17
segments lie at y 18.8 to 24.0 and 33.6 to 34.2 um, in and beside the strap
rows). Signal wire takes little of M6 in the band (73 um against 583 um of
clock wire between x 52 and 72 um).

Six of the other 11 segments lie in rows that a strap pair covers whole,
with no free M6 track (``clknet_4_6_0_clk_core_regs`` at y 87.80 and 87.85
um, lane 0's gated branch at y 98.46 and 98.65 um, ``clknet_4_4_0_clk_cfg``
at y 7.40 um, a field corner branch at y 18.20 um). There the global router
put M6 guides beside the buffer pins all the same, or the flow's own step
lifted an M4 run to M6 in the same row, and the detailed router kept the
wire on M4.

The fix
=======

``flow/trunk_route.tcl`` now routes the trunk alone with M6 adjusted by 0.5
(the design's route keeps 0), which spreads the configuration unit's first
nets over the neighbouring rows. After the route, each trunk run on M6 or
M7, and each run lifted there from M4, whose row or column has fewer than
two free tracks beside the straps moves to the nearest row or column within
three gcells that has them. Its ends are joined on the layer below (M5 for
M6), unless a guide of the net already joins them, and of the rows with
room the one with the shortest joins is taken. The stage is split from the
global route's repair (which now ends in ``global_route_repaired.odb``), so
it reruns in seconds.

The trunk route's lines::

                  017                          018
    M6 resource   602,300                      272,293
    M6 demand     10,822                       10,497
    wirelength    8,214 um                     8,599 um
    runs lifted from M4        25              58
    runs moved beside straps   -               27

``scripts/check_clock_guides.py`` passes: 7,549 um of trunk guides, none
below M5, the closest net to the detour bound ``clknet_4_6_0_clk_core_regs``
with 91.2 um of guides for a pin box of 51.8 um (bound 91.8 um; 017 89.5 um).
Moving its runs without choosing the shortest joins gave 92.9 um and failed
the check.

Trials on the trunk alone
=========================

Before the full route, each variant was routed in detail on run 017's
global-route database with only the 273 trunk and branch nets and their
buffers and gates kept (every other net and cell removed, 20 iterations,
four threads, about 8 minutes each). This leaves out the signal wires and
the other cells' pins, so it shows the trunk's own contention only:

.. list-table::
   :header-rows: 1

   * - trunk route
     - segments below M5 over 2 um
     - on configuration first nets
     - trunk wire on M4
   * - as run 017
     - 25
     - 12
     - 330 um
   * - M6 adjusted by 0.5
     - 10
     - 1
     - 149 um
   * - and strap rows cut by region adjustments (0.8)
     - 14
     - 1
     - 162 um
   * - M6 adjusted by 0.5, runs moved beside the straps (the first form,
       without the choice of the shortest joins)
     - 2
     - 1
     - 119 um

The region adjustments over the strap rows did not move the global router's
guides in those rows, so that variant was dropped. The first trial reproduced
run 017's pattern (its full route had 28 segments, 17 on configuration first
nets).

Route of run 018
================

Run 018 routed the development build with the fix on run 017's placement
and tree (the clock stage held the slice flops, and its tree estimate equals
017d's, 334.1 ps and 58.8 ps at SS):

.. list-table::
   :header-rows: 1

   * - figure
     - 017d
     - 018
   * - detailed route
     - 0 violations, 1 h 16 min, 26.5 GB
     - 0 violations, 1 h 4 min, 27.1 GB
   * - violations after the first iteration
     - 19,353
     - 19,100
   * - wire
     - 370,126 um
     - 370,250 um
   * - trunk segments below M5 over 2 um
     - 28 (17 on configuration first nets), longest 6.1 um
     - 4 (2 on configuration first nets), longest 3.2 um
   * - trunk wire on M4
     - 3.6%
     - 2.1%
   * - bit slices on the routed database
     - one flop a row off
     - 672 flops on their sites, bit order equal in every lane
   * - setup and hold before the timing ECO (sign-off's parasitics)
     - +31.6 and +0.4 ps
     - +23.7 and +0.8 ps
   * - timing ECO
     - 11 Vt swaps
     - 4 Vt swaps

The four segments left::

    clknet_0_u_config_registers.gen_plane\[0\].gen_register\[2\].u_gate.gated_clock M3 2.72 (68.01,18.17)-(68.01,20.89)
    clknet_0_u_config_registers.gen_plane\[2\].gen_register\[1\].u_gate.gated_clock M4 2.07 (61.12,24.01)-(63.19,24.01)
    clknet_0_u_divide_sqrt.gated_clock M4 3.22 (53.15,40.96)-(56.36,40.96)
    clknet_4_1_0_clk_core_regs M4 2.25 (1.70,56.99)-(3.95,56.99)

They were not read one by one, so their cause is not known. Two lie in the
configuration gates' cluster, one beside the divider's gate and one at the
core's west edge.

Sign-off of run 018
-------------------

The timing ECO swapped four registers' Vt. ``signoff run`` gave SIGNOFF OPEN:
29 checks passed, and ``record`` failed on the figures that release 2.0
moves, as ``signoff/pending`` lists. Setup +23.7 ps at SS, hold +3.69 ps at
FF, clock tree 315.9 ps and 58.0 ps at SS and 196.7 ps and 37.4 ps at FF on
sign-off's parasitics, clock slew 25.7 ps. The own checks passed but the
clock layers (4 segments): floorplan, bit slices, SLVT (1.66%), clock tree,
crossing (49.5 ps at FF), scan shift (8 chains) and reset X. The hand-off
views were not built: a commit of the pin change below into the same
checkout made the views' sub-make start the flow again from the floorplan,
and the run was stopped there.

Pins
====

Run 017's views put the east edge's pins in another order than release
1.3's (``scripts/compare_pins.py`` on the two abstracts)::

    res_ready       east  y 71.052   -         y 60.204   -
    res_valid       east  y 73.356   -         y 60.012   -
    compare_pins: FAIL: names, order, edges or layers differ (2 findings)

The pin placer places each edge's pins inside the regions of
``flow/config.tcl``, and on the smaller die it chose other places on the
east edge, with the ``res_data`` bits in another order too (bit 13 lowest in
release 1.3, bit 6 in run 017). Every region lies inside the new die, so the
floorplan now places each signal pin at release 1.3's place along its edge
from ``flow/pin_positions.tsv``, written by ``scripts/pin_positions.py`` from
release 1.2's floorplan (commit 94be157, whose pins release 1.3 kept). The
east pins move with the edge, by 15.930 um in x. On run 019's floorplan,
the abstract compares pin by pin with release 1.2's::

    moved: 0 of 30 rows in both, 30 at the same positions
    compare_pins: PASS: 30 rows with the same names, order, edges and layers

The tree after the pin change
=============================

Run 019a took the pins through placement and the clock stage. Placement
came out at +0.43 ps at SS, but the tree on the flow's estimate missed both
limits at SS::

                         017d/018    019a
    insertion delay      334.1       365.2 ps
    skew                  58.8        91.0 ps
    FF                   215.5/43.9  233.8/62.4 ps

The latest registers (the register file) sat behind
``clkbuf_4_9_0_clk_core_regs``, a branch buffer with 17 leaf buffers and
52.6 ps of cell delay, fed over a net of 239 um; their subtree came 15 ps
after the next. Split in two by hand on 019a's tree, with each half of its
loads driven from their middle, the estimate read 338.5 ps and 64.3 ps at
SS (with one stage of the trunk's delay chain removed as well).

``flow/clock_repair.tcl`` now does this as a rule, after the leaf buffers
and before the SRAM leaves: on the path of the latest register, a branch
buffer (one that drives only clock buffers) with more than 12 loads is split
along the wider spread of its loads, and the split is kept while the latest
register's arrival falls, up to three times. In run 019 it split two::

    Branch clkbuf_4_9_0_clk_core_regs split: 8 and 9 loads, latest register 353.3 to 344.9 ps
    Branch clkbuf_4_15_0_clk_core_regs split: 9 and 9 loads, latest register 344.9 to 344.7 ps

and the estimate read 346.7 ps and 72.5 ps at SS and 220.0 ps and 48.6 ps at
FF. A second rule was tried in the same run: a stage of the ungated
registers' delay chain comes out while they trail the gated registers by
more than the stage's delay. At that point of the stage they trailed by
10.9 ps against a stage of 22.1 ps, so it took nothing out, and it was
dropped from the flow. The stage without it wrote a byte-identical
``clock_tree.odb`` in a scratch folder, so run 019's build, whose
``clock_tree.stamp`` was rewritten for the script without it, stands for
the committed flow.

Route and sign-off of run 019
=============================

Run 019 is the development build of the flow at e667329 (the pins, the
branch split and the trunk route), from the floorplan on in a folder of its
own under ``/var/cache``, with run 017's synthesis (same digest). Global
route needed 10 extra iterations for 0 overflow and ended at +0.18 ps and
+15.0 ps. The trunk route moved 68 runs up from M4 and 24 beside the straps,
and ``scripts/check_clock_guides.py`` passed (6,891 um of trunk guides, none
below M5).

.. list-table::
   :header-rows: 1

   * - figure
     - 017d
     - 018
     - 019
   * - detailed route
     - 0 violations, 1 h 16 min
     - 0 violations, 1 h 4 min
     - 0 violations, 51 min, 26.5 GB
   * - wire
     - 370,126 um
     - 370,250 um
     - 372,745 um
   * - trunk segments below M5 over 2 um
     - 28, longest 6.1 um
     - 4, longest 3.2 um
     - 5, longest 3.8 um
   * - trunk wire on M4
     - 3.6%
     - 2.1%
     - 2.6%
   * - bit slices on the routed database
     - one flop a row off
     - pass
     - pass

Run 019's five segments::

    clknet_0_u_config_registers.gen_plane\[3\].gen_register\[3\].u_gate.gated_clock M4 2.65 um
    clknet_0_u_field_interpolator.address_clock M4 2.67 um
    clknet_4_11_0_clk_core_regs M4 3.79 um
    clknet_4_2_0_clk_core_regs M4 2.88 um
    delaynet_15_clk_core M4 2.45 um

Three of them run on M4 under or at the edge of an M6 strap pair (y 33.76,
34.43 and 45.18 um against the pairs at 33.849 to 34.521 and 44.649 to
45.321 um), in gcell rows that keep two or more free M6 tracks, which the
move leaves alone. A bound of two tracks may be low for the double-spaced
nets. The other two (y 22.38 and 27.56 um) were not read.

Before the timing ECO, sign-off's timing read -7.9 ps of setup at SS at one
endpoint (``u_core_reset.reset_reg/QN`` to ``u_sequencer.bundle[131]_reg/D``),
the first build whose ECO had a setup path to mend. The ECO then stopped in
OpenSTA's ``getProperty`` on a path object read before its first Vt swap::

    Assertion '__n < this->size()' failed.
     7# sta::Properties::getProperty(sta::Path*, std::basic_string_view<char, ...>)

Its setup step now finds each endpoint's worst path again after a swap, as
its hold step already did (9e4cd26), and one swap (``u_sequencer._41060_``,
AND3x4 LVT to SLVT) mended the path.

``signoff run`` on the ECO's final database gave SIGNOFF OPEN: 28 checks
passed, ``record`` open on the moved figures as ``signoff/pending`` lists,
and ``lock``, ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not
applicable (the build folder has no locked copy beside it).

.. list-table::
   :header-rows: 1

   * - figure
     - 017d
     - 018
     - 019
   * - setup at SS, ``func`` and ``shift``
     - +31.6 and +441.8 ps
     - +23.7 and +441.8 ps
     - +5.5 and +441.2 ps
   * - hold at FF and SS
     - +3.76 and +22.4 ps
     - +3.69 and +15.3 ps
     - +4.02 and +31.8 ps
   * - clock tree at SS (sign-off's parasitics)
     - 315.5 and 57.1 ps
     - 315.9 and 58.0 ps
     - 328.8 and 69.7 ps
   * - clock tree at FF
     - 203.8 and 43.8 ps
     - 196.7 and 37.4 ps
     - 206.3 and 44.7 ps
   * - clock slew, port skew
     - 27.6 ps, 17.5 ps
     - 25.7 ps, 17.9 ps
     - 40.8 ps, 16.2 ps
   * - placed cells, cell area
     - 59,648, 8,295.9 um2
     - 59,654, 8,297.1 um2
     - 59,286, 8,279.3 um2
   * - power, drop (estimates)
     - 62.62 mW, 1.54%
     - 62.62 mW, 1.54%
     - 62.65 mW, 1.54%
   * - SLVT share
     - 1.66%
     - 1.66%
     - 1.86%
   * - crossing arrivals apart, SS and FF
     - 88.1 and 50.4 ps
     - 87.4 and 49.5 ps
     - 88.1 and 47.9 ps

Own checks of run 019: floorplan and frozen outline, bit slices, SLVT,
clock tree, crossing, scan shift through the 8 chains and reset X pass.
The clock layers fail with the 5 segments above.

Not done here: the closing run, the release run, and a reading of the
remaining clock segments one by one. The tree's insertion delay at SS rose
by 13 ps against run 017 and its setup margin fell to +5.5 ps, both within
their limits. Run 019 was built in parts (the first clock stage, the second,
the ECO again after its fix), so it gives no time for a whole build.

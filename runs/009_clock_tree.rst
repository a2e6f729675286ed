===========================================
Run 009: clock tree closure and release 1.1
===========================================

Run 008 met sign-off but missed the clock tree's targets: 353.7 ps of
insertion delay and 95.7 ps of skew at SS, 93.8 ps of skew at FF, and 70
trunk segments below M5. We looked for the causes on run 008's own databases,
judged each change at global route, and rebuilt the block from a fresh clone
(run 009e, then run 009). The experiments below (009a to 009d) start from run 008's
databases, with four threads.

The detour
==========

Lane 0's clock gate hangs on ``clknet_1_0__leaf_clk_core``, a three-pin net
from ``clkbuf_1_0__f_clk_core`` at (78.7, 43.6) um to the gate at (40.3,
83.5) um and a delay buffer at (75.1, 51.7) um. Its guides climb to M5 at the
driver, run south to y = 32.5 um and east to x = 114 um, north along the
channel beside the field banks to y = 130 um, and west along the die's north
edge, in steps of one or two gcells on M5 and M6. The net carries no
non-default rule. Routed with every other net set aside, it takes the direct
path, and the whole clock then needs 22,838 um of guides.

The first global route of run 008 needed 27 extra iterations to remove its
overflow. Nets that cross overflowed gcells are ripped up and rerouted
around them, and this clock net, confined to M5 to M7, which the layer
adjustments had cut by 15%, 15% and 10%, came back round the datapath by the
die's edge. The detour was already there after the first global route
(``scripts/check_clock_guides.py`` on that database: 276.4 um of guides for a
77.8 um pin box), so repair had timed lane 0's registers against a clock
about 88 ps late at FF. An incremental reroute of the net in run 008 met the
same congestion and kept the same guides.

Each trial below is the first global route of the stage on run 008's
clock-tree database (009a). Setup and hold are the estimates right after it,
before any repair.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 12 10 10 12

   * - trial
     - extra iterations
     - time
     - wire (um)
     - setup (ps)
     - hold (ps)
     - lane 0 net (um of guides)
   * - run 008 settings
     - 27
     - 6 min 43 s
     - 785,277
     - -218.7
     - -73.5
     - 276.4
   * - clock nets routed alone
     - 0
     - 1 s
     - 22,838
     -
     -
     - direct
   * - trunk nets set aside (special)
     - 10
     - 2 min 22 s
     - 757,191
     - -86.8
     - -5.1
     - not routed
   * - 20% of nets critical
     - 22
     - 5 min 52 s
     - 782,011
     - -166.8
     - -9.5
     - direct
   * - clock range M2 to M7
     - 11
     - 2 min 45 s
     - 763,191
     - -180.1
     - -24.3
     - direct
   * - non-default rules removed
     - 10
     - 2 min 26 s
     - 761,959
     - -133.4
     - -14.2
     - direct
   * - no adjustment on M5 to M7
     - 4
     - 49 s
     - 743,420
     - -107.6
     - -5.0
     - direct
   * - CUGR (``-use_cugr``)
     - -
     - 13 s
     - 924,416
     - -1,236
     - -113.7
     - not read

Setting the trunk aside leaves it without parasitics, so its estimate is not
a clock (lane 0's earliest register at 95 ps). The clock range M2 to M7 puts
4,863 um of the 5,609 um of trunk guides below M5 and reads 412 ps of
insertion at SS. Trunk nets still ran 2x their pin box in every trial with
signal nets present, the register tree's root net
(``clknet_0_clk_core_regs``, 118.6 um for 69.4 um) and the configuration
planes' nets (up to 96.3 um for 48.0 um) among them, because they cross
the crowded configuration registers.

The stage now gives M5 to M7 no adjustment (their straps reach the router as
blockages), and after the repair rounds it routes the trunk and branch nets
(the clock nets that drive only clock buffers and clock gates, 272 here) once
more on their own, with every other net set aside. That route is on the
final placement and ignores the signal nets, whose guides stay as they are.
It comes after repair because it replaces the router's state, so repair
times trunk wires from the whole-design route. On the tree of 009b the stage
took 12 min 8 s instead of 45 min: 4 extra iterations, and two repair rounds
to +0.27 ps setup and +15.0 ps hold (run 008: four rounds, -0.16 ps and
+13.5 ps).

A check at global route
=======================

``scripts/check_clock_guides.py`` reads the global-route database and stops
the run on a clock net whose guides exceed 1.6 times its pin box's half
perimeter and the half perimeter by more than 40 um, on a trunk or branch
guide below M5 longer than 2 um, and on a clock net with a pin box over 2 um
and no guide. The factor and the floor come from run 008's clock nets: a
17-pin branch needs 1.65 times its half perimeter, and leaf nets up to 2.1
times, but never more than 31 um beyond it. Make runs the check between
global and detailed routing. On run 008's global-route database it fails::

    276.4    78.3    3  trunk clknet_1_0__leaf_clk_core
    119.7    70.3    3  trunk clknet_0_clk_core_regs
    trunk guides below M5: 368.2 um of 5816 um
    FAIL  detour: clknet_1_0__leaf_clk_core has 276.4 um of guides for a pin box of 78.3 um (limit 1.6 times, at least 40 um over)
    FAIL  detour: clknet_0_clk_core_regs has 119.7 um of guides for a pin box of 70.3 um (limit 1.6 times, at least 40 um over)
    FAIL  trunk below M5: clknet_0_clk_core_regs has a 19.4 um guide there (34.2 um in all)
    check_clock_guides: FAIL: 26 items

Trunk layers
============

Run 008's global router had already placed 368 um of trunk guides below M5,
the 19.4 um run of ``clknet_0_clk_core_regs`` on M4 among them, and the
detailed router followed them. With the trunk routed alone on an empty grid,
82 um remained: the router runs horizontal trunk wires into their pins on M4
rather than M6, for example ``clknet_4_2_0_clk_core_regs`` from (71.8, 17.7)
um to the buffer pin at (84.1, 18.2) um. Removing the non-default rules or
the adjustments did not change that. The stage now moves each such run (34 on
run 008's tree) to the first layer of its direction from M5 up, with via
guides at both ends down to its old layer, before the database is written.

Balance between the gated groups
================================

``scripts/clock_wire_rc.py`` fits the resistance and capacitance of every
routed clock net of run 008, as sign-off extracted them, to the net's wire
length by layer and its via count::

    1033 routed clock nets, 18034 um
    layer  wire um   ohm/um   fF/um
    M2         3020    32.82   0.171
    M3         5312    32.18   0.141
    M4         3126    18.25   0.198
    M5         3114    17.45   0.147
    M6         3212    10.71   0.142
    M7          249    10.55   0.224
    via      29167    16.83 ohm each
    trunk nets   265       5857 um   33.46 ohm/um   0.164 fF/um
    leaf  nets   768      12177 um   58.55 ohm/um   0.164 fF/um

The per-layer values are within 15% of the platform's M5 and M6 values that
the tree builder reads. What a single value per um leaves out is the via
stacks: 28 vias a net, 16.8 ohm each, which make the trunk's effective
resistance 33 ohm/um and the leaves' 59 ohm/um. We built the tree once with
33.5 ohm/um and 0.164 fF/um (009c): on its own estimate the tree read 351.5
ps of insertion and 69.9 ps of skew at SS, against 336.3 ps and 57.7 ps for
run 008's tree on the M5 estimate, with the latest sinks among the field
banks. The flow keeps the M5 values.

The clock-tree stage now writes ``clock_tree_estimate.txt`` (insertion delay,
skew and group means on the flow's estimate), and ``make signoff`` sets it
beside the same figures on sign-off's parasitics
(``scripts/compare_clock_tree.py``). For run 008, at SS::

    insertion delay                 336.3   353.7   +17.4
    skew                             57.7    95.7   +38.0
    u_field_interpolator.u_gate_corner.u_icg   287.6   264.9   -22.7
    u_divide_sqrt.u_clock_gate.u_icg           288.7   274.4   -14.3
    root                                       306.1   300.5    -5.6
    gen_lane\[1\].u_lane.u_clock_gate.u_icg    312.4   305.0    -7.4
    u_config_registers.gen_plane\[3\].u_gate.u_icg   324.8   316.4    -8.4
    gen_lane\[0\].u_lane.u_clock_gate.u_icg    290.2   343.7   +53.5

Apart from lane 0, sign-off reads every group 6 to 23 ps earlier than the
estimate, and the groups keep their order. The estimate's own spread was
57.7 ps, so most of run 008's skew came from lane 0's detour and the rest
from the tree as built. Within the ungated group, the two context-store banks
were the latest sinks at both (336.3 and 334.6 ps). We tried hanging each
macro's leaf buffer one to three levels higher where that brought its pins
closer to the registers' mean (009b): the banks came to 299 to 328 ps, but
the longer wires loaded the trunk, and the latest register moved to 345.8 ps
(skew 67.2 ps on the estimate). Choosing the level by the spread over every
sink kept the leaf level for all twelve macros. Neither is in the flow.

Closing runs
============

The first closing run (009e, a fresh clone at 4664c05) gave every own check
but the clock layers a pass and met the clock targets, but sign-off failed on
one hold path at FF::

    fail hold/func/FF: -0.001107 ns (at least 0), u_field_interpolator.gen_bank[4].u_bank.write_enable_reg/QN to gen_lane[1].u_lane.group_sum_q[18]_reg/SI; 1 of 13555 endpoints miss, by 0.001107 ns in all

Repair on global routes had read +15.0 ps of hold. The trunk is routed again
after repair, which takes the detour out of the register tree's root net
(118.6 um of guides for a 69.4 um box) and brings the field bank's flop
earlier than repair saw it, against lane 1's gated branch. The ECO now also
mends hold on the routed database: each endpoint under the 3 ps floor gets
the cells of its worst path's data side, launching flop first, one Vt
slower, kept only if the endpoint gains and setup stays at 3 ps or does not
fall (``flow/eco.tcl``, HOLD). On 009e's final database it swapped three
flops to RVT: hold +3.55 ps and setup +5.50 ps on sign-off's parasitics.

Run 009 is one ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone with
an empty ``build/`` at f18ad4b, which took 1 h 23 min (peak 30.9 GB, in
detailed routing)::

    SIGNOFF PASS tfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  SS insertion delay 314.1 ps (limit 350)
    PASS  SS skew 59.3 ps (limit 80)
    PASS  FF insertion delay 195.4 ps (limit 350)
    PASS  FF skew 40.2 ps (limit 80)
    FAIL 25 trunk or branch segments below M5 longer than 2.0 um
    PASS  SS difference 90.7 ps (request after echo 90.7, echo after request 62.2), bound 1176 ps
    PASS  FF difference 49.0 ps (request after echo 49.0, echo after request 33.8), bound 1176 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - run 008 (07fc219)
     - run 009 (f18ad4b)
   * - global route: extra iterations, repair rounds, stage time
     - 27, 4, 45 min
     - 4, 2, 9 min
   * - detailed route (14 threads)
     - 58 min
     - 34 min
   * - wire, vias
     - 633,883 um, 978,791
     - 606,385 um, 961,584
   * - setup at SS before the ECO, after it
     - -7.87 ps, +7.79 ps
     - -10.0 ps, +7.40 ps
   * - hold at FF before the ECO, after it
     - +8.57 ps, +8.57 ps
     - -0.70 ps, +2.94 ps
   * - insertion delay and skew at SS
     - 353.7 ps, 95.7 ps
     - 314.1 ps, 59.3 ps
   * - insertion delay and skew at FF
     - 250.9 ps, 93.8 ps
     - 195.4 ps, 40.2 ps
   * - port skew at SS and FF (at most 58.8 ps)
     - 33.2 ps, 51.5 ps
     - 26.3 ps, 16.1 ps
   * - trunk wire below M5, segments over 2 um
     - 9.3% on M4, 70 (longest 19.5 um)
     - 8.7% on M2 to M4 (4.0% on M4), 25 (longest 8.5 um)
   * - cells, SLVT share
     - 79,995, 3.80%
     - 79,155, 3.82%
   * - power at TT (estimate)
     - 66.13 mW
     - 65.87 mW
   * - whole ``make signoff``
     - 2 h 48 min
     - 1 h 23 min

The clock-tree stage's estimate and sign-off's figures, as ``make signoff``
now prints them (SS, ps)::

    insertion delay                                      336.3   314.1   -22.2
    skew                                                  57.7    59.3    +1.6
    u_field_interpolator.u_gate_corner.u_icg             287.6   261.9   -25.7
    gen_lane\[0\].u_lane.u_clock_gate.u_icg              290.2   277.1   -13.1
    root                                                 306.1   285.4   -20.7
    gen_lane\[1\].u_lane.u_clock_gate.u_icg              312.4   298.9   -13.5
    u_config_registers.gen_plane\[3\].u_gate.u_icg       324.8   311.1   -13.7

Sign-off reads every group 13 to 26 ps earlier than the estimate, and the
skew within 2 ps of it, so the tree is now judged where it is built.

What the ECO changes
--------------------

Run 009's ECO made three swaps, none on the clock tree::

    u_operand_network._39829_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL (setup -9.99 ps at u_divide_sqrt.a_zeros_q[0]_reg/D)
    u_field_interpolator.gen_bank\[4\].u_bank.write_enable_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R (hold -0.70 ps at u_field_interpolator.gen_bank[4].u_bank.u_ram/we_in)
    u_sequencer.lane_shift\[6\]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R (hold 2.94 ps at gen_lane[1].u_lane.operand_shift_q[0]_reg/D)

Every port register arrived within the port-skew target before the ECO, so
the clock-arrival swaps that run 008 needed on lane 0's branch made no
change. The ECO now mends what extraction shows after routing (a setup path
through the operand network to the divider's leading-zero count, and hold
paths whose launching flop lies on another branch than their capture flop).
No driver was over a slew or capacitance limit, so no buffer was added.

Worst paths
-----------

Sign-off's timing of run 009 at SS (setup) and FF (hold), ``func``::

    setup  7.40 ps  u_field_interpolator.select_q[2]_reg/QN -> u_field_interpolator.product_rows_q[7]_reg/D
           8.13 ps  u_context_store.bus_m3[23]_reg/QN -> u_divide_sqrt.a_zeros_q[0]_reg/D
          10.92 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[58]_reg/D
          11.31 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[23]_reg/D
          13.33 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[28]_reg/D
          14.17 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[10]_reg/D
          14.25 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[18]_reg/D
          15.98 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[13]_reg/D
          16.52 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[19]_reg/D
          16.85 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[93]_reg/D
    hold   2.94 ps  scan_in[7] -> gen_lane[0].u_lane.product_carry_q[12]_reg/SI
           3.69 ps  u_field_interpolator.gen_bank[6].u_bank.write_enable_reg/QN -> u_field_interpolator.gen_bank[6].u_bank.u_ram/we_in
           4.41 ps  u_sequencer.lane_context[3]_reg/QN -> gen_lane[1].u_lane.operand_context_q[0]_reg/D
           4.44 ps  u_register_file.read_data[159]_reg/QN -> gen_lane[1].u_lane.operand_shift_q[2]_reg/SI
           4.69 ps  u_sequencer.bundle[172]_reg/QN -> gen_lane[0].u_lane.accumulator_q[4]_reg/SI
           4.83 ps  u_track_input.packet_x[8]_reg/QN -> gen_lane[0].u_lane.operand_shift_q[0]_reg/SI
           5.33 ps  u_register_file.read_data[92]_reg/QN -> gen_lane[1].u_lane.operand_a_q[10]_reg/SI
           5.35 ps  u_register_file.entries_q[69]_reg/QN -> gen_lane[0].u_lane.product_sum_q[31]_reg/SI
           5.55 ps  u_register_file.entries_q[147]_reg/QN -> gen_lane[1].u_lane.operand_last_q_reg/SI
           5.95 ps  u_sequencer.divider_scale[1]_reg/QN -> gen_lane[1].u_lane.booth_live_q_reg/SI

Setup is limited by the interpolator's select fanout to its product rows and
by the context-store bus into the divider's leading-zero count. Hold is
limited by scan paths into the lanes, whose capture flops sit on the lanes'
gated branches 20 to 40 ps after the launching flops, by the scan input port
of chain 7, and by a field bank's write enable into its SRAM (an estimate,
typical-only view). ``shift`` has the same hold paths and +443 ps of setup.

Crossing
--------

The request and echo wires are now bounded between 0 and 588 ps from their
launching clock pins (``constraints/func.sdc``), and sign-off's slack check
times both bounds. ``scripts/report_crossing.py``, which ``make signoff`` now
runs, reads them on run 009::

    SS  request  launch clock  104.7 to  124.7 ps, at u_config_crossing.u_request_sync.sample_q_reg/D  185.6 to  220.7 ps, capture clock  268.9 to  311.5 ps
    SS  echo     launch clock  104.7 to  124.7 ps, at u_config_crossing.u_core_echo_sync.sample_q_reg/D  172.2 to  204.8 ps, capture clock  268.4 to  311.0 ps
    FF  request  launch clock   59.1 to   69.0 ps, at u_config_crossing.u_request_sync.sample_q_reg/D  100.6 to  117.9 ps, capture clock  165.7 to  190.2 ps
    FF  echo     launch clock   59.1 to   69.0 ps, at u_config_crossing.u_core_echo_sync.sample_q_reg/D   93.5 to  110.0 ps, capture clock  165.8 to  190.4 ps

The two arrivals differ by at most 90.7 ps at SS, far inside one
``clk_core`` period. The broken crossing copy without ``armed_q`` still
passes the crossing bench and remains an open miss.

Clock layers
------------

Global routing gave the trunk no guide below M5 (``check_clock_guides.py``:
0 um), yet the detailed router ran 25 trunk and branch segments longer than
2 um on M4, M3 or M2, for example ``clknet_4_2_0_clk_core_regs`` from
(72.3, 18.0) to (83.2, 18.0) um on M4 under its M6 guide, and the longest 8.5
um on ``clknet_6_57_0_clk_core_regs``. The router treats a guide's layer as
a preference, and near the buffer pins M4 is cheaper than the via stack up
to M6. The three attempts (layer range at global route, the trunk routed
alone, its guides lifted to M6) took the count from 454 (run 007) to 70 to
25, and the longest from 19.5 to 8.5 um; the miss stays in
``signoff/pending``.

Repeatability
-------------

Runs 009e and 009 started from the same commit inputs up to the clock-tree
stage, and their ``stitched.odb`` files are byte-identical. Their clock-tree
databases differ, in the one step that follows repair::

    < [INFO DPL-0020] Mirrored 25808 instances
    > [INFO DPL-0020] Mirrored 25810 instances

``optimize_mirroring`` chose two more cells in run 009, and every later stage
differed from there (setup before the ECO -7.05 against -10.0 ps, 26 against
25 clock segments below M5). Runs 008 and 008e had agreed, so the step varies
only now and then on one host. It was found after run 009 and not changed;
it is the first candidate for the difference between hosts above.

Release 1.1
-----------

Release 1.1 is commit f18ad4b. On run 009's build,
``signoff run signoff/tfe.toml -j 12 --release`` gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release carries the clock layers as a listed miss (``signoff/pending``,
a row of the project's own), so the block is not signed off at every target.
The pin table of the integration notes was written from this build's LEF
(``make pin-table RUN=009``), and ``runs/signoff.csv`` from its sign-off run.


Rebuilds on another machine
===========================

On this machine a ``make signoff`` at one commit repeats exactly: run 008's
final DEF was byte-identical to run 008e's, and each stage pins its thread
count (4, and 14 for detailed routing). A rebuild at 46034a1 on another
machine of the same kind matched run 008 through global routing (clock tree
-0.73/+6.17 ps, fourth repair round -0.16/+13.46 ps) and differed from
detailed routing on:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - run 008
     - rebuild elsewhere
   * - wire
     - 633,883 um
     - 633,930 um
   * - setup before the ECO, after it
     - -7.87 ps, +7.79 ps
     - -8.01 ps, +7.68 ps
   * - hold after the ECO
     - +8.57 ps
     - +8.28 ps
   * - insertion delay and skew at SS
     - 353.7 ps, 95.7 ps
     - 354.6 ps, 95.9 ps
   * - trunk segments below M5
     - 70
     - 69

Sign-off's verdict and those of the own checks were the same. Everything up
to global routing, floating-point timing and repair included, came out the
same on both hosts, so the floating-point libraries are not what differs.
What makes the detailed router's result depend on the host was not found: its
thread count is pinned, and a second host was not available here to compare
its pin access and first iteration. We take the figures above as the bound
that one rebuild showed: the same verdicts, a few tenths of a ps of slack and
about 1 ps of clock figures. With margins as thin as run 009's (hold +3.6 ps
at the ECO), a rebuild elsewhere can move a figure across its limit, and its
own ``make signoff`` says so.



ECO buffer insertion, with DRC and LVS
======================================

Run 008's ECO added no buffer, and the stage's buffer insertion had been
shown only on run 007's database, without whole-die DRC and LVS.
``flow/eco.tcl`` now reads ``ECO_EXTRA_BUFFERS``, a list of driver output
pins whose nets are buffered as well. Unset, it changes nothing: the stage
then wrote an ``eco.odb`` byte-identical to run 008's. A name that is not one
driver output stops the stage before any change::

    Error: eco.tcl, 360 ECO_EXTRA_BUFFERS: u_field_interpolator._10730_/A1 is not one driver output pin

We ran the stage with one forced buffer on a copy of run 008's final
database and pre-ECO parasitics (009d, detailed routing at 4 threads instead
of the stage's 8), then the ECO finish, then ``signoff run signoff/tfe.toml
-j 4 --only drc,lvs`` with its own output folder.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - forced driver (net)
     - result
     - stage time
     - peak memory
   * - ``u_register_file._48826_/Y`` (``_58292_``)
     - stopped in routing round 1 by DRT-1231 on lane 0's clock gate
     - 2 min 6 s
     - 7.0 GB
   * - ``u_field_interpolator._5054_/Y`` (``_21939_``, 77 um)
     - round 1 left a V5 cut-spacing marker on the rerouted net; round 2
       stopped by hand after ten iterations with 9 markers
     - 7 min 47 s
     - 8.6 GB
   * - ``u_field_interpolator._10730_/Y`` (``_23131_``, 91 um)
     - one round, 4 markers left, none on a rerouted net
     - 4 min 16 s
     - 8.0 GB

The first attempt failed on a cell that the stage itself had swapped::

    [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.u_clock_gate.u_icg/GCLK does not have access point

The port-skew swaps move lane 0's clock gate to ``ICGx4_ASAP7_75t_SL``,
which no other cell of the database uses. The stage gives stored access
points to new cells only, so a swapped cell whose new master has no placed
twin stops the route when a routing window reaches it. This is a weakness of
the stage that was not mended. The four markers of the third attempt are M2
spacing between clock wires of the interpolator and the register tree and
VDD or an untouched net, all between objects that the ECO did not touch. The
finished DEF differs from run 008's only in the buffer, its net, the
rerouted ``_23131_`` and 27 fillers.

::

    PASS  lvs          7 of 7 items passed, 147 s
    PASS  drc          3 of 3 items passed, 628 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 58144 markers lie in 18 rules that stock blocks break too, and are not judged

The deck drew the same 62 windows as in run 008, one of which holds the
buffer and the start of both rerouted nets, and the 58,144 stock markers
match run 008's one for one. A layer XOR of each window's GDS against run
008's finds changes in four windows (the buffer, a stretch of ``_23131_``, the
refilled fillers beside lane 0's clock gate, and a 0.1 um strip at one
window's edge). Timing, slew and capacitance of the buffered database, and
sign-off's routing and antenna checks, were not run on it.



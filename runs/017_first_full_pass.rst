=====================================
Run 017: release 2.0's first full pass
=====================================

Release 2.0's RTL (0a3e584) at the outline that its synthesis derives, from
an empty build folder under ``/var/cache`` on a new machine, four threads a
stage. The runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - run
     - what it was
   * - 017a
     - the tree of the committed flow at the derived outline, as 016h built
       it, read level by level
   * - 017b
     - a root buffer at each clock port, leaf buffers moved to their flops,
       the macros' leaf buffers chosen by arrival (first rule); stopped by a
       script error after the tree report
   * - 017c
     - the same from a repeatable synthesis (below), with the macro rule's
       trials limited to nets within 60 um
   * - 017d
     - the tree's build and its mending split into two stages; the macro
       rule also tries nets beyond 60 um
   * - r12
     - release 1.2's build of commit 94be157 to the clock tree in a clone,
       for the tree of runs 010 and 015: its synthesis, placement and tree
       have run 010's stage digests

Synthesis that repeats
======================

The first synthesis of the session gave 49,378 cells where 016h had 49,589
from the same commit. Six runs of the same script gave six netlists between
49,378 and 49,687 cells, ASLR off (``setarch -R``) or on, in one folder or
two. Release 1.2's synthesis, rebuilt here for r12, repeated run 010's digest,
so the change came with the full-adder extraction of commit 1dba251.

The elaborated netlist before ``extract_fa`` had the same content in every run
but its objects in a different order. With a ``sort`` before it,
``extract_fa`` still gave different netlists: the same 3,067 full adders, with
their three inputs in a different order, and inverters named apart. From the
sorted netlist written to a file and read by a fresh Yosys process it gave
the same netlist four times out of four, and the whole synthesis split that
way gave byte-equal ``synth.v`` in two folders of different path length and
in the build folder (49,646 cells, 7,030 um2 with scan flops). The flow now
runs ``flow/synthesis.tcl`` (elaboration, ending in a sorted
``generic.il``) and ``flow/mapping.tcl`` (from a fresh process) in turn. The
derived core is 197.856 x 123.660 um, the same as 016h's.

The clock tree, read
====================

016h's estimate was 387.4 ps of insertion delay at SS against 338.4 ps for
release 1.3 (run 015, whose tree is release 1.2's of run 010). 017a rebuilt
it at the derived outline: 385.7 ps, the latest sink the lower context bank's
read clock, registers' mean 347.0 ps. ``scripts/clock_path.py`` lists each
level of a sink's clock path with the placement estimate at SS: driver, place
(um), fanout and half-perimeter of the net that it drives, arrival at its
input and output, and the wire to the next level. Late arrivals in ps.

The latest sink, ``u_context_store.u_bank_1.u_ram/rclk``::

    017a                                          x     y    in  fanout  hpwl   out   next
    port clk_core                                                   2   113.3          86.3
    delaybuf_32_clk_core          BUFx12f      31.8  15.9   86.3    1    36.0  127.3  131.8
    delaybuf_33_clk_core          BUFx12f      52.6  31.9  131.8    1    36.0  155.1  159.4
    delaybuf_34_clk_core          BUFx12f      73.4  47.8  159.4    1    34.6  181.5  185.5
    clkbuf_regs_0_clk_core        BUFx12f      94.1  62.4  185.5    1     2.9  205.2  205.7
    clkbuf_0_clk_core_regs        BUFx12f      92.4  61.8  205.7    2    69.9  228.6  233.5
    clkbuf_1_0_0_clk_core_regs    BUFx12f      57.3  61.6  233.5    2    41.4  258.4  263.9
    clkbuf_2_1_0_clk_core_regs    BUFx12f      40.0  79.7  263.9    4    77.5  293.5  300.2
    clkbuf_4_5_0_clk_core_regs    BUFx12f       8.5  85.9  300.2   17    64.8  345.5  357.8
    clkbuf_macro_..._bank_1       BUFx12f      17.6 120.4  357.8    2     3.0  408.1  414.0

    r12 (run 010's tree)
    port clk_core                                                   1    24.4          21.1
    wire1225                      BUFx6f SLVT  26.1   9.2   21.1    1    76.6   48.6   59.9
    wire1224                      BUFx6f SLVT  73.7  38.6   59.9    2    38.1   85.9   90.3
    delaybuf_7_clk_core           BUFx12f      83.2  48.9   90.3    1    18.3  113.4  115.3
    delaybuf_8_clk_core           BUFx12f      92.7  58.3  115.3    1    18.5  134.6  136.5
    clkbuf_regs_0_clk_core        BUFx12f     102.2  68.0  136.5    1     8.0  154.9  155.8
    clkbuf_0_clk_core_regs        BUFx12f      99.3  63.7  155.8    2    70.3  179.1  183.9
    clkbuf_1_0_0_clk_core_regs    BUFx12f      64.2  63.7  183.9    2    56.6  210.1  215.8
    clkbuf_2_1_0_clk_core_regs    BUFx12f      35.5  72.6  215.8    4    54.6  244.4  248.9
    clkbuf_4_5_0_clk_core_regs    BUFx12f      13.4  76.7  248.9    4    26.7  276.5  279.1
    clkbuf_6_23_0_clk_core_regs   BUFx12f      18.1  85.6  279.1    5    45.0  307.2  312.7
    clkbuf_macro_..._bank_1       BUFx12f      17.6 120.2  312.7    2     3.3  355.8  362.1

A register leaf of the datapath, ``gen_lane[1].u_lane.result[11]_reg/CLK``::

    017a                                          x     y    in  fanout  hpwl   out   next
    port clk_core                                                   2   113.3          98.9
    clkbuf_0_clk_core             BUFx12f      75.4  48.9   98.9    2    22.1  140.6  143.4
    clkbuf_2_1_0_clk_core         BUFx12f      64.5  38.3  143.4    2    23.8  167.0  168.0
    delaybuf_16_clk_core          BUFx12f      66.4  36.5  168.0    1     1.9  186.7  187.2
    delaybuf_17_clk_core          BUFx12f      68.3  35.6  187.2    1     2.8  203.9  204.3
    clkbuf_3_2__f_clk_core        BUFx12f      70.1  34.0  204.3    2    51.2  225.4  231.8
    gen_lane[1].u_lane.u_clock_gate.u_icg  ICGx4  68.6  81.0  231.8  1   1.1  258.1  258.4
    clkbuf_0_..._gated_clock      BUFx12f      68.7  80.7  258.4    4    62.6  283.9  288.1
    clkbuf_2_1_0_..._gated_clock  BUFx12f      60.3  84.0  288.1    8    44.4  318.7  325.7
    clkbuf_5_10__f_..._gated_clock BUFx12f     71.2  80.2  325.7   11    10.4  355.5  355.9

    r12 (run 010's tree)
    port clk_core                                                   1    24.4          21.1
    wire1225                      BUFx6f SLVT  26.1   9.2   21.1    1    76.6   48.6   59.9
    wire1224                      BUFx6f SLVT  73.7  38.6   59.9    2    38.1   85.9   91.6
    clkbuf_0_clk_core             BUFx12f      97.8  52.9   91.6    2    39.2  117.7  120.1
    delaybuf_6_clk_core           BUFx12f      87.9  48.6  120.1    1    15.8  141.2  142.8
    clkbuf_1_0__f_clk_core        BUFx12f      78.0  43.5  142.8    2    78.3  165.0  170.0
    delaybuf_5_clk_core           BUFx12f      75.1  51.6  170.0    2    63.4  197.7  202.3
    gen_lane[1].u_lane.u_clock_gate.u_icg  ICGx4  76.0  86.4  202.3  1   2.9  228.9  229.4
    clkbuf_0_..._gated_clock      BUFx12f      76.0  88.3  229.4    8    64.0  257.0  265.6
    clkbuf_3_3_0_..._gated_clock  BUFx12f      93.3  94.5  265.6    8    29.3  299.9  301.9
    clkbuf_6_25__f_..._gated_clock BUFx12f     94.6  95.3  301.9   12     6.2  327.3  327.6

Where the 49 ps come from
-------------------------

* **The clock gates' tree has one more level.** The tree builder puts the
  clock gates on a tree of their own ("clk_core for macros"): 18 gates in
  release 1.2, one H-tree level; 64 in release 2.0, whose 57 configuration
  gates spread over the configuration region, three levels. The gates'
  clock pins come 30 to 44 ps later (the lane gate at 231.8 ps against
  202.3 ps, the interpolator's corner gate at 201.9 against 158.1 ps). The
  ungated register tree is balanced to the gated branches, so its root comes
  49 ps later too (185.5 against 136.5 ps): the tree builder inserted 35
  delay buffers where it inserted 9 for release 1.2.
* **The clock port drives the long wire itself.** Sign-off's port model
  (a ``BUFx2``, RVT) drove 113 um of unbuffered wire and two tree buffers in
  017a: 86 to 99 ps to the first buffers. In release 1.2 placement's repair
  had buffered the port net (two SLVT ``BUFx6f`` on 100 um, 91.6 ps to the
  tree's first buffer), which leaves the two about even: this is no cause of
  the difference, but the largest single delay of both trees.
* **The macros hang on heavy leaf nets far from them.** The register tree has
  two levels fewer (a fanout of 17 to 20 and 65 to 105 um a net at its last
  level, against 4 to 6 and 27 to 59 um), so its leaf-parent nets are slower
  (45 to 48 ps a level against 28). Each macro's leaf buffer took the parent
  net of the nearest register leaf: for the north field banks 44 to 52 um
  away, which added 25 ps of wire on that net. The macros were the 12 latest
  sinks, 23 to 39 ps after the registers' latest.
* **The narrower channel** between the field-bank rows (39.7 um against 49.7)
  does not show in the paths.

The clock slew of 016g
----------------------

016g failed ``clocks`` on 84.3 ps of clock slew at TT at 14 pins, the first
``u_field_interpolator.context_c_q[0]_reg/CLK``. In 017a that flop's leaf
(``clkbuf_6_10__f_u_field_interpolator.corner_clock``, a BUFx12f at
122.8, 23.5 um) drives five flops at x 64 to 75 um, one at 123, 18.6 and a
dummy load: 88.6 um of net, 21.2 ps of wire at SS. 34 clock nets drive a flop
more than 25 um from their buffer; the worst are the interpolator's corner
leaves, whose flops fill the 14 um channels beside the field banks' pins
(x 170 to 179, y 2 to 10) while their buffers stand at 146 to 151, 45.6 um, up to
75 um away. The tree builder places a leaf buffer at its topology's branch
point; where that falls on a macro, the buffer lands at the macro's edge.

The fix
=======

In ``flow/clock_repair.tcl``, after the tree builder (``flow/clock_tree.tcl``
now ends with the built tree in ``clock_tree_built.odb``):

* a root buffer (``BUFx12f``) at each clock port, so that the port drives
  one input 1 um away and the buffer drives the long wire;
* every leaf buffer more than 10 um from the median of its flops moves there
  with the tree builder's dummy loads on its net, and flops more than 20 um
  from that point get a leaf buffer of their own on the same parent net
  (017c: 71 moved, 29 split);
* each macro's leaf buffer stands at its clock pin and takes the net of the
  ungated tree whose arrival best meets the registers' mean at SS: the
  candidates that a delay model ranks first are tried with the parasitics
  estimated, and the nearest to the mean is kept.

The clock gates' extra level stays: it is the cost of one gate for each
configuration register (review row R20-1), and with the root buffer the
insertion delay is within its limit.

Before and after
----------------

``scripts/check_clock_tree.py`` on the tree builder's placement estimate
(``build/backend/clock_tree_estimate.txt``), ps; the latest is the sink of
the largest mean of early and late arrival:

.. list-table::
   :header-rows: 1

   * - estimate
     - r12 (run 010's tree)
     - 017a (016h's flow)
     - 017c
     - 017d
   * - SS insertion delay, latest
     - 338.4 (lower context bank)
     - 385.7 (lower context bank)
     - 345.3 (field bank 6)
     - 334.1 (a reset synchronizer's flop)
   * - SS mean of all sinks
     - 306.0
     - 347.0
     - 292.8
     - 301.7
   * - SS skew
     - 57.6
     - 64.0
     - 70.1
     - 58.8
   * - SS macro pins
     - 315.5 to 338.4
     - 370.3 to 385.7
     - 301.2 to 345.3
     - 291.2 to 319.0
   * - FF insertion delay, latest
     - 207.1
     - 220.4
     - 216.3
     - 215.5
   * - FF skew
     - 37.7
     - 38.8
     - 44.7
     - 43.9

In 017c the rule tried only nets within 60 um of a macro's pin. The north
field banks found none of the upper levels there and took leaf nets, 47 to
56 ps after the registers' mean at SS; in 017d the two best nets from
anywhere are tried as well, and the north banks took nets of the gates'
tree and of the register tree's second level, 11 to 22 ps after the mean.
The root buffer took the port's stage from 86 to 99 ps to 52 to 62 ps at the
first buffers. In run 015 sign-off's parasitics read the insertion delay
23 ps below this estimate, so 017d's 334.1 ps leaves 16 ps before 350 on
the estimate alone.

After the tree and its repair (017d) the worst slack at SS was -1.3 ps
(TNS -2.8 ps) and at FF hold +10.0 ps on the placement estimate.

Placement and global route at the frozen outline
================================================

The placement uses 56.4% of the frozen core (cells 7,615 um2 with the
taps, macros 6,180 um2). Its timing at SS on the placement estimate, with the
scan flops, the clock gates, the SDC's derates (cell and net, 0.95 and 1.05;
0.90 early on the macros) and 35 ps of setup uncertainty, was -1.6 ps of
worst slack and -1.6 ps of TNS, within 5% of the 1,176 ps period.
``scripts/check_floorplan.py``, ``check_bitslice.py`` (672 sites, worst
0.000 um) and ``check_vt.py`` (SLVT 0.22%) pass on it.

Global route (017d) needed 3 extra iterations to clear its first overflow
(017c: 9) and ended with none; its three repair rounds ended at +0.90 ps of
setup and +15.0 ps of hold on its own estimate, and every clock net's guides
passed ``scripts/check_clock_guides.py`` (no trunk guide below M5). The
usage of the router's capacity: M2 49.4%, M3 40.5%, M4 32.0%, M5 14.5%, M6
12.8%, M7 1.4%; 477,407 um of wire.

``make route-demand`` draws the guides' length on M2 to M4 over the raw
track length of each 5 um bin (straps, pins and the layer adjustments are
not taken off, so the figures are a proxy, not the router's usage):

.. image:: route_demand_017.png

*017d's global route: the larger of the M2, M3 and M4 shares in each 5 um
bin, from white (10% or less) to dark brown (over 70%), macros grey.*

The demand gathers over the register file and the lanes' middle (x 25 to
70, y 55 to 95 um), where the eight read ports and the operand network
meet: the fullest bins read 80% on M2, 85% on M3 and 94 to 100% on M4
there, against means of 23 to 27%. The field cluster, its channels and the
configuration region are light. No overflow was left to fix at its cause;
the datapath's middle is where the detailed router's violations would
gather if any remain.

Route, timing ECO and GDS (017d)
================================

``make signoff`` ran from the global route on, in the build folder of the
session (not a closing run: the folder held the earlier stages of this
session, and the flow changed between them, as the runs above say). It took
1 h 50 min, 23:07 to 00:57.

* Detailed routing at 14 threads: 19,353 violations after the first
  iteration, then 4,075, 3,277, 162, 35, 1 and 1; the seventh iteration
  ("stubborn tiles") cleared the last M2 short. 0 violations in 1 h 16 min,
  peak 26.5 GB; 370,124 um of wire (release 1.3: 612,211) and 652,886 vias.
* Sign-off's timing before the ECO: +31.6 ps of setup at SS and +0.4 ps of
  hold at FF, the worst at the lower context bank's address and write data.
* The timing ECO swapped 11 launch registers of the context bank's inputs
  from LVT to RVT for hold and inserted no buffer; its access-point stage gave
  4 classes their points. Hold at FF rose to +3.76 ps; setup stayed at
  +31.6 ps.
* GDS and the final views were written from the ECO's database.

Sign-off
========

``signoff run signoff/tfe.toml`` on the ECO's final database, both modes
(``func`` and ``shift``), gave **SIGNOFF FAIL: 29 checks passed, ``record``
failed**; ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not
applicable. ``clocks`` passes: the clock slew is 27.6 ps at most (limit 60;
016g 84.3 ps). ``record`` fails because release 2.0 moves the figures that
``runs/signoff.csv`` holds from release 1.2's run 010 (its ``tfe`` rows),
which is the point of the release; the rows are renewed by release 2.0's closing run, and until then
the item stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded (run 010)
     - 017d
   * - cells after synthesis
     - 71,855
     - 49,636
   * - cell area
     - 10,142.5 um2
     - 8,295.9 um2
   * - core and die
     - 28,572 and 29,328 um2
     - 24,467 and 25,166 um2
   * - power at TT, workload (estimate)
     - 65.86 mW
     - 62.62 mW
   * - timed endpoints
     - 27,320
     - 26,648
   * - wire length
     - 607,438 um
     - 370,126 um

Other figures of the run: setup +31.6 ps at SS in ``func`` (+441.8 ps in
``shift``), hold +3.76 ps at FF and +22.4 ps at SS; 59,648 placed cells;
utilization 59.6%; port skew 17.5 ps; static drop 1.54% (10.8 mV), an
estimate on the typical-only SRAM views; 0 router violations; DRC 0
violations in the judged rules on 55 of the die's 273 windows; LVS 7 of 7;
gate simulation 22 of 22; faults 24 of 24; mutants 29 of 30 and 19 of 20
(the two listed survivors).

Own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_clock_tree.py`` on sign-off's parasitics
     - pass: SS 315.5 ps insertion delay and 57.1 ps skew, FF 203.8 and
       43.8 ps (limits 350 and 80); 18.6 ps below the estimate at SS
   * - ``scripts/check_clock_layers.py``
     - **fail**: 28 trunk and branch segments below M5 over 2 um (release
       1.3: 25), the longest 6.1 um on M4; 92.7% of the trunk wire on M5 to
       M7, 3.6% on M4; 17 of the 28 on the first nets behind the
       configuration unit's clock gates
   * - ``scripts/check_bitslice.py``
     - **fail**: ``gen_lane[0].u_lane.accumulator_q[40]`` one row (0.27 um)
       below its bit in the other lanes; every flop within 0.27 um of its
       site
   * - ``scripts/check_floorplan.py``
     - pass, the frozen outline included
   * - ``scripts/check_vt.py``
     - pass: SLVT 1.66% of 59,648 cells
   * - ``scripts/report_crossing.py``
     - pass: request and echo arrive at most 88.1 ps apart at SS and 50.4
       ps at FF (bound 1,176 ps)
   * - ``tests/scan/run_scan_shift.py``
     - pass: 8 chains (262 on ``clk_cfg``, 842 to 843 on ``clk_core``),
       6,162 flops shifted, spread 0.1%
   * - ``scripts/check_reset_x.py``
     - pass: 11,527 checks, 0 unknown
   * - ``make check-views``
     - pass: LEF, Liberty at SS and FF (a session each), netlist, SPEF, SDC,
       GDS
   * - ``scripts/compare_eco_timing.py``
     - the ECO's timing and sign-off's agree within 0.19 ps on every
       endpoint that both list

The bit-slice miss comes from the clock stage: the flop was on its site
after placement and after the tree's build, and one row off in
``clock_tree.odb``, after the legalization around the leaf buffers that
the stage moves into the slice rows. Placement releases the slice flops to
later legalization, and release 1.3's clock stage moved none of them.
``flow/clock_repair.tcl`` now holds the slice flops in place through the
stage; that stage alone was run again on 017d's built tree (017e, below).

Hold at FF
----------

The five worst hold endpoints at FF after the ECO, as the ECO's timing on
sign-off's parasitics reads them (sign-off's report lists the same five to
its 0.1 ps), all at the lower context bank's write data, launched by the
track input's packet registers:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slack at FF
   * - ``u_context_store.u_bank_0.u_ram/wdata_in[54]``
     - +3.76 ps
   * - ``u_context_store.u_bank_0.u_ram/wdata_in[38]``
     - +3.76 ps
   * - ``u_context_store.u_bank_0.u_ram/wdata_in[53]``
     - +3.84 ps
   * - ``u_context_store.u_bank_0.u_ram/wdata_in[46]``
     - +3.95 ps
   * - ``u_context_store.u_bank_0.u_ram/wdata_in[61]``
     - +4.24 ps

Release 1.3's was +4.2 ps (run 015). These paths end at an SRAM pin, whose
view is typical only, so the figures are estimates.

Review rows R20-2 and R20-3
---------------------------

``scripts/review_paths.py`` on the final database with sign-off's SS
parasitics, clocks propagated:

* R20-2, the register-file select into the divider's setup stage: worst
  +54.7 ps, from ``u_register_file.gen_read[6].select_q[0]`` to
  ``u_divide_sqrt.b_zeros_q[0]`` (then +88.9 ps to ``a_zeros_q[0]``). Into
  the interpolator's registers: worst +411.7 ps (``gen_offset[1]``'s
  subtractor input). Both meet; the fallback operand register is not needed.
* R20-3, into the lanes' Booth-stage registers: worst +299.1 ps
  (``gen_lane[0].u_lane.low_sum_q[6]``, from ``operand_b_q[2]``).

The design's worst setup path is elsewhere: +31.6 ps at the divider's
``divide_double[23]``.

017e: the slice flops held through the clock stage
--------------------------------------------------

``flow/clock_repair.tcl`` with the slice flops of
``build/flow/bitslice_sites.tsv`` held fixed, run alone in a scratch folder
on 017d's ``clock_tree_built.odb``: ``scripts/check_bitslice.py`` passes on
its ``clock_tree.odb`` (672 sites, worst distance 0.000 um, bit order equal
in every lane), and the tree and timing are 017d's to the 0.1 ps: SS 334.1
ps insertion delay and 58.8 ps skew on the estimate, FF 215.5 and 43.9 ps,
-1.34 ps of setup and +9.96 ps of hold after the stage's repair. The global
route, route, ECO and sign-off were not run again on it.

What was not run
================

* No closing run: every figure here comes from the session's build folder,
  with stages from several flow states (see the table at the top and
  ``runs/017_stage_digests.txt``, the digests of 017d's stages as built).
* No release run (``--release``) and no run with the locked limits of
  release 2.0's outline, which the locked files do not hold yet.
* 017e's flow (the slice flops held) was not taken through a route.
* The ECO and sign-off ran once; ``make signoff`` was not repeated to show
  that the routed stages repeat at the same thread counts.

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

=====================================================
Run 008: clock layers, repair margins and the closing run
=====================================================

Run 008 works through the faults that run 007 left: the capacitance miss, the
clock tree on M4, the FF Liberty warnings and an ECO that cannot add a cell.
Each was settled on run 007's databases or at global route first, and the
block was then rebuilt by one ``make signoff`` from a fresh clone.

Capacitance and the repair margins
==================================

Sign-off of run 007 found one driver over its limit::

    fail capacitance/func/FF: 1 pins over; worst u_register_file._48826_/Y 23.48 fF (at most 23.04)

The net is the functional D input of ``u_register_file.read_data[11]_reg``,
the output register of read port 0, bit 11, and not a scan connection (its
scan input comes from a flop 0.3 um away). The AOI21x1 is the last gate of
the read multiplexer and sits at (46.5, 84.6) um beside entry 0 of the
register file, while the placer put the port flop at (78.8, 79.5) um next to
the operand network that it feeds. The bit-slice script does not place these
flops. Global routing then took a detour: 111 um of wire for a pin box of
37.4 um. Repair on global routes saw 19.18 fF at SS and 19.29 fF at FF, 84%
of the limit, and with ``-cap_margin 5`` it acts only above 21.89 fF.
AOI21x1 is the largest AOI21, so only a buffer helps.

``flow/load_estimates.py`` compares, net by net, the load that repair saw on
run 007's global routes with the load that sign-off extracted from the final
database (``make load-estimates``). The two databases have the same 79,422
nets; the final one adds only fillers::

    ratio extracted / estimated           nets     p50     p90     p99   p99.9     max
    driver load SS, all signal nets      78373   0.907   1.043   1.242   1.417   1.707
    worst pin slew SS                    78371   0.958   1.054   1.250   1.409   1.695
    driver load SS by pin box half perimeter
      0 to 10 um                         64652   0.892   0.983   1.102   1.213   1.356
      10 to 25 um                         8234   0.997   1.136   1.346   1.539   1.634
      25 to 50 um                         3782   1.085   1.222   1.387   1.563   1.641
      50 to 100 um                        1631   1.140   1.255   1.405   1.596   1.707
      estimate >= 50% of limit              34   0.958   1.160   1.253   1.253   1.253
      slew estimate >= 80% of 320 ps        60   1.120   1.220   1.291   1.291   1.291

    margin %  cap nets  cap missed  slew nets  slew missed
          15         1           1          2           12
          20         3           0         60            6
          25         4           0        125            2
          30        10           0        224            0

Short nets read high and long nets low. The 15% slew margin of run 007 left
12 nets over 320 ps after extraction, which the Vt-swap ECO then mended. The
margins are now 30% for slew and for capacitance: the 99th percentile of
nets with pin boxes of 25 to 100 um reads 1.39 to 1.41, and 30% catches every
miss of run 007 at the cost of about 230 nets in the first repair round. A
trial of the global-route stage on run 007's clock-tree database, with the
clock change below and a 20% capacitance margin, ended at +0.14 ps setup and
+15.0 ps hold (estimates). Its largest estimated loads were two
register-file drivers at 17.46 and 17.57 fF (SS), above the 16.1 fF from
which a 30% margin repairs, so the closing run uses 30%.

Clock layers
============

Run 006 had routed the clock nets on M5 to M7 once and stopped global
routing after 25 extra iterations with overflow left. Read from run 007's
final DEF, the clock wire lay as follows (``scripts/check_clock_layers.py``;
trunk nets drive only clock buffers, leaf nets reach registers, clock gates
or macros)::

    trunk: 265 nets, 5754 um: M2 79 um (1.4%), M3 186 um (3.2%), M4 2708 um (47.1%), M5 2324 um (40.4%), M6 351 um (6.1%), M7 105 um (1.8%)
    leaf: 768 nets, 11970 um: M2 3043 um (25.4%), M3 5296 um (44.2%), M4 2624 um (21.9%), M5 450 um (3.8%), M6 469 um (3.9%), M7 89 um (0.7%)
    FAIL 454 trunk or branch segments below M5 longer than 2.0 um

The clock layer range of the global router applies to the trunk nets only,
and the leaf nets already use the signal layers. With the range set to M5 to
M7 on run 007's clock-tree database and the grid of run 007, global routing
removed its overflow:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock range
     - M4 to M7 (run 007)
     - M5 to M7
   * - extra iterations
     - 7
     - 13
   * - global routing time (4 threads)
     - 4 min 8 s
     - 9 min 36 s
   * - overflow
     - 0
     - 0
   * - setup WNS before repair (estimate)
     - -111.2 ps
     - -156.5 ps
   * - after three repair rounds
     - +0.19 ps, hold +15.0 ps
     - +0.14 ps, hold +15.0 ps

Run 006's attempt had the grid without M7 straps. The specification now says
that the trunk and branches route on M5 to M7 and the leaf nets on the
signal layers, ``scripts/check_floorplan.py`` holds the flow's setting to it,
and ``scripts/check_clock_layers.py`` holds the routed wires to it.

The clock-tree check of run 007 reported 215.9 ps of insertion delay and
46.5 ps of skew at SS. It timed the tree on OpenROAD's own extraction, which
reads lower than the parasitics that sign-off extracts. On sign-off's SPEF
the same database gives 324.2 ps and 64.3 ps at SS and 200.0 ps and 40.3 ps
at FF; the mean at SS, 290.9 ps, equals sign-off's own clock latency figure.
``make signoff`` now passes sign-off's parasitics to the check.

FF Liberty of the SIMPLE RVT cells
==================================

From the clock tree on, every stage printed 14 STA-1111 warnings, four times
each, when it defined the fast scene::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

The kit holds one FF file for these cells: ``..._SIMPLE_RVT_FF_nldm_211120.lib.gz``
is a link to ``..._250407.lib.gz``. The flow's repair, ``make views`` and
sign-off all read it under the first name (sign-off's ``timing/*/FF/sta.tcl``,
line 6). Every other SS and FF pair has the same arcs, and no setup, hold or
clock-gating arc differs in any of them. The 250407 file adds an
unconditional non-unate arc from A and from B of the XOR2, XNOR2 and HAxp5
cells beside the two conditional ones. The flow links every cell to its SS
view, so its fast scene drops that arc, while sign-off reads FF alone and
times it. The design uses XNOR2x2 (5,631) and XOR2x2 (1,299) in RVT. On run
007's final database with sign-off's FF parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - session
     - hold WNS at FF
     - endpoints lower than in the other session
   * - FF libraries alone, as sign-off
     - +3.17 ps
     - 596, by at most 5.8 ps, the lowest at 47.0 ps of slack
   * - SS link with a fast scene, as the flow
     - +3.17 ps
     - none

No check that sign-off makes is lost, so no pending row is needed. The flow's
hold margins (10 ps at the clock tree, 15 ps on global routes) cover the
5.8 ps. ``corner_libs`` now stops when one group, Vt and corner match two
different files (seen to fail on a folder with a copy of the 250407 file
under the 211120 name). Not checked: whether an affected cell lies on a clock
path, and what sign-off's own copies of the SEQ files change, which drop the
``when`` condition of the ICG cells' clock arc.

ECO with a new buffer
=====================

The ECO of run 006 (485 repaired nets) had rerouted the whole die::

    [INFO DRT-0157] Number of guides:     947742
    Completing 30% with 3820 violations.
        elapsed time = 00:08:00, memory = 27542.29 (MB).

The final database keeps the global-route guides of every net, and the
detailed router assigns tracks to and routes every net that has guides,
whether it has a wire or not (430,106 and 317,177 wires in track assignment,
as in the first routing). The ECO stage now clears the guides of every net
whose pins did not change. With one buffer on ``u_register_file._48826_/Y``
on run 007's final database, the router then read 27 guides and assigned 15
wires. Its pass still visited the whole die ("Completing 10% with 0
violations" after 4 min at 8 threads and 18 GB, behind 7 min 21 s of pin
access), and it raised a DRT-1231 on an untouched scan-enable pin 65 um from
the edit::

    [ERROR DRT-1231] Pin u_config_registers.plane_variance\[74\]_reg/SE does not have access point

A fresh pin access had chosen other points than those that the existing
wires end on. The stage now reads the access points that the routed database
holds (``detailed_route -no_pin_access``), and a new cell takes the points of
a placed cell of the same master and orientation on the same M1 track offset.
The router runs in a window around the rerouted nets (their guides and pins
plus 10 gcells), by shrinking the die and the gcell grid for the call. It
rewrote the wires of the 57 clock nets with a non-default rule and dropped
their TAPER marks, so the stage keeps every untouched wire and puts it back
after routing. A marker that names a rerouted net sends the untouched signal
nets in it to a further round; markers between untouched objects are left
alone.

The same buffer on run 007's final database (``eco_buffer_05980`` on
``_58292_``, BUFx4 at the driver, legalized 0.2 um away):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - before (window off, fresh pin access)
     - after (``flow/eco.tcl`` as committed)
   * - nets rerouted
     - 2
     - 2 (``_58292_``, ``eco_net_05983``)
   * - guides, track-assigned wires
     - 27, 15
     - 27, 15
   * - pin access
     - 7 min 21 s
     - skipped (stored points)
   * - pass 0
     - 10% after 4 min 3 s, DRT-1231
     - 2 min 1 s, 25 violations
   * - passes 1 and 2
     -
     - 2 min 5 s, 3 violations; 25 s, 3 violations
   * - whole stage
     - stopped after 16 min 35 s
     - 8 min 32 s
   * - peak memory (8 routing threads)
     - 21.0 GB
     - 10.3 GB

The three markers left are M2 spacing at clock wires (VSS to
``clknet_2_1_0_clk_core_regs`` at (48.87, 91.81), VSS and ``_51767_`` to
``clknet_0_gen_lane[1].u_lane.gated_clock`` at (76.85, 88.5)). The router
reports the same three when it checks the unmodified final database in the
same window, although the first routing ended with none; they name no
rerouted net. A DEF written from the ECO's database differs from the final
one only in the new buffer and its net, the rerouted ``_58292_``, the 12 Vt
swaps and the fillers; the other 79,573 nets are identical. Sign-off timing
on the finished database (``signoff run --only timing``) found no
capacitance or slew miss (worst 22.94 fF against 23.04 fF at
``u_register_file._50119_/Y``, worst slew 0.3193 ns), setup +11.2 ps and hold
+3.17 ps. With the violator list forced empty, the stage writes the same
database as the Vt-swap stage of run 007 (byte-identical DEF).

Not run on the ECO's database: whole-die DRC, LVS and the routing check of
sign-off. A second routing round has not been needed; in one trial a second
``detailed_route`` in the same session stopped with DRT-0406 outside the
window, and its cause was not found, so the stage stops with an error if a
round fails. In the closing run below no driver was over a slew or
capacitance limit, so the stage added no buffer there.

Tests
=====

The two mutants that survive sign-off's mutant check change no port of the
top level. The divider's leading-zero bit (``leading_zero_count.sv``,
``count_2[5]``) matters only for operands of magnitude 4 to 15, which the
kernels never divide; the sequencer's load counter bit (``load_word_q[2]``)
loads the nine words in the order 0, 5, 2, 7, 4, 1, 6, 3, 8 with the same
store contents. All ten bench runs pass with either mutant. The divider bench
now runs every operand magnitude below 64 and fails on the first (864 errors
in 25,488 results), and the sequencer bench checks the load order that
``schedule.rst`` now states and fails on the second. Sign-off's mutant check
runs only the top-level bench, so its count still has both as survivors.

The crossing bench runs with a synchronizer model whose first flop takes a
changing input one edge late at random, at two clock phases and with
``clk_core`` slower than ``clk_cfg``, and with one-cycle resets of each domain
in mid-transfer. The broken copy that clears the cfg reset mark without
waiting for its echo now fails (2 and 40 mismatches in two of the runs). The
copy without ``armed_q`` still passes: the cfg half drops the request and
raises the echo on one edge, so the core half sees them within one cycle,
and a stale request could only be taken again with two cycles of skew
between two synchronizers. It stays a listed miss.

The lane 0 adder mutant (a stuck carry bit) was caught by one track of the
``saturation`` run, found with a scratch model. The ``tracks`` case now ends
with a sweep of hit errors written by ``tests/make_cases.py`` from the
specification: four segments of eight tracks over eight planes of two 100 mm
steps, every plane with its own hit error between 2 and 8 mm, hits 130 to
200 mm off the path. The mutant fails it on four tracks (6 errors), and the
generator stops if the ROM leaves any lane with fewer than two multi-term
gain sums per plane update in the sweep. ``signoff run --only bench`` passes
(14 of 14 items).

Closing run
===========

Four ``make signoff`` runs were started for the closing; each is listed
here, the failed ones too.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - run
     - commit
     - what happened
   * - 008c
     - 17cda8b
     - fresh clone, empty ``build/``; global routing and repair as below,
       then cut off in detailed routing when the machine stopped
   * - 008d
     - 6caf25e
     - fresh clone, empty ``build/``; every stage to ``finish``, then
       stopped: the pre-ECO timing run wrote its summary to
       ``build/signoff/``, which an empty build does not have (fixed in
       f75cb0a)
   * - 008e
     - f75cb0a, then 07fc219
     - continued in 008d's clone (no stage's inputs had changed, so none
       reran): sign-off timing before the ECO, ECO, sign-off; at 07fc219 the
       ECO, its finish and the sign-off run again
   * - 008
     - 07fc219
     - fresh clone, empty ``build/``, one uninterrupted ``make signoff
       SIGNOFF_FLAGS=--record`` in 2 h 48 min: SIGNOFF PASS, own checks as
       below

Runs 008c and 008d gave the same figures stage by stage as far as each
went (clock tree -0.73 ps setup and +6.17 ps hold; global route as below),
and the stages up to ``finish`` take no input that changed between 6caf25e
and 07fc219, so run 008e's database before the ECO is the one that run 008
builds. Run 008 reproduced run 008e: its final DEF is byte-identical to
run 008e's, the ECO made the same six swaps, and of the 351 figures and items
in sign-off's two reports 345 are equal and the other six differ only in
folder names and one simulation time. Figures below were read from run 008e
and hold for run 008.

Run 008 ended::

    SIGNOFF PASS tfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: PASS
    check_bitslice: PASS: every flop within 2.0 um of its site, bit order equal in every lane
    check_vt: PASS: SLVT is 3.80% of 79995 cells
    check_clock_tree: FAIL: 3 items failed
    FAIL 70 trunk or branch segments below M5 longer than 2.0 um
    scan_shift: FAIL: the simulation did not finish, see build/backend/scan_sim/scan_shift.log
    check_reset_x: PASS: control outputs known after every reset, RTL from rtl
    check_views: PASS
    make exit 2

The scan shift simulation stopped on the netlist, before any cycle::

    %Error-MODMISSING: build/backend/eco_final.v:98069:2: Cannot find file containing module: 'ICGx4_ASAP7_75t_SL'

The ECO had moved lane 0's clock gate to SLVT, and ``tb/models`` held models
of ICGx1 in RVT and ICGx4 in LVT only. The simulation now writes a model for
every clock gate of the netlist that ``tb/models`` lacks (5217cd7). On run
008's netlist it then shifts every chain::

    PASS  chain 0: 262 flops (stitched 262)
    PASS  chain 1: 867 flops (stitched 867)
    PASS  chain 2: 868 flops (stitched 868)
    PASS  chain 3: 868 flops (stitched 868)
    PASS  chain 4: 868 flops (stitched 868)
    PASS  chain 5: 868 flops (stitched 868)
    PASS  chain 6: 868 flops (stitched 868)
    PASS  chain 7: 868 flops (stitched 868)
    PASS  coverage: 6337 of 6337 scan flops shifted
    PASS  balance: clk_core chains 867..868, spread 0.1%
    scan_shift: PASS

and with the generated gate's output held low it fails chains 3 to 7
(1,997 of 6,337 flops shifted).

Global routing
--------------

Global routing needed 27 extra iterations (11 min 38 s of routing, 43 min
for the stage at 4 threads) and ended with no overflow. Repair on the
global routes, with the 30% margins::

    before repair     worst slack max -218.69   worst slack min -73.52
    Repair round 1:   worst slack max  -13.13   worst slack min -33.74   (RSZ-0064, 132 hold buffers)
    Repair round 2:   worst slack max   -6.06   worst slack min   9.12
    Repair round 3:   worst slack max   -0.16   worst slack min  15.02
    Repair round 4:   worst slack max   -0.16   worst slack min  13.46

The largest estimated loads were 14.83 fF at FF (``u_track_input._54500_/Y``)
and 14.02 fF (``u_register_file._52352_/Y``), against 23.04 fF; the worst
estimated slew was 222.7 ps against 320. Detailed routing took 54 min 52 s at
14 threads (peak 29.9 GB) and ended with 0 violations, 633,883 um of wire
and 978,791 vias.

Before the ECO
--------------

Sign-off timing of the final database (run 008e, f75cb0a)::

    FAIL  electrical   13 of 14 items passed
    FAIL  slack        35 of 36 items passed
    FAIL  clocks       13 of 16 items passed
    setup/func/SS: -0.007871 ns (at least 0), u_context_store.bus_m3[23]_reg/QN to u_divide_sqrt.a_zeros_q[0]_reg/D; 1 of 13561 endpoints miss
    port_skew/func/SS/clk_core: 0.059881 ns (at most 0.0588), gen_lane[0].u_lane.product_sum_q[12]_reg/CLK at 0.3604, mean 0.3005; 2 of 121 port registers over
    port_skew/func/FF/clk_core: 0.060657 ns (at most 0.0588), gen_lane[0].u_lane.product_sum_q[12]_reg/CLK at 0.2471, mean 0.1865; 2 of 121 port registers over
    pending/capacitance/*: nothing fails under the pending row tfe:electrical:capacitance/*: remove the row

No pin was over its capacitance or slew limit (worst 16.56 fF against
23.04), so the capacitance row left ``signoff/pending``, which is now empty
and removed. Hold was +8.575 ps at FF. The Vt-swap ECO of that commit
changed nothing, and the whole sign-off run gave SIGNOFF FAIL with slack,
clocks and electrical open and the other 25 checks passing.

The two port registers over are ``product_sum_q[12]`` and
``product_carry_q[12]`` of lane 0, the last flops of scan chain 6 and of its
neighbour, which drive ``scan_out`` ports. Every one of lane 0's 451 clock
sinks arrives late. ``scripts/check_clock_tree.py`` on sign-off's SS
parasitics, by clock gate::

    group (sinks)                              mean     min     max   ps at SS
    u_field_interpolator.u_gate_corner (621)   264.9   258.0   280.6
    gen_lane[2] clock gate (451)               277.0   272.0   281.8
    root, no gate (2510)                       300.6   275.8   334.6
    gen_lane[1] clock gate (451)               305.0   293.7   316.6
    configuration planes 0 to 7 (124 each)     313.5 to 316.4, max 319.0
    gen_lane[0] clock gate (451)               362.4   352.0   371.3

    FAIL  SS insertion delay 371.3 ps (limit 350)
    FAIL  SS skew 113.3 ps (limit 80)
    PASS  FF insertion delay 256.5 ps (limit 350)
    FAIL  FF skew 99.4 ps (limit 80)

Lane 0's clock gate hangs on ``clknet_1_0__leaf_clk_core``, a trunk net from
``clkbuf_1_0__f_clk_core`` at (78.0, 43.5) um to the gate at (39.9, 83.4) um
and ``delaybuf_5_clk_core``. Its pin box is 78.0 um; its global-route guides
run north to the die's top edge at y 130 um and back, 276.4 um, and the
routed wire is 275 um (M6 112, M5 107, M7 53 um). The wire adds about 88 ps
at FF from the buffer to the gate (OpenSTA on sign-off's FF parasitics),
against 20 ps for the same step of lane 1. The tree builder had balanced the
net at its pin-box length. Without lane 0 the tree would read 334.6 ps of
insertion and 76.6 ps of skew at SS. M5 to M7 carried 27, 24 and 10% of
their capacity after global routing, so the detour comes from local
congestion during the 27 extra iterations, in which clock and signal nets
compete alike; it was not seen before detailed routing because no check
compares a clock net's guides with its pin box.

The same clock-layer check shows that detailed routing put 9.3% of the
trunk wire on M4 although global routing gave the trunk only M5 to M7::

    trunk: 265 nets, 5857 um: M2 92 um (1.6%), M3 149 um (2.5%), M4 545 um (9.3%), M5 2455 um (41.9%), M6 2489 um (42.5%), M7 127 um (2.2%)
    leaf: 768 nets, 12177 um: M2 2928 um (24.0%), M3 5163 um (42.4%), M4 2581 um (21.2%), M5 659 um (5.4%), M6 723 um (5.9%), M7 122 um (1.0%)
    FAIL 70 trunk or branch segments below M5 longer than 2.0 um

The longest are 19.5 um on M4 of ``clknet_0_clk_core_regs`` and 14.9 um of
``clknet_0_gen_lane[1].u_lane.gated_clock``. Run 007 had 454 such segments
and 47% of the trunk on M4.

The ECO's timing swaps
----------------------

The ECO stage (07fc219) now swaps cells to a faster Vt for timing after the
slew swaps; a faster Vt keeps the footprint and every wire. A swap is kept
only while the worst hold slack stays at or above 3 ps or does not fall.

- Port registers: the registers that a port reaches or that reach a port
  (121 on ``clk_core``, the count sign-off gives) whose clock arrives more
  than 5% of the period less 8 ps after the mean arrival, by sign-off's own
  ``clock_arrival`` latencies, get a faster clock path, one cell at a time
  from the leaf buffer up to the clock gate.
- Setup: the slowest cell without the fastest Vt on the worst path of each
  endpoint under +3 ps.

On run 008e's final database::

    Round 1: port register gen_lane[0].u_lane.product_carry_q[12]_reg on clk_core 60.6 ps from the mean
    Round 2: port register gen_lane[0].u_lane.product_carry_q[12]_reg on clk_core 56.7 ps from the mean
    Round 3: port register gen_lane[0].u_lane.product_carry_q[12]_reg on clk_core 51.5 ps from the mean
    clkbuf_6_32__f_gen_lane\[0\].u_lane.gated_clock BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    clkbuf_3_4_0_gen_lane\[0\].u_lane.gated_clock BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    clkbuf_0_gen_lane\[0\].u_lane.gated_clock BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    gen_lane\[0\].u_lane.u_clock_gate.u_icg ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL
    u_divide_sqrt._27248_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L (setup -7.87 ps at u_divide_sqrt.a_zeros_q[0]_reg/D)
    u_operand_network._33946_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL (setup -0.89 ps at u_divide_sqrt.a_zeros_q[0]_reg/D)
    worst slack max 7.79
    worst slack min 8.57

``repair_timing -setup -sequence vt_swap`` on the same database stopped with
a segmentation fault after its first iteration, so the stage does its own
swaps. Sign-off of the ECO's database::

    SIGNOFF PASS tfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four clock cells took lane 0 about 18 ps earlier at SS (mean 343.7 ps,
max 353.7 ps). The clock-tree check still fails::

    FAIL  SS insertion delay 353.7 ps (limit 350)
    FAIL  SS skew 95.7 ps (limit 80)
    PASS  FF insertion delay 250.9 ps (limit 350)
    FAIL  FF skew 93.8 ps (limit 80)

One more attempt on the detour: on run 008e's global-route database, the
net was marked for rerouting (a pin disconnected and connected again inside
``global_route -start_incremental`` and ``-end_incremental``). Its guides
came back unchanged at 276.4 um. Not tried for lack of time: routing the
clock nets before the signal nets, a check at global route that stops on a
clock net far longer than its pin box, and a buffer at the middle of the
wire by ECO.

Worst paths
-----------

The ten worst endpoints of run 008e's final database, timed as sign-off
times them (its libraries, parasitics and SDC of each mode and corner,
propagated clocks). Setup in ``func`` at SS:

.. code-block:: text

     1      7.79 ps  u_context_store.bus_m3[23]_reg/QN -> u_divide_sqrt.a_zeros_q[0]_reg/D  (clk_core)
     2     11.79 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[93]_reg/D  (clk_core)
     3     13.13 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[13]_reg/D  (clk_core)
     4     13.91 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[58]_reg/D  (clk_core)
     5     14.00 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[83]_reg/D  (clk_core)
     6     14.54 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[23]_reg/D  (clk_core)
     7     15.78 ps  u_field_interpolator.select_q[1]_reg/QN -> u_field_interpolator.product_rows_q[18]_reg/D  (clk_core)
     8     18.72 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[5]_reg/D  (clk_core)
     9     21.68 ps  u_field_interpolator.u_weights.fraction_z_q[10]_reg/QN -> u_field_interpolator.u_products.gen_bank[6].gen_digit[5].bits[2]_reg/D  (clk_core)
    10     21.75 ps  u_field_interpolator.select_q[0]_reg/QN -> u_field_interpolator.product_rows_q[50]_reg/D  (clk_core)

The worst path starts at the context store's read bus register, whose clock
arrives at 335.1 ps, and ends in the divider, whose clock arrives at
252.0 ps (261.2 ps with the common part's pessimism removed), so 74 ps of
the cycle go to skew. The data take 1,036 ps through 21 cells: 437 ps from
the register through a chain of five buffers and the operand network's
multiplexer (AO32, AO221) to the divider, then 529 ps in the divider's
leading-zero count of the operand. The next eight start at the
interpolator's ``select_q`` registers and end at its ``product_rows_q``
registers, a select that fans out to every product row. ``shift`` at SS has 443 ps of setup slack
(the raw reset inputs' 500 ps bound); its next paths are over 950 ps.

Hold at FF, the same in ``func`` and ``shift``:

.. code-block:: text

     1      8.57 ps  u_field_interpolator.gen_bank[6].u_bank.write_enable_reg/QN -> u_field_interpolator.gen_bank[6].u_bank.u_ram/we_in  (clk_core)
     2      8.69 ps  u_field_interpolator.gen_bank[5].u_bank.enable_reg/QN -> u_field_interpolator.gen_bank[5].u_bank.u_ram/ce_in  (clk_core)
     3      9.87 ps  u_config_registers.access_rdata[31]_reg/QN -> u_config_registers.z_reference[18]_reg/SI  (clk_core)
     4     10.02 ps  u_divide_sqrt.dividend_q[23]_reg/QN -> gen_lane[1].u_lane.operand_b_q[0]_reg/SI  (clk_core)
     5     10.84 ps  u_field_interpolator.gen_bank[4].u_bank.write_enable_reg/QN -> u_field_interpolator.gen_bank[4].u_bank.u_ram/we_in  (clk_core)
     6     11.15 ps  u_sequencer.bundle[56]_reg/QN -> u_context_store.u_bank_1.u_ram/raddr_in[2]  (clk_core)
     7     11.34 ps  u_sequencer.bundle[49]_reg/QN -> u_context_store.u_bank_1.u_ram/raddr_in[1]  (clk_core)
     8     11.35 ps  u_sequencer.lane_shift[16]_reg/QN -> gen_lane[2].u_lane.operand_shift_q[4]_reg/D  (clk_core)
     9     11.61 ps  u_field_interpolator.corner_fields[288]_reg/QN -> gen_lane[2].u_lane.group_carry_q[68]_reg/SI  (clk_core)
    10     11.74 ps  u_operand_network.constant_1_q[16]_reg/QN -> gen_lane[2].u_lane.accumulator_q[4]_reg/SI  (clk_core)

The worst hold paths end at the field banks' write enable and chip enable
and the context banks' read address. These SRAM inputs need their hold at
every corner, and their timing views are typical only, so these figures
are estimates. The rest are scan shift paths between neighbouring flops
(``SI``) and short paths between lanes.


Release 1.0
===========

On run 008's build, at 07fc219, ``signoff run signoff/tfe.toml -j 12
--release --out build/signoff/release`` took about 16 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check gave the same verdict as run 008's own sign-off run.
Release 1.0 is 07fc219 with the open items that the README lists: the clock
tree over its insertion-delay and skew limits, the trunk partly on M4, and
the scan shift simulation that needs the clock gate models of 5217cd7.

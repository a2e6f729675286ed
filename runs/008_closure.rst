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
round fails. The closing run below was started before this stage was
committed and ran the Vt-swap stage.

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

«CLOSING»

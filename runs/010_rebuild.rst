==========================================================
Run 010: a rebuild that repeats, the ECO beside its swaps
==========================================================

Release 1.1 (run 009) met sign-off, but a rebuild of one commit did not give
the same database, the ECO stage could not route beside a cell that it had
swapped, and the ECO timed port paths differently from sign-off. The cause of
each was found on run 009's own databases and on trial builds (010a to 010h).
The release commit was then built on the first machine (run 010) and, after the
machine was replaced, on another machine of the same kind (run 011), and a
second time there (run 011i). The experiments ran with four threads unless
stated.

The step that did not repeat
============================

Runs 009e and 009 had byte-identical ``stitched.odb`` and different
``clock_tree.odb``. Their clock-tree logs agree line by line up to::

    [INFO DPL-0020] Mirrored 25808 instances        (run 009e)
    [INFO DPL-0020] Mirrored 25810 instances        (run 009)

010a ran the clock-tree stage twice side by side on run 009's
``stitched.odb``, writing the database after each of its 17 commands. All 17
pairs were byte-identical, and both runs mirrored 25,810 cells, so the
difference does not come up in every pair of runs.

010b ran ``optimize_mirroring`` alone in a fresh session on the legalized
database that 010a wrote just before it. Twelve runs (four at four threads,
four at one thread, four at four threads with address randomization turned
off by ``setarch -R``) all mirrored 25,809 cells and wrote byte-identical
databases. Eight more runs legalized the repaired database first and then
mirrored it in the same fresh session (four with and four without address
randomization), with the same 25,809.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - where optimize_mirroring ran
     - runs
     - cells mirrored
   * - in the clock-tree stage, after the tree and repair
     - 4 (009e, 009, 010a twice)
     - 25,808 once, 25,810 three times
   * - fresh session on the written database
     - 20 (010b)
     - 25,809 every time, one database

The command's result therefore depends on something that the database does
not hold. A first fix ran it in a session of its own after the clock-tree
stage (commit 079ce84). 010c ran that stage, the mirroring session and global
routing twice side by side from run 009's ``stitched.odb``, and the two gave
byte-identical databases through global route. But both mirroring sessions
had mirrored 25,808 cells, where 010b's had mirrored 25,809, and the first
build of commit 079ce84 (010f) mirrored 25,809 again with a third database. The scripts differed only in
their file names and environment variables, so 010g ran ``optimize_mirroring``
on the same legalized database with an environment variable of 0, 100, 1,000
and 5,000 characters added, twice each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - environment added
     - cells mirrored
     - database
   * - 0 or 100 characters (4 runs)
     - 25,808
     - one, as in 010c
   * - 1,000 characters (2 runs)
     - 25,809
     - one, as in 010b
   * - 5,000 characters (2 runs)
     - 25,810
     - one, as in the clock-tree stage of 010a

The command's choices follow the order of objects in memory, which shifts
with everything that the process allocated before, the size of its
environment included, while address randomization alone does not change it
(010b). Its result can therefore change with the build folder's path, the
user's environment and what ran before it in the session, and every later
stage then differs. The fix
takes ``optimize_mirroring`` out of the flow (placement, the bit-slice script
and the clock-tree stage, commit 7fd0c9d). In the clock-tree stage it had
shortened the estimated wire by 1.2% (484,987 to 479,188 um).

010h built that commit twice to global route from fresh clones side by side,
one with an environment 5,000 characters larger than the other. Every output
from the synthesized netlist to ``global_route.odb`` was byte-identical
between the two. The ECO's routing window was tried the same way on run
008's final database with the forced buffer of 010d below: three runs, two of
them with environments 5,000 characters apart, gave one ``eco.odb``. So no
other step that ran here was seen to depend on the layout of memory.

Whether this also explains the rebuild of release 1.0 on another machine,
which matched run 008 through global routing and differed from detailed
routing on, was not shown. Run 008's flow mirrored cells in placement and in
the clock-tree stage, both before global routing, and those databases
matched there, so the mirroring does not explain that difference. The README
keeps the bound that the rebuild showed.

KLayout writes the time of writing into the GDS header and into every
structure, so two streams of one DEF never matched. ``flow/def_to_gds.py``
merges the DEF and the cells' layouts as the platform's script does and
writes the stream without time stamps. Two streams of run 009's final DEF
were then byte-identical, and the same size as run 009's GDS.

Stage digests
-------------

``scripts/stage_digests.py`` lists the SHA-256 of every stage's output in
build order, from the synthesized netlist to the ECO's final GDS, and with
``--compare`` names the first stage whose output differs from another
build's table (``make compare-digests OTHER=...``). Sign-off's extraction
before the ECO is listed too, since the ECO reads it, with the date line of
the SPEF header left out. ``make signoff`` writes the table to
``build/backend/stage_digests.txt``. It was seen to fail on a table with one
digit of the route stage's digest changed.

The ECO beside its own swaps
============================

In run 009d the ECO's router stopped with::

    [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.u_clock_gate.u_icg/GCLK does not have access point

The port-skew step moves lane 0's clock gate to ``ICGx4_ASAP7_75t_SL``,
which no other cell uses. The database keeps access points for each master
and placement class, and the swapped cell's pins still point to those of
``ICGx4_ASAP7_75t_L``, so the router finds none for the new master once a
routing window reaches the cell. The access-point objects can be made from a
script, but their via lists cannot be read or written there, so they were not
copied.

The Vt flavors of a cell have the same footprint, pins and obstructions and
differ only in their implant layers (424 of 424 R, L and SL pairs of the
platform compare equal on routing and cut layers). The stage now routes each
swapped cell as its original master and gives it its new master again after
the route. Before that it compares the two masters' pin and obstruction
shapes on routing and cut layers and stops on a difference. The comparison was
seen to tell ``BUFx4_ASAP7_75t_R`` from ``BUFx2_ASAP7_75t_R``.

010d repeated 009d's failing case on run 008's final database and pre-ECO
parasitics: the stage swapped lane 0's clock gate and three clock buffers to
SLVT for port skew and two cells for setup, and ``ECO_EXTRA_BUFFERS`` forced a
buffer on ``u_register_file._48826_/Y``. It routed in one round::

    Swapped cells routed as their original masters: 6
    Routing round 1: 2 nets, window 40470 78660 53010 92340
    Routing round 1: 0 violations, 0 on rerouted nets
    Detailed routing rounds: 1, nets rerouted: 2 (eco_net_06669, _58292_)

The stage took 2 min 20 s and 7.5 GB. After the ECO finish, ``signoff run
signoff/tfe.toml -j 8 --only slack,electrical,routing,drc,lvs`` with its own
output folder gave::

    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 163 s
    PASS  drc          3 of 3 items passed, 558 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 58144 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 574 s
    figures: wire_length_um=6.3388e+05 period_ns=1.176 setup_slack_ns=0.00779 hold_slack_ns=0.008575

Port paths in the ECO and in sign-off
=====================================

Run 009's ECO read its worst hold at 3.69 ps (a field bank's write enable),
so it saw the path from ``scan_in[7]`` to lane 0's scan input above that,
while sign-off read 2.94 ps on it. The port budgets count from the register
nearest the mean clock arrival, which the SDC picks while it is read
(``at_mean_arrival``). The ECO read the SDC before sign-off's parasitics, so
the register was picked from arrivals without wires.

The other parts of a port path were compared with sign-off's effective SDC
and path reports and agree: the same driving cell (``BUFx2_ASAP7_75t_R``
with no input transition), the same loads, the same port-net parasitics from
sign-off's SPEF, and the same clock uncertainty and derates.

010e ran the ECO on run 009's final database with the parasitics read
first. It picked one reference register for both scenes,
``u_field_interpolator.product_rows_q[158]_reg`` for ``clk_core``. Sign-off
loads one corner a session and picks ``u_register_file.entries_q[193]_reg``
at SS and ``u_sequencer.bundle[116]_reg`` at FF, and the stage's own
per-corner pick found the same registers. The path read 2.72 ps in the ECO
against 2.94 ps at sign-off, 0.22 ps apart, which is the difference of the two
registers' early arrivals at FF. Two timing modes in one session would give
each scene its own pick, but with ``define_scene -mode`` and ``read_sdc
-mode`` this OpenROAD timed no path in the first mode, so that was not used.

The stage now prints each clock's offset between the shared register and
each corner's own pick, early and late, and adds the largest to its hold
floor (FF) and setup target (SS)::

    Reference register of clk_core in slow: u_field_interpolator.product_rows_q[158]_reg/CLK, own pick u_register_file.entries_q[193]_reg/CLK, 0.59 ps apart
    Reference register of clk_core in fast: u_field_interpolator.product_rows_q[158]_reg/CLK, own pick u_sequencer.bundle[116]_reg/CLK, 0.22 ps apart
    Reference register of clk_cfg in slow: u_axi_slave.request_address[2]_reg/CLK, own pick u_axi_slave.axi_rdata[19]_reg/CLK, 0.29 ps apart
    Reference register of clk_cfg in fast: u_axi_slave.request_address[2]_reg/CLK, own pick u_axi_slave.awaddr_q[12]_reg/CLK, 0.04 ps apart

On run 009's database the hold step then moved ``scan_in_buffer_7`` to RVT
(2.72 ps at FF) besides the two flops that run 009 moved. The stage writes
its worst endpoints after the swaps to ``build/backend/eco_paths.tsv``, and
``scripts/compare_eco_timing.py`` sets the worst ten of each corner and check
beside the paths of sign-off's reports (five a path group) in ``make
signoff``. On 010e against run 009's sign-off, every endpoint that both list
and that the two databases share agreed within 0.15 ps, sign-off's reports
giving 0.1 ps.

The crossing's reset rule
=========================

``make prove-crossing`` (``tests/formal/``) proves the crossing's reset
outcomes of ``interface.rst`` with ``abc pdr`` on the RTL and on two patched
copies, with both clocks' edges free, every synchronizer taking a change on
its second or third edge, either reset at any cycle and the request and echo
within their timed bound (``verification.rst``). Four proofs in parallel took
5 min 36 s and at most 344 MB:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - design
     - result
     - time
   * - ``rtl/config_crossing.sv``
     - proved
     - 191 s
   * - copy without ``armed_q``, clocks at exactly 2:1
     - proved
     - 162 s
   * - copy without ``armed_q``, clock sources drifting
     - refuted (``okay_cause``, ``read_data``)
     - 336 s
   * - copy without the echo (must fail)
     - refuted (``no_replay``)
     - 33 s

The RTL with drift was proved once with ``--drift`` in 26 min, with two
property bounds loosened. The counterexample is not the replay that the
verification notes had reasoned about: a second core reset begins in the
cycle in which the first one's mark falls, the cfg half accepts a request in
that cycle, and the first reset's echo is still high when the second reset
ends, because four ``clk_cfg`` cycles span only seven ``clk_core`` edges
under drift. ``armed_q`` is therefore needed, as the specification now says.

The top-level bench runs fixed clocks at exactly 2:1 and plain synchronizers,
so the case cannot be written as a bench case in ``tests/cases/`` without a
new bench. The fault that takes ``armed_q`` out is caught instead by
``tests/formal/prove_crossing.py --search 64``, a bounded search of the same
model with drift: the RTL gives no counterexample within 64 steps (about a
minute), and the patched copy gives ``no_replay`` at step 55 in 10 s.

Faults
======

``signoff/tfe.toml`` names 20 faults, one patch each in ``tests/faults/``, for
the RTL fixes of DR-3, DR-4, DR-8 (five parts), DR-9, DR-10, DR-11, DR-12,
R2-1, R2-3 and R2-4, each with the run that must fail
(``verification.rst``, faults). ``signoff run signoff/tfe.toml --only faults
-j 4`` with its own output folder::

    PASS  faults       20 of 20 items passed, 205 s

Before the ``armed_q`` fault named the bounded search, the same check gave 19
of 20 with that fault uncaught by ``reset_core``.

Repeated code
=============

``scripts/clock_def.py`` reads the clock nets of a routed DEF once for
``scripts/check_clock_layers.py`` and ``scripts/clock_wire_rc.py``. Both now
count a net that drives only clock buffers and clock gates as trunk, as the
layer check did. On run 009's final DEF the layer check's output is unchanged,
and the wire fit reads M5 at 17.4 ohm/um, vias at 17.0 ohm and the trunk at
32.8 ohm/um (run 009's record: 17.5, 16.8 and 33.5 with clock gates counted
as leaves). The ECO's faster and slower Vt lookups share one procedure.

Closing run and release 1.2
===========================

Run 010 is one ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone with
an empty ``build/`` at commit 94be157, on the first machine, in 1 h 29 min (clock
tree 6 min and global routing 9 min at 4 threads, detailed routing 34 min at
14 threads and 30 GB, sign-off 15 min at 12 jobs). The sign-off run::

    PASS  slack        36 of 36 items passed, 611 s
    PASS  electrical   13 of 13 items passed, 609 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  lvs          7 of 7 items passed, 299 s
    PASS  faults       20 of 20 items passed, 136 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +12.8 ps at SS (the context-store bus to the divider's leading-zero
count) and hold +3.7 ps at FF (``scan_in[7]`` to lane 0's scan input). The
clock tree reads 315.4 ps and 59.6 ps at SS and 196.7 ps and 40.6 ps at FF on
sign-off's parasitics. Every own check passes but the clock layers: 25 trunk
and branch segments below M5 over 2 um, the longest 5.5 um on M4, with 4.0%
of the trunk wire on M4 and 91.7% on M5 to M7.

The ECO's reference registers were 0.11 and 0.16 ps from each corner's own
pick at SS and 0.32 and 0.18 ps at FF, so its hold floor was 3.32 ps and its
setup target 3.16 ps. It moved two cells on the operand path to the divider
to LVT for setup (-20.7 ps before) and six flops to RVT for hold (four below
zero, two under the floor), and inserted no buffer. Its worst paths beside
sign-off's (``build/backend/eco_timing.txt``, the first five rows of two of
the four tables)::

    setup at SS (ps): ECO's worst 10 | sign-off's worst 10 of its report
         ECO sign-off  endpoint
       12.77     12.8  u_divide_sqrt.a_zeros_q[0]_reg/D
       13.23     13.2  u_field_interpolator.product_rows_q[13]_reg/D
       13.38     13.4  u_field_interpolator.product_rows_q[18]_reg/D
       14.48     14.5  u_field_interpolator.product_rows_q[58]_reg/D
       14.53     14.5  u_field_interpolator.product_rows_q[23]_reg/D

    hold at FF (ps): ECO's worst 10 | sign-off's worst 10 of its report
         ECO sign-off  endpoint
        3.92      3.7  gen_lane[0].u_lane.product_carry_q[12]_reg/SI
        5.05      5.1  gen_lane[0].u_lane.accumulator_q[4]_reg/SI
        5.35      5.3  gen_lane[0].u_lane.booth_shift_q[1]_reg/SI
        5.58      5.6  gen_lane[0].u_lane.operand_shift_q[0]_reg/SI
        5.73      5.7  gen_lane[1].u_lane.operand_shift_q[2]_reg/SI

    Largest difference on an endpoint that both list: 0.35 ps

The largest difference is on the result register paths at FF, 0.3 ps, and
the port path at the top of the hold table differs by 0.22 ps, within the
offsets that the floor and target carry. Sign-off's hold on that path stayed
above the 3 ps floor.

Stage digests of run 010
------------------------

``build/backend/stage_digests.txt`` of run 010 (``scripts/stage_digests.py``),
the table that a rebuild of release 1.2 is compared with::

    synthesis            flow/synth.v                             9794075656c86a1b11aa4b3badb640f22ed3ae1f8b742a6bd7122013e59fda44
    floorplan            flow/floorplan.odb                       17ee6f8a603ceb386232b61b309d6b7e1a6930efb5ddae4ccf772339f3e1e197
    power_grid           flow/power_grid.odb                      29f5d52a128d412d4d7729b358a25e617cd6e0dc5f908e4f5fed0279240280a4
    scan                 flow/scan.odb                            7106385f1e7d6be56401b3b69c33fdd8982a4d1ee2b3f0832214413757759f75
    placement            flow/placed.odb                          a2e7334b75716574b43c8f8709785507a5c13109df4cb0a42126f3a2adc137e5
    placement            flow/bitslice_sites.tsv                  2a18e3fc2fc5d67db743177be15747334df7caaec171dd1558b45d0b739b7708
    stitch               backend/stitched.odb                     98b998cbb451d1a50692d17bd4b8c9d70dda129fb28c58b2e8aae4f87a0ecf5a
    stitch               backend/scan_chains.tsv                  d55be4894baa493f99940dda9a672bd88c19fb8c656227a711aaa38e7656265c
    clock_tree           backend/clock_tree.odb                   46b0264bc09037235afca67ef08ef897715d97b7eb857d2c36c0531040ff78a5
    global_route         backend/global_route.odb                 251e10e60ad83dd8746ac9e4246b83335ca066994ed0edf91105e73b8dd0435e
    route                backend/route.odb                        757753421f309b998d0dd9bf3eb8cd8b72fbe7b3508ff2b2f0c4395ef33b454d
    finish               backend/final.odb                        757753421f309b998d0dd9bf3eb8cd8b72fbe7b3508ff2b2f0c4395ef33b454d
    finish               backend/final.def                        968f514fce984da7b3994735181ae5323be73062038d029909dac37ee6e4bba5
    finish               backend/final.v                          ab8520b6e91c0c9d00990f31de19e0669caa353dcfb9f11c54713723a62cc0a7
    finish               backend/final.gds                        91e0244cd9cc1e9fe056894cad257d6d3f4b01f58dd72880dda81ef10928054d
    pre_eco_extraction   signoff/pre_eco/parasitics/SS.spef       7e5e28b665bcc216f9424be4025df7274c3e4c1c3eb780235c3742163cb91084
    pre_eco_extraction   signoff/pre_eco/parasitics/FF.spef       7e5e28b665bcc216f9424be4025df7274c3e4c1c3eb780235c3742163cb91084
    eco                  backend/eco.odb                          8906aba43cab09332f8ca2c7b5f9cc1d51c96c24fb16022718dd8ed7b471f91e
    eco_finish           backend/eco_final.odb                    8906aba43cab09332f8ca2c7b5f9cc1d51c96c24fb16022718dd8ed7b471f91e
    eco_finish           backend/eco_final.def                    a4db107893da6ba9a128b0391cefd220b9ebe9a6240f11f96858a60db00c3ecb
    eco_finish           backend/eco_final.v                      dd816cc849ed73b71c06e21c64cc5a9c2bc596994663ed3f9ad3640a1ca40916
    eco_finish           backend/eco_final.gds                    9d3cd9ae50693675d2d7b753b7fe2a87c218b6b5618b20068df577353f45632a

The route and finish databases are equal because the finish stage only
checks the supplies and writes the views, and the SS and FF files of
sign-off's extraction are the same apart from their date line. Runs 011 and
011i, on another machine of the same kind at the same thread counts, matched
the table at every stage (below). ``scripts/stage_digests.py`` was seen to fail on a copy
of the table with one digit of the route stage's digest changed::

    FAIL: first difference at stage route: backend/route.odb

Run 011 on a second machine and the second build (011i)
--------------------------------------------------------

Run 010's machine was replaced before its release run, and its build went
with it. The new machine is of the same kind (15 cores, 47 GB). Run 011 is
the same ``make signoff SIGNOFF_FLAGS=--record`` of a fresh clone with an
empty ``build/`` at 94be157 there: 1 h 39 min 42 s in all, at most 30.8 GB
(detailed routing). Run 011i is a second fresh clone of the same commit with
its own empty ``build/``: ``make global_route`` side by side with run 011's
first stages (27 min 13 s), then, once run 011 and its release run had ended,
``make eco`` (50 min 30 s, at most 31.0 GB) and ``scripts/stage_digests.py``.
Detailed routing ran alone each time, as the two routers together need more
than the machine's memory. Thread counts were those of run 010: 4 for the
stages, 14 for detailed routing and 8 for the ECO's router.

Run 011i's table against run 011's, and run 011's against run 010's table
above::

    $ python3 scripts/stage_digests.py --build <run 011i> --compare <run 011>/backend/stage_digests.txt
    PASS: all 22 stage outputs equal <run 011>/backend/stage_digests.txt
    $ python3 scripts/stage_digests.py --build <run 011> --compare <run 010's table>
    PASS: all 22 stage outputs equal <run 010's table>

The three builds are byte-identical at every stage, from the synthesized
netlist through the ECO's final DEF and GDS, on two machines. Run 011's
sign-off gave the same lines as run 010's (SIGNOFF PASS, 29 checks; faults 20
of 20), ``--record`` wrote a ``runs/signoff.csv`` equal to run 010's, its
layout picture is byte-identical to ``runs/layout_010.png``, and its own
checks read the same figures: clock tree 315.4/59.6 ps at SS and 196.7/40.6
ps at FF, crossing arrivals 91.0 ps and 49.1 ps apart, ECO and sign-off worst
paths as above, and the clock layers' 25 segments, the only own check that
fails.

Run 008's rebuild on another machine was identical through global routing
and differed from detailed routing on. ``optimize_mirroring`` runs before
global routing, whose databases were equal there, so the cause found here
does not explain it, and it stays unexplained. Run 011 is a rebuild on
another machine of the kind at the same thread counts, and it matched at
every stage, detailed routing included. A machine with another core count,
other thread counts or other tool versions was not tried.

Release run (011r)
------------------

``signoff run signoff/tfe.toml -j 12 --release --out build/signoff/release``
on run 011's build, 14 min 24 s at 12 jobs and at most 11.0 GB (tool's lines,
notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  drc          3 of 3 items passed, 601 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  routing      5 of 5 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 608 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       20 of 20 items passed, 172 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.012767 hold_slack_ns=0.003745 ... power_mw=65.858 ... lane_cycles_per_track=4410
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with the ``runs/signoff.csv``
that run 011's ``--record`` had written in the same checkout, which equals
run 010's and is committed after 94be157. Release 1.2 is commit 94be157 with
this run.

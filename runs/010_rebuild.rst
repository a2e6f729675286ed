==========================================================
Run 010: a rebuild that repeats, the ECO beside its swaps
==========================================================

Release 1.1 (run 009) met sign-off, but a rebuild of one commit did not give
the same database, the ECO stage could not route beside a cell that it had
swapped, and the ECO timed port paths differently from sign-off. We found the
cause of each on run 009's own databases and on trial builds (010a to 010h),
and then built the release commit twice (run 010 and 010i). The experiments ran with
four threads unless stated.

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

010h built that commit twice to global route from fresh clones, one with an
environment 5,000 characters larger than the other.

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

=========================================
Run 016: first layouts on the new mapping
=========================================

Two builds from RTL followed the synthesis changes of ``runs/016_area.rst``,
each in a clone of this repository with its own build folder.

* 016g is release 1.3's RTL on the synthesis of commit 1dba251 (full adders
  on ``FAx1``, no ABC buffering, the five restructuring rounds for every
  unit), at release 1.3's frozen outline, through ``make signoff``.
* 016h is release 2.0's RTL at commit 0a3e584, with the one-pass mapping and
  ``frozen_core`` emptied, so that the floorplan derives the outline from
  the synthesized area.

016g: the timing ECO and sign-off
=================================

Detailed routing ended with 0 violations, and the build reached the timing
ECO in 1 h 22 min with a peak of 27.6 GB. The sign-off timing before the ECO
gave +7.5 ps setup and -1.8 ps hold. The ECO swapped Vt for hold and then
stopped on its one buffer::

    Buffer eco_buffer_0 on _40593_ after u_register_file._44057_/Y at 79.002 96.525
    Error: eco.tcl, 559 no twin and no access table for the classes BUFx4_ASAP7_75t_L R0 27

The router reads the access points that the routed database holds, and a new
cell takes those of a placed cell of its master, orientation and M1 track
offset. Without ABC's buffers the routed design holds far fewer BUFx4 cells,
and none in that class. The fix is the stage that release 1.3's patch used
for its new masters: pin access in a scratch session gives every class of
the masters in ``flow/eco_masters.txt`` (the ECO's ``BUFx4``) that no routed
cell holds its points, added to a copy of the routed database, and the ECO
starts from that copy with the class table (commit 518c597)::

    Classes held: 522
    Scratch cells: 4
    Classes given points: 4

With it the ECO ran through and the sign-off run followed. It gave SIGNOFF
FAIL with 27 checks passed, ``clocks`` and ``record`` failed. Every check
that a final database needs passed on the new cells, ``FAx1`` among them
(``equiv``, ``rtl``, ``gatesim`` 22 of 22, ``routing``, ``drc``, ``lvs``,
``slack``, ``faults`` 23 of 23). ``record`` failed because the figures moved
from release 1.2's rows, which is the point of the change:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 015)
     - 016g
   * - cells after synthesis
     - 72,777
     - 60,672
   * - cell area at sign-off
     - 10,178 um2
     - 9,510.5 um2
   * - wire length
     - 612,211 um
     - 448,660 um
   * - power at TT, workload (estimate)
     - 65.84 mW
     - 65.28 mW
   * - setup at SS, hold at FF
     - +13.0 ps, +4.2 ps
     - +7.5 ps, +3.6 ps

The other failure:

    FAIL  clocks       14 of 16 items passed, 690 s
        fail slew/func/TT: 84.302 ps (at most 60), u_field_interpolator.context_c_q[0]_reg/CLK; 14 of 6361 pins over

Fourteen clock pins of one interpolator leaf have a slew of 84 ps at TT.
The cause was not read in this session.

016h: release 2.0's first floorplan
===================================

The derived core is 197.856 x 123.660 um and the die 200.016 x 125.820 um
(25,166 um2, release 1.3: 29,327.6 um2)::

    Core: cells 7029 um2, macros 6180 um2, derived core 197.856 x 123.660 um

Placement used 56% of the core and ended at +0.18 ps with 52,105 cells. The
bit-slice check passed, and ``scripts/check_floorplan.py`` passed every item
but the two frozen-outline items, which hold release 1.3's figures until
release 2.0's freeze. The tree builder's estimate missed the insertion
delay at SS:

.. list-table::
   :header-rows: 1

   * - clock tree estimate
     - release 1.2 (run 015)
     - 016h
   * - SS insertion delay, latest
     - 338.4 ps
     - 387.4 ps (a field bank's clock pin)
   * - SS skew
     - 57.6 ps
     - 59.7 ps
   * - FF insertion delay
     - 207.1 ps
     - 223.0 ps

The registers' mean is 347.3 ps and the field banks' clock pins reach
371.5 to 387.4 ps. Release 2.0 has 57 clock gates in the configuration
unit where release 1.3 had 11, and in runs 004 and 005 the tree builder
padded the ungated branches to the gated ones. That is the likely cause,
but the tree was not read in this session. The estimate read 23 ps above sign-off's
parasitics in run 015; even so, the insertion delay must come down before
the route is judged. The build went on to global routing to show the
routing demand of the smaller die.

What was not run
================

* 016h's route, ECO and sign-off had not finished when the session's
  figures were taken.
* Neither build is a closing run: both ran in clones with a build folder of
  their own beside other work.

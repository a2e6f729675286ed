===================
Integration of tfe
===================

``tfe`` is a flat hard block of 215.946 x 135.810 um with its origin at the
southwest corner. The trigger processor places 32 copies, one for each
pattern-recognition output slice. The pin edges assume that every copy is
placed in R0. Each copy needs two clocks, two resets, the scan ports, the two
supply nets on M9 and its three interfaces.

Figures are from run 010 (the ``make signoff`` of a fresh clone at release
1.2, ECO included; ``runs/010_rebuild.rst``) unless a row says otherwise.
Power, static drop and every path through the SRAMs are estimates, because
the SRAM views are typical only. The ``signoff`` command passes the block,
and its clock tree meets the specification's insertion delay and skew. Part
of the trunk still runs on M4 near its pins (``README.md``).

Release 1.3
===========

Release 1.3 adds the register CHI2_CUT at 0x0034 (RW*, reset 0x007F_FFFF)
and result flag 4 in beat 0, bit [20], which is set when a track's
chi-square is greater than CHI2_CUT as signed values, so the merge can drop
poor fits on one bit. CAPABILITY reads version 2. The result stream's timing
and the track rate are unchanged, and at the reset value no track is
flagged, so a top that never writes CHI2_CUT sees release 1.2's results.
Software writes the cut while the engine is stopped and empty, as for every
RW* register.

The change is made on release 1.2's final database: ports, pins, outline,
placement and clock tree stay as they are, and 278 cells go on free sites in
the configuration registers and the result output, 24 of them scan flops on
the geometry group's clock leaves. Every signal net is routed again from
its guides, and so are 63 clock nets (the tree's trunk and branches with
their non-default rule, and six leaves at new flops); the other 970 clock
nets keep release 1.2's wires, and the tree's cells, places and sinks are
unchanged. Release 1.3 is signed off, but for the clock layers that release
1.2 misses too, by run 015 (``runs/015_release_1_3.rst``,
the closing run of commit 4775867 and its release run). There the clock tree
read 317.5 ps of insertion and 59.6 ps of skew at SS and 196.1 ps and 38.7
ps at FF on sign-off's parasitics (release 1.2: 315.4/59.6 and 196.7/40.6
ps), the crossing's request and echo 91.4 ps and 49.3 ps apart, and the pin
table equals release 1.2's. The top therefore needs no change to placement,
pins, supplies or the clock budget of release 1.2.

Release 1.3's views replace release 1.2's whole: the LEF, netlist, GDS,
SPEF and both timing models. Since every signal net was routed again
(56,681 nets' wires differ from release 1.2's), the top takes the new SPEF
and timing models, not a delta on release 1.2's, and runs its own timing
again. The LEF is byte-identical to release 1.2's (run 015). The views
handed off come from the closing run of commit 4775867, where ``make
signoff`` built release 1.3 in a patched copy of the checkout and wrote its
views to ``build/release-1.3/src/build/views/``. The figures in the sections below are release 1.2's (run
010) unless a row names run 015.

Hand-off views
==============

``make views`` writes the views from ``build/backend/eco_final.odb``, the
database that ``make signoff`` judges, into ``build/views/``.
``scripts/check_views.py`` holds them to the netlist and the floorplan, and
``make signoff`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tfe.gds``
     - layout, streamed through the platform's layer map; the SRAM cells are
       empty and are replaced by the chip's own SRAM layouts
   * - ``tfe.lef``
     - abstract: signal pins on M4 and M5 at the die edge, supply pins on M9,
       obstructions on M1 to M7 over the die and on the M8 straps
   * - ``tfe.v``
     - final netlist without the physical-only cells (taps, fillers, decaps)
   * - ``tfe_SS.lib``, ``tfe_FF.lib``
     - timing models of the ``func`` mode at SS and FF, each written in its
       own session
   * - ``tfe_SS.spef``, ``tfe_FF.spef``
     - extracted parasitics; the kit has one set of extraction rules, so both
       files hold the same values
   * - ``tfe_func.sdc``, ``tfe_shift.sdc``
     - the block's constraints of both modes, as signed off
   * - ``tfe_SS_model.sdc``, ``tfe_FF_model.sdc``
     - the constraints that the timing models were written with (``func``
       without derates and driving cells)
   * - ``flow/bitslice.tcl``
     - slice placement script, in the repository (below)

Pins
====

Signal pins are 0.024 um wide and 0.084 um deep, on M4 at the west and east
edges and on M5 at the south edge. The table is generated from the abstract
LEF by ``scripts/pin_table.py``, and ``make pin-table RUN=<run>`` rewrites it
from ``build/views/tfe.lef`` after ``make views``. Positions are pin centres
in um from the die's southwest corner, x along the south edge and y along the
west and east edges. Each bus takes one row with the centres of its first and
last pins along the edge and the smallest spacing between neighbouring pins,
with the largest gap where the spacing varies. A bus whose bits follow their index along the edge is marked ascending or
descending. The bits of the wide buses do not, and their rows give the
position of bit 0.

.. include:: generated/pins.rst

The script writes no table when the LEF is missing, when it meets a line
that it does not parse, or when a pin has no PORT shape or a signal pin does
not touch exactly one die edge. It was seen to fail on a missing file and on
three edited copies of run 008's LEF: ``trk_valid`` without its PORT, a
``PROPERTY`` line in ``trk_ready``, and ``res_valid`` moved 1 um in from the
east edge.

The clocks, resets and scan ports sit at the southwest corner, where the
chip's clock spine ends. The AXI pins take the west half of the south edge.
The north edge has no pins. Every data and scan port is buffered at its pin.

Clocks
======

Both clocks enter at the southwest corner. The ``clk_core`` tree runs a trunk
from the corner to the centre of the sinks, and the far field banks in the
east are its longest branches. The top balances the registers of the
neighbouring engines and of the pattern-recognition and merge logic to the
block's insertion delay.

.. list-table:: ``clk_core`` insertion delay from the port (run 010, extracted)
   :header-rows: 1
   :widths: 34 22 22 22

   * - measure
     - earliest sink
     - latest sink
     - skew
   * - SS, block constraints, mean 286.7 ps
     - 255.9 ps
     - 315.4 ps
     - 59.6 ps
   * - FF, block constraints, mean 175.9 ps
     - 156.0 ps
     - 196.7 ps
     - 40.6 ps
   * - SS timing model (``min`` and ``max_clock_tree_path``, rise)
     - 230.8 ps
     - 305.1 ps
     - 74.3 ps
   * - FF timing model
     - 144.8 ps
     - 193.5 ps
     - 48.7 ps

The first two rows are ``scripts/check_clock_tree.py`` on run 010's
``eco_final.odb`` with sign-off's SPEF, as ``make signoff`` runs it. They read
``constraints/func.sdc`` with its input driver and derates, and take each
sink midway between its early and late arrival. The earliest sink is a flop
of the interpolator's products. The latest is context bank 1's clock pin at
SS and a flop of lane 1 at FF, and the twelve macro pins arrive at 293.0 to
315.4 ps at SS. The model rows take each sink's rise arrival without
a driving cell or derate, so the top's own clock driver and on-chip
variation are added by the top's timing. The port budgets below count from
the mean arrival, which sign-off reads at 286.6 ps at SS and 175.9 ps at FF.
The specification's limits are 350 ps of insertion delay and 80 ps of skew.

``clk_cfg`` reaches its sinks in 72.2 to 89.3 ps at SS and 46.5 to 57.2 ps at
FF (timing models, rise). Its sinks are the AXI slave, its half of the crossing and
scan chain 0, all in the southwest.

Power
=====

The block's supply pins are its M9 straps, 1.6 um wide and vertical, which
run from y 1.071 to 134.739 (VDD) and 134.880 um (VSS).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - net
     - layer
     - count
     - centres (um)
   * - VDD
     - M9
     - 19
     - x 9.88 + 10.8 k, k = 0 to 18 (to 204.28)
   * - VSS
     - M9
     - 20
     - x 4.48 + 10.8 k, k = 0 to 19 (to 209.68)
   * - VDD
     - M8
     - 12
     - y 9.88 + 10.8 k, from x 3.608 to 209.352
   * - VSS
     - M8
     - 13
     - y 4.48 + 10.8 k, from x 2.808 to 210.480

The M8 straps join M9 through the block's own vias and are obstructions in
the LEF, not pins. The chip's grid must land on every M9 pin along its
length. The block's drop was measured with each M9 pin shape held at the
supply, so a pin that the top leaves unfed raises the drop beyond the figures
below.

The static drop limit of 3% per rail covers the path from the bumps to every
cell, and the drops of the chip grid and of the block add. At the TT supply
of 0.7 V, 3% is 21.0 mV.

.. list-table:: Static drop (run 010, ``signoff run``, estimates)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block's drop
     - left for the top
     - worst point
   * - VDD
     - 1.49% (10.4 mV)
     - 1.51% (10.6 mV)
     - context bank 0
   * - VSS
     - 1.30% (9.1 mV)
     - 1.70% (11.9 mV)
     - context bank 0

The drop rests on the workload run's power at TT, 65.86 mW per copy, of which
19 mW is the macros' assumed power (2.0 mW for each field bank and 1.5 mW for
each context bank). Both are estimates. The 32 copies draw about 2.1 W.

Keep-outs and routing
=====================

- The top routes no signal over the block. M1 to M7 are obstructed over the
  whole die, and M8 over the 25 straps.
- The top's M8 and M9 power may cross the block, and its M9 straps should
  continue the block's M9 pins at the same x and width.
- The core is inset 1.08 um from the die on every side. No cell of the block
  lies in this margin, but the M9 pins start at y 1.071 um and the M8 straps
  reach within 2.808 um of the west edge.
- The pins lie at the die edge, so the top reaches them from outside the
  block on M4 (west and east) or M5 (south). A neighbour that abuts the west
  edge must meet the track pins at the positions above.
- A mirrored copy would put the clock corner and the AXI pins at the
  southeast and the track input on the east edge, so copies are placed in R0.

Timing
======

Port budgets
------------

Each interface has a budget outside the block, counted from the mean clock
arrival at the block's registers. The top must meet these budgets at SS for
setup and deliver at least 0 ps after that arrival for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 14 24 26

   * - ports
     - budget
     - driver (inputs)
     - load (outputs)
   * - ``trk_valid``, ``trk_data``, ``trk_ready``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``res_valid``, ``res_data``, ``res_ready``
     - 590 ps
     - ``BUFx2_ASAP7_75t_R``
     - 8 fF
   * - ``axi_*``
     - 1,290 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[0]``, ``scan_out[0]`` in ``func``
     - 1,176 ps on ``clk_cfg``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[7:1]``, ``scan_out[7:1]`` in ``func``
     - 588 ps on ``clk_core``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - scan ports in ``shift``
     - 5,000 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

The raw resets are bounded to 500 ps from the port to their synchronizers
and have no hold check. Every output comes from a flop. Every input enters a
flop next to its pin, except ``res_ready``, ``axi_bready`` and
``axi_rready``, which select the hold multiplexer of their output flops.
The budgets hold with a driver at least as strong as ``BUFx2_ASAP7_75t_R``
and a load of at most the figure above.

Timing models
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - model
     - corner
     - use
   * - ``tfe_SS.lib``
     - SS, 0.63 V, 100 C
     - setup of every path through the block's ports in ``func``
   * - ``tfe_FF.lib``
     - FF
     - hold of the same paths in ``func``
   * - none
     - any
     - ``shift`` mode and the TT corner

The models are written from ``constraints/func.sdc`` with ``scan_en`` held
at 0, without the input driving cell (which would enter every arc) and
without derates. The top applies its own on-chip variation to the models'
arcs. The block's own figures use 5% on cells and nets and 10% on the
SRAMs. Arcs through the SRAMs rest on typical-only views, so they are
estimates at SS and FF.

``shift`` is timed inside the block at sign-off with ``tfe_shift.sdc``
(100 MHz on both clocks), where setup has +443 ps of slack. The top times
the scan ports of ``shift`` on the netlist and SPEF of the block, or with its
own budget of 5,000 ps on each port.

Block timing at sign-off (run 010): setup +12.8 ps at SS in ``func`` and
hold +3.7 ps at FF, with extracted parasitics; no pin is over its slew or
capacitance limit.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the
pins. Each enters a two-flop synchronizer of its own domain, and every other
flop resets synchronously from it. The synchronizers are clocked, so both
clocks must run while a reset is held.

- At power-up both resets are applied together and held low for at least
  4 ``clk_cfg`` cycles (9.4 ns) with both clocks running.
- Either reset can be applied alone at any time.
- The ports of a domain stop accepting transfers from the third rising edge
  of its clock after its reset falls, and stay quiet until at least the third
  rising edge after it rises.

A core reset alone clears the configuration registers and counters (so
``trk_ready`` stays low until CONTROL.run is written 1 again), the track
input and parser, every loaded context, the batch in progress, the result
output and the field-map staging. A result packet can be cut after any beat.
The field map keeps its contents.

A cfg reset alone clears the AXI slave, the ``clk_cfg`` half of the crossing
and the field-map staging. The configuration registers keep their values, and
the engine keeps running.

Each reset is carried into the other domain's half of the crossing. While
either is pending, the slave accepts no new address, so an AXI access in
flight when ``rst_core_n`` falls ends with OKAY or SLVERR and is never
replayed. The outcome of every access that meets a reset is in
``doc/interface.rst`` (Where requests meet).

Scan
====

The block has eight scan chains of SDFH flops. In ``shift``, ``scan_en`` is 1
and both clocks run at 100 MHz. Each chain starts and ends on the west side
near the scan ports, and each port has a buffer next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 14 30

   * - chain
     - ports
     - clock
     - flops
     - data at ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_cfg``
     - 262
     - as shifted in
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_core``
     - 867
     - inverted
   * - 2 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_core``
     - 868 each
     - as shifted in

The chains hold 6,337 flops (``build/backend/scan_chains.tsv``). SDFH has
only an inverted output, so a chain inverts its data once for every flop,
and only the chain of odd length returns it inverted. ``scan_en`` is held at
0 in ``func``. ``tests/scan/run_scan_shift.py`` shifts a pattern through
every chain of the final netlist (run 010).

Slice placement script
======================

``flow/bitslice.tcl`` places the lane operand, accumulator and register-file
flops in bit-slice rows. It finds them by netlist name (for example
``gen_lane[1].u_lane.accumulator_q[17]`` and
``u_register_file.entries_q[5][12]``), and bit k of every lane lies in the
same row. The placement stage sources it, and the same file runs on its own
on a database of ``tfe``, from the repository's top folder::

    BITSLICE_DB=tfe.odb BITSLICE_OUT=tfe_slices.odb openroad -no_init -exit -threads 4 flow/bitslice.tcl

It places and fixes the flops, writes their sites to ``tfe_slices_sites.tsv``
(or ``BITSLICE_SITES``), legalizes the other cells around them if the
database is placed and a flop has moved, and releases the flops. It then
reports every flop more than 2 um from its site and stops with an error if
there is one. A database without exactly the expected flops (96 for each
lane and 384 in the register file) stops it before anything moves.
``scripts/check_bitslice.py`` checks the same sites and the bit order.

Run alone on copies of run 007's ``placed.odb`` and ``eco_final.odb``, it
wrote the same 672 sites as the placement stage and moved no flop.

Rebuilding the block
====================

The block builds from its own checkout with the tools named in the README
and the ASAP7 platform in ``$FLOW_HOME/platforms/asap7``::

    ln -s /path/to/scratch build
    make signoff

``make signoff`` signs off both releases. For release 1.2 it runs every stage
from synthesis to the final database, the ECO and its finish, the sign-off
run, the project's own checks and ``make check-views``. Release 1.3 follows
in its copy of the checkout, from release 1.2's final database
(``README.md``). ``make views`` alone rebuilds the views from an existing
``build/backend/eco_final.odb``. Run 010 took 1 h 29 min in all: global
routing with its repair 9 min at 4 threads, detailed routing 34 min at 14
threads and 30 GB, the sign-off run with its faults about 15 min at 12 jobs.
Runs 010 and 011, builds of release 1.2 on two machines of the same kind,
and a second build on the second machine (run 011i) gave byte-identical
outputs at every stage (``build/backend/stage_digests.txt``;
``make compare-digests OTHER=...`` names the first stage that differs).

Not covered here
================

- The timing models were not compared with flat timing of the block's
  netlist and SPEF at the top.
- The SRAM views are typical only, so every figure through the macros, the
  power and the drop are estimates.
- No model exists for ``shift`` or for TT.

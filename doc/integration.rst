===================
Integration of tfe
===================

``tfe`` is a flat hard block of 200.016 x 125.820 um with its origin at the
southwest corner. The trigger processor places 32 copies, one for each
pattern-recognition output slice. The pin edges assume that every copy is
placed in R0. Each copy needs two clocks, two resets, the scan ports, the two
supply nets on M9 and its three interfaces.

These notes are for release 2.0, which keeps release 1.3's results bit for
bit, with the same ports, registers, clocks and modes, in fewer cells and a
smaller outline; it starts partial batches by the specification's idle rule
and gives ``scan_en`` a budget in ``shift`` (Changes from release 1.3).
Figures are from run 021 (``runs/021_hold_buffer_eco.rst``), the timing
ECO and sign-off of run 020's routed database, unless a row says otherwise.
Run 021 gave SIGNOFF PASS with 30 checks passed. Of the project's own
checks, the clock guides at global route miss on three clock nets, so
release 2.0 is not signed off. The miss is in the global route's guides
only, and changes no view or figure given here. Power, static drop and every path through the SRAMs are estimates,
because the SRAM views are typical only.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - frozen value
   * - die
     - 200.016 x 125.820 um (25,166.0 um2), origin at (0, 0)
   * - core
     - 197.856 x 123.660 um, from (1.080, 1.080) to (198.936, 124.740)

The outline was frozen at release 2.0's RTL freeze and does not move with
later builds. ``doc/specification.rst`` (Floorplan) derives it and gives the
regions inside the core.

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
with the largest gap where the spacing varies. A bus whose bits follow their
index along the edge is marked ascending or descending. The bits of the wide
buses do not, and their rows give the position of bit 0.

.. include:: generated/pins.rst

The pins are placed at the floorplan stage, and later stages leave them
alone, so the table changes only with the floorplan. The script writes no
table when the LEF is missing, when it meets a line that it does not parse,
or when a pin has no PORT shape or a signal pin does not touch exactly one
die edge.

The clocks, resets and scan ports sit at the southwest corner, where the
chip's clock spine ends. The AXI pins take the west half of the south edge.
The north edge has no pins. Every data and scan port is buffered at its pin.
Every pin keeps release 1.3's place along its edge, and the east pins move
with the east edge (Changes from release 1.3, below).

Clocks
======

Both clocks enter at the southwest corner. The ``clk_core`` tree runs a trunk
from the corner to the centre of the sinks, and the far field banks in the
east are its longest branches. The top balances the registers of the
neighbouring engines and of the pattern-recognition and merge logic to the
block's insertion delay.

.. list-table:: ``clk_core`` from the port on sign-off's parasitics (run 021)
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - insertion delay (latest sink)
     - skew
   * - SS, 0.63 V, 100 C
     - 325.0 ps
     - 67.6 ps
   * - FF
     - 209.7 ps
     - 51.2 ps

The figures are ``scripts/check_clock_tree.py`` on run 021's
``eco_final.odb`` with sign-off's SPEF, as ``make signoff`` runs it. It reads
``constraints/func.sdc`` with its input driver and derates and takes each
sink midway between its early and late arrival. The limits are 350 ps of
insertion delay and 80 ps of skew. Sign-off's own mean clock arrival at the
registers, from which the port budgets count, is 283.6 ps at SS and 177.8 ps
at FF on ``clk_core``, and 112.2 ps and 67.1 ps on ``clk_cfg`` (run 021).
The timing models' clock-tree figures (``min`` and ``max_clock_tree_path``)
were not read. The models take each sink's rise arrival without a driving
cell or derate, so the top's own clock driver and on-chip variation are
added by the top's timing.

``clk_cfg`` clocks the AXI slave, its half of the crossing and scan chain 0,
all in the southwest.

Power
=====

The block's supply pins are its M9 straps, 1.6 um wide and vertical, which
run from y 1.071 to 124.749 um. The positions below are read from run 019's
LEF (run 017's has the same). The grid follows the frozen core, so later builds of release 2.0 keep
them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - net
     - layer
     - count
     - centres (um)
   * - VDD
     - M9
     - 18
     - x 9.88 + 10.8 k, k = 0 to 17 (to 193.48)
   * - VSS
     - M9
     - 19
     - x 4.48 + 10.8 k, k = 0 to 18 (to 198.88)
   * - VDD
     - M8
     - 11
     - y 9.88 + 10.8 k, k = 0 to 10, from x 3.608 to 198.552
   * - VSS
     - M8
     - 12
     - y 4.48 + 10.8 k, k = 0 to 11, from x 2.808 to 199.680

The M8 straps join M9 through the block's own vias and are obstructions in
the LEF, not pins. The chip's grid must land on every M9 pin along its
length. The block's drop is measured with each M9 pin shape held at the
supply, so a pin that the top leaves unfed raises the drop beyond the figure
below.

The static drop limit of 3% per rail covers the path from the bumps to every
cell, and the drops of the chip grid and of the block add. At the TT supply
of 0.7 V, 3% is 21.0 mV.

.. list-table:: Power and static drop (run 021, ``signoff run``, estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - block
     - left for the top
   * - power at TT, workload run
     - 62.60 mW
     -
   * - static drop
     - 1.54% (10.8 mV)
     - 1.46% (10.2 mV)

Sign-off gives one drop figure for the block and does not split it between
VDD and VSS, so we take 1.54% for both.
The power includes 19 mW of assumed macro power (2.0 mW for each field bank
and 1.5 mW for each context bank). The 32 copies draw about 2.0 W.

Keep-outs and routing
=====================

- The top routes no signal over the block. M1 to M7 are obstructed over the
  whole die, and M8 over the 23 straps.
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
   * - ``scan_en`` in ``shift`` (held at 0 in ``func``)
     - 5,000 ps on each clock
     - ``BUFx2_ASAP7_75t_R``
     - none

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
(100 MHz on both clocks). The top times the scan ports of ``shift`` on the
netlist and SPEF of the block, or with its own budget of 5,000 ps on each
port, ``scan_en`` among them.

Block timing at sign-off (run 021), with extracted parasitics:

- setup +16.1 ps at SS in ``func`` and +440.2 ps in ``shift``;
- hold +3.46 ps at FF (at an SRAM pin, an estimate) and +22.6 ps at SS, in
  both modes;
- port skew 41.5 ps (``scan_en`` reaches every register in ``shift``) and
  clock slew at most 29.9 ps, and no pin over its slew or capacitance limit.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the
pins. Each enters a two-flop synchronizer of its own domain, and every other
flop resets synchronously from it. The synchronizers are clocked, so both
clocks must run while a reset is held.

- At power-up both resets are applied together and held low for at least
  4 ``clk_cfg`` cycles (9.4 ns) with both clocks running.
- Either reset can be applied alone at any time, held low for the same 4
  ``clk_cfg`` cycles.
- The ready and valid outputs of a domain fall at the third rising edge of
  its clock after its reset input falls, or the fourth if the synchronizer
  resolves late. A transfer at that edge is discarded with the rest of the
  traffic in flight. The outputs stay low until at least the third rising
  edge after the reset input rises.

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
and both clocks run at 100 MHz. ``scan_en`` switches between shift and
capture, and sign-off times it in ``shift`` from its port to every SE and TE
pin, with the 5,000 ps budget above against each clock's mean arrival. Each chain starts and ends on the west side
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
     - 842
     - as shifted in
   * - 2 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_core``
     - 843 each
     - inverted

The chains hold 6,162 flops (``build/backend/scan_chains.tsv``). SDFH has
only an inverted output, so a chain inverts its data once for every flop,
and a chain of odd length returns it inverted. ``flow/stitch.tcl`` cuts the
``clk_core`` flops into seven chains by height, and the shorter chain is
chain 1. ``scan_en`` is held at 0 in ``func``. ``tests/scan/run_scan_shift.py``
shifted a pattern through every chain of run 021's final netlist.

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
of the three lanes and 384 in the register file, 672 in all) stops it
before anything moves. ``scripts/check_bitslice.py`` checks the same sites
and the bit order.

In run 021's final database every slice flop lies on its site with the bit
order equal in every lane. The clock stage holds the slice flops, since in
run 017 its legalization moved one a row off its bit. The script was last
run on its own on run 007's databases (release 1.0), where it wrote the same
672 sites as the placement stage.

Rebuilding the block
====================

The block builds from its own checkout with the tools named in the README
and the ASAP7 platform in ``$FLOW_HOME/platforms/asap7``::

    ln -s /path/to/scratch build
    make signoff

``make signoff`` builds release 2.0 from RTL: every stage from synthesis to
the final database, the timing ECO and its finish, the sign-off run, the
project's own checks and ``make check-views``. ``make views`` alone rebuilds
the views from an existing ``build/backend/eco_final.odb``. In run 020 the
detailed routing took 1 h 40 min at 14 threads and 26.8 GB. ``make signoff`` writes the
SHA-256 of every stage's output to ``build/backend/stage_digests.txt``, and
``make compare-digests OTHER=...`` names the first stage that differs from
another build's table.

Changes from release 1.3
========================

Release 1.3's notes are ``doc/integration.rst`` at commit 4775867, and
``doc/releases.rst`` keeps its record. A top that has release 1.3 in place
must change the following.

- **Outline.** The die shrinks from 215.946 x 135.810 um to 200.016 x
  125.820 um, and the core from 213.786 x 133.650 um to 197.856 x 123.660
  um, still inset 1.08 um. Copies are still placed in R0.
- **Views.** Release 2.0's views replace release 1.3's whole: GDS, LEF,
  netlist, SPEF, SDC and both timing models. The netlist is a new
  synthesis, so no release 1.3 view can be reused or patched, and the top's
  timing and physical checks run again on the new views.
- **Pins.** Every signal pin keeps its name, edge, layer and place along
  its edge, measured from the die's southwest corner. The east pins move
  west with the edge, from x 215.946 to 200.016 um, and keep their y. The
  track pins still span y 75.084 to 86.988 um for the pattern-recognition
  neighbour.
- **Supplies.** The M9 pins keep release 1.3's x positions and pitch, but
  there are 18 VDD and 19 VSS pins (release 1.3: 19 and 20), and they end
  at y 124.749 um. The LEF has 23 M8 strap obstructions (25).
- **Clock balance.** The insertion delay that the top balances its
  neighbours to is 325.0 ps at SS and 209.7 ps at FF in run 021 (release
  1.3 in run 015: 317.5 and 196.1 ps), with 67.6 and 51.2 ps of skew (59.6
  and 38.7 ps). Both rise, by 7.5 ps at SS and 13.6 ps at FF. The top
  takes its timing models' clock-tree values for balance.
- **Scan.** The chains hold 6,162 flops (6,361), in chains of 262, 842 and
  843 flops (release 1.3: 262 and 867 to 892). Chains 2 to 7 now return
  their data inverted and chain 1 returns it as shifted in, the opposite of
  release 1.3. The chains are stitched on release 2.0's placement, so test
  patterns are made again from the new netlist.
- **Power and drop.** A copy draws 62.60 mW at TT in run 021 (release 1.3:
  65.84 mW). The block's drop is 1.54% (release 1.3: 1.49% on VDD and
  1.30% on VSS), so the top has 1.46% (10.2 mV) of each rail left, against
  1.51% and 1.70% before. Both are estimates.
- **Batch start.** A cycle in which the source offers a beat while
  CONTROL.run is 1 is not idle, even where the full packet buffer holds
  ``trk_ready`` low (``doc/specification.rst``, Batches and kernels).
  Release 1.3 counted such cycles as idle, so a back-to-back stream at
  ``BATCH_IDLE`` 1 to 10 ran one track a batch. Every result is unchanged;
  only the batches that a stream makes at those settings differ.
- **Scan enable.** ``scan_en`` has a budget in ``shift``: 5,000 ps on each
  clock, as the scan data ports (Port budgets). ``func`` still holds it at 0.
- **Unchanged.** The registers, the result format, CAPABILITY (version 2),
  the other port budgets, drivers and loads, the resets, the modes and the
  slice placement script's flop names. Release 2.0's RTL changes change no
  latency (``doc/specification.rst``, Release 2.0 sizes).

``flow/pin_positions.tsv`` holds the places, written by
``scripts/pin_positions.py`` from release 1.2's floorplan, whose pins release
1.3 kept (its LEF was byte-identical to release 1.2's in run 015). Left to the
pin placer, the smaller die had reordered the east edge (run 017: the
``res_data`` bits in another order and ``res_valid`` below ``res_ready``).

``scripts/compare_pins.py`` sets two releases' LEFs or generated tables side
by side and fails when a name, the order along an edge, an edge or a layer
differs. Between the abstract of release 1.2's floorplan and run 019's
hand-off LEF it passes pin by pin, with no pin moved along its edge, and
run 019's pin table has the same rows as release 1.3's. Run 021's table
(``doc/generated/pins.rst``, from its views) has run 019's 30 rows at the
same positions. Against run 017's abstract it fails on the east edge's
order.

Not covered here
================

- The timing models were not compared with flat timing of the block's
  netlist and SPEF at the top.
- The SRAM views are typical only, so every figure through the macros, the
  power and the drop are estimates.
- No model exists for ``shift`` or for TT.
- The supply pin positions, the pin comparison and the slice placement
  figures name the run that they were read from (runs 017 and 019) where
  run 021's views were not read for them. The timing models' clock-tree
  values were not read. Sign-off gives no drop for each rail.

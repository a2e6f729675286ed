=====================================
tfe: track fit engine specification
=====================================

The ``tfe`` block extrapolates particle tracks through a nonuniform magnetic
field with fourth-order Runge-Kutta steps and fits them to one hit per
detector plane with a one-dimensional Kalman filter. It is one flat ASAP7
block clocked at 850 MHz, and the trigger processor carries 32 copies, one
per pattern-recognition output slice.

A track arrives as a seed (x, y, tx, ty, q/p and a track ID) with its hits on
a 64-bit valid/ready stream. Up to eight tracks are held in flight as
contexts, and they advance through the same sequence of kernels in lockstep.
The fitted state, the chi-square and the ID leave on a second 64-bit stream.
Software loads the field map, the plane table and the grid geometry over an
AXI4-Lite port.

The specification is split over these documents:

* this one, with the units, the datapath, the clocks and resets, the memories,
  the floorplan and the power grid;
* ``interface.rst``, with everything seen at the ports and registers;
* ``algorithm.rst``, with the number formats, the fit algorithm, the store
  map and its precision;
* ``schedule.rst``, with the kernel schedule, its fixed latencies and the
  generator's report;
* ``design_review.rst``, with the faults found in the plan and the tests that
  cover them.

Units
=====

Each unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - unit
     - module
     - clock
     - contents
   * - track input
     - ``track_input``
     - core
     - registered inputs, beat parser, one packet buffer and a skid register
   * - sequencer
     - ``sequencer``
     - core
     - batch state machine, kernel runner, kernel ROM (``kernel_rom``), stage
       predicates, flags, load and unload phases
   * - operand network
     - ``operand_network``
     - core
     - operand buses and muxes, writer-source muxes
   * - register file
     - ``register_file``
     - core
     - 16 x 24-bit flops, 8 read and 4 write ports, one-hot read address
       registered, entry selected in the operand cycle
   * - MAC lane
     - ``mac_lane`` (x ``LANES``)
     - core
     - radix-4 Booth 24 x 24 multiplier with 4:2 compressors, the first
       row of them ahead of the Booth-stage registers, 48-bit
       accumulator, round half-up and saturate
   * - divide and square root
     - ``divide_sqrt``
     - core
     - radix-4 SRT digit recurrence, carry-save remainder, on-the-fly
       conversion
   * - field interpolator
     - ``field_interpolator``
     - core
     - grid address, eight ``field_bank`` wrappers of ``fakeram_256x64``,
       corner capture, parity, trilinear weights and sum
   * - context store
     - ``context_store``
     - core
     - two ``context_bank`` wrappers of ``fakeregfile_128x64``
   * - result output
     - ``result_output``
     - core
     - packet builder and output buffer
   * - configuration
     - ``config_registers``
     - core
     - register map, plane table, a clock gate per register, field-map
       write staging, counters
   * - AXI slave
     - ``axi_slave``
     - cfg
     - AXI4-Lite protocol, one transaction at a time
   * - crossing
     - ``config_crossing``
     - both
     - four-phase request and acknowledge, held request and response data

``LANES`` in ``tfe_pkg`` sets the number of MAC lanes. It may be 3, 4 or 5,
and the value is chosen from the first synthesis (``runs/``).

Datapath
========

The engine is a statically scheduled VLIW machine. Every cycle of a kernel
issues one bundle from the kernel ROM, and the bundle names the action of
every unit and port in that cycle. Nothing in the datapath arbitrates. The
kernel ROM generator (``model/generate_rom.py``) places every operation, and
it checks the latencies and the port use of each bundle before it writes the
ROM.

Operands reach the lanes, the divider and the interpolator over sixteen
24-bit buses.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - code
     - bus
     - source
   * - 0 to 7
     - R0 to R7
     - register-file read port, read in the bundle's cycle
   * - 8 to 11
     - M0 to M3
     - the two 24-bit fields of each context-store bank, read in the
       previous bundle
   * - 12
     - H
     - the hit of the current plane, from the side fields of both banks
   * - 13, 14
     - K0, K1
     - entries of the 16-entry constant table named in the bundle
   * - 15
     - P
     - a parameter of the current plane (step, half step, sixth of a step,
       variance, plane z, axis weights)

A result is written in the cycle in which it leaves its unit, to a register
file write port, to the store write data, or to both. The writer sources are
the lane result registers, the divider, the interpolator and the store read
fields (for moves between the store and the register file).

Every unit has a fixed latency, counted from the bundle that issues the
operation to the first bundle that can read the result.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - operation
     - cycles
     - stages
   * - dependent lane operation
     - 6
     - read, operand, Booth and first compression, final compression,
       accumulate, round
   * - field evaluation, first component
     - 7
     - read, address, bank read, corner capture, products, sum, round; then
       one component per cycle
   * - square root or division
     - 16
     - read, setup, 13 digits, conversion and rounding; a new operation
       every 15 cycles
   * - context-store read to lane operand
     - 2
     - address, read data register

The requirements allow at most 6 cycles for a dependent lane operation and 7
for a field evaluation, SRAM read included. Both are met with no margin, and
the schedule depends on them exactly.

Arithmetic
----------

Values are 24-bit two's complement with a binary point fixed per quantity
(``algorithm.rst``). A lane multiplies exactly, accumulates 48-bit products in
order and rounds once, half-up, at the shift that the operation names, then
saturates to 24 bits. The round bit is added to the 24 bits kept after the
shift, and the saturation is decided from the bits above them, so no
rounding add spans the 48 bits. When a partial sum leaves the 48-bit range, the first
such overflow fixes the saturation direction, and the result saturates in that
direction even if later terms bring the sum back into range. The flag stays
until the next accumulator load. The order of the terms is therefore part of
the result, and the model keeps the program order.

The divider rounds a quotient half away from zero and a root to nearest. A
zero divisor gives the largest value of the dividend's sign, and a negative
radicand gives zero. Both set the divider flag.

Flags
-----

Each context carries four flags, which its result packet reports. The packet adds a fifth, bit 4,
which the result output sets when the chi-square is greater than CHI2_CUT (``doc/interface.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - set by
   * - 0
     - a lane result that saturated or whose accumulation overflowed
   * - 1
     - a divider exception (zero divisor, negative radicand) or a saturated
       quotient
   * - 2
     - a field word with odd parity in an evaluation
   * - 3
     - a position outside the field grid, which is clamped to the grid's edge

Batches and kernels
===================

Tracks run in batches of up to eight contexts. In the load phase the sequencer
moves each complete packet from the track input into the next free context.
A batch starts when eight contexts are loaded, or when the input has been idle
for ``BATCH_IDLE`` cycles with at least one context loaded. A load-phase cycle
is idle when no beat is transferred and either ``trk_valid`` is low or
CONTROL.run is 0. Every transferred beat, kept or dropped, ends an idle
stretch, so a source that sends only beats that the parser drops holds a
partial batch back. The batch then runs the kernels in this order:

#. ``SEED`` once;
#. for each plane, ``STEP`` once for each step of the plane, then ``PLANE``;
#. ``FINAL`` once.

In the unload phase the sequencer hands each context's result to the result
output, in load order. The load and unload phases are the only places where
the sequencer waits for a port, and no arithmetic is in flight in either of
them, so a wait never moves an operation of the fixed schedule.

A kernel is modulo scheduled across the contexts. Context c enters the kernel
II cycles after context c - 1, and every resource is shared modulo II. The
ROM holds only the II bundles of each kernel. Each field of a bundle carries
the stage of its operation, and a shift register of (live, context) pairs,
one per stage, tells the sequencer which context that field acts for. Store
writes and flags of a stage whose context is empty or not yet started are
suppressed, which fills and drains the kernel and masks empty contexts. A
kernel with R repeats (``STEP`` with several steps to a plane) runs as one
loop of R x n iterations, so it fills and drains only once. Here n is the
number of loaded contexts, or the kernel's stage count if that is larger, so
that a context never starts a repeat before its previous one has drained.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 40

   * - memory
     - macro
     - count
     - use
   * - field banks
     - ``fakeram_256x64``, 16.72 x 42.0 um, single port
     - 8
     - bank b holds the grid points whose (ix, iy, iz) parities form b
   * - context store
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, 1R1W with write mask
     - 2
     - 16 words per context in each bank

The eight corner words of a grid cell fall in different banks, so one read of
every bank gives all eight. A field word holds Bx, By and Bz in 21 bits each
(bits 20 to 0, 41 to 21 and 62 to 42) and an even parity bit (bit 63). The
interpolator reports a parity error and uses the data as read.

A context-store word holds two 24-bit values in bits 47 to 0 and a 16-bit
side field in bits 63 to 48. The side fields hold the track ID and the hits,
each hit in two side fields (``algorithm.rst`` gives the full map). A read and
a write of the same bank address in one cycle is never scheduled, because a
1R1W array does not define the read data in that case. The generator checks
it and ``context_bank`` asserts it.

The views of both macros are typical-only abstracts, so every timing and power
figure that rests on them is an estimate.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - clocks
   * - ``clk_core``
     - 1.176 ns
     - everything but the AXI slave and its half of the crossing
   * - ``clk_cfg``
     - 2.352 ns
     - the AXI slave and its half of the crossing

The two clocks are asynchronous. Only ``config_crossing`` passes data between
them, as a four-phase handshake whose request and acknowledge cross through
two-flop synchronizers while the data they qualify is held.

Each reset (``rst_core_n``, ``rst_cfg_n``, active low) enters a two-flop reset
synchronizer of its own domain, and every other flop resets synchronously from
its output. The synchronizers are plain flops, because the kit's scan flops
have no asynchronous reset, so a reset must be held for at least four
``clk_cfg`` cycles. A core reset clears the contexts, the buffers, the
configuration registers and the field-map staging. A cfg reset clears the AXI
slave and its half of the crossing. Each domain's reset is carried into the
other half of the crossing, so an access in flight ends with SLVERR and is
never replayed (``interface.rst``).

The core half clears its reset mark when it sees the cfg half's echo, and only
after it has seen the request low since its own reset (``armed_q``). The cfg
half drops a pending request and raises the echo on one ``clk_cfg`` edge, and
both wires are held between 0 and 588 ps from their launching clock
(``constraints/func.sdc``), so the core half sees the two changes at most one
``clk_core`` edge apart and never takes that request again. The term guards a
second core reset that begins in the cycle in which the mark of the first one
falls. The cfg half can then see the mark low for one cycle and accept a
request that it later answers SLVERR, while the echo of the first reset is
still high when the second reset ends. Without the term, the core half clears
the new mark on that old echo and runs the request, and the next access gets
its answer. The old echo falls in time only if the second reset spans eight
``clk_core`` edges. Four ``clk_cfg`` cycles span eight when ``clk_cfg`` is
exactly half of ``clk_core``, but only seven when the two sources drift, so
the term is needed. The formal proof (``verification.rst``) refutes the copy
without it under drift and with resets of seven ``clk_core`` edges, and
proves the RTL in both cases, with two bounds of its properties loosened.

Clock gates (``clock_gate``, around the kit's ``ICGx1_ASAP7_75t_R``) stop the
idle lanes, the divider, the interpolator's corner registers and every
configuration register. The synchronized reset of the domain is ORed into
every enable, so every flop behind a gate sees its reset, and ``scan_en`` is
the test enable. The configuration unit has a gate for each of its 48 plane
registers and for PLANE_COUNT, Z_REFERENCE, GRID_ORIGIN_X, GRID_ORIGIN_Y,
GRID_ORIGIN_Z, GRID_SHIFT and CHI2_CUT, 55 in all. CONTROL and BATCH_IDLE
share the control gate with a hold multiplexer, and the field-map staging
has its own gate, so the unit has 57. Each register loads the
access data, or its reset value in reset, whenever its gate is open, so it
needs no hold multiplexer.

There are two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - conditions
   * - ``func``
     - ``scan_en`` = 0, both clocks at their periods above
   * - ``shift``
     - ``scan_en`` = 1, both clocks at 100 MHz, eight scan chains: chain 0
       in ``clk_cfg``, chains 1 to 7 in ``clk_core``, balanced within 10%;
       ``scan_en`` reaches every SE and TE pin within half a shift period

Timing is closed at the SS corner (0.63 V, 100 C) for setup and at SS and FF
for hold, with 35 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation on cells and nets (10% on the typical-only macros).

Floorplan
=========

The floorplan follows the data flow. The 512 bank read bits stay inside the
field cluster in the east, and the register file's eight read ports stay
inside the datapath in the middle. Only 24-bit buses join the two.

The core is sized as (standard-cell area + macro area) / 0.54 at a width to
height ratio of 1.6, with the cell area counted after scan substitution. The
macros take 8 x 16.72 x 42.0 + 2 x 8.36 x 33.6 = 6,180 um2. The plan's
estimate of 7,400 um2 of cells gave a core of about 200 x 126 um. The
synthesized design of run 002 has about 9,250 um2 of cells with their scan
flops, so the core is 28,573 um2, 213.79 x 133.65 um.

The plan's size is the synthesized count at ``LANES`` = 3, the smallest lane
count allowed: 71,855 cells (run 007). The requirements give about 50,000 as
an estimate, and the plan's first count of 52,000 undercounted three units
(``runs/001_first_synthesis.rst``):

* the field interpolator, whose eight 21 x 13 products per cycle and five
  13 x 13 weight multipliers take most of its cells;
* the register file and operand network, because every lane, the divider and
  the interpolator select from sixteen 24-bit buses;
* the configuration registers, because the eight-plane table holds 8 x 6
  registers.

Release 1.3's outline was frozen at its RTL freeze (``runs/006_first_full_pass.rst``):
a die of 215.946 x 135.810 um (29,327.6 um2) and a core of 213.786 x 133.650
um. Release 2.0's outline replaces it (below).

Release 2.0 sizes
-----------------

Release 2.0 keeps release 1.3's function, latencies, ports, macros and three
lanes in fewer cells. Release 1.3's synthesis has 72,777 cells and 8,853 um2
of standard cells (``runs/016_area.rst``). Most of the excess was in the
mapping, not in the structure, so most of the saving comes from synthesis:

* every full adder (a three-input sum and its majority) is mapped to the
  kit's ``FAx1`` cell, fed with inverted inputs, instead of two XNOR cells
  and a majority cell;
* ABC no longer buffers. Its one fixed load per pin gave about a tenth of
  the netlist's cells as buffers, and placement's repair buffers each net on
  its placed wire instead;
* every unit but the divider is mapped in one pass. In unit trials the five
  restructuring rounds took the interpolator's worst path from 250 to 94 ps of slack and
  added 18% to its cells, while the divider's operand paths need them.

The mapping runs in a Yosys process of its own, from the elaborated netlist
sorted by name and written to a file. In one process the full-adder
extraction found the same 3,067 adders in every run but gave them their
inputs in a different order each time, and the netlist varied between
49,378 and 49,687 cells; read afresh from the sorted file it repeats byte for
byte, in any folder (``runs/017_first_full_pass.rst``).

Three RTL changes remove logic that the structure does not need, and none
changes a latency:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - change
   * - register file
     - The eight read addresses are registered one-hot (128 flops in place of
       192 read-data flops), and the entry is selected from them in the
       operand cycle. The entries then already hold every write of the read
       cycle, so the write-to-read bypass goes. The register file and the
       operand network both select in the operand cycle.
   * - configuration
     - one clock gate per register, as above, in place of one per group
       with a hold multiplexer on every bit
   * - MAC lane
     - The second level of 4:2 compressors, for the low eight rows, moves
       ahead of the Booth-stage registers, which then hold 4 rows instead of
       6. The stage boundaries of the multiply stay where they are.

The trial synthesis 016f of these changes has 49,622 cells and 6,594 um2 of
standard cells, 32% and 26% below release 1.3. The plan's size for
release 2.0 is its synthesized count at RTL freeze, and ``signoff/tfe.toml``
holds it to at most 52,000 cells.

Release 2.0's outline is derived as before, from the standard-cell area after
scan substitution and the 6,180 um2 of macros, at 54% and 1.6:1, and frozen at
its RTL freeze (commit of ``runs/017_first_full_pass.rst``). The synthesis of
the frozen RTL gives 7,030 um2 of cells with their scan flops (7,029 um2 in
016h, before the synthesis was made repeatable), so:

* core area (7,030 + 6,180) / 0.54 = 24,463 um2;
* core width sqrt(24,463 x 1.6) = 197.84 um, rounded up to the 0.054 um site:
  197.856 um;
* core height 197.856 / 1.6 = 123.66 um, rounded up to the 0.27 um row:
  123.660 um;
* die: the core with 1.08 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - frozen value (release 2.0)
   * - die
     - 200.016 x 125.820 um, 25,166.0 um2, origin at (0, 0); 14% below
       release 1.3's 29,327.6 um2
   * - core
     - 197.856 x 123.660 um, 24,466.9 um2, from (1.080, 1.080) to
       (198.936, 124.740)
   * - ratio and starting utilization
     - 1.600; 54% of the core for the synthesized cells after scan
       substitution and the ten macros

The floorplan stage takes this core from ``frozen_core`` in
``flow/config.tcl`` rather than from the synthesized area, so later changes
to the cell count leave it unchanged, ``scripts/check_floorplan.py`` holds
every database to it, and ``signoff/tfe.toml`` bounds the die area at
25,167 um2. Release 1.3's locked limit of 29,328 um2 stays in force beside it
until the locked limits take release 2.0's outline.

The floorplan keeps its regions relative to the core's edges. The two rows of
field banks (42.0 um each) leave 39.66 um between them for the interpolator,
35.66 um inside the 2 um halos. The regions below are given in um from the
core's southwest corner for the frozen core of 197.856 x 123.660 um:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - region
     - place (x, y in um from the core's southwest corner)
     - contents
   * - datapath
     - x 20 to 103, y 36 to 123.7
     - register file in the middle, the first half of the lanes to its west
       (lane 0 at ``LANES`` = 3) and the rest to its east, in bit-slice rows;
       the divider beside the register file
   * - context store
     - x 6 to 14.4, macros at y 40 to 73.6 and y 88 to 121.6
     - two macros, mirrored so that their pins face the register file
   * - track input
     - west edge, y 73.6 to 88 (pins at y 74 to 86)
     - parser and packet buffer, between the context macros
   * - configuration
     - x 0 to 45, y 0 to 36
     - AXI slave, crossing, configuration registers
   * - control
     - x 45 to 103, y 0 to 36
     - sequencer and kernel ROM
   * - field cluster, north
     - x 103.0 to 197.9, y 81.7 to 123.7
     - four banks as two facing pairs with a 14 um channel
   * - field cluster, south
     - x 103.0 to 197.9, y 0 to 42.0
     - four banks as two facing pairs
   * - interpolator
     - x 103 to 190, y 42.0 to 81.7
     - corner capture, weights, products and sum; the corner registers also
       fill the channels beside the banks' pins
   * - result output
     - east edge, y 50 to 76 (44 to 79.7 free between the bank rows)
     - packet builder and output buffer

Macros are placed by script on the manufacturing grid, in R0 or MY only, with
2 um halos. The lane operand, accumulator and register-file flops are placed
in bit-slice rows by a script that finds them by netlist name. Bit k of every
lane lies in the same row, the lanes are columns, and each flop lies within
2 um of its site after legalization. The same script writes the sites that
``scripts/check_bitslice.py`` compares.

Pins follow the neighbours. The track input is on the west edge (pattern
recognition abuts there), the results on the east edge, AXI on the south edge
in its west half, and the clocks, resets and scan ports at the southwest
corner, where the chip's clock spine ends.

Release 2.0 keeps every signal pin at release 1.3's place along its edge,
measured from the die's southwest corner, so only the east edge's pins move,
with the edge, by 15.930 um in x. The positions are in
``flow/pin_positions.tsv``, written by ``scripts/pin_positions.py`` from
release 1.2's floorplan, whose pins release 1.3 kept (``make floorplan`` at
94be157, then the script on ``build/flow/floorplan.odb``). The pin placer,
left to the regions above on the smaller die, reordered the east edge (run
017).

Port budgets
------------

Each interface has a budget outside the block, counted from the mean clock
arrival at the registers: 470 ps for ``trk_``, 590 ps for ``res_`` and
1,290 ps for ``axi_``, for inputs and outputs alike. Every output comes from a
flop and every input is captured in a flop next to its pin, so the block's
share of the 1.176 ns period is one pin-to-flop wire and at most a buffer. The
three ready inputs (``res_ready``, ``axi_bready``, ``axi_rready``) are the
exception, because a registered ready would stop the output register one cycle
too late. Each selects the hold multiplexer of its output flops, which adds
one multiplexer to its path inside the block (design review R2-4).

Clock tree
----------

The ``clk_core`` tree enters at the southwest corner, so a trunk runs from the
corner to the centre of the sinks before the tree fans out. Insertion delay
must stay at or below 350 ps at SS and skew at or below 80 ps. The far field
banks in the east are the longest branches, about 200 um of trunk from the
corner. The tree uses LVT buffers, and its trunk and branches (every clock net
that drives a buffer or a clock gate) are routed on M5 to M7. Only the leaf
nets, from the last buffer to the registers' clock pins, use the signal layers
from M2 up, since a leaf connects to pins on M1. The SRAM clock pins
join the register tree rather than a separate macro tree. The RTL's clock gates
are ``ICGx1`` cells, and the flow sizes them to ``ICGx4`` before the tree is
built, because behind the small gate the gated branches start late and the
tree builder pads every ungated branch to match them (runs 004 and 005).

The tree builder's tree is then mended in four ways (runs 017 and 019):

* each clock port drives one root buffer beside it, which drives the long
  wire to the tree, since at sign-off the port is driven by a ``BUFx2``;
* a leaf buffer stands at the median of its flops, and flops far from the
  rest get a leaf buffer of their own, so that no leaf wire crosses a macro
  row to reach the flops in the channels beside the field banks' pins;
* a branch buffer with more than 12 loads on the path of the latest register
  is split in two, each half of its loads driven from their middle, while
  that lowers the latest arrival;
* each SRAM gets a leaf buffer at its clock pin, fed from the net of the
  ungated tree whose arrival at the pin comes nearest the registers' mean
  arrival at SS.

Release 2.0 has 64 clock gates, 57 of them in the configuration registers,
against 18 in release 1.3. The tree builder gives the gates a tree of their own
with one more level, and balances the ungated registers to it, which costs
about 45 ps of insertion delay; the root buffer wins it back.

The trunk and branch nets are routed globally on their own after timing
repair. Horizontal trunk wire has only M6, whose straps leave at most 4 free
tracks in the two gcell rows that a strap pair covers and none in some. That
route therefore holds back half of M6's tracks, and a trunk run in a row or
column with fewer than two free tracks moves beside it, or the detailed router
runs it on M4 under the straps (run 018).

Power
=====

Rails run on M1 and M2. Straps run on M5 and M6 across the core and over the
macros, whose supply pins are M4 stripes. M8 and M9 carry the top straps, and
the block's supply pins are the M9 straps. Signals use M1 to M7. The grid is
sized for a static drop of at most 3% per rail at the workload's power, with
2.0 mW for each field bank and 1.5 mW for each context bank (19 mW of macro
power in all). The drop in the block adds to the drop in the chip's grid above
it, so the 3% per rail is shared between the two levels. The block's own drop
is measured from its M9 straps, and the top may spend the rest
(``integration.rst``).

.. list-table:: Straps (width and pitch per net, in um)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 10.8

Every via between M5 and M9 joins two straps. M7 gives up about an eighth of
its tracks to the straps for this. A stack from M8 straight down to M5 would
need M6 and M7 pads as tall as the M8 strap, which the M6 width and V7
enclosure rules forbid, and an M8 strap over an M6 strap of the other net gets
no stack at all. Run 006 had both faults (a drop of 8.7% on VSS). The
power-grid stage fails on an M8 strap without vias to M7.

SLVT cells are held at or below 25% of the cell count, for the chip's leakage
budget. LVT is unrestricted.

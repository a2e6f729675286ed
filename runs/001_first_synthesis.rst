====================================
Run 001: first synthesis and LANES
====================================

The first synthesis of the whole design decided the lane count. The flow's
synthesis (``flow/synthesis.tcl``: Yosys with read_slang, units kept apart
and flattened at the end, ABC mapped against the SS Liberty of the LVT, RVT
and SLVT libraries) ran on commit 496fbcf with ``LANES`` set to 3, 4 and 5.
The ROM was generated for each value, so every count is of a complete design.
Counts are standard cells after mapping, before scan substitution, ties and
buffers included, macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - field interpolator
     - 28,563
     - 28,527
     - 28,563
   * - register file
     - 7,993
     - 9,612
     - 7,790
   * - operand network
     - 7,852
     - 9,723
     - 10,448
   * - sequencer and kernel ROM
     - 7,041
     - 7,269
     - 7,475
   * - configuration registers
     - 6,695
     - 6,688
     - 6,623
   * - MAC lanes
     - 3 x 4,928
     - 4 x 5,015
     - 5 x 4,976
   * - divide and square root
     - 4,324
     - 4,324
     - 4,324
   * - track input, result output, crossing, AXI slave, context store
     - 4,815
     - 4,815
     - 4,815
   * - total cells
     - 82,084
     - 91,035
     - 94,935
   * - standard-cell and macro area (um2)
     - 16,343
     - 17,459
     - 18,083
   * - cycles per reference track, generator estimate
     - 1,456 (target 1,600)
     - 1,170 (target 1,200)
     - 1,076 (target 960)

The register file and the operand network move by more than the lanes do,
because ABC maps their wide muxes differently each time. A lane is about
5,000 cells, close to the plan's 4,500.

Decision
========

``LANES`` is 3. The rule is the value in 3 to 5 that comes nearest 50,000
cells while the schedule meets 4,800 / ``LANES`` cycles per track. Every value
is far above 50,000, so the smallest count wins, and 3 lanes meets its target
with 9% to spare by the generator's estimate. Four lanes met its target by
2.5% only, and the bench measured 1,213 cycles against 1,200 on one
intermediate ROM. Five lanes misses, because the STEP kernel is held by the
16 registers and the store read port, not by the lanes.

At ``LANES`` = 3 the bench's workload run measures 1,470 cycles per track
(``FIGURE track_cycles``), so 4,410 lane cycles per track against the limit
of 4,800.

What stays open
===============

The total is 82,000 cells against the requirements' estimate of about 50,000.
The plan's 52,000 undercounted three units:

* the field interpolator, 28,600 cells against 12,000. Its eight 21 x 13
  products per cycle and their carry-save sum take about 13,400, and the five
  13 x 13 weight multipliers about 6,000;
* the register file and operand network, 15,800 cells against the plan's
  6,000 for the register file, because every lane, the divider and the
  interpolator select from sixteen 24-bit buses;
* the configuration registers, 6,700 cells against 4,000 for the whole
  configuration strip, because the eight-plane table holds 8 x 6 registers.

The locked size limit plans 100,000 cells, so the size check passes. The
count is listed as open in the README, with the interpolator's products as
the first candidate for a smaller structure.

==========================================
Run 016: where the cells of release 1.3 go
==========================================

Release 1.3's synthesis maps 72,777 instances, ten of them the SRAM macros,
against the requirements' estimate of about 50,000 cells. Release 2.0 is to
keep release 1.3's function bit for bit in at most 60,000 cells after
synthesis, with the cell area down in proportion. This record splits the
count by unit and by kind, sets each part against what its function needs,
counts the flow's own cells in the final database, and ranks the changes
that keep the function. The analysis changed no RTL or script in the
checkout; the synthesis changes that followed it are at the end.

What was run
============

Every figure names the synthesis or run that made it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - name
     - what it is
   * - 1.3
     - release 1.3's own synthesis (``build/release-1.3/src/build/flow``),
       the flow's script unchanged
   * - unit trials
     - one module at a time with the flow's commands (``read_slang``,
       ``synth -booth``, ``dfflibmap``, the same ABC script and libraries),
       42 runs. Where a unit is split into parts, its first-level
       submodules are kept apart, which adds 3% to the interpolator
       (22,599 against 21,913 flat)
   * - 016k
     - whole-design synthesis, release 1.3's RTL, ABC script chosen by unit
       (below)
   * - 016l
     - 016k with three RTL changes (configuration clock gates, register-file
       read select, lane Booth rows), the configuration registers still on
       the flow's script
   * - 016m
     - 016l with the configuration registers on the single mapping pass
   * - 016n
     - ``make place`` of 016l in a scratch copy of the release 1.3 source,
       ideal clocks, estimated parasitics
   * - bench
     - ``signoff run signoff/tfe_chi2_cut.toml --only bench,gatesim`` on
       the RTL and netlist of 016l and of 016m

The trial RTL, the scratch flows and the scripts are kept outside the
checkout in ``/var/cache/tfe-area`` (``rtl_trial/``, ``flow_ab/``,
``flow_abc/``, ``scripts/``). Clock tree, routing, sign-off timing and the
``equiv`` check were not run on any trial, and the ROM was not regenerated
for the recommended set, which changes no latency.

Cells by unit
=============

Release 1.3, from the flow's ``synth_units.txt`` (units mapped apart, before
flattening). Area is standard-cell area in um2 at the SS libraries, macros
excluded.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 32

   * - unit
     - cells
     - area
     - flops
     - macros
   * - field interpolator
     - 21,973
     - 2,714.8
     - 1,229
     - 8 field banks, 5,500.0 um2
   * - register file
     - 8,018
     - 958.5
     - 576
     -
   * - operand network
     - 7,969
     - 836.6
     - 76
     -
   * - configuration registers
     - 6,863
     - 863.1
     - 1,294
     -
   * - sequencer and kernel ROM
     - 6,545
     - 698.3
     - 408
     -
   * - MAC lane 0, 1 and 2 (each)
     - 4,337
     - 575.6
     - 451
     -
   * - MAC lanes, summed
     - 13,011
     - 1,726.9
     - 1,353
     -
   * - divide and square root
     - 3,395
     - 376.7
     - 243
     -
   * - track input
     - 2,017
     - 267.8
     - 473
     -
   * - result output
     - 1,108
     - 143.8
     - 220
     -
   * - crossing
     - 815
     - 108.9
     - 191
     -
   * - AXI slave
     - 551
     - 82.6
     - 173
     -
   * - context store
     - 545
     - 74.2
     - 130
     - 2 context banks, 550.4 um2
   * - reset synchronizers and top
     - 17
     - 2.4
     - 5
     -
   * - sum of units
     - 72,827
     - 8,854.7
     - 6,371
     -
   * - flattened netlist
     - 72,767
     - 8,853.1
     - 6,361
     - 10, 6,050.4 um2

Flops are a fifth of the area (1,854.9 um2 at 0.2916 um2 each), so the area
falls more slowly than the count when logic goes.

Kinds within the largest units
==============================

Kinds are taken from the cell masters of 1.3: DFF (flops), AO/OA and the
AND/OR/NAND/NOR gates (selects and Booth selection), XOR/XNOR/MAJ (adders,
compressors and comparators), BUF/INV, ICG.

.. list-table:: Cells (area) by kind, synthesis 1.3
   :header-rows: 1
   :widths: 22 13 16 15 15 10 9

   * - unit
     - flops
     - selects
     - XOR/MAJ
     - buffers
     - gates
     - total
   * - field interpolator
     - 1,229 (358)
     - 10,677 (1,114)
     - 6,793 (1,039)
     - 3,271 (204)
     - 3
     - 21,973
   * - register file
     - 576 (168)
     - 5,562 (647)
     - 125 (20)
     - 1,755 (123)
     - 0
     - 8,018
   * - operand network
     - 76 (22)
     - 6,463 (706)
     - 5 (1)
     - 1,425 (108)
     - 0
     - 7,969
   * - configuration registers
     - 1,294 (377)
     - 3,528 (368)
     - 42 (7)
     - 1,988 (108)
     - 11
     - 6,863
   * - MAC lanes (3)
     - 1,353 (395)
     - 6,114 (652)
     - 3,645 (566)
     - 1,896 (113)
     - 3
     - 13,011
   * - sequencer
     - 408 (119)
     - 4,765 (487)
     - 56 (9)
     - 1,315 (84)
     - 0
     - 6,545

The interpolator was also split by part in a unit trial with its first-level
submodules kept apart (22,599 cells in all):

.. list-table:: Field interpolator by part (unit trial)
   :header-rows: 1
   :widths: 40 14 46

   * - part
     - cells
     - what the function needs
   * - Booth rows and component select (``field_products`` less its tree)
     - 5,977 and 1,767 buffers
     - 8 x 7 x 22 = 1,232 partial-product bits and 8 x 21 three-way
       component selects
   * - compressor, 57 rows to 6 (``carry_save_tree`` in ``field_products``)
     - 3,451
     - 1,287 bits in 34 columns: 1,077 full and 24 half adders column-wise.
       The RTL groups rows by three and needs 1,081 full and 290 half adders
   * - weights (``field_weights``, five 13 x 13 multipliers, twelve
       roundings, 170 flops)
     - 6,894
     - 5 x 169 AND bits, 5 x (120 full and 12 half adders), 12 roundings
       of three 26-bit rows. Kept apart, the multipliers take 43% and the
       roundings 45%
   * - sum of 6 rows and round (``u_sum``, ``u_round``)
     - 632
     - 133 full adders and a 34-bit adder
   * - grid offsets and axes (``u_subtract``, ``field_axis``)
     - 1,233
     - three 25-bit subtracts, shifts and clamps
   * - the rest of the unit
     - 2,644
     - 1,074 flops (512 corner bits, 192 product-row bits, 72 position, 87
       geometry copies, 64 map data), 8 x 63 parity XOR (504), 995 buffers

At two cells a partial-product bit and three a full adder, the products need
about 5,900 cells and take 11,196. Most of the excess is mapping. The
products module, tried without its component select, took 10,677 cells on
the flow's script and 7,348 on one mapping pass, with ABC's own delay
estimate at 820 and 838 ps.

Against their structure the other units stand as follows.

* Register file. 576 flops (384 entries and 192 read-data bits), 3,072
  read-select inputs (8 ports x 24 bits x 16 entries), 1,536 write-merge
  inputs (16 entries x 24 bits x 4 ports) and a bypass of 768 inputs and 32
  address compares. 5,562 select cells and 1,755 buffers carry them. The
  bypass exists only because the read port is registered.
* Operand network. 11 consumers (six lane operands, two divider, three
  interpolator) x 24 bits x 16 buses = 4,224 select inputs, and 1,728 for
  the eight writer selects over the nine used sources. The interpolator's
  three selects (1,152 inputs) serve 4 starts in the 72 STEP bundles, and
  the generated ROM never reads register-file ports 6 and 7.
* Configuration registers. Every one of the 1,294 flops is needed. With one
  clock gate per plane, each of the 1,148 register bits still has its own
  hold select on the offset, and the 24-bit access data fans out to more
  than 40 registers, hence 1,988 buffers. The read-back selects 32 bits over 62
  words.
* Sequencer. The kernel ROM holds 150 bundles of 229 bits, 194 of them not
  constant. Yosys turns the case into a ROM, merges the bundle register
  into its read port and expands it into a 256-way tree of constant
  multiplexers, which ABC remaps (2,955 cells kept apart, 2,986 alone).
* MAC lane. 451 flops, of which 288 hold the six Booth-stage rows, 300
  partial-product bits, five 48-bit rows of 4:2 compressors, the 48-bit
  accumulate and the rounding shifter.

The flow's own cells
====================

The final database of release 1.3 (run 015) is release 1.2's database, built
from release 1.2's synthesis (71,865 instances), with the 278-cell patch. We
counted it by instance name and master (``/var/cache/tfe-area/final``).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - origin
     - cells
     - area
     - masters, names
   * - synthesized standard cells kept
     - 71,807
     - 9,390.0
     - 48 of release 1.2's 71,855 removed by repair
   * - hold buffers
     - 3,719
     - 271.1
     - BUFx2 RVT, ``hold*``
   * - clock tree
     - 1,537
     - 307.0
     - 991 ``clkbuf``, 526 ``clkload`` inverters, 20 macro leaf, trunk
       and delay buffers
   * - setup and electrical repair
     - 1,509
     - 283.9
     - 689 ``wire``, 521 ``load_slew``, 298 ``rebuffer``, 1 ``clone``
   * - port and scan port buffers
     - 233
     - 17.1
     - 126 input, 91 output, 16 scan
   * - tie cells, one per load
     - 62
     - 2.1
     - TIELO
   * - release 1.3 patch
     - 278
     - 35.1
     - 254 ``eco_*`` and 24 CHI2_CUT flops
   * - total, as run 015 counts
     - 79,145
     - 10,306.3
     -
   * - taps (not counted above)
     - 4,143
     - 120.9
     - TAPCELL
   * - fillers and decaps (not counted)
     - 373,355
     - 10,506.1
     -

Scan substitution adds no cell. It swaps 6,331 DFFHQNx1 (0.2916 um2) for
SDFHx1 (0.3645 um2), 461.5 um2 of the 607.7 um2 by which the kept cells
grew, the rest being sizing and Vt swaps. Of the 2,837 hold-buffer chains
that we traced, 2,012 end at scan inputs, 857 of them in the configuration
registers, so chain order by clock-gate leaf is the lever there, not
synthesis. Note also
that release 1.3's own synthesis spent 912 cells more than release 1.2's on
what the patch did in 278.

Slack by unit
=============

Release 1.2's placed report lists only interpolator paths among its worst
ten (``select_q[0]`` to ``product_rows_q[20]`` at -0.34 ps, the z weights at
+0.14 ps, the grid offsets at +0.13 ps). Run 015's sign-off timing at SS of
the final database gives the worst path through each unit's cells:

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - unit
     - worst (ps)
     - cells on paths under 100 ps
     - paths
   * - field interpolator
     - 13.0
     - 2,184 of 4,360
     - products, weights, offsets
   * - divide and square root
     - 21.1
     - 113
     - operand select into the leading-zero count
   * - operand network
     - 21.1
     - 30
     - divider operands and register-file writes only
   * - configuration registers
     - 48.8
     - 36
     - read-back select into ``rdata_q``
   * - register file
     - 84.6
     - 11
     - store read data through the bypass
   * - sequencer, result output
     - 132.4, 137.9
     - 0
     -
   * - MAC lanes
     - 233.7
     - 0
     -
   * - track input, crossing, AXI slave
     - 349.5 and more
     - 0
     -

So the lanes, the sequencer, the track and result ports and the
configuration side have room for area recovery. The interpolator and the
divider are where timing-driven mapping matters.

The synthesis script
====================

The flow maps every unit with ``&st; &dch; &nf`` followed by five rounds of
``&st; &syn2; &if -g -K 6; &synch2; &nf``. The script has no ``{D}``, so
``abc -D`` passes no target, and the log shows ``&nf`` and ``stime -c``
without one. We compared it, unit by unit, with the same script without the
five rounds (one mapping pass, the same buffering and sizing). Both slack
columns give the unit trial's worst register-to-register slack at SS, with
ideal clocks and no wires.

.. list-table:: Flow's script against one mapping pass (unit trials)
   :header-rows: 1
   :widths: 26 16 16 21 21

   * - unit
     - cells, flow
     - cells, one pass
     - slack, flow (ps)
     - slack, one pass (ps)
   * - field interpolator
     - 21,913
     - 17,996
     - 93.7
     - 250.2
   * - register file
     - 8,125
     - 5,620
     - 815.9
     - 874.8
   * - operand network
     - 7,959
     - 5,343
     - (no internal paths)
     -
   * - sequencer
     - 6,420
     - 5,249
     - 616.2
     - 626.8
   * - MAC lane
     - 4,325
     - 3,940
     - 483.2
     - 508.1
   * - divide and square root
     - 3,353
     - 2,662
     - 337.0
     - 237.8
   * - configuration registers
     - 6,835
     - 6,935
     - 675.9
     - 635.5
   * - track input
     - 2,017
     - 1,965
     - 711.1
     - 610.8

In the interpolator every stage gains slack (product rows 155 to 252 ps,
z weights 94 to 250 ps, offsets 128 to 305 ps), so the rounds cost cells and
slack there. The divider loses 100 ps on a path that closes at 21 ps after
routing, so it keeps the rounds. The configuration registers gain nothing
until their hold selects go (change C3).

Placement 016n confirms it on the whole design. From the placement log of
release 1.2 and of 016n::

    release 1.2   worst slack max -551.72 (before repair)
                  Resized 1324 instances: 289 up, 0 up match, 0 down, 1035 VT
                  worst slack max 0.06   Design area 15850 um^2
    016n          worst slack max -224.13 (before repair)
                  Resized 236 instances: 30 up, 0 up match, 0 down, 206 VT
                  worst slack max 0.83   Design area 14614 um^2

.. list-table:: Placed slack by unit, register data pins (release 1.2 and 016n)
   :header-rows: 1
   :widths: 30 18 17 18 17

   * - unit
     - worst, 1.2
     - under 50 ps, 1.2
     - worst, 016n
     - under 50 ps, 016n
   * - field interpolator
     - 0.1
     - 197
     - 0.8
     - 89
   * - divide and square root
     - 0.1
     - 10
     - 7.4
     - 5
   * - register file
     - 234.2
     - 0
     - 342.5
     - 0
   * - MAC lanes
     - 284.2
     - 0
     - 342.3
     - 0
   * - sequencer
     - 305.0
     - 0
     - 340.3
     - 0
   * - configuration registers
     - 388.6
     - 0
     - 390.3
     - 0

Candidate changes
=================

Every change below keeps each result bit-exact. Figures marked trial come
from a synthesis, the others are estimates. Ranked by what they save:

.. list-table::
   :header-rows: 1
   :widths: 28 17 12 14 29

   * - change
     - cells
     - um2
     - latency
     - timing risk at 850 MHz, SS
   * - C1, script by unit
     - -11,759 (016k)
     - -899.4
     - none
     - low, the interpolator gains slack
   * - C3, configuration clock gates
     - -2,530 (016m)
     - -224.7
     - none
     - none on paths, clock tree and scan hold
   * - C2, register-file read select
     - -1,061 (016l)
     - -131.1
     - none
     - divider operand paths
   * - C4, lane Booth rows
     - +126 (016l)
     - -26.4
     - none
     - none
   * - C5, divider on one pass
     - -691 (trial)
     - -61
     - none
     - high, not taken
   * - C6, column-wise compressor
     - about -500
     - about -45
     - none
     - product stage, not tried
   * - C7, half product array
     - about -3,900
     - about -520
     - first component at 8
     - breaks the 7-cycle requirement

C2's figures are the register file and operand network together, C3's the
configuration unit alone, each against 016k.

C1, synthesis script by unit (016k, trial). One mapping pass for every unit
but the divider (and the configuration registers until C3). 72,777 to 61,018
cells, 8,853.1 to 7,953.7 um2. No latency change. Timing as above.

C2, register-file read select after the register (trial, ``rtl_trial/regfile``).
The read address is registered one-hot (128 flops for 192 read-data flops)
and the entry is selected in the operand cycle, when the entries already
hold every write of the read cycle, so the write-to-read bypass goes. Module
equivalence proved with Yosys ``equiv_simple``/``equiv_induct``. 8,125 to
5,918 cells on the flow's script and 5,620 to 4,673 on one pass (016k to
016l, 5,603 to 4,647 cells and 754.1 to 628.8 um2). No latency change. The
operand cycle now holds two selects: in a trial of register file, operand
network, lane and divider together, the divider's operand endpoints fall
from 214.8 to 108.9 ps before placement, and in 016n the divider ends at
+7.4 ps with 30 endpoints under 100 ps against 15. The lanes keep over
340 ps. The risk is the divider after routing. The fallback is a divider
operand register, one cycle more of divider latency. That needs the
generator again, and a trial with ``DIVIDER_LATENCY = 17`` stopped in the
generator's own symbolic check (STEP, store words of context 0), so it is
not ready.

C3, one clock gate per configuration register (trial, ``rtl_trial/config``).
Each of the 48 plane registers and 7 global ones gets its own
``clock_gate`` with the reset ORed into its enable, and every register
loads the shared access data, or its reset value under reset. The hold
selects go. 6,835 to 5,159 cells on the flow's script and 4,309 on one pass
(016m: 6,863 to 4,333 cells, 863.1 to 638.4 um2). A 200,000-cycle random
comparison against release 1.3's module (50,097 writes, 756 table changes,
reads throughout) showed no difference, and a changed reset value or a
changed data bit in the trial was caught at once. No latency change and 390
ps of slack. The risk is in the clock tree, with 57 gates instead of 11, each
sized to ICGx4 by the flow, and gated leaves that the scan chains cross,
which already cost 857 hold chains here.

C4, lane Booth stage holding four rows (trial, ``rtl_trial/lane``). The low
4:2 compressor moves ahead of the Booth-stage registers, which hold 4 rows
instead of 6 (45 flops less per lane after constant bits). Module
equivalence proved. 4,325 to 4,219 cells on the flow's script, and on one
pass 3,940 to 3,978 cells but 556.1 to 549.6 um2. Stages and latency
unchanged, 499 to 519 ps of slack.

C5, divider on one pass (trial, not taken). 3,353 to 2,662 cells and 61
um2, but 100 ps less slack on operand paths that close at 21 ps after
routing, and C2 takes more from the same paths.

C6, column-wise compressor in the products (estimate, not tried). 266 fewer
half adders, about 500 cells and 45 um2. The tree feeds the registered rows
on the critical product stage, so it must be written column by column and
timed.

C7, half product array (trial of the products, generator run). Four
multipliers per cycle, each component over two cycles, the other half's two
rows carried. Products 7,838 to 4,039 cells and 1,030 to 541 um2 on one
pass, and product-row flops 192 to 68, about 3,900 cells and 520 um2 in
all. The first component cannot stay at 7 cycles, because both halves and
the final add do not fit in the sum stage. With components at t + 8, t + 10
and t + 12 and starts 6 apart, ``generate_rom --lanes 3`` on a copy of the
model schedules STEP at II 73 (72 now) and reports 1,469.5 cycles per track
against 1,456.0, so about 4,450 lane cycles against 4,800. It breaks the
requirements' 7-cycle field evaluation as the specification counts it, so
it is listed but not counted.

Tried and rejected, all unit trials:

* weights with three of four roundings derived from the fourth (exact):
  6,624 to 6,717 cells, ABC delay 1,316 to 1,538 ps;
* x, y and z components shifted through registers instead of selected:
  21,913 to 21,764 cells on the flow's script, but 17,996 to 18,847 on one
  pass. The 60,000-result comparison with release 1.3's unit passed;
* one-hot Booth digit selects: 7,348 to 9,783 cells on one pass;
* ROM with unused fields held from the previous bundle instead of zero:
  2,986 to 3,039 cells.

The sum
=======

.. list-table:: Before and after (whole-design syntheses)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - 1.3
     - 016k
     - 016l
     - 016m
     - 016m area
   * - field interpolator
     - 21,973
     - 17,942
     - 17,942
     - 17,942
     - 2,432.8
   * - register file
     - 8,018
     - 5,603
     - 4,647
     - 4,647
     - 628.8
   * - operand network
     - 7,969
     - 5,399
     - 5,294
     - 5,294
     - 612.2
   * - configuration registers
     - 6,863
     - 6,863
     - 5,151
     - 4,333
     - 638.4
   * - sequencer and kernel ROM
     - 6,545
     - 5,311
     - 5,329
     - 5,329
     - 592.3
   * - MAC lanes (3)
     - 13,011
     - 11,757
     - 11,883
     - 11,883
     - 1,639.5
   * - divide and square root
     - 3,395
     - 3,395
     - 3,403
     - 3,403
     - 380.8
   * - track input, result output, crossing, AXI, context store, resets
     - 5,053
     - 4,781
     - 4,781
     - 4,781
     - 652.9
   * - instances after flattening
     - 72,777
     - 61,018
     - 58,398
     - 57,579
     -
   * - standard-cell area (um2)
     - 8,853.1
     - 7,953.7
     - 7,635.1
     - 7,576.9
     -

C1 to C4 (016m) reach 57,579 instances, 20.9% fewer, with no latency
changed and every change checked against release 1.3's function. On the RTL
and netlist of 016l, and again of 016m, the bench passed 15 of 15 items and
the gate-level bench 11 of 11 tests from four starts, with
``bench_track_cycles=1470`` as before. Its twelfth item, the final
database, could not run without one::

    PASS  bench        15 of 15 items passed, 39 s
    ERROR gatesim      11 of 12 items passed, 156 s
            error final/build: files.odb: there is no file build/backend/eco_final.odb

The area falls 14.4%. In proportion to 60,000 cells it would fall 17.6%, to
7,299 um2, so 278 um2 remain. Flops hold 1,796.8 um2 of 016m and hardly
move. The unit that limits the area is the field interpolator, with 1,229
flops and the product array. Only C7 closes the gap, and it needs an
8-cycle first component. C5 and C6 give about 100 um2 between them, if
their timing allows.

Synthesis changes taken
=======================

The analysis trials above kept ABC's buffer pass and its XNOR and majority
cells for full adders. Two more changes to the synthesis script were tried
on release 1.3's RTL in scratch copies of the tree, and then the one-pass
mapping of C1 on top of them. Standard-cell area excludes the macros
(6,050.4 um2 in the SS Liberty files).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 10 12 14

   * - run
     - synthesis
     - cells
     - um2
     - placed cells
     - placed WNS (ps)
   * - 016a
     - release 1.3 from RTL, the flow of c0a8606
     - 72,777
     - 8,853.1
     - 73,883
     - -0.34
   * - 016b
     - 016a without ABC's ``buffer -c``
     - 65,353
     - 8,273.7
     - 69,359
     - +0.18
   * - 016c
     - 016b with full adders on ``FAx1``, inputs inverted
     - 60,703
     - 7,599.3
     - 64,900
     - -0.64
   * - 016d
     - 016c through the kit's own adder map, outputs inverted
     - 62,657
     - 7,708.1
     -
     -
   * - 016e
     - 016c with C1's one pass for all units but the divider (commit e304c42)
     - 52,605
     - 6,944.3
     - 55,397
     - +0.05
   * - 016f
     - 016e with the trial RTL of C2, C3 and C4
     - 49,622
     - 6,593.6
     -
     -

* Without ABC's buffers, placement's repair inserted 3,211 buffers in 888
  nets where it inserted 773 in 257 (016b against 016a), so 4,524 of the
  7,484 buffers stay out of the placed design.
* ``extract_fa -fa`` finds 2,764 full adders. Mapped with inverted inputs,
  the inverters merge into the driving gates where ABC can invert those;
  with the kit's map the output inverters cost 1,954 cells more.
* 016c went on through clock tree, global and detailed routing and finish
  in a scratch copy: 0 detailed-routing violations, 51 min from stitch to
  finish with a peak of 28.0 GB, and OpenROAD's post-route estimate of
  +103.4 ps setup and -23.6 ps hold before the ECO (release 1.2's route
  stage gave +97.6 and -29.4 ps). Sign-off was not run on it.
* 016a stopped at global route: ``scripts/check_clock_guides.py`` found one
  leaf clock net with 79.8 um of guides for a 32.5 um pin box (at most 1.6
  times and 40 um over). 016c passed that check.

016f's 49,622 cells and 6,593.6 um2 are 31.8% and 25.5% below release 1.3,
so the analysis' area gap closes without C7. The specification takes 016f
as the estimate of release 2.0's size and outline until RTL freeze.

What stays open
===============

* No clock tree, routing or sign-off timing on 016l or 016m, and no
  ``equiv`` check (it needs a final database). Placement 016n is of 016l.
* C2's divider paths after routing, and C3's clock tree and scan hold.
* The generator's failure with a 17-cycle divider, which C2's fallback
  needs.

=========================
Batch and kernel schedule
=========================

The engine runs a batch of up to eight track contexts through four kernels
(``SEED``, ``STEP``, ``PLANE`` and ``FINAL``). Each kernel is the operation
list of one context in ``model/program.py``. The ROM generator
(``model/generate_rom.py``) modulo schedules every kernel across the contexts,
checks the result and writes the kernel ROM. The same ROM drives the RTL
sequencer and the cycle model ``model/rom_model.py``, which must reproduce
``model/fit.py`` bit for bit.

The generated files begin with a line saying that they come from the
generator and must not be edited:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``rtl/kernel_rom.sv``
     - module ``kernel_rom``, a combinational case from the 8-bit address to
       the packed ``tfe_pkg::bundle_t``, all zero outside the kernels
   * - ``rtl/kernel_table_pkg.sv``
     - ``KERNEL_BASE``, ``KERNEL_LENGTH`` (II) and ``KERNEL_STAGES`` as flat
       vectors indexed by ``tfe_pkg::KERNEL_SEED`` to ``KERNEL_FINAL``, the
       16-entry ``CONSTANT_TABLE`` and ``ROM_LANES``
   * - ``model/rom.json``
     - the same bundles as field dictionaries, the kernel table and the
       constants, read by the cycle model

The ROM is generated for ``tfe_pkg::LANES``. Run
``python3 -m model.generate_rom --lanes 3 --emit`` after any change to the
program, and ``--lanes 3 4 5`` for the report below.

Batch sequence
==============

A batch loads its contexts, runs ``SEED``, then for each plane ``STEP`` with
R equal to the plane's step count followed by ``PLANE``, then ``FINAL``, and
unloads. A kernel with II bundles and S stages runs
``R * n + S - 1`` iterations of its II bundles, where n is the number of loaded
contexts or S, whichever is larger. A field with stage s in iteration i works
for iteration j = i - s, which belongs to context ``j mod n`` and is live when
``0 <= j < R * n`` and ``j mod n`` is below the number of loaded contexts.

Because n is at least S, iteration j + n of a context starts only after
iteration j has left its last stage. Every store write of an iteration
therefore lands before the next repeat of the same context reads the store,
and values that a repeat carries to the next (state, Jacobian, carried 1/N)
simply go through the store.

The cycle count of a batch is built from these parts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - phase
     - cycles
   * - load
     - 9 per context, one store word a cycle in word order 0 to 8, with the
       packet taken from the track input in the cycle of word 8, where the
       packet is waiting when its load starts (a back-to-back source: about
       17, because the input holds one packet and completes the next about 8
       cycles after the one before is taken)
   * - kernel run
     - ``(R * n + S - 1) * II``
   * - kernel change
     - 1 (the sequencer's setup cycle, before every kernel run)
   * - drain after ``FINAL``
     - 20
   * - unload
     - 11 per context with ``res_ready`` high: the result output holds one
       packet, and the next context's four words follow when beat 3 of the
       packet before enters the output register, so 7 idle cycles follow each
       packet's beat 3 and the 32 beats of a full batch span 81 cycles

Fixed latencies
===============

Cycle t is the cycle in which the bundle register holds the bundle. The
schedule uses these latencies exactly, with no slack in either direction.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - cycle
   * - operand of an operation issued at t
     - bus value of cycle t + 1
   * - lane result, last term issued at t
     - in the lane result register at t + 6, written (register file and/or
       store) in exactly that cycle
   * - divider result, started at t
     - t + 16, next start at t + 15 or later
   * - interpolator components, started at t
     - t + 7, t + 8, t + 9, next start at t + 3 or later
   * - register file written at w
     - readable by an operation issued at w, whose operand cycle w + 1
       selects the entry after the write
   * - store read at t
     - M0 to M3 and H usable by an operation issued at t + 1, or written to
       the register file (source M) at t + 2
   * - store written at w
     - readable by a store read at w + 1

A dependent lane operation is therefore 6 cycles after its producer's last
term when the value goes through the register file, and 8 cycles when it goes
through the store.

Scheduling
==========

The generator builds the dependence graph of one context's kernel. A name in
the store map that is read before it is assigned is read from the store. The
last assignment of a stored name is written to the store only when a later
kernel, or the unload phase, reads that word before writing it (a liveness
pass over the kernel sequence decides this). All other store words are free
scratch for the kernel and hold spilled values.

Operations are placed one at a time in order of their height (longest path to
the end of the kernel), each at the first cycle where every resource is free
modulo II:

* a lane for every cycle from the first to the last term of a multiply
  accumulate (terms in program order, at most a few idle cycles between
  them, no other accumulation in between);
* the divider for 15 slots and the interpolator for 3;
* 8 register-file read ports, counted per distinct value read, and 4 write
  ports;
* one store read and one store write per bank and cycle, where the write may
  carry the lo and hi halves of one word;
* one constant index each for K0 and K1, and one plane parameter on P;
* 16 registers, each value holding its register from its write to its last
  read, for fewer than II cycles.

An operand comes from a register, from the store read data of the previous
cycle, from a register reloaded from the store, or from K0, K1, P and H. A
value whose readers come late is written to a scratch word when it leaves its
unit, and later readers take it from the store. Several option sets (operand
preference, spill distance, start delay for nodes whose readers wait on other
inputs, register cap) and seeded random variants are tried at each II, and
a node that does not fit is moved forward in the order and the attempt
repeated. Among the IIs that schedule, the generator keeps the one with the
fewest cycles per kernel run in a full batch, ``(R * 8 + S - 1) * II`` with
R = 2 for ``STEP`` and 1 otherwise, so a smaller II is not taken when an
extra stage costs more than it saves.

A divider or interpolator start in a fill or drain iteration still runs the
unit. To keep the unit spacing across a kernel change (one setup cycle), a
divider start is kept in bundles 7 to II - 7 and an interpolator start in
bundles 1 to II - 1, so that 7 + 1 + 7 and 1 + 1 + 1 cycles separate the
last start of one kernel from the first of the next.

Checks
======

The generator stops with an error when any check fails. None is a warning.

* Two operations claiming one bundle field with different values (a modulo
  resource conflict or a port overuse) stop the assembly.
* Two register-file writes to one address in one bundle, a register needed
  for II cycles or more, or more than 16 live registers stop the register
  allocation.
* Every kernel is run symbolically on the ROM for 8, 1 and 3 contexts, and
  ``STEP`` with two repeats. Every value is an expression, so a wrong latency,
  a clobbered register, a wrong bus, a wrong stage or a read of a store word
  before or after the right write shows up as a wrong expression. The store
  words that later kernels read and every live unit result must equal the
  program-order evaluation. The run also stops on a store read and write of
  one bank address in one cycle (the plane word read counts as every word 0
  to 7), on two register-file writes to one address, and on divider or
  interpolator starts closer than their spacing.
* Divider and interpolator starts are checked across every kernel change.
* The stage count must be at most 8, the ROM at most 256 bundles and the
  constant table at most 16 entries with zero at index 0.

``tests/model/test_schedule.py`` corrupts bundles (a store write word, a
dropped register write, a result stage) and shows that the symbolic check
fails on each. ``tests/model/test_rom_model.py`` runs full and partial batches
(1 to 8 contexts, 1 to 8 planes, 1 to 4 steps) and tracks over the whole word
range through the cycle model and compares every result word and flag with
``fit_track``, and shows that a corrupted shift breaks the match.

Schedule report
===============

These figures were printed by ``python3 -m model.generate_rom --lanes 3 4 5``
for the current program. Packing is terms / (LANES x II). Divider and
interpolator occupancy are busy slots / II. Port figures are the used
fraction of the ports over II cycles. Registers is the largest number of live
registers in any bundle.

.. list-table::
   :header-rows: 1
   :widths: 10 10 6 6 10 10 10 10 10 10 10 8

   * - LANES
     - kernel
     - II
     - S
     - packing
     - divider
     - interp.
     - RF read
     - RF write
     - store read
     - store write
     - regs
   * - 3
     - SEED
     - 17
     - 3
     - 0.69
     - 0.88
     - 0
     - 0.02
     - 0.04
     - 0.06
     - 0.71
     - 2
   * - 3
     - STEP
     - 72
     - 3
     - 0.81
     - 0.21
     - 0.17
     - 0.26
     - 0.32
     - 0.69
     - 0.42
     - 13
   * - 3
     - PLANE
     - 59
     - 3
     - 0.98
     - 0.25
     - 0
     - 0.43
     - 0.33
     - 0.68
     - 0.49
     - 16
   * - 3
     - FINAL
     - 2
     - 5
     - 0.83
     - 0
     - 0
     - 0
     - 0
     - 1.00
     - 1.00
     - 0
   * - 4
     - SEED
     - 17
     - 3
     - 0.51
     - 0.88
     - 0
     - 0.02
     - 0.04
     - 0.06
     - 0.71
     - 2
   * - 4
     - STEP
     - 58
     - 3
     - 0.76
     - 0.26
     - 0.21
     - 0.32
     - 0.38
     - 0.68
     - 0.40
     - 16
   * - 4
     - PLANE
     - 46
     - 3
     - 0.95
     - 0.33
     - 0
     - 0.54
     - 0.39
     - 0.71
     - 0.58
     - 16
   * - 4
     - FINAL
     - 2
     - 5
     - 0.62
     - 0
     - 0
     - 0
     - 0
     - 0.75
     - 0.75
     - 0
   * - 5
     - SEED
     - 17
     - 3
     - 0.41
     - 0.88
     - 0
     - 0.02
     - 0.04
     - 0.06
     - 0.71
     - 2
   * - 5
     - STEP
     - 50
     - 4
     - 0.70
     - 0.30
     - 0.24
     - 0.35
     - 0.45
     - 0.82
     - 0.47
     - 16
   * - 5
     - PLANE
     - 39
     - 4
     - 0.89
     - 0.38
     - 0
     - 0.56
     - 0.46
     - 0.90
     - 0.68
     - 16
   * - 5
     - FINAL
     - 2
     - 5
     - 0.50
     - 0
     - 0
     - 0
     - 0
     - 0.75
     - 0.75
     - 0

The reference track has 6 planes with 2 steps each, and a full batch holds 8
tracks. The budget is 4,800 / LANES cycles per track.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - LANES
     - batch cycles
     - cycles per track
     - budget
   * - 3
     - 11,704
     - 1,463
     - 1,600, met
   * - 4
     - 9,412
     - 1,177
     - 1,200, met
   * - 5
     - 8,662
     - 1,083
     - 960, missed

The figures assume that each packet is waiting when its load starts. From a
back-to-back source a context's load takes about 17 cycles, which is why the
bench's sustained figure at 3 lanes, 1,470 cycles per track, lies above the
table's.

At 4 lanes the batch is 72 load cycles, 170 for ``SEED``, 6 x 1,044 for the
two-step ``STEP`` runs, 6 x 460 for ``PLANE``, 24 for ``FINAL``, 14 kernel
changes, 20 drain cycles and 88 unload cycles. ``STEP`` takes two thirds of
the batch.

At 5 lanes the lanes are not the limit. ``STEP`` stays at II 50 against a
lane bound of 36 because its values outlive the 16 registers and its store
read ports are 82% busy, so LANES = 5 does not meet its budget with this
program and generator. The cycle model gives the same batch count as the
report for the reference batch at the emitted LANES.

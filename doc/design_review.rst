=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row below is a fault that was
shown with a failing case, the fix now in the specification, and the test or
run that shows the fix. A second set of cases (R2-1 to R2-4) came from a later
reading of the plan and the requirements. R3-1 to R3-3 are the cases of the
chi-square cut (CHI2_CUT and result flag 4), which came with version 2 of the
register map.

Whether each covering test passes on the design as it stands is in the
README's list of what is closed and open.

Where the fix is RTL that a bench run covers, the last column also names one
or more faults. Each is a patch in ``tests/faults/`` that takes the fix out
again, and sign-off's ``faults`` check plants it in a copy of the design and
expects the named run to fail (``signoff/tfe.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One context's routines run one at a time cannot hide the 6-cycle lane
       latency. An RK4 stage has a dependent chain of about 25 cycles for
       42 operations, so 48 stages take about 1,300 cycles against 1,200.
     - high
     - Batches in lockstep with kernels modulo scheduled across the contexts,
       kernel-only ROM with stage predicates.
     - generator report (``schedule.rst``); bench ``workload``
       (``FIGURE track_cycles``)
   * - DR-2
     - The stage Jacobian needs tx/N. On the divider that is 102 operations
       of 15 cycles per track, over the 1,200-cycle budget.
     - high
     - First-order Jacobian per step without field gradients. One root per
       step, one division per plane and one per seed. N and 1/N at the other
       stages are refined by Newton iterations on the lanes.
     - ``tests/model/test_precision.py``; divider occupancy in the generator
       report
   * - DR-3
     - State, covariance, Jacobian, hits, chi-square and ID take 42 of 64
       store values per context, and an RK4 step keeps 28 across a field
       request, so 70 are needed.
     - high
     - Hits and ID move to the 16-bit side fields of the store words.
     - ``tests/model/test_store_map.py``; bench ``tracks`` with 8 planes and
       8 contexts; fault ``side_fields_overwritten``
   * - DR-4
     - Field components, divider results and a seed arriving at a time set
       by ``trk_valid`` meet kernel stores on one write port with nothing to
       decide the winner.
     - medium
     - Every writer of the register file and the store is placed by the
       schedule. The ports move data only in the load and unload phases.
     - generator port checks (``tests/model/test_schedule.py``); bench
       ``random`` and ``backpressure``; fault
       ``track_load_outside_load_phase``
   * - DR-5
     - Loads and stored results need 3,400 to 4,400 register-file writes per
       track on 4 ports, and 5 lanes need 10 operands from 8 read ports.
     - medium (high at 5 lanes)
     - Store read data feeds lane operands directly, and lane results go
       straight to the store write data. The generator counts ports per
       bundle.
     - generator port report for LANES = 3, 4, 5 (``schedule.rst``)
   * - DR-6
     - The control strip (x 45 to 99, y 0 to 15) had to hold about
       1,150 um2 of cells in 810 um2.
     - high
     - Strip made 36 um tall, divider moved beside the register file.
     - placement run 002, density map and layout picture
       (``runs/002_first_placement.rst``): control strip at 44%
   * - DR-7
     - The interpolator's eight products per cycle, 512 capture flops,
       corner permutation and parity trees come to 10,000 to 16,000 cells,
       not 8,000.
     - medium
     - Estimate raised to 12,000 cells, weights made once per evaluation.
     - first synthesis cell count by unit (``runs/``)
   * - DR-8
     - A toggle handshake in the crossing replays the last write after a core
       reset, creates an access at address 0 after a cfg reset, and can miss
       a one-cycle core reset.
     - high
     - Four-phase level handshake with idle reset states, each reset carried
       into the other domain, the core half takes a request only after seeing
       it low since its reset, a pending access ends SLVERR.
     - bench ``reset_core`` and ``reset_cfg``; ``make prove-crossing``
       (``tests/formal/prove_crossing.py``, ``abc pdr``), which proves the
       RTL against the crossing's reset outcomes and refutes the copy without
       ``armed_q`` once the clock sources may drift (``verification.rst``,
       formal proof of the crossing); faults
       ``crossing_request_kept_in_reset``,
       ``crossing_core_reset_not_carried``,
       ``crossing_cfg_reset_not_carried``, ``crossing_abort_answers_okay``
       (benches) and ``crossing_without_armed`` (bounded search of the
       formal model with drift)
   * - DR-9
     - With tx = ty = -2^23, 1 + tx2 + ty2 wraps the 48-bit accumulator and
       the root gets a negative radicand.
     - medium
     - Accumulate overflow detected in the loop and saturated in the true
       direction. Defined, flagged divider results.
     - bench ``saturation``; ``tests/model/test_fit.py``; lane and divider
       unit tests (``tests/unit/``); faults ``lane_overflow_not_detected``
       (bench), ``sqrt_negative_not_flagged`` and
       ``divide_by_zero_not_flagged`` (divider unit test)
   * - DR-10
     - A clock gate keeps the synchronous reset from the flops behind it, so
       a core reset with the engine running leaves old state.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - bench ``reset_core`` in mid-traffic; four-state reset simulation
       ``scripts/check_reset_x.py``, which fails when the reset is taken out
       of one gate's enable; fault ``control_gate_without_reset``
   * - DR-11
     - After a core reset in mid-packet the parser takes beat 3 as a head and
       stays two beats off.
     - medium
     - A beat index in every beat of both streams. The parser drops beats
       until index 0.
     - bench ``reset_core`` with a packet half accepted; fault
       ``parser_ignores_beat_index``
   * - DR-12
     - A field word split by a core reset is written with a zero low half,
       and a grid write with tracks in flight lands at an unknown cycle.
     - medium
     - Staging with index and valid bit, cleared by reset, SLVERR for an
       unmatched high half. Registers that the datapath reads are writable
       only while stopped and empty.
     - bench ``axi``; faults ``staging_kept_over_core_reset``,
       ``unmatched_high_half_accepted``,
       ``datapath_registers_always_writable`` and
       ``datapath_registers_writable_while_draining``
   * - R2-1
     - A port wait inside a modulo-scheduled kernel moves one operation but
       not another, so two results meet on one write port or a quotient
       arrives before its write field.
     - high
     - Ports move data only in the load and unload phases, where no
       arithmetic is in flight. Kernels contain no wait point.
     - by construction of the sequencer; bench ``backpressure`` (gaps on
       ``trk_valid`` and ``res_ready``); fault
       ``track_load_outside_load_phase`` (bench ``random``)
   * - R2-2
     - A bundle can read one half of a store word while writing the other
       half. A 1R1W array does not define the read data then, and every
       other check passes.
     - medium
     - No read and write of one bank address in one cycle, side fields
       included.
     - generator check (``tests/model/test_schedule.py``); assertion in
       ``context_bank``
   * - R2-3
     - An accumulation that overflows 48 bits and returns into range gives 8
       by one reading and 8,388,607 with the flag by the other.
     - medium
     - The first overflow fixes the saturation direction and flag until the
       next load, and the order of the terms is part of the result.
     - ``tests/model/test_fit.py``; lane unit test (``tests/unit/``); fault
       ``lane_overflow_not_sticky`` (bench ``random``)
   * - R2-4
     - The plan registers every port next to its pin. A registered
       ``res_ready`` (or ``axi_bready``, ``axi_rready``) reaches the output
       register one cycle late, so a beat that the sink has already taken is
       offered again, unless each stream gets a second, skid output register.
     - medium
     - The three ready inputs select the hold multiplexer of their output
       registers directly, as ``interface.rst`` states. Every other input is
       captured next to its pin. The ready paths are pin, multiplexer select
       and flop, and they are held to the port budgets (590 ps for ``res_``,
       1,290 ps for ``axi_``) like every other port. The RTL is unchanged, so
       the frozen design stays as it is.
     - sign-off timing in ``func`` (port budgets and port skew); bench
       ``backpressure`` (``res_ready`` low at random and in stalls) and
       ``axi`` (``axi_bready`` and ``axi_rready`` held low at random);
       faults ``result_ready_registered``,
       ``write_response_ready_registered`` and
       ``read_response_ready_registered``
   * - R3-1
     - Flag 4 is taken from another track's chi-square. With ``res_ready``
       low the next packet is unloaded while the previous one is still
       leaving, so a flag computed as the chi-square is unloaded, or held a
       cycle behind the packet buffer, belongs to the neighbouring track.
     - medium
     - The flag is computed at the output from the buffered packet's own
       chi-square, a signed greater-than against CHI2_CUT, as beat 0 enters
       the output register. The buffer holds the packet until its beat 3 has
       left.
     - bench ``chi2_cut`` (16 tracks whose flags alternate, under random
       ``res_ready`` and long stalls, and cuts at 0, -1, the most negative
       value, a track's own chi-square and one below it); faults
       ``chi2_flag_tied_low`` and ``chi2_cut_greater_or_equal``
   * - R3-2
     - A CHI2_CUT write that lands during a batch flags some of its tracks
       against the old cut and the rest against the new one, at a cycle that
       the model cannot predict.
     - medium
     - CHI2_CUT is RW*, so it is written only while the engine is stopped and
       empty, and any other write answers SLVERR without effect.
     - bench ``chi2_cut`` (a cut of 0 written while a batch runs) and ``axi``
       (writes while running and while a result is held); fault
       ``chi2_cut_writable_while_running``
   * - R3-3
     - A core reset while a flagged result waits at the output. A kept output
       register sends the old beat 0 with its flag after the reset, and a
       kept cut flags the next tracks although the reset should have
       returned it to the value that flags none.
     - medium
     - A core reset clears the packet buffer and the output register and
       returns CHI2_CUT to 0x7F_FFFF, at which no track is flagged.
     - bench ``chi2_cut`` (core reset with a flagged beat 0 held at the
       output, then the same tracks at the reset cut)

Release 2.0
===========

Release 2.0's changes (``specification.rst``, Release 2.0 sizes) were
reviewed from the requirements, the specification with the changes and the
model alone. Timing figures are from OpenSTA on small hand-built paths with
the kit's SS Liberty files, ideal clocks and the kit's wire RC. Checked and
found sound: register-file writes and reads of one entry in the same and in
adjacent cycles from each write port, and a read in the cycle of a
store-to-register move; the lane's results and overflow flag with the
compressor level moved (corner cases and 20,000 random pairs); writes to the
configuration registers as a reset ends, read-back with a gate closed,
reset values and scan; the lanes' operand cycle (368 ps at LVT); the clock
tree with the new gates near the root; the outline's arithmetic, the bank
places and the pins per edge.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20-1
     - The specification's gate list put PLANE_COUNT and GRID_SHIFT behind
       one gate. A register loads whenever its gate is open, so a write of
       PLANE_COUNT = 3 would set GRID_SHIFT to 0x3 (a shift of -9), and a
       write of GRID_SHIFT = 0x000C0C0C would set PLANE_COUNT to 12.
     - high
     - Each of the 55 RW* registers has its own gate, listed by name;
       CONTROL and BATCH_IDLE keep the control gate with a hold
       multiplexer. The RTL had separate gates already.
     - bench ``axi`` and seven other runs (PLANE_COUNT reads 2 where 3 was
       written); fault ``plane_count_and_grid_shift_one_gate``
   * - R20-2
     - The divider's setup stage and the interpolator's address stage run
       in the operand cycle, which now also holds the register-file entry
       select (143 ps at LVT, 197 ps at RVT). The interpolator's 250 ps of
       one-pass slack could fall to 53 to 107 ps, and the divider's operand
       paths closed at 21 ps after routing in release 1.3.
     - medium
     - None in the plan yet. The divider keeps the restructuring rounds.
       If the routed timing misses, the fallback is an operand register in
       front of the divider, one more cycle of latency and the generator
       run again.
     - routed timing of release 2.0 (run 017, sign-off's SS parasitics,
       ``scripts/review_paths.py``): select into the divider's setup stage
       +54.7 ps (``b_zeros_q[0]``), into the interpolator +411.7 ps; both
       meet, and the fallback is not needed
   * - R20-3
     - Four rows at the Booth-stage registers need a second level of 4:2
       compressors ahead of them, not the first row as the specification
       said. With full-adder cells at RVT the stage arrives at 969 ps, 134
       ps before the end of the cycle, without wires and skew.
     - medium
     - The specification names the level. The stage is timed in placement;
       LVT leaves 415 ps.
     - lane unit bench and equivalence proof against release 1.3's lane;
       routed timing of release 2.0 (run 017, sign-off's SS parasitics):
       +299.1 ps into the Booth-stage registers (``low_sum_q[6]`` of lane 0)
   * - R20-4
     - The width of the rounding add is not stated. Terms (M, M), (M, M),
       (M, 4) with M = 2^23 - 1 sum to 2^47 - 2 without overflow, and at a
       shift of 23 a 48-bit rounding add would wrap to -8,388,608 where the
       model saturates to +8,388,607. The case predates release 2.0.
     - medium
     - The lane shifts first, adds the round bit to the 24 kept bits and
       saturates from the bits above them and the round bit, so no 48-bit
       rounding add exists. The specification now says so.
     - lane unit bench, the case and its negation at every shift (131,632
       results)
   * - R20-5
     - The size is counted after synthesis, and without ABC's buffers more
       buffering moves into placement, so the placed count rises above the
       synthesized one by more than before.
     - medium
     - None: the plan's size is the synthesized count, as the requirements'
       planned cells and sign-off's ``size`` check count it. The placed
       count is reported beside it (55,397 placed against 52,605
       synthesized in trial 016e).
     - ``size`` and goal ``synth_cells``; README targets table
   * - R20-6
     - The specification still freezes release 1.3's outline, at which
       release 2.0's cells would start at 46% instead of 54%.
     - medium
     - Release 1.3's core stays until release 2.0's RTL freeze, where the
       flow derives the outline once and the new figures replace it.
     - at the freeze (run 017): ``frozen_core`` 197.856 x 123.660 um,
       ``scripts/check_floorplan.py`` (frozen die and core pass at 017's
       placement, 56.4% used) and goal ``die_area_um2`` at most 25,167 um2
       in ``signoff/tfe.toml``
   * - R20-7
     - The region table is written for a 200 x 126 um frame. At 197.9 x
       123.7 um several regions end outside the core, and the track input
       overlaps the lower context bank by 1.6 um.
     - low
     - The table is restated at the freeze for the derived core, with the
       track input between the context banks (y 73.6 to 88).
     - the specification's region table; ``scripts/check_floorplan.py`` at
       017's placement (pins, macros, halos pass)

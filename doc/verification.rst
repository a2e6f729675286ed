============
Verification
============

The design is checked against the bit-exact model at three levels: the
model's own tests, a bench per unit, and the self-checking top-level bench
that the ``signoff`` command runs on the RTL, on the netlists, for coverage
and for mutants. The project's own scripts cover what ``signoff`` does not
measure. Each check below was seen to fail once on a deliberately broken
input, and that input is named. The broken copies that sign-off's ``faults``
check plants are kept as patches in ``tests/faults/`` (Faults, below), and
those of the crossing proof in ``tests/formal/``. The other broken copies are
not kept.

Model
=====

``python3 -m pytest tests/model`` runs the model's tests: the unit
arithmetic (including the 48-bit overflow that returns into range), the
store map, the precision of the fixed-point fit against the double-precision
reference on 300 ordinary tracks, the generator's checks, the cycle model
of the kernel ROM against ``fit_track`` on full and partial batches, and
result flag 4 at cuts around a track's chi-square. The model holds both
releases (``model/release.py``). A configuration names its release, and
release 1.2, the default, has no CHI2_CUT, never sets flag 4, refuses a cut
and reads CAPABILITY version 1. Each release's ``tests/make_cases.py`` names
its own, so each bench is checked against its release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - test
     - seen to fail on
   * - store map
     - maps with a collision, a misplaced fixed word, too many values
   * - precision
     - a reference with a 1% stronger field
   * - generator checks
     - three corrupted bundles, a same-address store read and write, divider
       starts too close together, a kernel change with a result in flight
   * - cycle model against ``fit_track``
     - a ROM with one lane shift changed
   * - chi-square cut (flag 4)
     - a greater-or-equal compare; a compare of the unsigned words
   * - releases
     - release 1.2 with the cut register; release 1.2 with version 2

Unit benches
============

Each runner builds its benches with Verilator and compares every result with
``model/arith.py`` or with a reference written from ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - runner
     - what it drives
     - seen to fail on
   * - ``tests/unit/run_units.py``
     - ``mac_lane`` (131,536 results) and ``divide_sqrt`` (119,344), corners
       of every shift and scale, resets in flight
     - an overflow that is not sticky; a divider without the final remainder
       correction
   * - ``tests/unit/run_memory_units.py``
     - ``field_interpolator`` (1,800 components), ``register_file``,
       ``context_store``
     - a rounding constant off by one, a register file that selects the
       entry before a write of the read cycle lands (fails at cycle 2), a
       read register that does not hold
   * - ``tests/unit/run_periphery_units.py``
     - AXI slave, crossing and registers (CHI2_CUT included) with resets of
       each domain at 24 offsets; the track parser against a reference parser
     - an access replayed after a core reset, staging kept across a cfg
       reset, a wrong drop count and five more
   * - ``tests/unit/run_core_units.py``
     - the sequencer with a test program: contexts, stages, plane words,
       load and unload words, flags, the idle rule
     - liveness, an unload word and the idle counter, each broken in turn

The crossing bench runs with a synchronizer model
(``tests/unit/synchronizer_skew.sv``) whose first flop takes a changing input
one edge late at random, at the specified clocks with two phase offsets and
with ``clk_core`` slower than ``clk_cfg``, and with one-cycle resets of each
domain in mid-transfer (a core reset twice, the second swept in 125 ps steps).
The cfg reset mark cleared without waiting for its echo now fails it
(unexpected field-map writes and wrong read data). The ``armed_q`` term taken
out of the clearing of the core reset mark passes all four runs as well. The
cfg half drops the request and raises the echo on one ``clk_cfg`` edge, so the
core sees the two at most one edge apart and never takes that request again.
The term matters for a second core reset of fewer than eight ``clk_core``
edges that begins as the mark of the first one falls (``specification.rst``),
an alignment that the bench's sweeps have not hit. The proof below refutes the
copy within the timed bound and the specified reset length once the two clock
sources may drift, because four ``clk_cfg`` cycles can then span seven
``clk_core`` edges.

A scratch variant of the model (not kept) that also delays each change by a
random wire delay of up to 300 to 1,000 ps before the first flop can put the
two levels two edges apart. It makes the ``armed_q`` copy fail, but it makes
the unchanged RTL fail the same double-core-reset test as well (an access
executed after the second reset, in 9 of 12 runs at 300 to 850 ps against 7
of 12 for the copy), so it does not separate them and is not used. Two edges
of skew need the two arrivals to differ by more than a ``clk_core`` cycle,
since a flop resolves late only when its input changes within its aperture.
The crossing relies on that bound, which is now constrained and measured as
described below.

Formal proof of the crossing
----------------------------

``make prove-crossing`` runs ``tests/formal/prove_crossing.py``, which proves
the outcomes of ``interface.rst`` for the crossing with SymbiYosys and ABC's
property-directed reachability (``abc pdr``). The engine ends with a proof of
every property or with a counterexample, so the result is not bounded by a
depth. The runner checks ``rtl/config_crossing.sv`` and copies that it
patches in its run folder (``build/formal`` by default) with
``tests/formal/without_armed.patch`` and ``tests/formal/without_echo.patch``.
It fails when a result differs from the table below, and on a time-out (one
hour for each proof), an unknown result or a patch that does not apply.

The harness ``tests/formal/crossing_harness.sv`` drives the crossing alone and
abstracts it as follows:

* One global step may carry an edge of each clock, each enabled by a free
  toggle. Every ``clk_cfg`` period holds exactly two ``clk_core`` edges, and
  one of them may fall on the same step as the ``clk_cfg`` edge, so the phase
  is free. On a shared step each flop takes the other domain's level from
  before the step. For drift between the two sources, ``SLIP_CFG_EDGES`` = 8
  lets a ``clk_cfg`` period hold one or three ``clk_core`` edges once in eight
  periods.
* ``tests/formal/synchronizer_model.sv`` takes the place of ``synchronizer``.
  Its first flop may keep the old level at the first edge after a change, and
  it takes the new level at the second, so every synchronizer passes a change
  on the second or third edge of its own clock. This is what a wire gives
  whose arrival lands less than one period of the capturing clock after its
  launch, as the 588 ps bound does for the request and the echo and the
  1,176 ps bound for the other crossing wires. The held request and response
  fields are read without delay, since they are taken two edges after their
  level is seen.
* The raw resets are free inputs, low together at power-up, and either can
  fall at any step. Each is held low over at least four ``clk_cfg`` edges and
  eight ``clk_core`` edges, or seven with drift (the specified 9.4 ns). They
  pass through ``reset_synchronizer`` as in ``tfe.sv``.
* A request may be offered in any ``clk_cfg`` cycle, and its address and data
  carry a two-bit tag that the harness counts. The core side answers as the
  access pipeline of ``config_registers`` does, two ``clk_core`` cycles after
  ``access_valid``, with a free error bit, and a core reset clears it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - property
     - holds when
   * - ``no_replay``
     - an access runs at most once, never after a core reset that began after
       its request was accepted, and never after its request was answered
       SLVERR
   * - ``same_address``, ``same_data``, ``same_write``
     - an access carries the fields of the last accepted request
   * - ``response_expected``
     - a response answers the outstanding request once, and no response
       follows a cfg reset
   * - ``okay_cause``, ``read_data``
     - OKAY follows only an access that ran and completed without error, and
       a read returns its own data
   * - ``error_cause``
     - SLVERR follows only an access that failed or a core reset that was in
       progress when the request was accepted or began after it (with drift,
       also one that ended up to two ``clk_cfg`` cycles before)
   * - ``core_reset_quiet``, ``cfg_reset_quiet``, ``cfg_reset_silent``
     - no access, request or response is taken in a cycle that follows a
       reset cycle of its domain
   * - ``core_reset_blocks``
     - no request is accepted once ``reset_core`` has been high for four
       ``clk_cfg`` edges, or five with drift (three is refuted)
   * - ``response_bound``, ``link_bound``
     - with both domains out of reset, a pending request is answered within
       12 ``clk_cfg`` cycles, and ``link_ready`` returns within 12 cycles

The ``cover`` task of ``tests/formal/crossing.sby`` reaches an OKAY read, an
SLVERR after a core reset and an access that runs after a cfg reset, so the
assumptions leave these outcomes possible.

``make prove-crossing`` on this machine ran the four proofs in parallel, one
thread each, in 5 min 36 s and at most 344 MB:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - design
     - result
     - time
     - failed property
   * - ``rtl/config_crossing.sv``
     - proved
     - 191 s
     -
   * - copy without ``armed_q``
     - proved
     - 162 s
     -
   * - copy without ``armed_q``, with drift
     - refuted
     - 336 s
     - ``okay_cause``, ``read_data`` (``no_replay`` in an earlier run)
   * - copy without the echo (the core reset mark cleared as soon as
       ``armed_q`` is set)
     - refuted
     - 33 s
     - ``no_replay``

The copy without the echo is the input that the runner must see fail. With
``--drift`` the runner also proves the RTL with drift, which took 26 min.
We also ran the proof once with shorter core resets (harness parameter
``RESET_CORE_EDGES``) and exact frequencies:

* The copy without ``armed_q`` is refuted with resets of seven ``clk_core``
  edges (``okay_cause`` and ``read_data``, 77 s). In this counterexample and
  in the one with drift, a second core reset starts in the cycle in which
  the mark of the first one falls. The cfg half sees the mark low for one
  cycle and accepts a request, and the echo of the first reset is still high
  when the second one ends (``specification.rst``).
* The RTL with resets of six ``clk_core`` edges is refuted on
  ``error_cause``, because a request accepted just after such a short reset
  can still be answered SLVERR. With ``error_cause`` and
  ``core_reset_blocks`` loosened as for drift, it is proved (170 s). With drift and resets of six ``clk_core`` edges,
  ``abc bmc3`` refutes it on ``no_replay`` in 19 s, so with drift the RTL
  holds at the specified reset length with no cycle to spare.

The proof leaves out the AXI slave and the configuration registers beyond
their access pipeline. ``link_abort`` and ``cfg_reset_seen`` are not checked,
only the two tag bits of each held field are compared, and the bounds of 12
cycles are those proved, not the smallest.

Request and echo timing
-----------------------

The request leaves ``u_config_crossing.request_q_reg`` for
``u_request_sync.sample_q_reg``, and the echo leaves ``core_echo_q_reg`` for
``u_core_echo_sync.sample_q_reg``. Both launching flops are clocked by
``clk_cfg`` and both first flops by ``clk_core``. The held request data
(``request_write_q``, ``request_address_q``, ``request_data_q``) are taken two
``clk_core`` cycles after the request is seen, so the general one-period bound
covers them and they take no part in the difference.

``constraints/func.sdc`` bounds each of the two wires between 0 and 588 ps
from its launching clock pin, with clock latency ignored because the clocks
are asynchronous. The arrivals can then differ by at most 588 ps. With up to
100 ps of ``clk_cfg`` skew between the launching flops and 100 ps of
``clk_core`` skew between the first flops this gives 788 ps, and 388 ps of the
1,176 ps period remain for the first flops' setup and hold window.

In OpenSTA a pin-level ``set_max_delay`` overrides the clock-level one, but a
false path always wins over a path delay, whatever the specificity. The
clock-level ``set_false_path -hold`` from ``clk_cfg`` to ``clk_core`` left the
minimum bound unconstrained, so it now starts only at the held request data
and the cfg reset mark, the 48 other flops that reach ``clk_core``. The
``shift.sdc`` is unchanged. OpenSTA still times the two ``D`` inputs in
``shift`` against the general 1,176 ps bound (1,052 ps of slack at SS), but
with ``scan_en`` high the first flops take their scan inputs, so the crossing
does not depend on the difference there.

We timed run 008's routed database (``eco_final.odb``, before these
constraints were in the flow) with sign-off's libraries and SS and FF
parasitics and the new ``func.sdc``. Arrivals are measured from the launching
clock pin, as the constraints time them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 18 17 17

   * - wire
     - corner
     - late arrival
     - early arrival
     - slack, 588 ps bound
     - slack, 0 ps bound
   * - request
     - SS
     - 96.6 ps
     - 81.3 ps
     - 464.3 ps
     - 78.6 ps
   * - echo
     - SS
     - 80.1 ps
     - 67.6 ps
     - 481.6 ps
     - 64.6 ps
   * - request
     - FF
     - 49.0 ps
     - 42.1 ps
     - 525.3 ps
     - 37.9 ps
   * - echo
     - FF
     - 40.1 ps
     - 35.5 ps
     - 534.0 ps
     - 31.7 ps

The worst slacks of the design stay as they were (setup +7.79 ps at SS, hold
+8.57 ps at FF). ``signoff run --only sdc,constrained,exceptions,slack`` on
run 008's build with the new ``func.sdc`` passed all four checks (22
exceptions against 18 before).

``scripts/report_crossing.py`` reads the libraries and parasitics from the
sign-off folder of a run (``build/signoff/tfe`` by default), the routed
database (``build/backend/eco_final.odb``) and ``constraints/func.sdc``. At SS
and FF it prints the arrival of each change at its first flop and the clock
arrivals at both ends, all from the ``clk_cfg`` and ``clk_core`` sources. Each
change is placed against its own first flop's edge, late data against an early
clock and early data against a late one, and the worst difference between the
two is held below the ``clk_core`` period. It fails when the difference
reaches the bound, and when a timing script, a SPEF file, a pin or a line of
the session cannot be read. On run 008:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - request at ``D``
     - echo at ``D``
     - capture clock
     - worst difference
   * - SS
     - 189.9 to 225.5 ps
     - 176.2 to 209.1 ps
     - 284.2 to 329.5 ps
     - 93.0 ps
   * - FF
     - 102.3 to 119.7 ps
     - 95.0 to 111.6 ps
     - 177.6 to 203.8 ps
     - 50.6 ps

Both launching flops hang on the same ``clk_cfg`` leaf, and the differences
are mostly the 5% spread that the derates put on the whole ``clk_core`` tree.
The script failed on a sign-off folder whose timing scripts name SPEF files
that do not exist, and at SS with the bound set to 90 ps.

The two mutants that survive sign-off's mutant check change no port of the
top level, so only unit benches catch them:

* a bit of the divider's leading-zero count (``leading_zero_count.sv``,
  ``count_2[5]``) matters only for operands of magnitude 4 to 15, which the
  kernels never divide. The divider bench runs every magnitude below 64 and
  fails on it (864 errors in 25,488 results).
* a bit of the sequencer's load word counter (``load_word_q[2]``) loads the
  nine words in another order with the same store contents. The sequencer
  bench checks the load order of ``schedule.rst`` and fails on it.

Sign-off's mutant check runs only the top-level bench, so its figure still
counts both as survivors.

Top-level bench
===============

``tb/tfe_tb.sv`` was written from the specification, apart from the RTL. It
compares every result word with the expected words that
``tests/make_cases.py`` computes with the model, and it checks the ports
against ``doc/interface.rst`` in every cycle: no transfer accepted in reset,
ready pulses, results held until taken, counters. It has twelve runs:
``workload``, ``tracks``, ``backpressure``, ``reset_core``, ``reset_cfg``,
``axi``, ``parity``, ``saturation``, ``random`` with two seeds,
``chi2_cut``, which release 1.3 added, and ``batch_fill``. The ``workload``
run prints ``FIGURE track_cycles`` and ``FIGURE lanes``. ``batch_fill`` offers
eight of the workload's reference packets back to back at ``BATCH_IDLE`` 1, 5
and 10, checks every result, and fails when the first result comes before the
eighth packet is complete, so the engine's own hold on ``trk_ready`` while it
loads a packet must not count as idle input.

A flipped bit in one expected word fails the run that reads it. Of the 30 and
20 mutants that ``signoff`` draws, the bench catches 29 and 19 (the two
survivors are described above). The ``tracks`` run ends with a sweep of hit
errors, in which every plane of four eight-track segments has its own error
between 2 and 8 mm and the hits lie 130 to 200 mm off the path, so a one-bit
gain error in a lane's adder shows in q/p. It fails on a stuck carry bit of
lane 0's adder (6 errors on 4 tracks), which only one track of the
``saturation`` run caught before. ``tests/make_cases.py`` stops if the kernel
ROM leaves any lane with fewer than two multi-term gain sums per plane update
in the sweep, so a change of ROM cannot take the case away unseen. The sweep
sets the saturation flag on 33 of the run's 57 tracks.

In the ``axi`` run, ``clk_cfg`` runs at 1/3.3 of the ``clk_core`` rate for its
last stretch, because at the exact 2:1 ratio the core half of the crossing
always samples a request after the next ``clk_cfg`` edge, and a fault in the
held request data stays hidden. The other runs keep the specified periods.

Chi-square cut
--------------

The ``chi2_cut`` run holds the cases of result flag 4 (review rows R3-1 to
R3-3). The model fits each segment with its own cut, and the bench compares
every result word as in the other runs. The first six segments run the same
eight tracks on three planes: six ordinary ones, with chi-squares from 1.45
to 3.26, and two whose chi-square saturates at 0x7F_FFFF and at 0x80_0000.
``tests/make_cases.py`` stops if a segment does not give the flags in the
table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - case
     - CHI2_CUT
     - flagged, and what the bench does
   * - reset value
     - 0x7F_FFFF, not written
     - none, although one track equals the cut
   * - zero
     - 0
     - every track but the one at 0x80_0000
   * - equal
     - 0x00_7A04, the chi-square of track 0
     - the three ordinary tracks above it and the one at 0x7F_FFFF
   * - one below
     - 0x00_7A03
     - track 0 as well
   * - negative
     - 0xFF_FFFF (-1)
     - every track but the one at 0x80_0000
   * - most negative
     - 0x80_0000
     - every track but the one equal to it
   * - back-pressure
     - the 8th smallest of 16 chi-squares
     - every other track, with ``res_ready`` high 60% of the cycles and
       stalls of 50 to 650 cycles
   * - write during a batch
     - the 4th smallest of 8
     - 4 tracks. A write of 0 while STATUS shows the batch running answers
       SLVERR, and the cut reads back unchanged.
   * - core reset
     - 0, then the reset value
     - Two flagged tracks are held with ``res_ready`` low until their beat 0,
       flag 4 set, waits on ``res_data``. After a core reset no beat appears,
       CHI2_CUT reads 0x007F_FFFF and the same tracks leave unflagged.

Between the first two segments the bench writes 0xFF80_0000 and 0x5AFF_FFFF
and reads back 0x0080_0000 and 0x00FF_FFFF. The ``axi`` run has CHI2_CUT in
its list of registers (reset value, random values with random upper bits,
writes while running and while a result is held), and 0x003C takes the
place of 0x0034 in its twelve unmapped addresses. Every run that reads
CAPABILITY expects version 2, where release 1.2's bench expects version 1.

Two scratch copies of the RTL (not kept) were run as well. One computes the
flag into a register a cycle behind the packet buffer, so a packet leaves
with the previous track's flag, and it fails ``chi2_cut`` from its second
segment on. One without the reset of CHI2_CUT fails ``chi2_cut`` and
``axi``. No mutant of the default draw falls in the cut logic.

``signoff run --only bench,coverage,mutants`` with the ``chi2_cut`` run passed
every bench item (11 runs), 99.8% of lines and 99.4% of branches, and caught
29 of 30 and 19 of 20 mutants, with the two survivors described above.

Own scripts
===========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - script
     - checks
     - seen to fail on
   * - ``scripts/check_reset_x.py``
     - four-state simulation (Icarus) from unknown flops and memories: no
       control output unknown after each reset, readies low in reset
     - the reset taken out of the run register's clock-gate enable; the
       output buffer's full flag without reset
   * - ``scripts/check_floorplan.py``
     - utilization, outline (ratio, and the die and core frozen at RTL
       freeze), halos and keep-outs, pin sides, macro orientation, routing
       layers (clock trunk and branches from M5), scan flops and chains
     - a context bank turned R180; a die widened by 0.54 um; clock nets
       allowed from M4
   * - ``scripts/check_bitslice.py``
     - each lane and register-file flop within 2 um of its site, bit order
       across lanes
     - a site moved by 5 um; two bits swapped
   * - ``scripts/check_vt.py``
     - SLVT at most 25% of cells
     - a netlist mapped with SLVT allowed (50.7%)
   * - ``scripts/check_clock_tree.py``
     - ``clk_core`` insertion delay to every sink, macros included, and skew,
       at SS and FF, on sign-off's extracted parasitics; with
       ``--report-only`` the same figures on the clock-tree stage's estimate,
       where only a session that cannot finish fails
     - a missing database; the clock tree of run 003 (394.8 ps at SS)
   * - ``scripts/compare_clock_tree.py``
     - the clock-tree stage's figures and group means beside sign-off's
     - a report without its SS section
   * - ``scripts/check_clock_guides.py``
     - after global routing, every clock net's guides within 1.6 times its
       pin box's half perimeter or 40 um beyond it, no trunk or branch guide
       below M5 longer than 2 um, no clock net without guides
     - run 008's global-route database (2 detours, 24 trunk runs below M5);
       a missing database
   * - ``scripts/check_clock_layers.py``
     - the clock tree's trunk and branch nets (those that drive only clock
       buffers and clock gates) routed on M5 and above, apart from pin stubs
       of 2 um or less, in the final DEF
     - run 007's final database, whose trunk ran on M4 (454 segments)
   * - ``scripts/clock_path.py``
     - a sink's clock path level by level at one corner: driver, place,
       fanout and half perimeter of each net, arrivals and wire delays (a
       reading, not a pass or fail)
     - a sink name that matches no pin; the pin names with the netlist's
       escapes doubled
   * - ``scripts/review_paths.py``
     - the worst setup paths at SS of review rows R20-2 and R20-3, or with
       ``--hold`` the worst hold endpoints at FF, on sign-off's parasitics (a
       reading; it fails only when a group finds no registers or no path)
     - register patterns that matched no flop (the divider's setup stage
       named without ``_reg``)
   * - ``flow/route_demand.tcl``
     - the global route's guide length on M2 to M4 in 5 um bins, drawn
       (a reading, not a pass or fail)
     - a placed database, which holds no guides
   * - ``scripts/clock_wire_rc.py``
     - clock wire resistance and capacitance per um by layer and per via,
       fitted to sign-off's extraction (a measurement, not a pass or fail)
     - a SPEF without the clock nets
   * - ``scripts/report_crossing.py``
     - the request and echo arrivals at their first synchronizer flops at SS
       and FF, and their difference against one ``clk_core`` period
     - a bound of 90 ps on run 008; a sign-off folder without parasitics
   * - ``scripts/pin_table.py``
     - the pin table of the integration notes from the abstract LEF, every
       signal pin on one die edge with a port shape
     - a missing LEF; a pin without a port; an unparsed line; a pin moved
       1 um inside the east edge
   * - ``scripts/compare_pins.py``
     - two releases' pins from their LEFs or generated tables: the same rows
       and bus widths, each on the same edge and layer with the same kind
       of bit order, and the same order of rows along every edge, and
       between two LEFs of every pin. Moved positions are listed, not
       failed. Between tables the order of bits inside a bus is not compared
     - a missing table; a table with a line that it does not parse; a copy
       of run 017's LEF with ``trk_valid`` moved to the south edge on M5
       (edge, layer and order); run 010's table against run 017's
       (``res_valid`` and ``res_ready`` in the other order)
   * - ``scripts/check_views.py``
     - the hand-off views: every view present and not empty, pins of the
       LEF, both timing models and the netlist agree, pin sides and layers
       as the floorplan sets them, LEF obstructions on M1 to M7 and the M8
       straps with supply pins on M9 only, every port has its arcs to its
       clock, FF clock-to-output faster than SS, SPEF net count, both clocks
       in both SDC files, GDS layers and die area
     - a LEF without ``trk_data[5]``; an FF model without the ``res_ready``
       hold arc; the SS model copied in as FF; ``trk_valid`` moved to the
       south edge on M5; ``res_valid`` related to ``clk_cfg``; a GDS on the
       wrong layers; an empty FF SPEF and a missing shift SDC
   * - ``flow/bitslice.tcl`` (run on its own)
     - every lane and register-file flop found by name and placed, none more
       than 2 um from its site
     - a database with one register-file flop renamed
   * - ``flow/config.tcl`` (``corner_libs``)
     - one Liberty file for each group, Vt and corner
     - a library folder holding two different SIMPLE RVT FF files
   * - ``tests/scan/run_scan_shift.py``
     - a pattern shifted through every chain of the netlist (Verilator),
       with a model written for each clock gate that ``tb/models`` lacks
     - a netlist with chain 3 cut at position 400; run 008's netlist before
       the generated models (no model for the ECO's ICGx4 in SLVT); a
       generated clock gate whose output is held low
   * - ``scripts/check_clock_layers.py --no-worse-than``
     - a patch's clock trunk and branch runs below M5 over 2 um no more than
       in its start's DEF
     - ``tests/cases/clock_layers_worse.def`` (two runs) against
       ``clock_layers_start.def`` (one)
   * - ``scripts/stage_digests.py --compare``
     - a rebuild's 22 stage outputs equal to another build's table, such as
       run 010's (``runs/010_stage_digests.txt``)
     - a table with one digit of the route stage's digest changed
   * - ``scripts/endpoint_slacks.py`` and ``scripts/compare_endpoint_slack.py``
     - every endpoint's setup and hold slack in both modes at SS and FF, one
       session each, set beside release 1.2's by name; an endpoint outside
       the patch's fan-out that moves over 2 ps fails unless a net or cell
       that the patch changed lies on its worst path; a change file that
       misses a changed cell or pin fails; the distribution of every
       endpoint's move is given, and a negative slack in the patched design
       fails. On release 1.2's final database
       with sign-off's parasitics every one of sign-off's 27,314 checks of a
       ``func`` session agreed to 0.0000 ps
     - ``tests/cases/endpoint_slack/shifted`` (one endpoint 3 ps later, no
       cause), ``truncated`` and ``short`` (tables cut off), ``negative``
       (one hold slack of -0.5 ps on both sides); a change file of
       release 1.2's ECO with one of its eight swaps left out. On release
       1.3's patch it passed in the development build of run 013
   * - ``eco/check_held_wires.py`` (patches)
     - every minimum-area patch (RECT) of a wire is read from the DEF, and
       their count equals the wire's own, net by net
     - the development build's final DEF of run 013 with one RECT written
       with two spaces, which the DEF reader takes and the parse does not
       (``FAIL: _00003_: 1 patches in the wire, 0 in the DEF``; the same
       check stood in ``eco/route_held.py`` before, seen to fail the same
       way)
   * - ``eco/check_held_wires.py`` (corners and cells)
     - routed corners facing a held clock wire's corner closer than the
       corner spacing of M2 to M5, and patch cells whose own M2 shapes stand
       at a held clock net's M2 wire; fails if any remains, and before the
       route lists the clock nets to route instead
     - the development build's final database of run 013 (attempt a), where
       it found 3 corners and 2 patch flops against clock wires. With every
       untouched net held, its corner part found 101 of the 102 net pairs of
       a patch net and an untouched net that sign-off's ``routing`` check
       listed there as corner spacings (each pair on its layer), and none
       that sign-off did not list (run 014). A corner is convex on its net's
       outline with the net's pin shapes included: without them, run 014's
       first check took a held via inside an ICG's M2 clock pin for a corner
   * - ``eco/eco_route.tcl`` (every signal net)
     - no net of two pins or more is left without a wire and unrouted
     - run 014a's inputs, where the patch's four clock leaves were not
       passed to the route (``clknet_4_0_0_u_config_registers.geometry_clock
       (CLOCK) has no wire and is not routed``)
   * - ``eco/marker_table.py``
     - a router's markers by rule, layer and objects, every marker parsed
     - a report whose marker has no layer (``FAIL: 1 markers not parsed``)
   * - ``flow/power_grid.tcl`` (supply checks)
     - every supply pin connected, ``check_power_grid`` on both nets, every
       M8 strap joined to M7 by vias
     - the grid of run 006 (M8 on a 20 um pitch), whose VDD strap at
       107.88 um had no vias down to M7

Faults
======

Sign-off's ``faults`` check plants each patch of ``tests/faults/`` in a copy
of the design, builds the bench again and expects the named run to fail
where the unchanged copy passes (``signoff/tfe.toml``, 24 faults).
Each patch takes one
fix of the design review (``design_review.rst``) out of the RTL in the
smallest way, and its first line says what it breaks. We applied every patch
by hand to a copy as well and ran the top-level bench on it, with the ten runs
that it had then, and with all eleven for the three patches of the cut,
``result_ready_registered`` and ``crossing_without_armed``. The patch
``result_ready_registered`` was made again, with the same change, for the
declaration that the cut flag added to ``result_output.sv``.
No top-level run reaches a zero divisor or a negative radicand, so the
divider bench is named for the two divider faults.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - fault
     - review row
     - fails
     - first error
   * - ``crossing_request_kept_in_reset``
     - DR-8
     - ``reset_cfg``
     - no address taken after the cfg reset
   * - ``crossing_core_reset_not_carried``
     - DR-8
     - ``reset_core``
     - read in the crossing at a core reset answered OKAY with 0
   * - ``crossing_cfg_reset_not_carried``
     - DR-8
     - ``reset_cfg``
     - staged low half kept through a cfg reset (``STATUS`` 5)
   * - ``crossing_abort_answers_okay``
     - DR-8
     - ``reset_core``
     - read in the crossing at a core reset answered OKAY with stale data
   * - ``crossing_without_armed``
     - DR-8
     - bounded search of the crossing's formal model with drift
     - ``no_replay`` at step 55
   * - ``control_gate_without_reset``
     - DR-10
     - ``reset_core``
     - ``run`` still set after the core reset (``STATUS`` 0)
   * - ``parser_ignores_beat_index``
     - DR-11
     - ``reset_core``
     - the second half of the cut packet completes a track (ID 4008)
   * - ``staging_kept_over_core_reset``
     - DR-12
     - ``axi``
     - ``STATUS`` 5 after a core reset
   * - ``unmatched_high_half_accepted``
     - DR-12
     - ``axi``
     - unmatched high half answered OKAY
   * - ``datapath_registers_always_writable``
     - DR-12
     - ``axi``
     - ``PLANE_COUNT`` written while running
   * - ``datapath_registers_writable_while_draining``
     - DR-12
     - ``axi``
     - ``PLANE_COUNT`` written with run cleared and a result held
   * - ``result_ready_registered``
     - R2-4
     - ``backpressure``
     - result packet cut after one beat
   * - ``write_response_ready_registered``
     - R2-4
     - ``axi``
     - write response changed before it was taken
   * - ``read_response_ready_registered``
     - R2-4
     - ``axi``
     - read response changed before it was taken
   * - ``lane_overflow_not_detected``
     - DR-9
     - ``saturation``
     - chi-square and flags of the first track
   * - ``lane_overflow_not_sticky``
     - R2-3
     - ``random`` (seed 1)
     - chi-square 0x7FFFFF where the model gives 0x800000
   * - ``sqrt_negative_not_flagged``
     - DR-9
     - ``tests/unit/run_units.py``
     - 3,296 of 125,488 divider results wrong
   * - ``divide_by_zero_not_flagged``
     - DR-9
     - ``tests/unit/run_units.py``
     - 2,197 of 125,488 divider results wrong
   * - ``side_fields_overwritten``
     - DR-3
     - ``tracks``
     - track ID read as 0 and chi-square saturated
   * - ``track_load_outside_load_phase``
     - DR-4, R2-1
     - ``random`` (seed 1)
     - slopes of track 2
   * - ``chi2_cut_greater_or_equal``
     - R3-1
     - ``chi2_cut``
     - flag 4 on the track whose chi-square equals the reset cut (also fails
       ``tracks``, ``saturation`` and ``random``)
   * - ``chi2_flag_tied_low``
     - R3-1
     - ``chi2_cut``
     - flag 4 missing at a cut of 0
   * - ``chi2_cut_writable_while_running``
     - R3-2
     - ``chi2_cut``
     - cut write during a batch answered OKAY (also fails ``axi``)
   * - ``plane_count_and_grid_shift_one_gate``
     - R20-1
     - ``axi``
     - PLANE_COUNT reads 2 where 3 was written (fails eight runs)
   * - ``idle_counts_refused_beats``
     - idle rule (``specification.rst``, Batches and kernels)
     - ``batch_fill``
     - first result 26,927 core cycles before the eighth packet is complete,
       at each of the three ``BATCH_IDLE`` values (the other eleven runs pass)

``crossing_without_armed`` passed all eleven top-level runs that the bench had
before ``batch_fill`` and the four runs of
the crossing bench, for the reason given under unit benches, and the bench's
fixed clocks cannot give the drift that its counterexample needs, so no bench
case was written for it. Its entry runs ``tests/formal/prove_crossing.py
--search 64`` instead: a bounded search of the formal model with drift, which
finds no counterexample on the RTL within 64 steps (about a minute) and one on
the patched copy at step 55 (10 s). A bounded search is a test and proves
nothing; the proof is ``make prove-crossing``. The rows of the review whose fix is the schedule, the
floorplan or an estimate (DR-1, DR-2, DR-5 to DR-7, R2-2) have no fault, and
R3-3 is covered by the ``chi2_cut`` run alone. With ``-j 4`` the check took
207 s and at most 2.9 GB for its first 20 entries, nearly all of it in 19
builds and runs of the top-level bench (the unchanged copy and 18 faults) and
two runs of the divider bench. With the three entries of the cut,
``signoff run --only faults`` caught 23 of 23 in 353 s, on a machine that was
running a layout flow at the same time. Its memory was not measured. With
``idle_counts_refused_beats``, ``signoff run --only faults -j 4`` caught 25 of
25 in 837 s, again beside a layout flow.

=======================================================
Run 012: the chi-square cut as a patch on release 1.2
=======================================================

Release 1.3 adds CHI2_CUT and result flag 4 (``doc/interface.rst``) to
release 1.2's signed-off layout by a scripted patch, not by a new run of the
flow. ``make`` rebuilds release 1.2's final database from its own commit,
checks its stage digests against run 010's, and applies ``eco/chi2_cut.tcl``
to a copy. These are the runs of this session on that path. No closing run
finished, so release 1.3 is not signed off, and the figures below are from
the development build (run 012a) unless a line names another run.

The start
=========

``make start`` extracts commit 94be157 into ``build/release-1.2/src`` with
``git archive`` and runs its own ``make eco`` there, with none of the outer
make's variables, so its thread counts are its own (4, 14 for detailed
routing, 8 for the ECO's router). On this machine it took 88 min (15:08 to
16:36) and matched run 010 at every stage::

    $ python3 scripts/stage_digests.py --stages release-1.2 --build build/release-1.2/src/build \
          --compare runs/010_stage_digests.txt
    PASS: all 22 stage outputs equal runs/010_stage_digests.txt

``runs/010_stage_digests.txt`` is run 010's table from
``runs/010_rebuild.rst``, as ``scripts/stage_digests.py`` wrote it. The
patch stages depend on ``build/release-1.2/digests.txt``, which exists only
after that comparison passes.

Synthesis against release 1.2
=============================

``eco/compare_synthesis.py`` reads both synthesized netlists. It counts every
instance line, so its release 1.2 count (71,865) is ten above the 71,855 of
the README's earlier table, which left out the tie cells::

    cells: 71865 in build/release-1.2/src/build/flow/synth.v, 72777 in build/flow/synth.v (+912)
    registers: 6337 and 6361
    added register: u_config_registers.chi2_cut[0]_reg
    ...
    added register: u_config_registers.chi2_cut[23]_reg

No register was removed or renamed, and no port changed. The 912 extra cells
are ABC's own restructuring of the new RTL. The patch adds 279.

The edit
========

The change is known from the RTL diff (``eco/rtl.patch``), so the edit is
written by hand in ``eco/chi2_cut.tcl`` rather than copied from the new
synthesis. It keeps every start cell and reconnects 52 pins:

- address decode of word 13 in the global page (0x0034), of word index 13 in
  any page and of CAPABILITY (13 cells);
- the RW* write rules at 0x0034 in front of ``error_q`` and ``commit_q``, and
  the geometry gate's enable (8 cells);
- GRID_SHIFT, which was the group's default word, holds at word 13
  (15 x 2 cells and 4 selects);
- CHI2_CUT: 24 SDFHx1 flops named as the new synthesis names them, each with
  an inverter for Q and an AO221 (AO22 for the sign bit), selects and reset
  buffered for each byte;
- read-back: every bit of the read register takes CHI2_CUT at word 13 and
  zero above bit 23, bits 8 and 9 give version 2 (40 cells);
- a five-level signed compare tree (70 cells) and the flag into
  ``res_data[20]_reg``'s next state (4 cells).

Each new flop is clocked from the leaf of the geometry flop nearest it, at
most six new flops a leaf (leaves drove 4 to 12 flops), and joins chain 2,
which holds GRID_SHIFT, after ``z_reference[4]_reg``. The chains become
262, 867 to 868 and 892 flops.

Before routing, the edit was tried on the start's clock-tree database
(placement parasitics) and on a copy of the final database without routing:

- sign-off's ``equiv`` proved the patched netlist equal to the new RTL's
  synthesis on the first try (6 of 6 items, 32 s); on the final database's
  copy ``equiv`` and ``frozen`` passed (7 of 7: 279 cells added, none
  removed, resized or moved);
- a ripple compare of 22 majority stages left 27.2 ps of setup slack on
  ``res_data[20]_reg/D`` at SS with placement parasitics; the tree gave
  119.3 ps;
- the index-13 decode drove 29 and 30 pins and left 11.9 ps on GRID_SHIFT's
  flops; one select for each byte or axis gave at least 150 ps;
- the address bits were first taken at the copy nearest the decode, at the
  end of a chain of five buffers (918 ps of arrival); they are now taken at
  the root.

Routing the patch
=================

The incremental route is the release 1.2 ECO's (``flow/eco_route.tcl``):
guides only on the rerouted nets, stored access points, a routing window,
untouched wires put back. It needed these changes for a patch of 430 nets:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - attempt
     - what the tool said
     - cause and fix
   * - 1
     - ``[ERROR DRT-1231] Pin u_sequencer.lane_shift\[6\]_reg/D does not
       have access point``
     - Release 1.2's ECO left eight cells on another Vt than the one whose
       points they hold. They are now routed as the master of their points,
       which the swap handling already did for cells swapped in the same
       session.
   * - 1
     - the window spanned the die to its west edge
     - the scan enable tap was the ``scan_en`` port net itself, which has no
       driving cell and so read as distance 0; a port-driven copy is now
       placed at its pin
   * - 2
     - ``Wrong number or type of arguments for overloaded function
       'dbAccessPoint_create'``
     - OpenROAD's Tcl interface takes no index for ``uint32_t``. The points
       of classes that the start lacks are added in Python
       (``flow/access_classes.py``) before the patch session. Pin access on
       every class of every master took 23 min (1,736 scratch cells), so it
       covers the masters of ``eco/masters.txt`` (2 classes, 15 s).
   * - 4
     - first round after three iterations: 354 markers, 230 on the patch's
       nets; the second round then stopped on DRT-1231 at
       ``u_config_registers.plane_variance\[74\]_reg/SE``
     - the compare tree sat halfway between the cut and chi-square flops,
       near (110, 63) um; it now follows the chi-square flops (238 markers,
       114 on the patch's nets)
   * - 5
     - DRT-1231 on the same pin in the second round, with every cell's
       points present in the database before the round
     - the first round now runs up to 20 iterations
   * - 6
     - DRT-1231 on the same pin in the first round's fifth iteration
       (191 markers left after the fourth)
     - that pin's net (``net1003``, a scan enable branch) is not among the
       patch's nets. The router reads the points of the nets that it routes,
       and reaches this one only when it rips up an untouched net at a
       marker. Such a net is now rerouted with the patch's nets and the
       round starts again.

   * - 7
     - the first round stopped on the same DRT-1231 in its fifth iteration,
       ``net1003`` was rerouted, and the second round passed its fifth
       iteration but kept 349 markers from its eleventh on; its eighteenth
       stopped on ``[ERROR DRT-0255] Maze Route cannot find path of net
       clknet_0_u_config_registers.gen_plane\[5\].plane_clock in worker of
       routeBox ( 40470 22800 ) ( 42750 26790 )``
     - open. The router rips up untouched nets, clock nets among them, at
       markers in its later iterations, although they have no guides; near
       the window's edge (40.47 um) such a net cannot be routed again.
       ``signoff help closing`` says that wire type FIXED and dont_touch do
       not stop this, and that held nets must be made special in a scratch
       session from the DEF, with the changed nets' wiring spliced back.
       That, and smaller windows for the configuration block, the result
       output and the 24 cut nets, are the next attempt.

Each routing iteration over the window (181 x 90 um, 40 to 216 um in x)
takes 7 to 8 min in its first two passes at 8 threads and 20 GB, and 1 to
2 min after.

The closing runs
================

Run 012 (fresh clone at 01a1b18, ``make signoff SIGNOFF_FLAGS=--record``)
was stopped after 30 min, in its start's detailed routing, once attempt 4
showed that its patch stage would stop at DRT-1231. Run 012b (fresh clone at
e1453e4) was stopped after 13 min, in its start's clock-tree stage, once attempt 6
showed the same. Neither reached the patch.

The layout after these runs
===========================

The paths above are those of the session's commits. After it, the checkout
holds release 1.2 whole: ``rtl/``, ``tb/``, ``constraints/``, ``flow/``,
``design.json``, ``signoff/tfe.toml``, release 1.2's cases and faults and the
Makefile's stage rules equal 94be157's, so ``make eco`` builds release 1.2
in ``build/flow`` and ``build/backend`` and ``make start`` holds it to run
010's table. ``git archive`` and ``build/release-1.2`` are gone. Release 1.3
is built in ``build/release-1.3/src``, a copy of the checkout with
``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/flow.patch`` applied, and
its stages run there with ``eco/release.mk``. Its configuration is
``signoff/tfe_chi2_cut.toml``, run in the copy. The scripts that only the ECO
uses moved from ``flow/`` to ``eco/`` (``eco_route.tcl``, ``eco_place.tcl``,
``access_points.tcl``, ``access_classes.py``). The patch stage will end
after placement, and ``eco/route_patch.tcl`` routes it into ``routed.odb``,
which the timing ECO starts from.

We checked the new layout on the build of this record, whose flow and back
end were linked from the rebuild above. The extraction before the ECO had not
been linked, and a new one would change the ECO stage's input (the SPEF
carries its date), so it was linked from the same build. None of the 13
stamps changed. Make would run two reports again,
``clock_tree_estimate.txt`` and ``clock_guides.txt``, because their scripts'
dates are the checkout's, and both gave byte-identical files when run into a
scratch folder. ``make start`` was run with make's ``-o`` for those two
files, so nothing in ``build/flow`` or ``build/backend`` was written.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - result
   * - ``make start``
     - PASS, all 22 stage outputs equal run 010's
   * - synthesis of the copy
     - 2 min 30 s, byte-identical to run 012a's ``synth.v``; 72,777 cells,
       24 registers added and none removed
   * - ``signoff run signoff/tfe_chi2_cut.toml --only
       lock,design,bench,coverage,mutants`` in the copy
     - lock not applicable, bench 15 of 15, 99.78% lines and 99.36%
       branches, mutants 29 of 30 and 19 of 20, in 3 min 15 s
   * - ``--only faults`` in the copy
     - 23 of 23 in 310 s
   * - ``signoff run signoff/tfe.toml --only bench``
     - 14 of 14 (release 1.2's ten runs)
   * - both releases' ``tests/make_cases.py``
     - every case file byte-identical to the committed one
   * - ``.ci/run`` on a copy of the checkout with an empty ``build/``
     - 11 of 11 steps passed in 10 min 41 s, 8 min 30 s of it the flow to
       placement (73,030 cells)

Nothing of release 1.3 after its synthesis has run in the new layout.

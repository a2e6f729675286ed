=====================================================
Run 021: release 2.0's timing ECO with a hold buffer
=====================================================

Run 021 is the timing ECO of run 020's routed database with a hold-buffer
step, and the whole sign-off of its result. Run 020
(``runs/020_idle_rule_scan_enable.rst``) ended at SIGNOFF FAIL with hold
-0.27 ps at FF at one SRAM pin, on a path whose cells were all at RVT, the
slowest flavor, so that the ECO's Vt swaps could add no delay there. No RTL,
constraint or stage before the ECO changed, so the design was not laid out
again.

It ran in a clone of the day's head (``/work/close``) with ``build/``
linked to run 020's build folder under ``/var/cache``. The clone's files
were dated back before ``make``, so that only content decides what runs
again. Every stage up to and including the ECO's access points kept its
digest, and the access points' outputs were written again with the same
digests; the ECO stage, its finish, the sign-off run, the own checks and the
views ran. Thread counts are the flow's fixed ones (4 a stage, 8 for the
ECO's router, 12 jobs for ``signoff run``). Nothing else ran beside it.

The change
==========

``flow/eco.tcl`` (e99e280, 5b29974, d4166f1). After the Vt swaps, each
endpoint still under the hold floor (3.0 ps and the reference-register
offset: 3.17 ps) takes a ``BUFx2_ASAP7_75t_R``, the hold repair's own
master, in front of its pin alone (``insert_buffer -load_pins``), placed at
the pin, in rounds of up to four. The stage stops if a buffer gains no hold
or takes setup under its target where it falls. The new cells are legalized
with every other cell locked and routed with the slew buffers in the
incremental route (``eco/eco_route.tcl``). ``flow/eco_masters.txt`` names
the hold buffer's master, so that its access-point classes are looked up;
the routed database held all of them.

The first ``make eco`` (e99e280) printed the worst setup before and after
the buffer as ``0.00`` ps: ``sta::worst_slack_cmd`` gives seconds, and the
swaps' hold floor and setup target had read it as ps, so that a swap was
kept only where the worst slack did not fall at all. The figure is converted
since (5b29974). Run 020's ECO reverted no swap, and this ECO took the same
eleven swaps with and without the conversion. A ``make signoff`` at 5b29974
was stopped in its first minute, in the ECO stage, to take the story of run
020 out of the new comments (d4166f1); it gave no result.

The ECO
=======

The log of the ECO stage at d4166f1::

    worst slack max 16.12
    worst slack min -0.27
    Port registers later than the target after the swaps: 0
    Drivers to buffer: 0
    Hold endpoints under the floor of 3.17 ps after the swaps: 1
    Round 1: hold buffer eco_hold_0 before u_field_interpolator.gen_bank[4].u_bank.u_ram/ce_in at {120.712 124.044}: hold -0.27 to 10.31 ps, worst setup 16.12 to 16.12 ps
    Hold buffers: 1 at 1 endpoints; endpoints under the floor left: 0
    worst slack max 16.12
    worst slack min 3.46

The swaps are run 020's (two to SLVT for setup, nine to RVT for hold). The
buffer took the name ``eco_hold_08600`` (``insert_buffer`` appends a number)
and was legalized at (123.120, 123.930) um, beside the SRAM's pin. Its
access points came from a placed hold buffer of the same class. The
incremental route rerouted its two nets in one round with 0 violations in
33 s, and put back the wires of the 62,525 untouched nets in the window. The
ECO stage took about 6 minutes.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at d4166f1 (021a) gave::

    FAIL  slack        36 of 37 items passed, 324 s
            fail pending/*: nothing fails under the pending row tfe:slack: remove the row
    SIGNOFF FAIL tfe (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Hold met at every corner and mode, so the only failure was the pending row
itself. The row was removed and ``runs/signoff.csv`` took 021a's figures
(7dbe63c). ``make signoff`` at 7dbe63c (021), on the same build, gave::

    PASS  slack        36 of 36 items passed, 385 s
    PASS  faults       25 of 25 items passed, 471 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took about 29 minutes for ``signoff run`` and 10 for the own checks and
the views. The own checks passed (floorplan and scan targets, bit slices,
SLVT, clock tree on sign-off's parasitics, clock layers, crossing arrivals,
scan shift, reset X, views) but the clock guides at global route, which
miss on run 020's three nets, since the global route is run 020's. ``make
signoff`` therefore exits with an error.

The release run on the same build, ``signoff run signoff/tfe.toml
--release -j 12 --out build/signoff/release`` at 7dbe63c, gave SIGNOFF PASS
with the same 30 checks passed and the same figures, in about 38 minutes
(faults 25 of 25, record 20 of 20).

The ECO's hold endpoint reads +10.80 ps at FF in sign-off (the ECO's own
reading: +10.31 ps). The worst hold at FF is now +3.46 ps, at
``u_field_interpolator.gen_bank[5].u_bank.u_ram/addr_in[7]`` from
``gen_bank[4].address[7]_reg``, then +3.77 ps at bank 2's ``we_in`` and
+3.87 ps at a context bank's ``wdata_in[55]``: SRAM pins whose hold times
come from the typical-only views, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - setup at SS, ``func`` / ``shift``
     - +16.1 / +440.2 ps
     - +16.1 / +440.2 ps
   * - hold at FF / SS
     - -0.27 / +22.6 ps
     - +3.46 / +22.6 ps
   * - clock tree at SS (insertion / skew), sign-off's parasitics
     - 325.0 / 67.6 ps
     - 325.0 / 67.6 ps
   * - clock tree at FF
     - 209.7 / 51.2 ps
     - 209.7 / 51.2 ps
   * - port skew / clock slew
     - 41.5 / 29.9 ps
     - 41.5 / 29.9 ps
   * - cells placed / cell area
     - 59,520 / 8,290.1 um2
     - 59,521 / 8,290.2 um2
   * - wire / vias
     - 372,304 um / 651,166
     - 372,304 um / 651,166
   * - power at TT / drop (estimates)
     - 62.60 mW / 1.54%
     - 62.60 mW / 1.54%
   * - verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 30 passed

The layout picture of run 021's final database
(``build/backend/eco_final.png``) is byte for byte run 020's
(``runs/layout_020.png``): one buffer does not show at that scale. The stage
digests are in ``runs/021_stage_digests.txt``; they equal run 020's up to
the ECO's access points.

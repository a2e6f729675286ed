=====================================================
Run 003: scan chains, clock tree and first routing
=====================================================

The back-end stages ran for the first time on a full-size placement of the
design: 81,537 cells and 6,753 scan flops, from the synthesis before the ABC
delay target was applied, placed by the flow as it stood just before commit
061b526 (run 002 came later from the improved synthesis). The back-end
scripts are those of the commit that adds this record. Each stage ran with 4
threads from the database that the stage before it saved. The run reached
detailed routing and was stopped in its second iteration, to free the
machine for the back end of run 002's placement, so there is no routed
database, GDS or sign-off run from it.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - time
     - result
   * - stitch (``flow/stitch.tcl``)
     - 2 min
     - chain 0 (``clk_cfg``) 262 flops, chains 1 to 7 927 or 928 flops
       each; no chain ends on a synchronizer's first stage
   * - clock tree and repair (``flow/clock_tree.tcl``)
     - 18 min
     - setup at SS from -82 ps to -7.3 ps (TNS -17 ps), hold at FF +8.4 ps
       after 2,884 hold buffers; 17,808 um2, 57% utilization
   * - global route and repair (``flow/route.tcl``)
     - 13 min
     - no overflow, 27.5% of the routing resources used, M2 the busiest at
       50%; setup -27 ps (TNS -168 ps), hold +5.1 ps
   * - detailed route, iteration 0
     - 66 min
     - 30,451 violations, most of them M2 end-of-line keep-out (11,124)

All slacks here come from placement or global-route estimates, not from
extracted parasitics.

Router, end of the first iteration::

    [INFO DRT-0199]   Number of violations = 30451.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    EOL                  0   1896      0    318      0    277      0
    Metal Spacing       82    653      0   1351      0    482      0
    Recheck             13   4136      0   2632      0    743      0
    Short                0   1688     51    429     12    639     19
    eolKeepOut           0  11124      0   1053      0   1253      0

The M2 count points at pin access in the densest rows rather than at
overflow, because global routing used only half of M2. The next run raises
the global router's M2 adjustment and lowers the density where the
interpolator's product rows sit, and judges that at global route before
detailed routing starts again.

Clock tree
==========

``scripts/check_clock_tree.py`` on the clock-tree database::

    FAIL  SS insertion delay 394.8 ps (limit 350)
    PASS  SS skew 66.0 ps (limit 80)
    PASS  FF insertion delay 239.1 ps (limit 350)
    PASS  FF skew 45.9 ps (limit 80)

The tree builder matches the branches behind the clock gates by putting
chains of five BUFx12f ahead of the register tree, about 82 ps, because the
gated branches start behind the weak ``ICGx1_ASAP7_75t_R``. Tree-only trials
on the same placement:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - trial
     - insertion (ps)
     - skew (ps)
   * - as scripted
     - 397
     - 63
   * - clusters of 20 within 40 um
     - 388
     - 85
   * - clusters of 32 within 60 um
     - 395
     - 98
   * - BUFx24 and BUFx16f allowed
     - 417
     - 54
   * - SLVT BUFx12f
     - 364
     - 57
   * - clock gates as ICGx4 LVT
     - 351.5
     - 55

The stronger clock gate is the best lead. It needs ``rtl/clock_gate.sv`` to
instantiate the larger cell, and a tree whose balancing is our own rather than
the builder's delay chains. Neither was done in this run, and the insertion
delay stays open in ``signoff/pending``.

Scan
====

``tests/scan/run_scan_shift.py`` shifted a pattern through all eight chains of
the netlist after the clock tree (Verilator, about 4 minutes). On a copy with
chain 3 cut at position 400 it failed chain 3, with 5,826 of 6,753 flops
reached.

Not run
=======

The shift mode is not timed in the flow, which reads only ``func.sdc``. The
routed database, GDS, final netlist, parasitics and the whole sign-off run do
not exist yet. ``flow/eco.tcl`` has never run.

=====================================
Run 004: clock tree of run 002
=====================================

The back end ran on run 002's placement (71,865 cells from the improved
synthesis) with the scripts of commit c695f58: scan stitching, then the
clock tree with timing and hold repair (``make clock_tree``, 4 threads). It
decides how far the plain tree is from the insertion target on the design as
it now stands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 003 (earlier placement)
     - run 004
   * - scan chains (flops)
     - 262, then 7 x 927 or 928
     - 262, then 7 x 867 or 868
   * - setup at SS after repair, estimated wires
     - -7.3 ps, TNS -17 ps
     - -11.7 ps, TNS -13 ps
   * - hold at FF after repair
     - +8.4 ps, 2,884 hold buffers
     - +8.3 ps, 2,909 hold buffers
   * - area and utilization
     - 17,808 um2, 57%
     - 16,323 um2, 57%
   * - clk_core insertion at SS (limit 350 ps)
     - 394.8 ps
     - 367.1 ps
   * - clk_core skew at SS (limit 80 ps)
     - 66.0 ps
     - 66.2 ps
   * - insertion and skew at FF
     - 239.1 ps, 45.9 ps
     - 225.3 ps, 49.7 ps

``scripts/check_clock_tree.py``::

    FAIL  SS insertion delay 367.1 ps (limit 350)
    PASS  SS skew 66.2 ps (limit 80)
    PASS  FF insertion delay 225.3 ps (limit 350)
    PASS  FF skew 49.7 ps (limit 80)

The smaller design took 28 ps off the insertion delay, but the tree still
pads its ungated branches with delay chains to match the branches behind the
``ICGx1`` clock gates (run 003), and misses 350 ps by 17 ps. The setup miss of
12 ps is in the interpolator, as at placement, and is an estimate before
routing. The fixes carried to the next run are the ones run 003 named: a
stronger clock-gate cell in ``rtl/clock_gate.sv`` and balancing of our own in
place of the builder's delay chains.

Global and detailed routing of this database were started after this record
and are not part of it.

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

Global routing
==============

``make route`` then routed the clock-tree database globally on M2 to M7 and
repaired timing and hold on the global routes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              400003        207004           51.75%             0 /  0 /  0
    M3              663598        286905           43.23%             0 /  0 /  0
    M4              612352        230525           37.65%             0 /  0 /  0
    Total          3491819       1031167           29.53%             0 /  0 /  0

There is no overflow. Setup on the global routes was -67.1 ps before repair
and -34.6 ps after it (TNS -187 ps), with the worst endpoints in the
interpolator's product digits, as at placement. Hold went from -16.9 ps, worst
at the address pins of a north field bank, to +5.2 ps with 391 more hold
buffers, most of them on scan inputs. The setup miss is
about 3% of the period, so detailed routing was started on this database.
It was stopped in its first iteration to rebuild the tree with larger clock
gates (run 005), so there is still no routed database, DRC count or
extracted timing.

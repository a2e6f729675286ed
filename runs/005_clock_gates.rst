==================================
Run 005: clock gates sized up
==================================

Runs 003 and 004 missed the insertion target because the tree builder padded
every ungated branch with delay chains to match the branches behind the
``ICGx1`` clock gates. ``flow/clock_tree.tcl`` now sizes the 18 clock gates up
to ``ICGx4_ASAP7_75t_L`` and legalizes them before the tree is built. The
change is a cell size in the flow, so the RTL and its ``clock_gate`` wrapper
stay as they are. The run rebuilt the tree on run 002's placement
(``make clock_tree``, 4 threads, 18 minutes); the routing of run 004 was
stopped in its first detailed iteration to make room for it.

``scripts/check_clock_tree.py``::

    PASS  SS insertion delay 336.3 ps (limit 350)
    PASS  SS skew 57.7 ps (limit 80)
    PASS  FF insertion delay 207.0 ps (limit 350)
    PASS  FF skew 37.1 ps (limit 80)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 004
     - run 005
   * - clk_core insertion at SS
     - 367.1 ps
     - 336.3 ps
   * - clk_core skew at SS
     - 66.2 ps
     - 57.7 ps
   * - setup at SS after repair, estimated wires
     - -11.7 ps, TNS -13 ps
     - -0.7 ps, TNS -2.3 ps
   * - hold at FF after repair
     - +8.3 ps, 2,909 hold buffers
     - +6.2 ps, 2,470 hold buffers
   * - area and utilization
     - 16,323 um2, 57%
     - 16,290 um2, 57%

The insertion delay now has 14 ps of margin before routing. Routed wires and
extracted parasitics will add to it, so the check is repeated on the final
database by ``make signoff``. Routing of this tree has not been run.

==================================
Run 002: first full-size placement
==================================

The whole design (``LANES`` = 3) went through synthesis, floorplan, power
grid, scan substitution and placement with the flow of commit 061b526
(``make place``, 4 threads). This was the first layout at full size, and it
decided the synthesis script and the placement recipe.

What the first attempts showed
==============================

The first synthesis mapped 81,300 cells, and the timing repair of the first
placement started from a worst setup slack of -563 ps, with a scan-enable pin
in the interpolator's product rows as the worst endpoint. The repair stalled
and the run was stopped. Two causes were read from the netlist and the paths:

* ABC's delay target was not applied. The mapping script had no ``{D}`` in
  it, so ``abc -D`` did nothing, ABC mapped for area with every unit input
  arriving at time 0, and the prefix adders came back as ripple chains.
* The worst endpoints were scan-enable pins, because the scan-enable net of
  6,000 pins was timed against one clock period in the flow's constraints.

The synthesis script now puts the delay target into the ABC script and maps
each unit on its own before the units are flattened together. ``scan_en``
keeps no input delay in the flow, so its net is buffered but its paths are not
timed there (the ``shift`` mode times them at sign-off).

Result
======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first synthesis
     - this run
   * - cells after synthesis
     - 81,304
     - 71,865
   * - standard-cell area after synthesis (um2)
     - 10,163
     - 8,654
   * - flops (scan flops after substitution)
     - 6,753
     - 6,337
   * - core (um)
     - 228 x 143 (first floorplan)
     - 213.79 x 133.65
   * - utilization after placement
     - 
     - 55.3% (cells 9,609 um2, macros 6,180 um2)
   * - worst setup slack at SS, ideal clocks
     - -563 ps at the start of repair, run stopped
     - +1.05 ps
   * - total negative slack
     - 
     - 0
   * - trial global route overflow
     - 
     - 0 (18% of tracks, M2 39%, M3 31%)

Placement log, end of repair::

    Design area 15789 um^2 55% utilization.
    worst slack max 1.05
    tns max 0.00

Every path within 5 ps of the limit is in the field interpolator (the weight
multipliers, the product rows and the grid subtract), 19 to 31 logic levels
deep. The interpolator will lose margin once the clock tree is built, and it
is the first place to look when setup misses after the tree.

Local density (``make density``, cell area over the free area of each of the
plan's regions, scaled to the outline), against the plan's estimate::

    region          cells um2   free um2  density   plan
    datapath             4505       8903    50.6%    47%
    configuration         473       1885    25.1%    35%
    control              1112       2514    44.2%    38%
    interpolator         2269       3910    58.0%    50%

The placer keeps no fences, so the regions are where the plan puts each unit
rather than hard bounds. No 5 um bin is above 80%, and the control strip that
review finding DR-6 showed 142% full is at 44%. The density map is
``runs/placed_density.png``.

Checks on the placed database: ``signoff run --early`` PARTIAL with lock,
placement taps, constrained (19 of 19), exceptions (3 of 3) and sdc (21 of
21) passing; ``scripts/check_floorplan.py``, ``check_bitslice.py`` (672 flops
on their sites) and ``check_vt.py`` (SLVT 1.7%) pass. Scan chains were not
stitched in this run, and hold was not repaired. The layout picture is
``runs/placed.png``.

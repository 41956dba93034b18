=====================================
P1: partition trial netlist, placed
=====================================

The first full-size partition netlist (``QUEUE_DEPTH`` 16) was synthesized and
placed on a 113.2 x 113.4 um outline, which the flow derives from the netlist
at 52% starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (logic, flops, clock gates)
     - 14,166 (9,384, 4,696, 78)
   * - Placed WNS at SS, TNS
     - +47.0 ps, 0
   * - Trial global route
     - one M6 edge over capacity, cleared in the extra iterations
   * - Nets crossing the lane-1 macro column
     - 212

The worst path ran from the level-3 node select to the level-4 stage register
in lane 1. The level-3 compare was a ripple chain of 16 complex gates, which
the tree compare in ``tle_part_compare`` later replaced.

Decision. The cell count was far below the planned 26,000, so
``QUEUE_DEPTH`` was raised to 32, the top of the accepted range and the
nearest to the plan. That gave 17,631 cells. The cycle model then gives 7.20
lookups a cycle for uniform keys and 2.00 for one repeated key. The count
remains well below the plan, and no logic was added to reach it.

Not run: clock tree, routing, hold.

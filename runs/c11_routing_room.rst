===============================
C11: routing room in the arm
===============================

The arm is 246.8 um by 48.0 um and holds the 14 register files in pairs, six
west of the 10 um channel and eight east of it. The files block M1 to M4,
and M5 and M7 run north to south, so over a file only M6 runs east to west.
Every net between the two halves of the arm crosses beside the centre, and
the traffic is densest there. Nets crossing a vertical cut, counted from pin
boxes in T6c's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - 85
     - 97
     - 101
     - 123 (centre)
     - 139
     - 145
     - 155
   * - Nets crossing
     - 711
     - 941
     - 1,016
     - 1,268
     - 957
     - 904
     - 817

With the pairs spread at equal gaps, global routing left the tightest areas
at the inner edges of the central pairs (x = 98 um in T5, 139 um in T6c).
Release 1.0 (T5) ended global routing with 2.1% of the die above 100% of
what detailed routing can fill and the tightest area at 123% (2.8% and 124%
after the route stage's repair), and still routed without a violation. T6a
left 2.1% after global routing and 3.8% after the route stage's repair, with
the tightest area at 129%, and its detailed routing did not settle (C10).
Release 1.1 aims at no area above 100%.

Tried and set aside. Placement trials on T6c's flow, with equal gaps, judged
on the placed design by global routing or by the router's routability check
(which gives whole percents):

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Trial
     - Tightest area
     - Die above 100%
   * - none
     - 128%
     - 1.6%
   * - placement density 0.5 instead of 0.6
     - 135%
     - 2.0%
   * - soft blockages over the four strips of arm between the central pairs
       and the partitions (16.7 by 10 um)
     - 132%
     - 1.6%
   * - the same strips held to 30% of cells
     - 120%
     - 1.6%
   * - soft strips 3 um wide at the pin edge of every register file
     - 125%
     - 2%
   * - the same, 5 um wide
     - 128%
     - 2%
   * - the same, 5 um wide, held to 30%
     - 123%
     - 2%

None of them moved the share. A further strip setting stopped in detailed
placement with tap cells under the blockage and was not measured.

Fix (``flow/top/floorplan.tcl``). The pairs nearest the centre stand back
from it: the gap on the centre's side of each half is a factor wider than
the others. The factor was tried from 1 to 6 on the placed design:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Factor
     - Ingress gaps, outer and centre (um)
     - Egress gaps, outer and centre (um)
     - Tightest area
     - Die above 100%
   * - 1
     - 17.05, 17.05
     - 10.31, 10.31
     - 128%
     - 2%
   * - 2
     - 13.64, 27.28
     - 8.59, 17.17
     - 120%
     - 1%
   * - 3
     - 11.37, 34.10
     - 7.36, 22.08
     - 117%
     - 0%
   * - 4
     - 9.74, 38.98
     - 6.44, 25.76
     - 117%
     - 0%
   * - 5
     - 8.53, 42.63
     - 5.73, 28.63
     - 116%
     - 0%

At 6 placement failed, with tap cells under a blockage. Factor 3 was kept,
the smallest that showed 0% once placed. At 4 the whole flow (T6e4) ended
global routing with 0.5% against T6e's 0.6%, with 6.1 ps less setup and
2.0 ps more hold at the final stage, and the outer gaps narrow with every
step.

Result (T6e, factor 3). Global routing leaves 0.6% of the die above 100%,
with the tightest area at 119% over the innermost ingress register file,
and the same after the route stage's repair. Detailed routing ends with no
violation. This does not meet the aim of no area above 100%. The placed
design showed 0%, and between placement and routing the top gains about
3,000 cells (21,407 placed, 24,570 final), most of them hold cells. Whether
those cells or the clock tree's wires take the room was not measured.

Not checked. A net is counted as crossing a cut when it has pins on both
sides, whatever route it takes. Only T6e, T6e4 and T6f were routed with a
wider centre gap, and each left 0.5% to 0.6% of the die above 100%. Where
the remaining hot spots lie in T6f was not looked at.

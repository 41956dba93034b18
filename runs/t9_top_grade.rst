=============================================
T9: the top laid out at the 1.2 GHz grade
=============================================

Run T9 lays the top out from release 1.4's RTL with the constraints at
0.833 ns, on the partition of run P9, in the top's frozen outline (246.78 by
285.66 um), and signs the one layout off in whole runs at both grades. The
RTL changes of the grade are the root's compares, now tree instances, and
the egress, where ``rsp_ready`` enters one gate ahead of each register and
clock-gate enable. Synthesis gave 17,904 cells against T8's 17,864.

The grade was closed in five layouts, each read at the timing ECO's reading
(the harsher of the top's reference and both levels'), setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Layout
     - ECO setup
     - Worst path
   * - Release 1.3's RTL and flow, constraints at 0.833 ns
     - -69.6 ps
     - ``rsp_ready`` into the output gates; root compare repaired at a cost
   * - Root compares as trees
     - -49.4 ps
     - ``rsp_ready`` into the output gates
   * - Egress with ``rsp_ready`` last
     - -38.2 ps
     - the same, ICG setup 49.6 ps with a 50 ps enable slew
   * - Early branch delayed to a 290 ps port-register mean
     - +21.4 ps
     - the same
   * - Early branch to 305 ps
     - +21.7 ps
     - the same: repair strung one more buffer on ``rsp_ready``
   * - 305 ps, the eight output gates SLVT (T9)
     - +33.6 ps
     - held-register gates, +33.6 ps

With the port branch at about 250 ps, ``rsp_ready`` missed its clock gates
and registers by up to 43 ps at SS while the response outputs kept about
150 ps. Delaying the branch moves that time from the outputs to the inputs:
at a 290 ps mean ``rsp_ready`` met its gates by 21.4 ps and the outputs kept
125 ps, which is why the branch now stops at 305 ps.

A tree buffer more at the branch's top moved the output gates' clock 15.6 ps
later, and repair spent it on a second rebuffer ahead of the gates. The
gates end on 38 to 43 ps of enable setup in LVT, about 8 ps less in SLVT, and
the ECO makes those eight cells SLVT and lets setup repair swap cells of
paths still under its margin: 17 SLVT cells in all. The final stage first
stopped on the row fill, as the kit gave no SLVT fillers beside the SLVT
gates (DPL-0050), and now fills with each flavour.

The early branch now stands about level with the register tree: in flat
timing at SS the port registers are clocked at 298.1 to 304.6 ps and the
top's registers at a mean of 303.9 ps (T8: 224.6 to 232.5 against 299.3 ps).
Its bound is 340 ps after routing, checked in the final stage and in flat
timing.

The grid adds two M7 pairs over each of the 14 buffer macros, where the drop
peaks. An analysis of the grid alone (macros at the grade's powers, cells
left out) gave a worst drop of 2.21% on VDD and 2.06% on VSS with release
1.3's grid, 2.01% and 1.68% with one pair over each macro, and 1.74% and
1.57% with two. M6 straps over the macros made it worse (2.51%), as their
grid took the core's M6 off the macro.

Port groups
===========

Slack in ps in flat timing across both levels, ``func``, setup at SS and
hold at FF. Before is release 1.3's T8 on P8 at 0.943 ns (the integration
notes' figures) and the same less 110 ps at the grade.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Check
     - T8, 0.943 ns (0.833 ns)
     - T9, 0.943 ns
     - T9, 0.833 ns
   * - ``req_valid``, ``req_keep``, ``req_data``
     - setup
     - +141.7 (+31.7)
     - +200.2
     - +90.2
   * - ``rsp_ready``
     - setup
     - +40.1 (-69.9)
     - +141.1
     - +31.1
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - setup
     - +262.0 (+152.0)
     - +204.5
     - +94.5
   * - ``req_ready``
     - setup
     - +278.2 (+168.2)
     - +258.3
     - +148.3
   * - ``rst_n`` into the partitions
     - recovery
     - +70.0 (0.0)
     - +105.2
     - +35.2
   * - Request inputs
     - hold
     - +48.4
     - +19.2
     - +19.2
   * - ``rsp_ready``
     - hold
     - +58.8
     - +29.9
     - +29.9
   * - Response outputs
     - hold
     - +11.5
     - +29.0
     - +29.0
   * - Ring inputs; ring outputs
     - hold
     - +16.3; +46.8
     - +17.7; +47.8
     - +17.7; +47.8

Flat timing at 0.833 ns: setup +30.8 ps at SS (inside the partitions, the
level-5 to level-6 path), hold +12.5 ps at FF, every partition budget met in
all six sessions; at 0.943 ns: +105.2 ps and +12.5 ps.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - T8 (release 1.3)
     - T9
   * - Placed cells, spares among them
     - 23,773, 351
     - 23,820, 364
   * - Hold cells, repair cells (final DEF)
     - 2,127, 3,032
     - 2,881, 2,278
   * - SLVT cells
     - 0
     - 17
   * - Port registers at SS, final stage
     - 224.6 to 241.6 ps
     - 296.3 to 313.3 ps
   * - Global route, area above 100%
     - 0.6%, tightest 120% and 119%
     - 0.6% after the first route and after repair, tightest 119% and 119%

The hold cells rose by 754 and the repair cells fell by as many. Neither
change was traced by net. The later early branch moves the port registers'
capture about 60 ps later at SS and 35 ps at FF, which takes hold margin
from the request inputs (+48.4 to +19.2 ps in flat timing) and is the likely
source of the added hold cells, and the tree compares leave the root less
to repair, but both are unverified.

The routing-room miss of run record C11 stays, measured again on T9: 0.6% of
the die above 100% of what detailed routing can fill, the tightest areas at
(69.5, 144.8) um after the first route and (80.9, 152.8) um after repair,
beside the ingress register files as in releases 1.1 and 1.3. The M7 pairs
over the buffer macros did not move it.

The sign-off lines are kept in ``excerpts/p9_t9_signoff.txt``.

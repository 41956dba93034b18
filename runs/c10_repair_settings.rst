=================================
C10: repair settings of the top
=================================

The census of T5 (C8) put 10,916 repair cells and 6,470 hold cells in the
top. Four settings of the layout stages account for most of them, and
builds T6a to T6d changed them on release 1.0's partition views (P6).

Setup repair under ideal clocks. Placement repaired setup before the tree
was built, with ideal clocks and ``scan_en`` free, so paths were timed as
sign-off never times them. In T5 it inserted 1,274 buffers and took out 609,
and the clock-tree stage still started at -31.3 ps. Placement now repairs
design limits only, and setup waits for the tree (``flow/top/place.tcl``).

The placer's buffering and the noise cures. Timing-driven placement added
21.4% to the cell area in T5, and the route stage's design repair inserted
2,663 buffers on 2,475 nets. The layout tool's repair also cures nets that
switching neighbours could disturb (wires over the partitions, resets, block
inputs), which no limit of the sign-off asks for. Every layout stage of the
top now leaves those cures out (the ``repair_to_limits`` hook in
``tools/``), and the same two steps then added 5.2% and 8 buffers (T6c,
which also had the register file ties below). Placement without its own buffering was also tried, with the cures (T6b)
and without them (T6d). The work then fell to design repair at placement
and to setup repair after the tree, and setup failed there, so the placer
keeps its buffering.

Hold repair on endpoints that met their margin. T5 repaired hold to 8 ps at
the clock tree and 6 ps at the route stage, and the repair also padded
endpoints that already met the margin. It inserted 2,592 and 3,423 cells
there. C8 shows that most of T5's hold chains stand in front of pins that
did not need them. Hold is now repaired only at endpoints that miss the
margin (a hook in ``tools/``), to 10, 12 and 14 ps in the clock-tree, route
and ECO stages. The ECO's 14 ps is meant to leave 10 ps at FF in sign-off
and flat timing.

Register file ties. One tie cell held 906 pins, 900 of them register file
inputs, and repair put 944 buffers behind it. Each register file now gets
tie cells of its own (``macro_ties`` in ``flow/top/procs.tcl``), 22 in all
with up to 64 pins each, and repair put 16 buffers behind them in T6c.

T6a had the new scan order (C9), no setup repair at placement and the new
hold repair. T6b added placement without its own buffering. T6c is T6a with
the cures left out and the register file ties. T6d is T6c without the
placer's buffering. Cells added by each step, from each stage's log:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Step
     - T5
     - T6a
     - T6b
     - T6c
     - T6d
   * - Timing-driven placement, cell area added
     - 700.5 um2 (21.4%)
     - 700.5 um2 (21.4%)
     - 0
     - 169.7 um2 (5.2%)
     - 0
   * - Buffers behind tie cells, placement
     - 944
     - 944
     - 944
     - 16
     - 16
   * - Design repair, placement
     - 276
     - 276
     - 1,920
     - 41
     - 856
   * - Setup repair, placement
     - 1,274
     - not run
     - not run
     - not run
     - not run
   * - Design, setup and hold repair, clock tree
     - 24, 814, 2,638
     - 101, 2,046, 825
     - 82, 5,568, 888
     - 23, 705, 858
     - 24, 1,574, 902
   * - Design, setup and hold repair, route
     - 2,663, 206, 3,832
     - 2,877, 1,193, 1,035
     - not run
     - 8, 62, 957
     - not used
   * - Hold and budget delay cells, ECO
     - 0
     - not run
     - not run
     - 131 and 169
     - not run
   * - Final census: repair, hold, all placed
     - 10,916, 6,470, 36,786
     - not run
     - not run
     - 3,591, 2,115, 24,036
     - not run

Worst slack in ``func`` from the flow's own reports, setup at SS and hold at
FF in ps (placement under ideal clocks, setup only):

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 24 22

   * - Run
     - Placement
     - Clock tree
     - Global route
     - Final
   * - T5
     - +69.3
     - -31.3, +7.9
     - +16.0, +8.1
     - +33.9, +8.1
   * - T6a
     - +5.2
     - -9.3, +9.6
     - +6.0, +3.7
     - not reached
   * - T6b
     - -79.2
     - -27.2, +8.9
     - not run
     - not run
   * - T6c
     - +46.6
     - +18.4, +8.6
     - +19.4, +3.9
     - +31.1, +11.1
   * - T6d
     - -17.5
     - -15.1, +9.7
     - not used
     - not run

What failed. T6a's detailed routing still had 174 violations after 15 minutes
and twelve passes (from 13,007, and between 249 and 310 in the passes before
the last) and was stopped. After the route stage's repair its global route
left 3.8% of the die above 100% of what detailed routing can fill, against
2.8% in T5 (C11). T6b and T6d were stopped after the clock tree on setup, and
T6d also had 638 partition pin checks over budget there. T6d's route stage,
already running, ended after the stop and was not used. T6c reached the final
stage, and no sign-off group was run on it.

Not checked. T6a changed three settings at once and T6c two more, so the share
of each in their figures is not known apart. The census was run on T6c and T6e
alone. Timing rests on the abstract SRAM views and is an estimate.

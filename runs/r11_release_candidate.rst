====================================
P7, T7b and T7c: release 1.1 layouts
====================================

Run P7 is the partition with its output port buffers, spare cells and hold
repaired to 18 ps, built from commit 4e9b6bf (the partition's flow has not
changed since). Run T7b is the top on P7's views, built from commit a2555ce,
with the changes of run records C9 to C12 and spare cells of its own. It
was the release candidate, and its whole sign-off figures are the ones
recorded in ``signoff.csv``. Run T7c is T7b's routed database taken through
the timing ECO and final stage again with commit 3ff9b13, which delays the
response outputs for flat timing. P7 and T7c are the layouts of release 1.1,
which run S3 rebuilt and signed off. Every timing and power figure rests on
the abstract SRAM views and is an estimate.

T7a and T7b
===========

P7's registers are clocked 28 ps later than P6's, so the top's register tree
and its mean clock arrival moved later with them. T7a, the first top on P7,
ended the final stage with setup +12.3 ps at SS, on ``rsp_ready`` into the
output register's clock gates, and hold +11.3 ps at FF (flow). The gates
had taken no delay buffer, because their registers already reached the
232 ps that the clock-tree stage aimed at. T7a was not used.

Fix (commit a2555ce, ``flow/top/cts.tcl``). The gates are now delayed until
their registers reach 244 ps at SS on the clock-tree estimate, and the
registers that face the partitions may stay up to 15 ps ahead of the
partitions' registers, where 9 ps was the bound before. Each delay buffer on
the register tree makes the mean clock arrival, and with it the port
budgets, about 11 ps later. T7b's clock-tree log:

.. code-block:: text

   output register clock gates: 8 delay buffers
   balance: partitions 360.2 ps, facing registers 345.5 ps, 3 delay buffers
   scan: clk segments 209+210+210, 210+210+210, ... flops, 7 hops into a later branch, 3 buffers removed

T7b ended the final stage with setup +31.5 ps at SS and hold +10.9 ps at FF
(flow), and the port registers at 214.7 to 244.0 ps of insertion at SS.

T7c
===

Flat timing on P7 and T7b passed with hold +6.8 ps at FF in ``func`` and
``shift``, at the ``rsp_data`` outputs, where the final stage had read
+10.9 ps. The port budgets are taken from the mean clock arrival at the
level's registers, and flat timing counts the partitions' registers into
that mean along with the top's, so it read the response outputs' hold about
4 ps worse than the layout stages.

Fix (commit 3ff9b13, ``flow/top/eco.tcl``). After the partition budgets, the
timing ECO puts a delay cell ahead of the port buffer of every output port
with less than 18 ps of hold at FF in either mode. The net from the port
buffer to the port stays out of repair. T7c's ECO log:

.. code-block:: text

   partition budgets: 180 delay cells added
   output ports: 135 delay cells added
   detailed route: 0 violations

134 of the cells stand on ``rsp_*`` outputs and one on a ``scan_out`` port
(census). T7c's flat timing, on P7 and T7c in the three sessions that were
run on it:

.. code-block:: text

   flat timing, mode func, corner ff, clocks propagated
   worst hold slack 10.6 ps
          10.6 ps  u_egress.g_output[2].data_q[6]$_DFF_P_/QN -> rsp_data[126]
   partition pins judged 2032 times, 0 over budget, 16 untimed (constants and false paths)
   FLAT TIMING PASS

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - T7b
     - T7c
   * - Flat hold at FF, ``func`` and ``shift``
     - +6.8 ps
     - +10.6 ps
   * - Flat setup at SS, ``func``
     - +31.5 ps
     - +31.5 ps
   * - Final stage, setup at SS and hold at FF (flow)
     - +31.5 ps, +10.9 ps
     - +31.5 ps, +14.1 ps
   * - Port registers' insertion at SS (flow)
     - 214.7 to 244.0 ps
     - 214.7 to 244.0 ps
   * - Hold cells, placed cells
     - 1,910, 23,638
     - 2,045, 23,773

T7c keeps T7b's clock tree and route, so its global route figures are
T7b's. Its own sign-off is that of run S3, which rebuilt P7 and T7c from a
clean checkout and found both byte for byte the same.

The top's cells by cause
========================

The cell census (``make cell-census``) puts every placed cell of a final
database into one class. Its tables for T5 (release 1.0), T7b and S3 (the
layout of T7c) are kept in ``runs/census``, and the table below sums them by
class. Cells leave out fill, decaps and taps. Power is each cell's figure at
TT with the default activity, which does not pass through the partitions or
the register files, and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 8 8 8 8 8 8 8

   * - Kind
     - Class
     - Cells T5
     - Cells T7b
     - Cells T7c
     - Area T5 (um2)
     - Area T7b (um2)
     - Area T7c (um2)
     - Power T5 (uW)
     - Power T7b (uW)
     - Power T7c (uW)
   * - Repair
     - partition output buses
     - 3,287
     - 8
     - 8
     - 268.0
     - 0.4
     - 0.4
     - 5
     - 0
     - 0
   * -
     - crossbar fanout
     - 2,445
     - 653
     - 653
     - 203.1
     - 46.5
     - 46.5
     - 2,087
     - 1,210
     - 1,210
   * -
     - other logic
     - 2,192
     - 813
     - 813
     - 178.2
     - 49.4
     - 49.4
     - 1,697
     - 703
     - 703
   * -
     - top ports
     - 1,604
     - 1,114
     - 1,114
     - 196.7
     - 87.6
     - 87.6
     - 1,299
     - 1,713
     - 1,713
   * -
     - scan enable tree
     - 665
     - 363
     - 363
     - 53.9
     - 22.0
     - 22.0
     - 242
     - 201
     - 201
   * -
     - DRV limits
     - 590
     - 8
     - 8
     - 48.1
     - 0.7
     - 0.7
     - 384
     - 21
     - 21
   * -
     - partition input buses
     - 133
     - 3
     - 3
     - 10.7
     - 0.3
     - 0.3
     - 56
     - 2
     - 2
   * -
     - all repair
     - 10,916
     - 2,962
     - 2,962
     - 958.6
     - 206.8
     - 206.8
     - 5,770
     - 3,850
     - 3,849
   * - Hold
     - scan inputs
     - 2,065
     - 118
     - 118
     - 140.9
     - 7.2
     - 7.2
     - 291
     - 8
     - 8
   * -
     - D pins
     - 1,681
     - 568
     - 568
     - 99.8
     - 34.2
     - 34.2
     - 77
     - 33
     - 33
   * -
     - output ports (``scan_out`` in T7c only)
     - 1,568
     - 766
     - 901
     - 106.2
     - 57.4
     - 65.3
     - 961
     - 230
     - 259
   * -
     - register file inputs
     - 1,129
     - 454
     - 454
     - 74.2
     - 36.5
     - 36.5
     - 131
     - 186
     - 186
   * -
     - logic inputs
     - 27
     - 4
     - 4
     - 1.9
     - 0.3
     - 0.3
     - 14
     - 3
     - 3
   * -
     - all hold (3,188, 1,600 and 1,601 chains)
     - 6,470
     - 1,910
     - 2,045
     - 422.9
     - 135.7
     - 143.5
     - 1,474
     - 461
     - 489
   * - Other
     - clock tree
     - 494
     - 411
     - 411
     - 135.7
     - 113.9
     - 113.9
     - 4,120
     - 3,974
     - 3,974
   * -
     - registers and clock gates
     - 5,456
     - 5,456
     - 5,456
     - 1,978.9
     - 1,978.9
     - 1,978.9
     - 7,175
     - 8,109
     - 8,109
   * -
     - logic (tie cells and their buffers: 946 in T5, 40 in T7b and T7c)
     - 13,450
     - 12,548
     - 12,548
     - 1,312.0
     - 1,236.7
     - 1,236.7
     - 3,766
     - 4,320
     - 4,320
   * -
     - spare cells
     - 0
     - 351
     - 351
     - 0
     - 39.8
     - 39.8
     - 0
     - 60
     - 60
   * - Total
     -
     - 36,786
     - 23,638
     - 23,773
     - 4,808.1
     - 3,711.7
     - 3,719.6
     - 22,306
     - 20,772
     - 20,801

The partition output buses lost their repair to the partition's port
buffers (C13), the scan inputs their hold cells to the second stitch (C9),
and the crossbar, other logic and DRV limits most of theirs to the repair
settings (C10). The top ports keep more of theirs, because 489 of T7b's
1,114 are buffers at the ``rsp_*`` outputs, which T5 did not have. T7c
differs from T7b only by the ECO's 135 delay cells at the output ports.

Targets
=======

Release 1.0's figures are from runs P6, T5 and S2, and release 1.1's from
P7, T7c and S3, with T7b's beside them where they differ.

.. list-table::
   :header-rows: 1
   :widths: 34 20 28 18

   * - Target
     - Release 1.0
     - Release 1.1
     - Met
   * - Top hold cells, at most 3,500
     - 6,470 (T5)
     - 2,045 (T7c), 1,910 (T7b)
     - yes
   * - Top repair cells, at most 7,000
     - 10,916 (T5)
     - 2,962 (T7c)
     - yes
   * - Top placed cells without fill, decaps, taps and spares, at most
       30,000
     - 36,786 (T5)
     - 23,422 (T7c), with 351 spares 23,773
     - yes
   * - Top global route, no area above 100% of what detailed routing can
       fill
     - 2.1% of the die above 100% after the first route and 2.8% after
       repair, tightest 123% and 124% (T5)
     - 0.5% after the first route and 0.6% after repair, tightest 119%
       (T7b, whose route T7c keeps)
     - no (C11)
   * - Top hold at FF in sign-off, at least +10 ps
     - +7.4 ps (T5)
     - +12.5 ps (S3), +12.5 ps (T7b)
     - yes
   * - Hold at FF in flat timing, at least +10 ps
     - +8.1 ps (S2)
     - +10.6 ps in ``func`` and +10.6 ps in ``shift`` (S3), +6.8 ps in both
       (T7b)
     - yes
   * - Partition setup at SS in sign-off, at least +30 ps
     - +81.1 ps (P6)
     - +98.8 ps (S3)
     - yes
   * - Top setup at SS in sign-off, at least +30 ps
     - +38.9 ps (T5)
     - +39.7 ps (S3), +39.7 ps (T7b)
     - yes
   * - Setup at SS in flat timing, at least +30 ps
     - +41.0 ps (S2)
     - +31.5 ps (S3), +31.5 ps (T7b)
     - yes
   * - Partition budgets in every flat session
     - 0 of 2,032 pin checks over (S2)
     - 0 over in all six sessions (S3)
     - yes
   * - Port registers' clock insertion at SS, at most 250 ps
     - 226.1 to 234.8 ps (T5, flow)
     - 214.7 to 244.0 ps (T7c, flow)
     - yes
   * - Static IR drop, partition at most 1% and top at most 2%
     - 0.35% (P6), 1.59% VDD and 1.75% VSS (T5)
     - 0.35%, 1.72% VDD and 1.86% VSS (S3)
     - yes
   * - Latency and rates from the same testbench
     - 20 cycles, 7.22 and 2.00 a cycle
     - 20 cycles, 7.22 and 2.00 a cycle (the bench groups of both levels in
       S3)
     - yes
   * - SLVT share, at most 28%
     - 0%
     - 0% at both levels
     - yes
   * - M6 bands
     - 34.0% to 34.1% free over each placement, 28.3% over the die
     - the same, no top shape inside a band
     - yes
   * - Outlines and the locked die-area goals
     - 118.368 x 118.8 um and 246.78 x 285.66 um
     - the same, partition starting utilization 51.8%
     - yes

The port budgets did not move, because the constraints, the sign-off
configurations and the testbench are those of release 1.0. The top's drop rose
by about 0.1 point on each rail and stays within its 2%.

Sign-off and flat timing
========================

P7's whole sign-off (``build/so_part7``) passed:

.. code-block:: text

   figures: ... synth_cells=17706 die_area_um2=14062 core_area_um2=13555 cell_area_um2=3926.4 ... power_mw=50.386 period_ns=0.943 setup_slack_ns=0.098812 hold_slack_ns=0.013387 ...
   SIGNOFF PASS tle_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

T7b's whole sign-off (``build/signoff/tle_top``) passed, with the partition's
figures taken from P7's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 245 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  drc          3 of 3 items passed, 2195 s
         note: the deck ran on 145 of the die's 725 windows; --seed draws others
   figures: ... synth_cells=17866 ... cell_area_um2=3711.7 ... power_mw=326.83 period_ns=0.943 setup_slack_ns=0.039748 hold_slack_ns=0.012508 ...
   SIGNOFF PASS tle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its static drop is 1.72% on VDD and 1.86% on VSS, against 1.59% and 1.75%
in T5, within the top's 2%. Its worst output hold at FF is +41.4 ps, at
``rsp_data[321]``.

The project's sign-off scripts on P7 and T7b passed: scan shift through every
chain of both levels (5,548 flops in the partition and 5,379 in the top, the
spare flops included), the four-state reset run, SLVT share, utilization,
outline, the M6 reservation at both levels and flat timing. Flat timing in
``func`` at FF:

.. code-block:: text

   worst hold slack 6.8 ps
           6.8 ps  u_egress.g_output[5].data_q[54]$_DFF_P_/QN -> rsp_data[354]
   partition pins judged 2032 times, 0 over budget, 16 untimed (constants and false paths)
   FLAT TIMING PASS

Hold in flat timing missed the release's 10 ps on the ``rsp_data`` outputs,
where T5's flat hold was worst on scan hops between the top's flops. The
census counts 766 hold cells on the 488 output chains of T7b against 1,568
in T5. The top's own sign-off reads +41.4 ps at FF at the same outputs. Of
the difference between the two, only the 4 ps between flat timing and the
layout stages was traced, and T7c covers it (section T7c).

Not run. The hand-off views of P7 and T7b were not written or read back,
and neither sign-off run used the release bars. Run S3 did both on P7 and
T7c. T7c had no sign-off run of its own, and its flat timing was run in
three sessions (``func`` at SS and FF, ``shift`` at FF) before S3 ran all
six. The scan order review of C9 was not repeated on T7b or T7c, beyond the
scan shift simulation. Where the remaining hot spots of T7b's global route
lie was not looked at (C11).

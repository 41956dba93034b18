==========================================
P7 and T7b: release 1.1 candidate layouts
==========================================

Run P7 is the partition with its output port buffers, spare cells and hold
repaired to 18 ps, built from commit 4e9b6bf (the partition's flow has not
changed since). Run T7b is the top on P7's views, built from commit a2555ce,
with the changes of run records C9 to C12 and spare cells of its own. Both
are the layouts of release 1.1. Every timing and power figure rests on the
abstract SRAM views and is an estimate.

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

The top's cells by cause
========================

The cell census (``make cell-census``) puts every placed cell of a final
database into one class. Its tables for T5 (release 1.0) and T7b are kept in
``runs/census``, and the table below sums them by class. Cells leave out
fill, decaps and taps. Power is each cell's figure at TT with the default
activity, which does not pass through the partitions or the register files,
and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 10 26 11 11 10 11 11 10

   * - Kind
     - Class
     - Cells T5
     - Cells T7b
     - Area T5 (um2)
     - Area T7b (um2)
     - Power T5 (uW)
     - Power T7b (uW)
   * - Repair
     - partition output buses
     - 3,287
     - 8
     - 268.0
     - 0.4
     - 5
     - 0
   * -
     - crossbar fanout
     - 2,445
     - 653
     - 203.1
     - 46.5
     - 2,087
     - 1,210
   * -
     - other logic
     - 2,192
     - 813
     - 178.2
     - 49.4
     - 1,697
     - 703
   * -
     - top ports
     - 1,604
     - 1,114
     - 196.7
     - 87.6
     - 1,299
     - 1,713
   * -
     - scan enable tree
     - 665
     - 363
     - 53.9
     - 22.0
     - 242
     - 201
   * -
     - DRV limits
     - 590
     - 8
     - 48.1
     - 0.7
     - 384
     - 21
   * -
     - partition input buses
     - 133
     - 3
     - 10.7
     - 0.3
     - 56
     - 2
   * -
     - all repair
     - 10,916
     - 2,962
     - 958.6
     - 206.8
     - 5,770
     - 3,850
   * - Hold
     - scan inputs
     - 2,065
     - 118
     - 140.9
     - 7.2
     - 291
     - 8
   * -
     - D pins
     - 1,681
     - 568
     - 99.8
     - 34.2
     - 77
     - 33
   * -
     - output ports ``rsp_*``
     - 1,568
     - 766
     - 106.2
     - 57.4
     - 961
     - 230
   * -
     - register file inputs
     - 1,129
     - 454
     - 74.2
     - 36.5
     - 131
     - 186
   * -
     - logic inputs
     - 27
     - 4
     - 1.9
     - 0.3
     - 14
     - 3
   * -
     - all hold (3,188 and 1,600 chains)
     - 6,470
     - 1,910
     - 422.9
     - 135.7
     - 1,474
     - 461
   * - Other
     - clock tree
     - 494
     - 411
     - 135.7
     - 113.9
     - 4,120
     - 3,974
   * -
     - registers and clock gates
     - 5,456
     - 5,456
     - 1,978.9
     - 1,978.9
     - 7,175
     - 8,109
   * -
     - logic (tie cells and their buffers: 946 in T5, 40 in T7b)
     - 13,450
     - 12,548
     - 1,312.0
     - 1,236.7
     - 3,766
     - 4,320
   * -
     - spare cells
     - 0
     - 351
     - 0
     - 39.8
     - 0
     - 60
   * - Total
     -
     - 36,786
     - 23,638
     - 4,808.1
     - 3,711.7
     - 22,306
     - 20,772

The partition output buses lost their repair to the partition's port
buffers (C13), the scan inputs their hold cells to the second stitch (C9),
and the crossbar, other logic and DRV limits most of theirs to the repair
settings (C10). The top ports keep more of theirs, because 489 of T7b's
1,114 are buffers at the ``rsp_*`` outputs, which T5 did not have.

Targets
=======

Release 1.0's figures are from runs P6, T5 and S2.

.. list-table::
   :header-rows: 1
   :widths: 34 20 28 18

   * - Target
     - Release 1.0
     - Release 1.1
     - Met
   * - Top hold cells, at most 3,500
     - 6,470 (T5)
     - 1,910 (T7b)
     - yes
   * - Top repair cells, at most 7,000
     - 10,916 (T5)
     - 2,962 (T7b)
     - yes
   * - Top placed cells without fill, decaps, taps and spares, at most
       30,000
     - 36,786 (T5)
     - 23,287 (T7b), with 351 spares 23,638
     - yes
   * - Top global route, no area above 100% of what detailed routing can
       fill
     - 2.1% of the die above 100% after the first route and 2.8% after
       repair, tightest 123% and 124% (T5)
     - 0.5% after the first route and 0.6% after repair, tightest 119%
       (T7b)
     - no (C11)
   * - Top hold at FF in sign-off, at least +10 ps
     - +7.4 ps (T5)
     - +12.5 ps (T7b)
     - yes
   * - Hold at FF in flat timing, at least +10 ps
     - +8.1 ps (S2)
     - +6.8 ps in ``func`` and ``shift`` (P7 and T7b), at ``rsp_data``
     - no
   * - Partition setup at SS in sign-off, at least +30 ps
     - +81.1 ps (P6)
     - +98.8 ps (P7)
     - yes
   * - Top setup at SS in sign-off, at least +30 ps
     - +38.9 ps (T5)
     - +39.7 ps (T7b)
     - yes
   * - Setup at SS in flat timing, at least +30 ps
     - +41.0 ps (S2)
     - +31.5 ps (P7 and T7b)
     - yes
   * - Partition budgets in every flat session
     - 0 of 2,032 pin checks over (S2)
     - 0 over in all six sessions (P7 and T7b)
     - yes
   * - Port registers' clock insertion at SS, at most 250 ps
     - 226.1 to 234.8 ps (T5, flow)
     - 214.7 to 244.0 ps (T7b, flow)
     - yes
   * - Static IR drop, partition at most 1% and top at most 2%
     - 0.35% (P6), 1.59% VDD and 1.75% VSS (T5)
     - 0.35% (P7), 1.72% VDD and 1.86% VSS (T7b)
     - yes
   * - Latency and rates from the same testbench
     - 20 cycles, 7.22 and 2.00 a cycle
     - 20 cycles, 7.22 and 2.00 a cycle (the bench groups of both sign-off
       runs)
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
configurations and the testbench are those of release 1.0. The top's drop
rose by about 0.1 point on each rail and stays within its 2%.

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

Hold in flat timing misses the release's 10 ps on the ``rsp_data`` outputs,
where T5's flat hold was worst on scan hops between the top's flops. The
census counts 766 hold cells on the 488 output chains of T7b against 1,568
in T5. The top's own sign-off reads +41.4 ps at FF at the same outputs. The
difference between the two was not traced.

Not run. The hand-off views of P7 and T7b were not written or read back,
and neither sign-off run used the release bars (run S3 does both). The scan
order review of C9 was not repeated on T7b, beyond the scan shift
simulation above. Where the remaining hot spots of T7b's global route lie was
not looked at (C11).

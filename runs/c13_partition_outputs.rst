=====================================
C13: the partition's output buffers
=====================================

The partition buffered its inputs only. Its outputs were driven by whatever
cell repair left behind them, and at the top each drives up to about 170 um
of wire, across a neighbour or along the arm. The census of T5 (C8) counts
3,287 repair cells on the partitions' output buses, 1,946 of them on
``res_data`` and 1,126 on ``ring_out``.

Fix (``flow/part/place.tcl``). Every one of the 213 outputs (``res_data``
120, ``ring_out`` 80, ``scan_out`` 9, ``key_credit`` 2, ``res_valid`` 2) gets
a BUFx6f of its own. The buffers are held at their pins through global
placement and kept out of later repair, and the stage stops if any output
is driven by another cell. BUFx6f gives about 65 ps into the top's load at
SS, a fifth of the slew limit. The figures below are from one trial build
of the partition with this change and the chain cut below, without spare
cells.

Effect at the top, estimated. On T5's final database the 3,287 repair cells
on partition-output trees were taken out and the top's design repair was run
again on placement estimates. With P6's views it added 776 buffers on 504
nets (512 for slew, 264 for length), and with the trial's views none.
This is not a layout run of the top.

Chain cut. With the output buffers in, the partition's clock-tree stage
stopped:

.. code-block:: text

   chain 6 can end only on a synchronizer's first stage

A chain must not end on a synchronizer's first stage, so the cut moves the
nearest other flop to the chain's end. It searched back only within the
chain's own span and then forward to the end of the order. Of the 5,277
``clk`` scan flops, 1,985 are tree-storage flops that the ring's holding
register loads straight from ``ring_clk``, and in this placement they filled
the span of chain 6 and all that followed it. The chain ends are now set
from the last chain back, each from the nearest suitable flop before its
cut (``chain_cut`` in ``flow/common/scan.tcl``).

Partition sign-off groups on the trial (equiv, electrical, slack and clocks)
all pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P6
     - Trial
   * - Setup at SS, hold at FF (sign-off)
     - +81.1 ps, +14.7 ps
     - +84.0 ps, +13.05 ps
   * - Placed cells, area
     - 20,888, 3,729.5 um2
     - 21,176, 3,765.2 um2
   * - Cells added by the top's design repair on the partitions' outputs
       (estimate on T5)
     - 776
     - 0

Hold margin. Flat timing of T6e on P6 (``func`` at SS and FF) read hold
+10.3 ps at FF inside ``u_part0`` and ``u_part3``, from ``clk_part_id[0]``
into ``g_lane[1].u_lane.dispatch_path[0]``. That is 4.4 ps worse than P6
alone, against the 10 ps that flat timing must keep, so the partition's
hold repair margin was raised from 15 ps to 18 ps (``flow/part/cts.tcl``).
The same flat run read setup +40.2 ps at SS and every partition pin within
its budget.

Not run. The trial was built with the 15 ps margin, and its hold in
sign-off (+13.05 ps) is below P6's. No partition has been built with 18 ps.
The top has not been built on the new views, and flat timing on them was not
run. Of the partition's sign-off groups only the four above ran on the
trial. Timing rests on the abstract SRAM views and is an estimate.

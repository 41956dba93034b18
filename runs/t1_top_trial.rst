==========================
T1: top trial placement
==========================

The top was first placed with the queue-depth-16 partitions, using a
stand-in timing view of the partition because the partition's own view did
not exist yet. Its figures were used only to judge the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, aspect ratio
     - 236.2 x 274.9 um, 1.164
   * - Plain channel, arm height
     - 10.03 um, 48.02 um
   * - Synthesized cells (flops)
     - 15,778 (4,788)
   * - Placed WNS at SS, ideal clocks
     - +14.5 ps after repair, -141 ps before it

The worst path before repair ran from ``rsp_ready`` into the egress FIFO
counters through an adder chain, with 445 ps left after the 470 ps budget.
The egress was then rebuilt so that ``rsp_ready`` reaches no macro pin and no
adder: reads are decided from registers and a read that is not taken moves to
a held register.

Not run: clock tree, routing, the partition's own timing view.

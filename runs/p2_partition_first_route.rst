=======================================
P2: partition to GDS, first timing run
=======================================

The depth-32 partition (118.4 x 118.8 um) was taken through the clock tree,
routing, fill and GDS, and sign-off ran its timing groups only
(``--only slack,electrical,clocks``).

The first attempt failed ``electrical`` on ``port_buffers``: 14 inputs
(``key_valid``, ``part_id``, ``res_credit``, ``ring_in[79:76]`` and both
resets) reached logic or clock-gate enables without a buffer. The clock-tree
stage then buffered every input. Global routing left one or two tracks over
capacity above the lane-1 column with the M6 reserve at 0.25 and 0.15. Since
the bands already remove a third of M6, the reserve was cut to 0.10, and the
overflow went to 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (func, shift)
     - +81.8 ps, +4.776 ns
   * - Hold at FF
     - +7.5 ps
   * - clk latency at SS, TT, FF
     - 212.8, 156.6, 125.9 ps
   * - Register skew, port-register skew
     - 16.3 ps, 6.8 ps
   * - Placed cells
     - 24,480 from 17,631
   * - Router violations after detailed routing
     - 0 (2,777 in the first iteration)

Two faults were left for the next run: about 4,500 hold buffers, mostly on
scan hops between flops on different clock branches, and a free share of M6
of 30.1% (the project's M6 check), below a third, because the two edge bands
had been dropped.

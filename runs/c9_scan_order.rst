====================================
C9: scan order after the clock tree
====================================

The top's scan flops were stitched once in release 1.0, after global
placement, by place along a serpentine over the arm. The clock tree then put
them on three branches of different arrival: the port branch (the request
and response port registers, earliest), the slot-valid branch a little later,
and the register tree, balanced to the partitions. A shift hop from an early
flop into a later one captures after it launches and needs about 60 ps of
hold delay at FF. The census of T5 (C8) counts 2,065 hold cells on 1,004
scan hops, 1,054 of them on 204 hops from the port branch into the register
tree.

Fix (``flow/top/procs.tcl``, ``flow/top/cts.tcl``, ``flow/common/scan.tcl``).
Once the tree is built, each ``clk`` segment is stitched again in the tree's
leaf order with the later branches first: the register tree, then the
slot-valid flops, then the port branch. The segments, their lengths (208 or
209 flops and a register), the head and gap registers and the tail exits are
those of placement. ``ring_clk`` has one branch and keeps the tree's order.
Buffers left without loads on the old scan nets are removed. A hop into a
later clock is left only where a segment that holds early flops ends on its
register or port, which the 1,411 port and slot-valid flops make seven:
chains 6 and 7 into their head and gap registers, and chains 5 to 7 into
``scan_out``. T6e's clock-tree log:

.. code-block:: text

   scan: clk segments 208+209+209, 209+209+209, 208+209+209, 209+209+209, 208+209+209, 209+209+209, 208+209+209, 209+209+209 flops, 7 hops into a later branch, 9 buffers removed

The change was reviewed as a change of architecture (Carline-TLE design
review, Later findings, L12 to L16). The review timed every shift hop at FF
on T6c's tree, with the placement order as before and the new order as
after, on the clock tree's estimate, on the routed and extracted wires and
at SS, and found the same counts each time. The seven hops that remain are
36 to 55 ps later at FF and 59 to 88 ps later at SS. The chain trace and the
scan shift simulation passed on T6c's routed layout, with all 5,352 scan
flops on chains, and the worst hold slack at a scan input or ``scan_out``
port in ``shift`` at FF was +11.2 ps after routing and +14.0 ps after the
ECO.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - T5
     - T6c
     - T6e
   * - Shift hops captured more than 20 ps after launch, FF (review)
     - 214 on its own tree, 244 in placement order on T6c's
     - 7
     - not timed
   * - Hops into a later branch, clock-tree log
     - not counted
     - 0, a wrong count (L12)
     - 7
   * - Hold cells on shift hops, census of the final database
     - 2,065 on 1,004 hops
     - 141 on 135 hops
     - 132 on 130 hops

The review's own trace counted 132 hold cells on 126 hops in T6c's ECO
database, against the census's 141 on 135 in its final database. The two
counts walk the chains differently and were not reconciled. Most hold cells
left on shift hops in T6e serve hops within one branch, one cell to a hop: 62
within the slot-valid branch, 32 within the register tree and 16 within the
port branch.

Not checked. No sign-off run was made on T6c. The chain trace and the scan
shift simulation were not run on T6e or T6f, whose tail exits changed after
the review (C12). Flat timing in ``shift`` was not run on any T6 build. A
build in which the output register's clock gates take delay buffers, which
would split the port branch, has not occurred, so hops inside such a split
were not measured.

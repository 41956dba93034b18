==============================================
C2: scan chains between the top and partitions
==============================================

Flat timing in ``shift`` (run S1) found the eight ``u_part0/scan_in`` pins
arriving at up to 4.14 ns against the partition's budget of 4 ns. The top's
``scan_in`` ports fed the first partition's chains directly, so the top's own
4 ns port budget and its wire to the partition came on top of each other.
The same coupling at the other end had set the partition's ``scan_out``
budget to 5 ns in ``shift``. In ``func`` the step from ``u_part1`` to
``u_part2``, which crosses the arm diagonally from the south-east partition to
the north-west one, took 545.0 ps of the 520 ps that the partition's output
budget leaves the top in one build (run T5a) and 494.5 ps in another (T5b),
because repair left it on a string of small buffers.

Fix (``flow/top/procs.tcl``, ``flow/top/place.tcl``). Each chain now runs
through a head segment of the top's flops, from the ``scan_in`` port (or its
buffer) to ``u_part0``, then ``u_part0`` and ``u_part1``, a segment of the
top's flops in the arm, ``u_part2`` and ``u_part3``, and a tail segment to the
``scan_out`` port. The top's flops of each clock are cut into nine chains by
a serpentine over the arm, and each chain's share into three equal segments,
none of which ends on a synchronizer's first stage. Only partition scan pins
are rewired. No lockup element is needed: every segment and its neighbours
are on one clock and the same balanced branch. The partition's scan ports
now take the one 4 ns budget of its other ports in ``shift``, and the
partition was signed off again on that set (run P6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S1
     - Run T5
   * - ``u_part0/scan_in`` in ``shift`` at SS, used of the 4 ns budget
     - 4,135 ps (top's own report), 4.14 ns (flat)
     - under 397.8 ps, the most that any partition input uses (flat, S2)
   * - ``u_part1/scan_out`` in ``func`` at SS, used of the 520 ps budget
     - 485.6 ps
     - no longer the worst output pin
   * - Top chain segments (flops)
     - 0 + 626 or 627
     - 208 + 209 + 209 on ``clk``, 107 + 107 + 108 on ``ring_clk``

The project's floorplan check traces every chain (``make
check-floorplan-top``): nine chains, 626 or 627 flops on ``clk`` and 322 on
``ring_clk``, each through ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` in that order, and all 5,334 scan flops on them. The scan shift
simulation through every chain at both levels is part of run S2.

Tried and set aside. Head and tail segments alone met the budget at
``u_part1/scan_out`` with 25.5 ps to spare in run T5b and missed it by
25.0 ps in T5a (35.6 ps in flat timing), so the gap segment went in (T5c
onwards).

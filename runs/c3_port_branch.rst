=====================================
C3: a port clock branch that holds
=====================================

The request and response port registers hang on an early branch of the
``clk`` tree, with at most 250 ps of insertion at SS (the specification's
bound for them). In run T4 they were clocked at 226 to 234 ps, and a rebuild
of the partition's views put them at 256.8 ps.

Cause. The tree builder moves a buffer that stands on the clock net it is
building. The root is inserted at the cross centre, where the four partition
clock pins meet, and the branches are then built one after another from it.
The last of them, the port branch, took the root with it towards the port
registers, by a distance that followed the placement: 27.3 um off the
centre in one build and 10.4 um in another, and in the first layout after the
credit fix (C1) the root stood 20 um west of the centre. The partitions'
clock pins, the register tree and the port registers all moved with it. With
the root at the centre (T4) the partition pins were reached at 145.7 ps at
SS; with the root displaced they came at 168.2 ps, and the port registers at
266.8 ps. A first attempt kept the centre free of logic during placement; it
was not enough, because the root was moved by the tree builder and not by
legalization.

Fix (``flow/top/place.tcl``, ``flow/top/cts.tcl``). Placement keeps a spot of
6 um by eight rows at the cross centre free of logic. The clock-tree stage
frees it, inserts the root there, puts it on the row's site grid and locks
it before any branch is built. The taps below the root (the register tree's,
the slot-valid flops', the partitions' and the register files' drivers and
the register tree's delay chain) are inserted at the centre and held there
once legalized. The stage stops if the root ends more than 5 um from the
centre. In every build since, it stood 0.3 um from it.

The top was then built twice with the same flow on two sets of partition
views: set A, the views of run P5 (hold repaired to 10 ps), and set B, those
of run P6 (hold repaired to 15 ps, with more hold buffers and a slightly
different tree). The port-branch insertion, from each final stage's report
on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Set A views
     - Set B views
   * - SS
     - 224.0 to 233.9 ps
     - 229.7 to 238.1 ps
   * - TT
     - 163.7 to 172.6 ps
     - 168.6 to 176.2 ps
   * - FF
     - 131.2 to 139.9 ps
     - 134.6 to 142.8 ps

The two sets differ by 4 to 6 ps at every corner, against the 30 ps that
moved the port registers over the bound before, and the largest, 238.1 ps at
SS, leaves 11.9 ps to the bound. The partition clock pins came at 133.1 and
133.6 ps at SS on the clock-tree stage's estimate in the two builds.

What remains. The port branch below the root is still built by the tree
builder from the placed port registers, so its own depth and leaves follow
the placement; the 4 to 6 ps above is that share.

Skew across both levels, from flat timing at SS on the final layouts (runs
T5 and S2, which are the same layout): the top's 1,353 registers that launch
into or capture from the partitions have a mean ``clk`` arrival of 334.5 ps,
and the mean of each partition's registers is 6.1, 6.6, 5.8 and 6.3 ps
earlier (``u_part0`` to ``u_part3``). The port registers there are clocked at
227.2 to 234.8 ps. In the final build (T5) the flow's own report gives the
port branch at 226.1 to 234.8 ps at SS, 165.7 to 173.3 ps at TT and 133.1 to
140.2 ps at FF.

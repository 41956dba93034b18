=======================================
C6: the two surviving mutants
=======================================

Two mutants survived sign-off's mutant check in run S1: one of the top's
control draw and one of the partition's. The RTL and the draw are unchanged.
Each mutant was first worked through by hand and on a copy of the RTL with the
mutation applied, then settled by a proof under ``tests/proofs`` (``make
proofs``, part of ``make test``).

Egress credit reset
===================

Top, control draw, mutant 100: in ``tle_part_dispatch``, a returned credit of
lane 1 (``credit_return[1]`` high with no dispatch into the lane) overrides the
core reset and writes the old count plus one instead of 64. ``credit_return``
is itself cleared at the first reset edge, so a reset of two or more cycles
writes 64 at its next edge and nothing carries over. The reset synchronizer
gives at least two cycles in ``func``. A one-cycle internal reset needs
``test_mode`` to change during a reset, which the specification leaves
undefined outside scan test: a probe that toggled ``test_mode`` on the mutant's
netlist left lane 1 with 25 credits instead of 64, and the engine then took
656 keys behind a stalled port instead of 696, with no error.

Proof ``egress_credit_reset``: with only ``test_mode`` held at 0, a copy of the
counter that counts as the mutant does equals the real counter in every cycle
with the reset released, once a reset pin has acted. The cover task reaches a
difference inside a reset that then releases, and the bad-input task, with
``test_mode`` left free, fails as it must (65 against 64 after a one-cycle
reset).

Flop-tree write enable
======================

Partition, all draw, mutant 28: in ``tle_part_flop_tree``, node 7 (level 5,
row 0) is written whenever the write holding register names it, not only on
the write pulse. It differs from the real node in three cases: a few cycles
before the pulse of its own write, for a write taken in the first cycle of a
ring reset (which the real design never applies), and at power-up before the
node is first loaded. Under the host protocol none of these reaches a lookup:
writes arrive only while the engine is paused and drained, and a frame lost in
a ring reset is sent again. A probe on a copy of the mutated RTL that broke
that rule (ring reset between the frame's offer and its acceptance, then a
resume without resending) gave a wrong lookup on the mutant alone.

Proof ``flop_node_write``: for any inputs, the copy equals the real node
whenever no write of the node waits to be applied. The cover task reaches a
ring write of the node, an early write that shows in the mutant before its
pulse, and the ring-reset case. The bad-input task, a copy that also takes
writes of the other level-5 nodes, fails as it must.

Results
=======

.. list-table::
   :header-rows: 1

   * - Task
     - Result
   * - ``egress_credit_reset`` prove, ``test_mode`` at 0
     - pass
   * - ``egress_credit_reset`` cover
     - reached
   * - ``egress_credit_reset`` with ``test_mode`` free (bad input)
     - fails, as required
   * - ``flop_node_write`` prove, no input assumption
     - pass
   * - ``flop_node_write`` cover
     - reached
   * - ``flop_node_write`` with the row compare dropped (bad input)
     - fails, as required
   * - Testbench, all ten runs
     - pass, unchanged

What stays open. Sign-off's mutant check does not read these proofs, so both
mutants remain survivors in its report, within its bars. The step from each
proof to "nothing changes at the ports" is argued from the RTL and the host
protocol, not proved: for mutant 100, that in a reset cycle every register
fed by the credit count is either cleared at the next edge or holds data
qualified by a cleared valid bit; for mutant 28, that no lookup runs while a
taken write waits. The proofs read the RTL without its own assertions,
because the formal front end stops on a labelled assertion inside a loop in
``tle_part_queue``. No testbench run measures how many keys the engine takes
behind a stalled port after a core reset, which would show a wrong credit
count after a reset; that is listed as a gap in the testbench.

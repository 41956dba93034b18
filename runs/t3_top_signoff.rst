====================================
T3: top rebuilt and signed off whole
====================================

The top was rebuilt from the committed flow with the fixes that T2 found, and
sign-off ran whole (``signoff run signoff/tle_top.toml -j 12 --record``).

Two faults came up on the way and were fixed in the flow:

- Equivalence and the RTL check failed on the nine ``u_part0`` scan inputs:
  with the top's chain segments stitched ahead of ``u_part0``, a top flop drove
  each partition's ``scan_in``, where the RTL wires the port. The segments now
  run from ``u_part3``'s scan outputs to the ``scan_out`` ports, so every
  partition pin stays wired as in the RTL. Both checks then passed.
- Global routing overflowed by one M7 track where the request bus comes up
  out of ``u_part0`` into the arm. M7 now keeps 0.10 in reserve instead of
  0.15, with M7 21% used in all.

The clock-tree stage's own bound on the port registers (250 ps at SS) read
250.6 ps on the placement estimate after the re-stitch. The bound is now held
in the final stage on extracted wires, where the port registers are clocked at
225.8 to 233.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, aspect ratio, channel, arm
     - 246.78 x 285.66 um, 1.158, 10.04 um, 48.06 um
   * - Synthesized cells, placed cells
     - 17,844, 26,522
   * - Port-register insertion at SS, TT, FF (max)
     - 233.8, 175.5, 143.6 ps
   * - Setup at SS, func (sign-off)
     - -14.8 ps, 4 endpoints, 28.1 ps in all
   * - Hold at FF (sign-off)
     - -2.3 ps, 17 endpoints
   * - Static drop, VDD and VSS
     - 3.17% and 2.65%, limit 2%
   * - Global-route overflow, router violations
     - 0, 0

The run took 28 minutes, most of it in the DRC deck, and ended::

    SIGNOFF FAIL tle_top (not signed off): 25 passed; failed: ir, lvs, slack, levels

DRC, routing, crossings, equivalence, the RTL check, gate simulation,
coverage, mutants, power, clocks (with the port registers listed as clocked
apart), electrical and the constraint checks passed. ``levels`` failed only
on a stale pending row that the run read before it was removed; the
partition's own whole run passed on the same GDS and RTL. Sign-off lines
(all of them in ``excerpts/t3_tle_top_signoff.txt``)::

    FAIL  slack  setup/func/SS: -0.014794 ns, rsp_ready to u_egress.g_output[7].u_gate.u_icg/ENA
    FAIL  slack  hold/func/FF: -0.002336 ns, u_root.level0_tag[117] QN to u_root.slot_data[265] SI
    FAIL  ir     drop/VDD: 3.1666 % (at most 2) at u_egress.g_fifo[7].u_fifo.u_macro
    FAIL  ir     drop/VSS: 2.6511 % (at most 2) at u_part0
    FAIL  lvs    ports: VDD, VSS lack their label; opens: VDD, VSS with no placed shape

Causes, and what comes next:

- Setup: ``rsp_ready`` arrives 470 ps into the cycle and drives the enables of
  the egress output register's clock gates, whose registers sit on the early
  port branch. The load must come off the gate enable (an RTL change, which is
  why RTL freeze is not declared) or the path be rebuilt by ECO.
- Hold: the misses are scan hops between top flops on different clock
  branches. The partition fixed the same fault by re-stitching its chains in
  the tree's leaf order after the clock tree; the top does not do that yet.
- Static drop: the drop peaks at the east end of the arm under the egress
  buffer. The bumps feed M9 every 50 um for each net, and the arm's M7 mesh
  carries the egress buffer's current too far; a denser top mesh over the arm
  is the next change.
- LVS: the supply ports have no pin shape, because the flow removes the edge
  pins that the grid generator leaves so that the bumps are the only feeds.
  The bump pads need pin shapes on M9.

Flat timing across both levels (``make flat-timing`` on the final netlists
and SPEF of both levels) gave setup -21.9 ps at SS and hold -2.0 ps at FF in
``func``, with ``u_part1/scan_out[7]`` using 551.5 of its 520 ps and hold at
``u_part1/res_credit[0]`` and ``res_data[13]`` below the partition's minimum
budgets. Those are listed in ``signoff/pending`` too.

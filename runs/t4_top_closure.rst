======================================================
T4: top with LVT clock gates, bump pins and timing ECO
======================================================

T3 left four items open at the top: setup at SS on ``rsp_ready`` into the
egress output register's clock-gate enables, hold at FF on 17 scan hops,
static drop on both supplies, and LVS of the supply ports. T4 is the top
rebuilt on the partition of run P5 with the fixes below, and signed off whole
(``signoff run signoff/tle_top.toml -j 8 --record``).

Setup. The enables had 120 ps after the 470 ps port budget, because the gates
stand a subtree ahead of the early port branch, and the RVT gate's own setup
took 71.8 ps of it. The clock gates are now the kit's LVT cell (about 17 ps
less setup). The layout tool had also read the port budgets from a register
file's clock pin, because its view of the kit's memories does not mark them
as macros, so the flow saw these paths 57 ps better than sign-off and did not
repair them. The flow now reads memory views marked as macros, and the clock
tree stage can delay the output register's gates up to the port bound. In T4
the port branch already stood at 226 to 234 ps, and no delay was added.

Hold. A timing ECO stage now runs between routing and the final stage. It
extracts the routed top with the kit's rules, times each corner in a mode of
its own as sign-off does, and repairs only endpoints short of 4 ps of hold or
5 ps of setup, then reroutes the changed nets incrementally. In T4 it resized
3 cells and rerouted 7 nets. The flow's extraction had set every via at a
thousandth of its resistance, because the RC script gives kilohms where
extraction reads ohms; both levels now set the cut layers in ohms.

Drop and LVS. Sign-off's drop analysis joins a macro's supply pins at its
centre, so each partition now gets a VSS and VDD pair of M7 straps astride its
centre, and each register file a pair of M5 straps. M8 and M9 are 1.9 um wide
with 1.1 um gaps, 6 um a net. Each of the 99 bumps has an M9 pin on its net's
straps under the 16 um pad, which gives VDD and VSS their pin shapes, and the
power sources are written from those pins whenever the grid changes. Edge
pins keep clear of the new straps. Global routing after repair left one edge
two tracks over at ``u_part0``'s north-east corner, which the detailed router
cleared with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - Setup at SS, ``func`` (sign-off)
     - -14.8 ps, 4 endpoints
     - +7.3 ps
   * - Hold at FF (sign-off)
     - -2.3 ps, 17 endpoints
     - +7.5 ps
   * - Port-register insertion at SS (max, flow)
     - 233.8 ps
     - 234.3 ps
   * - Static drop, VDD and VSS
     - 3.17% and 2.65%
     - 1.59% and 1.75%
   * - LVS of the supply ports
     - no pin shapes
     - pass
   * - Synthesized cells, placed cells with fill
     - 17,844, 37,933
     - 17,821, 38,913
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0

The whole run ended ``SIGNOFF FAIL tle_top (not signed off): 25 passed;
failed: ir, lvs, slack, levels``. Slack, ir and lvs failed only on the pending
rows of T3, which nothing failed any more, and those rows were removed. The
levels check failed because the partition's GDS had been streamed again after
P5's own run, and the stream is not byte for byte the same. With no partition
run to read, the power check counted the partitions at 0 W (127.6 mW in all),
so power and drop were run again with the partition's run in place
(``--only power,ir,levels --record``): VDD 1.59% (11.1 mV) at an egress register file, VSS 1.75% (12.3 mV) at an ingress register file, 328.1 mW in all, and levels passed.

Flat timing across both levels (``make signoff-scripts``) meets setup at SS by
3.4 ps and hold at FF by 7.7 ps in ``func``. Two partition pins break the
partition's own budgets: ``u_part1/res_credit`` arrives 25.3 ps before the
partition's mean clock against a hold budget of 0, and in ``shift``
``u_part0/scan_in[3]`` arrives at 4.14 ns against 4 ns. Moving those budgets
(``res_credit`` held 50 ps, ``scan_in`` at 5 ns in ``shift``) was tried: it
moved the top's whole clock tree about 30 ps later, put the port registers at
256.8 ps over their 250 ps bound, and was not kept. Both stay in
``signoff/pending``. The project's other sign-off scripts passed: scan shift
through every chain at both levels, the four-state reset runs, SLVT share (0%),
utilization (51.8%), the M6 reservation (34.1%) and the outline.

The sign-off lines are kept in ``excerpts/t4_tle_top_signoff.txt``. Power and
timing rest on the abstract SRAM views and are estimates. The DRC deck checked
145 of 725 windows.

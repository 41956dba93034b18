=================================
T2: top clock tree and routing
=================================

The top was taken through the clock tree, routing, fill and the merged GDS
against the routed partition's views, and sign-off ran its timing groups
(``--only slack,electrical,clocks``). This run was made from working copies
of the floorplan and constraints. The fixes it found went into the flow and
are rebuilt in T3.

Clock tree. The clk root sits at the cross centre and drives the four
partition pins on its own. The register tree is delayed by four buffers until
the partition-facing registers meet the partitions' registers (pin arrival
plus the view's own latency). The req_ and rsp_ port registers hang on an
earlier branch.

.. list-table:: Insertion delay after the clock tree (ps)
   :header-rows: 1

   * - Corner
     - Port registers
     - Main tree
     - Partition registers
   * - SS
     - 228 to 244
     - 378 to 384
     - 377.0
   * - TT
     - 169 to 180
     - 277 to 286
     - 280.8
   * - FF
     - 136 to 148
     - 222 to 233
     - 227.8

.. list-table:: Slack, worst setup and hold in func (ps)
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
     - Setup TNS
   * - After the clock tree
     - -44.8
     - +7.7
     - -397
   * - After global routing
     - -69.6
     - +3.5
     - -1,296
   * - Final, extracted (flow)
     - -47.4
     - +7.5
     - -635
   * - Sign-off
     - +6.4
     - +7.6
     -

The flow's own misses were all on ``rsp_ready`` into the egress output
register's clock gates. Sign-off measures the port budgets from the mean
clock arrival at the registers and saw that path at +6.4 ps.

Faults found and fixed in the flow:

- Pins under or beside the M7 power straps left about 650 global-route cells
  over capacity at the die edges. Pins now sit only on M7 tracks clear of the
  straps, and the edge overflow went to 0.
- The partitions' reset pins were unconstrained endpoints while the resets
  had only a maximum delay. The resets now also get the port budget.
- The slot-valid clock gates had no tree below them (72 ps clock slew at TT),
  and the ``scan_en`` tree, which is constant in both modes, had 376 ps of
  slew. Both are buffered now.

Sign-off's ``clocks`` check failed on port skew: the port registers stood
123.9 ps (SS) ahead of the mean arrival, against 47 ps, 907 of 915 of them.
That is the early branch by design, so the port registers are now listed as
clocked apart, with the reason, in the top's sign-off configuration.

Open after this run: hold repair added 9,192 cells (8,116 of them the kit's
delay cells), and the flow's vectorless static drop at TT was 2.50% on VDD,
over the top's 2% share. Sign-off's ``ir`` check was not run.

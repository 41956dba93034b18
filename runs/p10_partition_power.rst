==============================================
P10: the partition with its SRAM clocks gated
==============================================

Run P10 lays the partition out from release 1.5's RTL at 0.833 ns in the
frozen outline, with the flow of release 1.4 and one change in the
clock-tree stage, and signs the one layout off in whole runs at both
grades. Each of the eight SRAMs is now clocked through a clock gate whose
enable is the macro's ``ce``. Synthesis gave 17,860 cells against P9's
17,893 (sign-off's own synthesis 17,852).

The first layout (run with release 1.4's flow) met timing, with setup
+34.1 ps at SS at 0.833 ns in the flow's report, but sign-off's power came
to 48.08 mW at 1.06 GHz, over the 48.0 mW target. The macros fell by
2.37 mW as planned, while the ``clk`` tree rose from P9's 466 buffers to
530 (all clock trees 2.18 to 2.53 mW). The builder had put a buffer behind
each x1 gate, hung all eight gates on one early leaf and deepened other
branches to balance them. With the gates off the tree the builder made 488
buffers, so the gates cost about 40. The clock-tree stage now makes the
eight gates the kit's x4 gate before the tree is built, which drives the
25 fF macro pin without a buffer. The ``clk`` tree then took 487 buffers,
and the SRAM pins landed +6.7 to +11.0 ps from the register mean at SS. The
21 buffers over P9's come from the new placement, as the gates' own cost is
gone.

Two other ways were tried on the first layout. Hanging the gates after the
tree by hand, on a tap per lane, put the macros up to 57 ps late or
loaded the root so that the register mean moved 21 ps, and a leaf slew aim
raised by a ``-load_ratio`` of 0.7 or 0.8 saved 20 to 67 leaf buffers but
cost 14 to 25 ps of setup. Neither was kept.

.. list-table:: Sign-off, whole runs on one layout (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - P9 (release 1.4), 0.943 ns
     - P9, 0.833 ns
     - P10, 0.943 ns
     - P10, 0.833 ns
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, ``func``
     - +151.0 ps
     - +41.0 ps
     - +150.8 ps
     - +40.8 ps
   * - Hold at FF
     - +15.9 ps
     - +15.9 ps
     - +14.7 ps
     - +14.7 ps
   * - Power at TT, workload
     - 50.05 mW
     - 56.49 mW
     - 47.92 mW
     - 53.87 mW
   * - Static IR drop, worse rail
     - 0.37%
     - 0.42%
     - 0.35%
     - 0.39%
   * - Synthesized cells (sign-off)
     - 17,893
     - 17,893
     - 17,852
     - 17,852
   * - Placed cells, spares among them
     - 22,711 (390)
     - as at 0.943 ns
     - 22,926 (377)
     - as at 0.943 ns
   * - Hold cells, repair cells (final DEF)
     - 2,459, 1,566
     - as at 0.943 ns
     - 2,583, 1,665
     - as at 0.943 ns
   * - Clock gates, buffers of both clock trees
     - 92, 481
     - as at 0.943 ns
     - 100, 502
     - as at 0.943 ns
   * - SLVT cells
     - 0
     - 0
     - 0
     - 0

Full-rate power by kind (``make power-breakdown``, mW, 1.06 GHz and
1.2 GHz):

.. list-table::
   :header-rows: 1

   * - Part
     - P9
     - P10
   * - Macros, Liberty power
     - 24.08 / 27.12
     - 21.71 / 24.23
   * - Clock tree
     - 2.18 / 2.45
     - 2.33 / 2.62
   * - Registers
     - 3.30 / 3.70
     - 3.25 / 3.65
   * - Logic, repair, hold, clock gates
     - 2.49 / 2.80
     - 2.62 / 2.96
   * - Sign-off's figure
     - 50.05 / 56.49
     - 47.92 / 53.87

The spare lattice keeps release 1.4's rule and kinds: every cell within
30 um of a cluster of 13. P10's placement needs 29 clusters (377 cells,
1.64%, farthest cell 22.5 um) where P9's needed 30. All are free.

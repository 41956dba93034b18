===================================================
P9: the partition laid out at the 1.2 GHz grade
===================================================

Run P9 lays the partition out from release 1.4's RTL with the constraints at
0.833 ns, in release 1.0's frozen outline, and signs the one layout off in
whole runs at both grades: ``tle_part`` at the specification's 0.943 ns and
``tle_part_1200`` at 0.833 ns. The partition's RTL differs from release
1.3's only in the name of the key compare module (``tle_key_compare``,
shared with the top). Synthesis gave 17,893 cells against P8's 17,805, and
the floorplan holds them at 52.0% of the core.

Release 1.3's layout P8, timed at 0.833 ns in the grade's configuration,
missed setup at SS by 6.6 ps at the flop levels' node select and compare
(``g_lane[1].u_lane.u_level5.out_path`` to ``u_level6.out_path``). Laid
out at 0.833 ns, placement and repair close it without an RTL change, and
the worst path at the grade becomes an input, ``key_data[136]`` into
``g_slot[2].slot_entry[40]``, at +41.0 ps. The level-5 to level-6 path
comes to +30.8 ps in the flow's report and in flat timing on T9.

A first layout at 0.833 ns with the kit as in release 1.3 reached +38.3 ps
of setup and +17.2 ps of hold in the flow's report. The kit now reads the
SLVT views and LEF for the top's last repair, barred everywhere else, and
the partition holds no SLVT cell. The partition's layout changed with that
reading (the flow's report went from +38.3 to +30.8 ps), though no SLVT
cell can be placed. No layout setting of the partition changed.

A rewrite of the flop level that gives the node's value half a select of its
own was proved equal to release 1.3's flop level and moved the level-5 to
level-6 path from +30.8 to +65.1 ps in a trial layout, but the partition's
worst path stayed at +30.6 ps (an SRAM level), so it was not taken.

.. list-table:: Sign-off, whole runs on one layout (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - P8 (release 1.3), 0.943 ns
     - P9, 0.943 ns
     - P9, 0.833 ns
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, ``func``
     - +103.4 ps
     - +151.0 ps
     - +41.0 ps
   * - Hold at FF
     - +10.9 ps
     - +15.9 ps
     - +15.9 ps
   * - Power at TT, workload
     - 50.15 mW
     - 50.05 mW
     - 56.49 mW
   * - Static IR drop, worse rail
     - 0.35%
     - 0.37%
     - 0.42%
   * - Lookups a cycle, uniform keys
     - 7.20
     - 7.20
     - 7.25
   * - Synthesized cells
     - 17,805
     - 17,893
     - 17,893
   * - Hold cells, repair cells (final DEF)
     - 2,472, 1,975
     - 2,459, 1,566
     - 2,459, 1,566
   * - Spare clusters, cells, share
     - 29, 377, 1.64%
     - 30, 390, 1.72%
     - 30, 390, 1.72%
   * - SLVT cells
     - 0
     - 0
     - 0

Power at the grade rises by 12.9% against the clock's 13.2%, since leakage
(1.07 mW) does not scale. The setup figure at 0.943 ns is the worst path of
that reading, which on P9 is not the input that binds at 0.833 ns.

The sign-off lines are kept in ``excerpts/p9_t9_signoff.txt``. The DRC deck
ran on a sample of the die's windows, as every partition run does.

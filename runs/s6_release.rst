=================================================
S6: release 1.4 run from a clean checkout
=================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit de34b1c, with an
empty ``build/``. The first synthesized and laid out the partition and wrote
its views, ran the partition's whole sign-offs at both grades with the
release bars beside the top's layout, then both top sign-offs side by side
with the release bars and the project's sign-off scripts at both grades. It
took 2,477 s (41 minutes) and ended with exit status 0. The views were then written and
every one read back in 169 s, with exit status 0.

A first try on commit c871fb2 (2,318 s) passed all four sign-offs with the
release bars and every script but the top's scan shift simulation, which stopped on
the eight SLVT output-register gates: the cell models read from Liberty
leave out the clock gate, and only the LVT gate had a model of its own.
Commit de34b1c adds the SLVT gate's model, and the scripts then passed on
that try's build too.

Both layouts came out byte for byte as in runs P9 and T9, on which the
whole runs of this release's work recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/part/final.def``
     - ``4e0b6dd456ad3608ac4bba465cae4554ef76776158733f41ba5cfcc76be21e6e``
   * - ``build/part/final.gds``
     - ``edd589f8d023979f01afeb964fc9f4add0f1e8325e298141851dc62a16fdc7f2``
   * - ``build/top/final.def``
     - ``1184ac1c22600eab5e0363948554c517e4b8df322e84dac26c050940dea6c8be``
   * - ``build/top/final.gds``
     - ``897d3bfb76a49376a50f01bbf76db51ba2426af6e371ff12dcaa1a184bf2003d``

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off at 1.06 and 1.2 GHz, release bars
     - ``SIGNOFF PASS tle_part: 29 passed`` and ``SIGNOFF PASS
       tle_part_1200: 29 passed``, record among them
   * - Top sign-off at 1.06 and 1.2 GHz, release bars
     - ``SIGNOFF PASS tle_top: 30 passed`` and ``SIGNOFF PASS
       tle_top_1200: 30 passed``, levels and record among them
   * - Flat timing, six sessions at each grade
     - pass in all twelve: ``func`` setup +105.2 ps (0.943 ns) and +30.8 ps
       (0.833 ns) at SS, hold +12.5 ps at FF; ``shift`` setup +542.2 ps,
       hold +14.1 ps; 0 partition pin checks over budget
   * - Scan shift through every chain, four-state reset run on the RTL,
       netlist and layout, SLVT, utilization, outline, M6 at both levels,
       the views against flat timing at both grades
     - pass
   * - Views read back (``make check-views``)
     - pass: every view of both levels, the constraints of both grades,
       and the Liberty views written at the other grade's clock within
       0.5 ps

Figures of the whole runs (estimates, on the abstract SRAM views), at
1.06 GHz and 1.2 GHz: partition setup +151.0 and +41.0 ps at SS, hold
+15.9 ps at FF, 50.05 and 56.49 mW; top setup +110.4 and +40.3 ps at SS,
hold +11.8 ps at FF, static drop 1.22% and 1.38% on VDD and 1.40% and
1.58% on VSS, 325.4 and 367.5 mW for the engine at TT on the workload,
17,886 cells synthesized. The bench gave 7.20 and 7.25 lookups a cycle for
uniform keys over the signed range, 2.00 for one repeated key and 20 cycles
of latency through every partition at both grades. Mutants: 29 of 30 at the
partition and 30 of 30 with 19 of 20 control mutants at the top, whose
survivors 28 (partition) and 100 (top) the project's proofs settle, as in
release 1.3.

The sign-off lines are kept in ``excerpts/s6_release.txt``. The DRC deck
checked a sample of each level's windows, as every sign-off run does.

=================================================
S8: release 1.6 run from a clean checkout
=================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit e05a3b2, with an
empty ``build/``. The first synthesized and laid out the partition and wrote
its views, ran the partition's whole sign-offs at both grades with the
release bars beside the top's layout, then both top sign-offs side by side
with the release bars and the project's sign-off scripts at both grades.
It took 2,384 s (40 minutes) and ended with exit status 0. The views were
then written and every one read back in 175 s, with exit status 0. It was
the first try.

Both layouts came out byte for byte as in runs P11 and T11, on which the
whole runs with ``--record`` wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/part/final.def``
     - ``042a0a99ca5be6bd45a9e88d8b22302f472424ece027f3758727c8cda095fa91``
   * - ``build/part/final.gds``
     - ``27bc66180cfafa47b41dda5cca590718b56e59fe19ea561adce85b5661ce07ae``
   * - ``build/top/final.def``
     - ``c4f69bbad36abcb593fce3982620baf046ccac5dd16622c9918d1e3ccfb1439b``
   * - ``build/top/final.gds``
     - ``4d74b683d15e489a8c3020fff65c17e7c91fc52f267f2fdc86673c9827cfb325``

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
   * - The bench, twelve runs in each configuration
     - pass, with the new resume and write cases of ``test=ring_reset`` and
       ``test=core_reset``, on the RTL and, in ``gatesim``, on both netlists
       of each level from random and all-ones starts
   * - Flat timing, six sessions at each grade
     - pass in all twelve: ``func`` setup +113.4 ps (0.943 ns) and +33.2 ps
       (0.833 ns) at SS, hold +12.1 ps at FF; ``shift`` setup +550.4 ps,
       hold +12.1 ps; the memory gates' enables +218.5 and +108.5 ps setup,
       +88.7 ps hold; 0 partition pin checks over budget
   * - Idle power at both grades
     - ``IDLE POWER PASS``: engine 12.10 mW at 1.06 GHz and 12.86 mW at
       1.2 GHz, the 46 macros 5.93 mW, 0 rising edges at the 60 memory clock
       pins
   * - Full-rate breakdown
     - ``POWER BREAKDOWN PASS``, summed to sign-off's 310.92 and 349.82 mW
   * - Scan shift through every chain, four-state reset run on the RTL,
       netlist and layout, SLVT, utilization, outline, M6 at both levels,
       the views against flat timing at both grades
     - pass
   * - Views read back (``make check-views``)
     - pass: every view of both levels, the constraints of both grades,
       and the top's GDS with the partition placed four times

Figures of the whole runs (estimates, on the abstract SRAM views), at
1.06 GHz and 1.2 GHz: partition setup +125.6 and +15.5 ps at SS, hold
+13.2 ps at FF, 48.00 (47.996) and 53.96 mW, static drop 0.35% and 0.39%;
top setup +111.0 and +39.4 ps at SS, hold +10.9 ps at FF, static drop
1.31% and 1.48% on the worse rail, 310.9 and 349.8 mW for the engine at TT
on the workload, 17,928 cells synthesized (partition 17,847). The bench gave
7.20 and 7.25 lookups a cycle for uniform keys over the signed range, 2.00
for one repeated key and 20 cycles of latency through every partition at
both grades. Mutants: the survivors are release 1.5's, 29 at the partition
and 99 at the top, which the project's proofs settle.

The sign-off lines are kept in ``excerpts/s8_release.txt``. The DRC deck
checked a sample of each level's windows, as every sign-off run does.

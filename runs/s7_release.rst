=================================================
S7: release 1.5 run from a clean checkout
=================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit e2eda9d, with an
empty ``build/``. The first synthesized and laid out the partition and wrote
its views, ran the partition's whole sign-offs at both grades with the
release bars beside the top's layout, then both top sign-offs side by side
with the release bars and the project's sign-off scripts at both grades,
idle power among them. It took 2,638 s (44 minutes) and ended with exit
status 0. The views were then written and every one read back in 184 s,
with exit status 0. It was the first try.

Both layouts came out byte for byte as in runs P10 and T10, on which the
whole runs of this release's work recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/part/final.def``
     - ``d11f4a334bc00376b75a4e79b17fa2a2d1ab907c92bacbc00b2e5ecdf4523ff1``
   * - ``build/part/final.gds``
     - ``2e174bcbf76f0c952907b95d728c47666fa6c202747e8233f0c6391b718a7aea``
   * - ``build/top/final.def``
     - ``f7314ada8971a8cbbf6108bb6f4e9a9803dd6e450fc61aaa40f2afcefedd1041``
   * - ``build/top/final.gds``
     - ``f13bb1899ce76f6304a4dc34ace4f55cf268e822105851127d652cf08129dc56``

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
     - pass in all twelve: ``func`` setup +126.9 ps (0.943 ns) and +32.9 ps
       (0.833 ns) at SS, hold +12.4 ps at FF; ``shift`` setup +563.9 ps,
       hold +12.4 ps; the memory gates' enables +194.5 and +84.5 ps setup,
       +83.7 ps hold; 0 partition pin checks over budget
   * - Idle power at both grades
     - ``IDLE POWER PASS``: engine 12.01 mW at 1.06 GHz and 12.76 mW at
       1.2 GHz, the 46 macros 5.93 mW, 0 rising edges at the 60 memory clock
       pins
   * - Full-rate breakdown
     - ``POWER BREAKDOWN PASS``, summed to sign-off's 311.10 and 350.02 mW
   * - Scan shift through every chain, four-state reset run on the RTL,
       netlist and layout, SLVT, utilization, outline, M6 at both levels,
       the views against flat timing at both grades
     - pass
   * - Views read back (``make check-views``)
     - pass: every view of both levels, the constraints of both grades,
       and the top's GDS with the partition placed four times

Figures of the whole runs (estimates, on the abstract SRAM views), at
1.06 GHz and 1.2 GHz: partition setup +150.8 and +40.8 ps at SS, hold
+14.7 ps at FF, 47.92 and 53.87 mW, static drop 0.35% and 0.39%; top
setup +120.2 and +39.2 ps at SS, hold +13.0 ps at FF, static drop 1.12%
and 1.26% on VDD and 1.31% and 1.48% on VSS, 311.1 and 350.0 mW for the
engine at TT on the workload, 17,916 cells synthesized. The bench gave 7.20
and 7.25 lookups a cycle for uniform keys over the signed range, 2.00 for
one repeated key and 20 cycles of latency through every partition at both
grades. Mutants: 29 of 30 at the partition and 30 of 30 with 19 of 20
control mutants at the top. The survivors, 29 (partition) and 99 (top),
are release 1.4's 28 and 100, the same mutations under new numbers, which
the project's proofs settle. The partition's draw also set one mutant
aside, the test enable of a memory gate held at 0.

The sign-off lines are kept in ``excerpts/s7_release.txt``. The DRC deck
checked a sample of each level's windows, as every sign-off run does.

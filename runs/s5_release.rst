==========================================
S5: release 1.3 run from a clean checkout
==========================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit de4a383, with an
empty ``build/``. The first synthesized and laid out the partition and wrote
its views, ran the partition's whole sign-off with the release bars beside
the top's layout, then the top's whole sign-off with the release bars and
the project's sign-off scripts. It took 1,732 s (29 minutes) and ended with
exit status 0. The views were then written and every one read back in 76 s,
also with exit status 0.

Both layouts came out byte for byte as in runs P8 and T8, on which the
whole runs of this release's work recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/part/final.def``
     - ``1dc1dc289625e03288127575d5b3bef33e4336d719d99663ace2dae2cbf3b829``
   * - ``build/part/final.gds``
     - ``d75fb7dbb9dbaf1f0442a20a309436b1d9f142de1de88b40ac5d900b8027e8e2``
   * - ``build/top/final.def``
     - ``2e9ede47c5be2dbb601cfa1a7547c09961935d23f0620ca36d82d917f97305bb``
   * - ``build/top/final.gds``
     - ``df890ab1c81efffe0c2e21ed8d7373853358a7bab481402280231539e3f13af3``

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off, release bars
     - ``SIGNOFF PASS tle_part: 29 passed``, record 22 of 22 against P8's rows
   * - Top sign-off, release bars
     - ``SIGNOFF PASS tle_top: 30 passed``, levels and record (22 of 22)
       among them
   * - Flat timing, six sessions
     - pass in all six: ``func`` setup +34.9 ps at SS, +152.8 ps at TT, hold
       +19.1 ps at TT, +11.5 ps at FF; ``shift`` setup +507.0 ps at SS,
       +647.4 ps at TT, hold +19.1 ps at TT, +11.5 ps at FF; 0 partition
       pin checks over budget
   * - Scan shift through every chain, four-state reset run on the RTL,
       netlist and layout, SLVT, utilization, outline, M6 at both levels,
       the views against flat timing
     - pass
   * - Views read back (``make check-views``)
     - pass: every view of both levels

Figures of the whole runs (estimates, on the abstract SRAM views): partition
setup +103.4 ps at SS, hold +10.9 ps at FF, 50.15 mW; top setup +47.7 ps at
SS, hold +12.1 ps at FF, static drop 1.72% on VDD and 1.86% on VSS, 325.7 mW
for the engine at TT on the workload, 17,864 cells synthesized. The bench
gave 7.20 lookups a cycle for uniform keys over the signed range, 2.00 for
one repeated key and 20 cycles of latency through every partition (the bench
figures of sign-off, which rounds the first to 7.2). Coverage is 100% of
lines and branches, and the mutants 30 of 30 and 19 of 20, with survivor 100
settled by the project's proof.

The view read-back counted 299 unconnected output pins at the top (297 spare
gate outputs and 2 second outputs of two-output cells) and 319 at the
partition, and 46 nets without loads and without parasitics at the top,
which with the 2 unread ring status inputs are the 48 of run record T8.

The sign-off lines are kept in ``excerpts/s5_release.txt``. The DRC deck
checked 145 of the top's 725 windows and 36 of the partition's 144, as every
sign-off run does.

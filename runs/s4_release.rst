==================================================
S4: release 1.2 run from a clean checkout
==================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit 0584a07, with an
empty ``build/``. The first built the partition and its views, ran the
partition's whole sign-off with the release bars beside release 1.1's top
flow, release 1.2's change of that top and the resynthesis of release 1.2's
RTL, then the changed top's whole sign-off with the release bars and the
project's sign-off scripts on release 1.2. It took 2,223 s (37 minutes) and
ended with exit status 0. The views were then written and every one read
back in 106 s, also with exit status 0.

Every layout came out byte for byte the same as in the builds of this
release's work: the partition's final DEF (``6298851c...``, run P7),
release 1.1's top (DEF ``7e5c95ea...``, GDS ``09fe0ac1...``, run T7c) and
release 1.2's top (DEF ``ba34f312...``, GDS ``a861417a...``, run E1).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off, release bars
     - ``SIGNOFF PASS tle_part: 29 passed``
   * - Changed top's sign-off, release bars
     - ``SIGNOFF PASS tle_top_eco: 31 passed``, with frozen 15 of 15,
       equiv and rtl 6 of 6 against release 1.2's RTL, record 22 of 22
   * - The change
     - ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
       nets_rerouted=33``
   * - Flat timing, six sessions
     - pass in all six: ``func`` setup +31.5 ps at SS, +157.0 ps at TT,
       hold +18.7 ps at TT, +10.6 ps at FF; ``shift`` setup +519.2 ps at
       SS, +654.0 ps at TT, hold +18.7 ps at TT, +10.6 ps at FF; 0 partition
       pin checks over budget
   * - Scan shift through every chain, four-state reset run on release
       1.2's RTL, netlist and layout, SLVT, utilization, outline, M6 at both
       levels, the views against flat timing
     - pass
   * - Views read back (``make check-views``)
     - pass: every view of both levels, the top's from release 1.2's
       layout

Figures of the whole runs (estimates, on the abstract SRAM views): partition
setup +98.8 ps at SS, hold +13.4 ps at FF; changed top setup +39.8 ps at
SS, hold +12.5 ps at FF, static drop 1.86% on the worse rail, 326.8 mW for
the engine at TT on the workload, 17,847 cells synthesized from release
1.2's RTL. The bench on release 1.2's RTL gave 7.20 lookups a cycle for
uniform keys over the signed range, 2.00 for one repeated key and 20 cycles
of latency through every partition (the bench figures of sign-off, which
rounds the first to 7.2). The record check compared every main figure of
both levels with ``signoff.csv`` and passed. The changed top's rows were
recorded by a whole run without the release bars on E1 (run record E1).

The view read-back counted 287 unconnected output pins at the top (297 in
S3, less the ten spare gates now in use) and 308 at the partition, and 52
nets without loads at the top, as in S3 (classified in run record C16).

The sign-off lines are kept in ``excerpts/s4_release.txt``. The DRC deck
checked 145 of the top's 725 windows, as every sign-off run does. The strict
idle-slot check of the bench (``test=idle_keys``), a listed miss, is not
among the twelve runs that sign-off takes and was not run here.

==================================================
S2: release run from a clean checkout
==================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views
check-views``, were run once on a fresh clone of commit 90588c8, with an
empty ``build/``. The first rebuilt both levels to GDS and their views, ran
the partition's whole sign-off beside the top's layout, then the top's whole
sign-off, both with the release bars, and the project's sign-off scripts. It
took 3,371 s (56 minutes) and ended with exit status 0. The second wrote the
hand-off views and read every one back in 204 s.

The layouts came out byte for byte the same as those of runs P6 and T5: the
partition's and the top's GDS and the top's DEF compare equal.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off, release bars
     - ``SIGNOFF PASS tle_part: 29 passed``
   * - Top sign-off, release bars
     - ``SIGNOFF PASS tle_top: 30 passed``
   * - Flat timing, six sessions
     - pass in all six: ``func`` setup +41.0 ps at SS, hold +8.1 ps at FF;
       ``shift`` setup +488.3 ps at SS, hold +8.1 ps at FF; 0 partition pin
       checks over budget
   * - Scan shift through every chain, both levels
     - pass
   * - Four-state reset run on RTL, netlist and layout
     - pass on all three
   * - SLVT share, utilization, outline, M6 at both levels
     - pass: 0% SLVT, 51.8% starting utilization, aspect 1.158 with
       10.008 um channels, 34.1% of the partition's M6 free and no top shape
       in a band
   * - Views read back (``make check-views``)
     - pass: every view of both levels; the top's Liberty within 0.48 ps of
       its routed timing at every corner (tolerance 5 ps)

Figures of the whole runs (estimates, on the abstract SRAM views): partition
setup +81.1 ps at SS, hold +14.7 ps at FF, static drop 0.35%, 50.1 mW; top
setup +38.9 ps at SS, hold +7.4 ps at FF, static drop 1.59% on VDD and 1.75%
on VSS, 328.2 mW for the engine at TT on the workload. The record check
found every main figure within 2% of ``signoff.csv``. Mutants: 96.7% (all)
and 100% (control) at the partition, 100% and 95% at the top.

The sign-off lines are kept in ``excerpts/s2_release.txt``. The DRC deck
checked 36 of the partition's 144 windows and 145 of the top's 725, as every
sign-off run does.

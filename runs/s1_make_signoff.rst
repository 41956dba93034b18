======================================
S1: make signoff from a clean checkout
======================================

``make signoff`` was run once on a fresh clone of commit afe8e95, with an
empty ``build/``. It synthesized and laid out the partition to GDS and its
views, ran the partition's whole sign-off beside the top's layout, then the
top's whole sign-off and the project's own sign-off scripts. It took
3,282 s (55 minutes) in all.

The layouts came out the same as those of runs P5 and T4: the partition's
DEF is identical, and the top's port registers are clocked at 225.9 to
234.3 ps at SS, as in T4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off
     - ``SIGNOFF PASS tle_part: 29 passed``
   * - Top sign-off
     - ``SIGNOFF PASS tle_top: 30 passed``
   * - Scan shift through every chain, both levels
     - pass (5,520 partition flops on 9 chains, 5,334 top flops joined through all four partitions)
   * - Four-state reset run on RTL, netlist and layout
     - pass on all three
   * - SLVT share, utilization, M6 reservation, outline
     - pass: 0% SLVT, 51.8% starting utilization, 34.1% of M6 free, aspect 1.158 with 10.008 um channels
   * - Flat timing, six sessions
     - fail in 5 of 6 sessions, on partition budgets only

Both levels are signed off: each whole run ended SIGNOFF PASS, with the
figures of runs P5 and T4 (top setup +7.3 ps at SS, hold +7.5 ps at FF,
static drop 1.59% VDD and 1.75% VSS, 328.1 mW at TT on the workload), and
the record check found every main figure within 2% of ``signoff.csv``.

``make signoff`` itself ended with an error, because flat timing failed. Flat
timing meets setup at SS by 3.4 ps and hold at FF by 7.7 ps in ``func``, and
the sessions fail on the partition's own budgets alone: ``u_part1/res_credit``
arrives up to 28.6 ps before the partition's mean clock against a hold budget
of 0 (both modes, TT and FF), and in ``shift`` the eight ``u_part0/scan_in``
pins arrive at up to 4.14 ns against 4 ns (SS and TT). Both stand in
``signoff/pending``. The make target stops at that failure, after every other
script has run, so its closing summary of the verdicts was not printed.

The sign-off lines are kept in ``excerpts/s1_make_signoff.txt``. Power and
timing rest on the abstract SRAM views and are estimates. The DRC deck checks
a sample of windows at each level, as every sign-off run does.

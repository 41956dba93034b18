==================================================
S3: release run from a clean checkout
==================================================

``make signoff SIGNOFF_RUN_FLAGS=--release``, then ``make views`` and ``make
check-views``, were run once on a fresh clone of commit e97af5c, with an
empty ``build/``. The first rebuilt both levels to GDS and their views, ran
the partition's whole sign-off beside the top's layout, then the top's whole
sign-off, both with the release bars, and the project's sign-off scripts. It
took 3,456 s (58 minutes) and ended with exit status 0. The views were then
written and every one read back in 194 s, also with exit status 0.

A first attempt in the same folder had passed ``--release`` and ``--record``
together, which the sign-off command refuses. It was stopped, and the folder
was cloned again, empty, before this run.

The layouts came out byte for byte the same as those of runs P7 and T7c. The
partition's and the top's final DEF and GDS, and the GDS of the hand-off
views, have the same SHA-256 as theirs (the partition's DEF 6298851c..., the
top's 7e5c95ea...).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off, release bars
     - ``SIGNOFF PASS tle_part: 29 passed``
   * - Top sign-off, release bars
     - ``SIGNOFF PASS tle_top: 30 passed``
   * - Flat timing, six sessions
     - pass in all six: ``func`` setup +31.5 ps at SS, +157.0 ps at TT,
       hold +18.7 ps at TT, +10.6 ps at FF; ``shift`` setup +519.2 ps at
       SS, +654.0 ps at TT, hold +18.7 ps at TT, +10.6 ps at FF; 0 partition
       pin checks over budget
   * - Scan shift through every chain, both levels
     - pass: 5,548 flops in the partition and 5,379 in the top, so a chain
       through the engine holds 3,283 to 3,288 flops on ``clk`` and 1,296 on
       ``ring_clk``
   * - Four-state reset run on RTL, netlist and layout
     - pass on all three
   * - SLVT share, utilization, outline, M6 at both levels
     - pass: 0% SLVT, 51.8% starting utilization, aspect 1.158 with
       10.008 um channels, 34.0% to 34.1% of the M6 tracks free over each
       placement and no top shape in a band
   * - Views read back (``make check-views``)
     - pass: every view of both levels; the top's Liberty within 0.40 ps of
       its routed timing at every corner (tolerance 5 ps)

Figures of the whole runs (estimates, on the abstract SRAM views): partition
setup +98.8 ps at SS, hold +13.4 ps at FF, static drop 0.348%, 50.4 mW; top
setup +39.7 ps at SS, hold +12.5 ps at FF, static drop 1.72% on VDD and
1.86% on VSS, 326.8 mW for the engine at TT on the workload. Mutants: 96.7%
(all) and 100% (control) at the partition, 100% and 95% at the top, with
the survivors of release 1.0 (mutant 28 of the partition's full draw and
mutant 100 of the top's control draw).

The record check compared every main figure with ``signoff.csv`` within 2%
and passed. Those figures were recorded from P7 and T7b, not T7c. The top's
cell area is 3,719.6 um2 against T7b's 3,711.7, with T7c's 135 delay cells,
and its setup and hold differ from T7b's by less than 0.01 ps.

Hold at FF in flat timing, +10.6 ps at ``rsp_data[126]``, meets the
release's aim of 10 ps, where T7b had +6.8 ps. The top's own sign-off reads
+45.5 ps of hold at FF at the outputs (``rsp_data[188]``).

The view read-back counted 308 unconnected output pins at the partition and
297 at the top, one for each of the 11 gates of every spare cluster, and 52
nets without loads at the top, which have no parasitics. It names 8 of the
52 (five inverter outputs and three full-adder carry outputs), and the rest
were not looked at.

The sign-off lines are kept in ``excerpts/s3_release.txt``. The DRC deck
checked 36 of the partition's 144 windows and 145 of the top's 725, as every
sign-off run does. The scan order review of C9 was not repeated.

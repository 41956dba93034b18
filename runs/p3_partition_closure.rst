==================================================
P3: M6 bands, hold buffers and the whole sign-off
==================================================

Causes and fixes.

- M6 bands. Each band now holds a whole number of tracks plus one wire width
  and two spacings, and the script takes the smallest count that leaves a
  third of the tracks free. That is 30 tracks (2.016 um) in each of the 21
  bands, symmetric about the horizontal centre line.
- Hold buffers. Before repair, 3,195 endpoints at FF were under the 10 ps
  margin, and 2,763 of them were scan hops. Neighbouring flops on different
  clock branches saw up to 31 ps of skew. The chains are now re-stitched after
  the clock tree in the tree's leaf order, hold repair may use the kit's delay
  cells, and the input ports are buffered before global placement.
- Setup repair had been sizing the ``scan_en`` tree at the 0.943 ns period.
  Neither sign-off mode times those paths, so setup repair now holds
  ``scan_en`` and ``test_mode`` at 0. Hold repair still sees them free.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Placed cells
     - 24,480
     - 20,863
   * - Hold buffers
     - 4,509
     - 1,119
   * - Free M6 tracks
     - 559 of 1,856 (30.1%)
     - 632 of 1,856 (34.1%)
   * - Setup at SS, hold at FF
     - +81.8, +7.5 ps
     - +99.8, +10.5 ps
   * - Utilization after routing
     - 56.6%
     - 54.4%

The whole sign-off run ended SIGNOFF FAIL with 25 checks passing. It failed
on ``gatesim``, ``power``, ``ir`` and ``record``, none of them caused by the
layout:

- ``gatesim`` failed 20 of 20 items from the all-ones start and one random
  start. A crossbar assertion in the top's RTL, which the partition's bench
  includes, fired at 0 and 2 ns, before the reset had reached the registers,
  because the reset synchronizer's plain flops start released.
- ``power`` and ``ir`` could not run, because the workload run drives the ring
  at 1 ns while ``func`` signs it off at 10 ns.
- ``record`` had no figures for the partition yet.

Not checked here: the DRC deck, which samples 36 of the 144 windows of 10 um,
as the sign-off command does for a die of this size.

=================================
C5: GDS streams that repeat
=================================

Streaming the partition's GDS twice from the same DEF gave two files that
differed, so a stream written again after the partition's own sign-off failed
the top's levels check in run T4: the top's run could no longer find a
partition run on the same GDS, and it counted the partitions at 0 W in power
and drop.

Cause. The layout writer stamps the library and every cell with the time of
writing. Two streams of run P5's partition DEF, two seconds apart, were the
same length (35,660,524 bytes) and differed in 214 bytes, the first at byte
22, inside the library's header record.

Fix. Both stream scripts (partition and top) now write without time stamps
(commit 2c51dec).

.. list-table::
   :header-rows: 1

   * - Stream
     - Before
     - After
   * - Partition, run P5's DEF, streamed twice
     - 214 bytes differ
     - identical
   * - Top, run T4's DEF with the partition GDS above, streamed twice
     - not compared
     - identical

The partition was later laid out again from the same inputs (the
partition's constraints had changed in ``shift`` only), and its new GDS was
byte for byte the same as the stream of P5's DEF, so the whole partition
flow repeats as well as the stream.

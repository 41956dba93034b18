=====================================
C4: the M6 reservation at the top
=====================================

The partition keeps a third of its M6 tracks free for the accelerator's NoC
buses, in 21 horizontal bands, and the top's floorplan holds those bands free
across each row of partitions and the channel between them. The M6 check
measured the partition alone, so nothing showed whether the top's routing
kept out of the bands.

Check. ``scripts/signoff/m6_reserve_top.tcl`` (``make m6-reserve-top``, part
of ``make signoff``) reads the top's routed layout with the partition's
abstract. It finds the bands from the rows that the abstract leaves open on
M6, placed by each instance's origin and orientation, and requires the bands
of the two partitions in a row to line up across their channel. It then
takes every top shape on M6 (signal wires, the M6 part of vias, special wires
and vias, pins and cell shapes) and fails on any inside a band over a
partition or a channel, on any band track taken, and on a partition share
under a third. ``make m6-top-fail`` adds a wire on M6 across the lowest band
of ``u_part0`` and on into the channel, and passes only when the check fails
on it ("wire of net m6_band_fault"). A missing file, an abstract with no M6
blockage or no open band, or other than four placements stops the check as
unable to run.

Result on the routed top of run T5, before the last ECO round (the same
figures came out on run T4's layout and on every layout measured between):

.. code-block:: text

   region                    tracks    free  bands band tracks  band free   share
   u_part0                     1857     632     21         632        632   34.0%
   u_part1                     1857     632     21         632        632   34.0%
   u_part2                     1856     632     21         632        632   34.1%
   u_part3                     1856     632     21         632        632   34.1%
   channel u_part0-u_part1     1857    1725     21         632        632   34.0%
   channel u_part2-u_part3     1856    1735     21         632        632   34.1%
   engine                      4463    1274     42        1264       1264   28.3%
   top M6 shapes inside the bands: 0
   M6_RESERVE_TOP PASS

The top's router does not use the bands: the floorplan's M6 routing
blockages over them hold, so no further blockage was needed and nothing was
routed again.

Over the whole die, 1,274 of 4,463 M6 tracks (28.3%) are free along the whole
die width. The figure is under a third because the 48 um arm holds no band:
the top routes its own logic there on M6. The specification sets its third
for the partition, and each of the four placements keeps 34.0% to 34.1%.

Not checked. The top check trusts the partition's abstract and does not read
the partition's layout, whose own M6 check runs on the partition. Free
tracks are judged with M6's minimum width and spacing alone. A bus that
jogs between bands is not considered.

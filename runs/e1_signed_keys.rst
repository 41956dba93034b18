=================================================
E1: signed keys as a metal-only change of T7c
=================================================

Release 1.2 orders keys by signed value (the Carline-TLE specification,
section Key order). The change was made on the routed top of release 1.1
with its spare cells, by the ECO stage ``flow/eco/signed_keys.tcl``
(``make eco-final eco-gds``), and the partition is unchanged.

Start
=====

The ECO starts from release 1.1's final top, rebuilt from committed files
in this run's build with ``make part-gds part-views top-gds``. The rebuilt
layouts equal those of the release 1.1 run. Run S3 recorded the first eight
hexadecimal digits of each final DEF's SHA-256, and no checksum of a GDS, so
the GDS is compared here only with later rebuilds. The full checksums of
this build are kept for that:

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File
     - SHA-256
     - S3's record
   * - ``build/part/final.def`` (P7)
     - ``6298851cf3a28915...``
     - ``6298851c``, equal
   * - ``build/top/final.def`` (T7c)
     - ``7e5c95ea6d72870c37e02517fd4fc7d0d75f7d7aec130dc476c642f4d5bc2419``
     - ``7e5c95ea``, equal
   * - ``build/top/final.gds`` (T7c)
     - ``09fe0ac10096bf835e2f5a2d086d6d712f211670c1f3a6adddf1245aac161c5a``
     - not recorded

The change
==========

The RTL change is ``eco/signed_keys_rtl.patch``, which the build applies to
a copy of release 1.1's RTL in ``build/eco/src``:

.. code-block:: text

   tle_top_ingress.sv  write_data = port_data ^ KEY_SIGN in each slot, into the buffer's wdata
   tle_top_ring.sv     entry_frame <= {..., !ring_in[63], ...}
                       exit_frame <= {..., !return_frame[63], ...}
                       write_entry <= {!exit_frame[63], exit_frame[62:0]}

The review of the plan (design review, table Signed keys) changed the
ring's part. A first plan inverted bit 63 only in frames with valid high,
with an exclusive-OR of the valid bit at the entry and at ``ring_out``. The
partitions' ring stages load a frame's body only on valid frames and never
reset it, so idle slots leave the ring with an earlier frame's body, and
that body would have come back with bit 63 inverted (S1). Every frame is now
encoded at the entry register and decoded at the exit register, after their
resets, and the root writes' holding register encodes again (S2).

The stage reads release 1.1's final database and the extraction, times the
changed pins, rewires the spares, routes the changed nets and writes the
final database, DEF, netlist and extraction. Each spare is the nearest free
gate of its kind to the nets that it joins, by the sum of Manhattan
distances from its centre to each net's nearest pin. Each ingress inverter
goes on the net of the buffer chain into its buffer pin whose old wire uses
the fewest layers, and the exit register's decode is made from its reset
(the reset exclusive-or the old input is the reset and not the returning
bit), so that the 33 um wire from ``u_part3`` keeps its route.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 18 8 30 24 20

   * - Spare
     - Kind
     - Pin fed
     - Nets joined
     - Distance (um)
   * - ``spare_1_inv_x4``
     - INV
     - ``_20792_/A``, slot 0
     - ``_02367_``
     - 6.1
   * - ``spare_2_inv_x2``
     - INV
     - ``_20840_/A``, slot 1
     - ``_02415_``
     - 13.1
   * - ``spare_2_inv_x4``
     - INV
     - ``_20888_/A``, slot 2
     - ``_02463_``
     - 7.8
   * - ``spare_3_inv_x2``
     - INV
     - ``_20936_/A``, slot 3
     - ``_02511_``
     - 29.8
   * - ``spare_3_inv_x4``
     - INV
     - ``_20984_/A``, slot 4
     - ``_02559_``
     - 11.2
   * - ``spare_24_inv_x2``
     - INV
     - ``hold4527/A``, slot 5
     - ``net4322``
     - 21.9
   * - ``spare_18_inv_x4``
     - INV
     - bank 4 ``wdata_in[63]``, slot 6
     - ``net5152``
     - 8.8
   * - ``spare_24_inv_x4``
     - INV
     - ``_21128_/A``, slot 7
     - ``_02703_``
     - 5.7
   * - ``spare_13_inv_x2``
     - INV
     - ``rebuffer1105/A``, ring entry
     - ``net1104``
     - 13.2
   * - ``spare_10_xor2``
     - XOR2
     - ``u_ring.exit_frame[63]/D``
     - ``_15338_`` (old input), ``net3278`` (reset)
     - 11.5, 7.8

The holding register's ``D`` moved, with no cell, from ``_15274_`` (the
exit register's value) to ``_02312_`` (its inverted output). The distance is
from the spare's centre to the nearest pin of each joined net. The slot 3
inverter is 29.8 um away because clusters 2 and 3 had given their inverters
to slots 1 to 4.

Layers and masks
================

The 30 changed nets (the nets that joined a spare, the spares' new output
nets, the tie nets of the used clusters, and the two nets of the moved pin)
lost their wires and were routed again on M2 and M3, and on M4 for the one
new net that ends on a buffer pin on M4. The old wires went as well, so the
masks of the change are the layers of both. The comparison of the final DEF
with the start (``make eco-changes``, ``flow/eco/compare_def.py``) reads:

.. code-block:: text

   cells: 55898 at the start, 55898 at the end, 0 added, 0 removed, 0 moved or changed
   nets: 25802 at the start, 25812 at the end, 30 with other pins, 33 with other wires
   special nets changed: 0
   layer changed: M1 by 30 nets
   layer changed: V1 by 30 nets
   layer changed: M2 by 33 nets
   layer changed: V2 by 33 nets
   layer changed: M3 by 33 nets
   layer changed: V3 by 11 nets
   layer changed: M4 by 11 nets
   layer changed: V4 by 1 nets
   layer changed: M5 by 1 nets

The masks changed are M1 to M5 and V1 to V4. V4 and M5 change only where
the old wire of ``_15274_`` is removed. V5 and above, the M6 bands, M7 and
the supply layers are unchanged. Three nets that the ECO did not touch had
their wires moved by the router to make way, on M2 to M4: ``_00205_``,
``_11593_`` and the clock leaf net ``clknet_leaf_4__07104_``.

The incremental global route of the 30 nets ended with no overflow, with
0.16% of M2's, 0.07% of M3's and 0.01% of M4's capacity used by them, and
its tightest area at 11% of what detailed routing can fill. Detailed
routing ended with 0 violations, and the layout tool's wiring check with 0
faults.

Timing of the changed paths
===========================

Slack in ps at each changed pin, on the extraction before and after, in
``func`` (``build/eco/eco.rpt``). The rest of the top is as in T7c: the stage's worst slacks are
setup +31.5 ps at SS and hold +14.1 ps at FF before and after, and 0
partition pin checks are over budget.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Pin
     - Setup SS before
     - after
     - Hold SS before
     - after
     - Setup FF before
     - after
     - Hold FF before
     - after
   * - bank 0 ``wdata_in[31]``
     - 602.2
     - 574.2
     - 133.3
     - 154.4
     - 734.8
     - 720.3
     - 31.0
     - 43.2
   * - bank 1 ``wdata_in[15]``
     - 605.4
     - 556.6
     - 132.5
     - 177.6
     - 737.0
     - 711.8
     - 31.7
     - 54.1
   * - bank 1 ``wdata_in[63]``
     - 611.2
     - 582.2
     - 126.5
     - 151.9
     - 741.5
     - 725.9
     - 27.8
     - 41.1
   * - bank 2 ``wdata_in[47]``
     - 610.9
     - 519.9
     - 128.6
     - 211.4
     - 740.4
     - 692.8
     - 29.1
     - 71.3
   * - bank 3 ``wdata_in[31]``
     - 623.0
     - 584.8
     - 113.7
     - 146.8
     - 746.4
     - 725.9
     - 25.6
     - 42.9
   * - bank 4 ``wdata_in[15]``
     - 623.6
     - 581.6
     - 105.5
     - 150.1
     - 745.1
     - 720.5
     - 25.7
     - 46.9
   * - bank 4 ``wdata_in[63]``
     - 615.2
     - 592.8
     - 119.9
     - 139.6
     - 742.6
     - 728.2
     - 29.5
     - 39.3
   * - bank 5 ``wdata_in[47]``
     - 658.2
     - 647.0
     - 83.8
     - 91.2
     - 759.4
     - 752.1
     - 14.8
     - 19.5
   * - ``u_ring.entry_frame[63]/D``
     - 5769.6
     - 5727.6
     - 73.9
     - 113.2
     - 5866.7
     - 5843.2
     - 33.6
     - 51.3
   * - ``u_ring.exit_frame[63]/D``
     - 9585.8
     - 9534.8
     - 85.0
     - 127.4
     - 9767.6
     - 9733.4
     - 37.4
     - 57.5
   * - ``u_ring.write_entry[63]/D``
     - 9802.3
     - 9823.4
     - 67.2
     - 56.5
     - 9885.5
     - 9893.2
     - 34.0
     - 26.9

The buffer's write data have about 600 ps of setup to spare, because the
flow's critical paths are the root's compares behind the buffer's read
register, which the change leaves alone.

Sign-off
========

The top's ECO configuration (``signoff/tle_top_eco.toml``) includes the
top's locked limits, compares the final netlist with the resynthesised
release 1.2 RTL and with that RTL, and holds the layout to release 1.1's by
its frozen table. In the frozen check ``layers`` names the layers that must
not change, as the check reads them, so it lists V5 to M9: a first setting
that listed the changed layers failed on each of them with every change of
the ECO.

A whole run on this layout, without the release bars and with ``--record``,
ended ``SIGNOFF PASS tle_top_eco: 30 passed`` (excerpt in
``runs/excerpts/e1_tle_top_eco_signoff.txt``):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 184 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1441 s
   frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

Setup is +39.8 ps at SS and hold +12.5 ps at FF, the static drop 1.86% on
the worse rail and the engine's power 326.8 mW at TT on the workload, all
as in T7c within 0.1 ps and 0.1 mW. The sign-off's count of rerouted nets
(33) is the comparison's count of nets with other wires: the 30 changed nets
and the three that the router moved.

Tried and not kept
==================

- The first stage put each inverter ahead of the buffer's pin and rerouted
  the nets from nothing. The old wires of three of them reached M6 and M7,
  so the change touched M1 to M6 and V1 to V5, eleven masks, and the router
  moved two neighbours. Choosing the net of each buffer chain with the
  fewest wire layers took it to M1 to M4.
- Keeping the old wires and cutting them only where a pin left them (the
  DEF written, the pieces at the pin removed, the rest routed from that DEF)
  did not keep them: the router takes a net with an open pin anew, and the
  old nets came back on up to M7, with about 30 neighbours moved.
- The exit register decoded from the returning bit through an inverter on
  its 33 um wire from ``u_part3``, whose old route reaches M6. Building the
  decode from the register's reset with the exclusive-OR left that wire as
  it was and took the masks to M1 to M5 and V1 to V4.

Not checked here: the change on a layout with the partition changed, which
release 1.2 does not make; a reroute with other nets held as special wires,
which would have kept the three neighbours' wires as they were.

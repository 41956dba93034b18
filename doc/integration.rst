=============================
Carline-TLE integration notes
=============================

Carline-TLE is delivered as one hardened top, ``tle_top``, which contains four
placements of the hardened partition ``tle_part``. The partition is also
delivered separately with its timing views, so that flat timing can be closed
against the budgets it signed off with. The partition is signed off (run P5),
and the top passes every sign-off check on its routed layout (run T4).

Deliverables
============

The partition's views are built from its routed layout by ``make part-gds``
and ``make part-views`` and are written under ``build/part/``. The top's are
built by ``make top-gds`` under ``build/top/``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - View
     - Level
     - File
     - Contents
   * - Abstract LEF
     - ``tle_part``
     - ``tle_part.lef``
     - Outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` on the M6
       straps, M1 to M5 blocked, M6 blocked outside the free bands
   * - Liberty
     - ``tle_part``
     - ``tle_part_ss.lib``, ``tle_part_tt.lib``, ``tle_part_ff.lib``
     - Timing model of the routed partition, one per corner
   * - Netlist
     - ``tle_part``
     - ``final.v``
     - Routed netlist with the scan chains stitched
   * - SPEF
     - ``tle_part``
     - ``tle_part.spef``
     - Extracted parasitics for flat timing across both levels
   * - GDS
     - ``tle_part``
     - ``final.gds``
     - Layout of the partition
   * - SDC
     - both
     - ``constraints/tle_part.sdc``, ``constraints/tle_top.sdc``
     - Constraints for ``func`` and ``shift``
   * - Netlist, SPEF
     - ``tle_top``
     - ``final.v``, ``tle_top.spef``
     - Routed netlist and parasitics of the top
   * - Assembled GDS
     - ``tle_top``
     - ``final.gds``
     - Top layout with the four partitions merged

The Liberty views are written one corner per session, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold at
the top. They are written from the ``func`` constraints without the driving
cell on the inputs, whose delay would otherwise enter every arc, and with
propagated clocks and the extracted parasitics. Earlier views of the placed
partition, with ideal clocks, are written under ``build/part/early/`` for the
top's early runs only.

Floorplan record
================

Partition
---------

Positions are in the partition's own R0 frame, with the origin at its
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 118.368 by 118.8 um
   * - Core
     - 116.208 by 116.64 um, with a margin of 1.08 um on each side
   * - Key pins (``key_*``, 206)
     - North edge, M5, x from 97.44 to 117.14 um
   * - Result pins (``res_*``, 124)
     - North edge, M5, x from 84.53 to 96.36 um
   * - Clock, reset, scan and ``part_id`` pins (26)
     - East edge, M4, y from 112.75 to 117.58 um
   * - Ring pins (``ring_in``, ``ring_out``, 160)
     - East edge, M4, y from 96.29 to 111.58 um
   * - Macro columns
     - Lane 0 at x 1.08 um and lane 1 at x 28.6 um, levels 7 to 10 from the
       north end down, pins facing east
   * - M6 power straps
     - ``VDD`` and ``VSS`` pairs on a 5.4 um pitch
   * - Free M6 bands
     - 21 bands, each 2.016 um high (30 tracks), centred at y = 59.4 + 5.4k um
       for k from -10 to 10

The bands are symmetric about the partition's horizontal centre line, so every
placement presents them at the same heights. The top must keep them free on
M6 across both partitions of a row and the channel between them.

Top
---

The four placements are ``u_part0`` south-west in R0, ``u_part1`` south-east
in MY, ``u_part2`` north-west in MX and ``u_part3`` north-east in R180. Each
has its ports at the corner that touches the cross centre. The channel between
the west and east pairs is planned at 10 um and holds no cells. The top's die
edges, channel width and pin positions are not yet measured. The planned
values are given in the Carline-TLE specification, sections Floorplan and Die.

Port budgets
============

The partition's port budgets are one set for all four placements, and the top
must meet the same set in each. They are given in the Carline-TLE
specification, section Partition port budgets. The top's port budgets are
the specification's and are derived in the section Top port budgets of the
same document.

Above each partition, M7 is free for the top's wiring, apart from the power
straps: the top's mesh, and a VSS and VDD pair astride the partition's
centre.

Clock and reset entry
=====================

``clk``, ``rst_n`` and the scan ports enter at the south end of the channel.
The ``clk`` tree runs up the channel to the cross centre, where the four
partition clock pins meet. The top's registers that face the partitions are
balanced against the partition's own ``clk`` insertion delay, which is given
at SS in the Carline-TLE specification, section Status.
``ring_clk`` and ``ring_rst_n`` enter at the north end of the channel and have
a separate small tree. Both clocks are asynchronous to each other, and the
``ring_clk`` period must be no shorter than the ``clk`` period. Each reset is
asserted asynchronously and must be held low for at least four cycles of its
clock.

Scan
====

The top has nine chains. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``. Chain c runs from ``scan_in[c]`` through the top's segment and
the chains of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in series
to ``scan_out[c]``. Within a level the chain order is set by the layout. In
shift, ``scan_en`` and ``test_mode`` are held at 1 and the clocks run at
100 MHz. ``scan_en`` is also the test enable of the clock gates, and
``test_mode`` holds the synchronous resets released so that the chains alone
set every register.

Power
=====

The top carries power on M8 and M9 and drops onto the partitions' M6 power
pins through M7 stubs and vias. It is fed from a flip-chip bump array with VDD
and VSS bumps each on a 50 um pitch. The static IR-drop limit of 3% per rail is
shared as 2% for the top and 1% for the partition. The macro power figures used
for the analysis are estimates and are listed in the Carline-TLE specification,
section Power estimates.

Running the tests and the flow
==============================

``make test`` runs the checks that run on each change: the testbench on the
RTL, the flow through global placement of the partition with its floorplan and
scan checks, and the equivalence of that netlist with the RTL. ``make
signoff`` rebuilds every level from a clean checkout to GDS, builds the
hand-off views and runs the sign-off of the partition and the top, with the
project's scripts. Results go under ``build/``. The tool that runs each
step, and its version, are listed in the ``tools/`` folder.

The partition's whole sign-off has passed on its own (run P4). ``make
signoff`` across both levels has not yet produced a result, because the top's
layout is not complete.

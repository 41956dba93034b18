=============================
Carline-TLE integration notes
=============================

Carline-TLE is delivered as one hardened top, ``tle_top``, of about 242 by
280 um, which contains four placements of the hardened partition ``tle_part``.
The partition is also delivered separately with its timing views, so that flat
timing can be closed against the budgets it signed off with.

Deliverables
============

None of the views below has been built yet. The RTL is not frozen, and the
partition outline will be set at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - View
     - Level
     - Contents
     - Status
   * - Abstract LEF
     - ``tle_part``
     - Outline, pins at the port corner, routing blockages on M1 to M6 with
       the free M6 bands open
     - not built
   * - Liberty, SS and FF corners
     - ``tle_part``
     - Timing view of the signed-off partition, one file per corner
     - not built
   * - Netlist
     - both
     - Routed netlist with scan chains stitched
     - not built
   * - SPEF
     - both
     - Extracted parasitics for flat timing across both levels
     - not built
   * - SDC
     - both
     - Constraints for ``func`` and ``shift``
     - not built
   * - Assembled GDS
     - ``tle_top``
     - Top layout with the four partitions merged
     - not built
   * - Floorplan record
     - ``tle_top``
     - Die and partition edges, placements and orientations, channels, pin
       sides and the M6 reservation
     - not built

Placement and port budgets
==========================

The four placements are ``u_part0`` south-west in R0, ``u_part1`` south-east
in MY, ``u_part2`` north-west in MX and ``u_part3`` north-east in R180. Each
has its ports at the corner that touches the cross centre. The channel between
the west and east pairs is 10 um wide and holds no cells.

The partition's port budgets are one set for all four placements, and the top
must meet the same set in each. They are given in the Carline-TLE
specification, section Partition port budgets. The top's port budgets are
the specification's and are derived in the section Top port budgets of the
same document.

Above each partition, M7 is free for the top's wiring, apart from the power
stubs. One third of the partition's M6 tracks is left free in narrow horizontal
bands between its M6 power straps, and the top keeps the same bands free across
the channel, for the accelerator's buses that cross the engine.

Clock and reset entry
=====================

``clk``, ``rst_n`` and the scan ports enter at the south end of the channel.
The ``clk`` tree runs up the channel to the cross centre, where the four
partition clock pins meet. ``ring_clk`` and ``ring_rst_n`` enter at the north
end of the channel and have a separate small tree. Both clocks are
asynchronous to each other, and the ``ring_clk`` period must be no shorter
than the ``clk`` period. Each reset is asserted asynchronously and must be held
low for at least four cycles of its clock.

Scan
====

The top has nine chains. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``. Chain c runs from ``scan_in[c]`` through the top's segment and
the chains of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in series
to ``scan_out[c]``. The chains are stitched by location after a first global
placement, so their order within a level is set by the layout. In shift,
``scan_en`` and ``test_mode`` are held at 1 and the clocks run at 100 MHz.
``scan_en`` is also the test enable of the clock gates, and ``test_mode``
holds the synchronous resets released so that the chains alone set every
register.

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

Neither target has produced a result yet.

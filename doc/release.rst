=======================
Carline-TLE release 1.0
=======================

Release 1.0 delivers the lookup engine ``tle_top`` with its hardened
partition ``tle_part`` and the budgets that the partition signed off with.
It is taken from commit 90588c8, on which ``make signoff`` with the sign-off
command's release bars and ``make views`` ran from a clean checkout (run
S2). The repository tags that commit ``v1.0``.

Contents
========

``make views`` writes every hand-off view into ``build/views/tle_part/`` and
``build/views/tle_top/``, and ``make check-views`` reads each one back.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``tle_part``
     - ``tle_top``
   * - Layout
     - GDS
     - GDS with the four partitions merged
   * - Abstract
     - LEF, M6 open in the 21 free bands
     - LEF for the accelerator, M6 open in the 42 bands over the partitions
       and the channels, power on the M9 bump pins
   * - Timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - Netlist and parasitics
     - Verilog, SPEF
     - Verilog with the partitions as instances, SPEF
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The partition's port budgets, the floorplan record of edges, channels and the
M6 reservation, and the notes for integration are in the integration notes
(``doc/integration.rst``, sections Port budgets, Floorplan record and M6
bands for the NoC buses).

Figures
=======

All timing and power figures rest on the abstract SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Limit
   * - Sign-off, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     -
   * - Setup slack at SS, ``func``
     - +81.1 ps
     - +38.9 ps
     - at least 0
   * - Hold slack at FF
     - +14.7 ps
     - +7.4 ps
     - at least 0
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +41.0 ps, +8.1 ps across both levels
     -
     - at least 0, every partition budget met
   * - Static IR drop
     - 0.35%
     - 1.59% VDD, 1.75% VSS
     - 1% and 2%, 3% in all
   * - Power at TT on the workload
     - 50.1 mW each
     - 328.2 mW for the engine
     -
   * - Placed cells without fill, decaps and taps
     - 20,888
     - 36,786
     - about 121,000 for the engine (120,338)
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.22 and 2.00
     -
     - at least 6 and 2
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     -
     - at most 24

Known limits
============

- Every timing and power figure rests on the abstract SRAM and register
  file views, which have a typical view only and carry twice the cells'
  derate at every corner. They are estimates.
- The DRC deck runs on a sample of windows at each level, as every sign-off
  run does (145 of 725 windows at the top), and the register-file and
  SRAM macros have no layout, so they are judged by their LEF pins.
- Two mutants survive sign-off's mutant check, within its bars. Each is
  settled by a proof of the project (``make proofs``) that sign-off does not
  read, and the step from each proof to the ports rests on the host
  protocol.
- The top's hold margin at FF is 7.4 ps in sign-off and 8.1 ps in flat
  timing, on scan shift hops between the top's own flops.
- The top's reset path into the partitions is held 40 ps inside its bound by
  a setting of the layout stages, because the partition's timing view does
  not show the partition's input buffer on that path.
- The top has 46 nets without loads, mostly unused carry outputs of half
  adders, and 2 unconnected output pins, and the partition 2 cells whose
  outputs drive nothing (the view read-back of run S2).

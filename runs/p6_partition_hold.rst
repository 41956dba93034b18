==========================================
P6: partition hold margin and scan budgets
==========================================

Run P5 signed the partition off with 7.0 ps of hold at FF, all of it on
shift hops, and flat timing takes a few ps more off hold inside a block.
Hold repair now aims at 15 ps on estimated wires, in the clock-tree and
route stages, instead of 10 ps. The partition's scan ports take the one
4 ns budget of its other ports in ``shift``, where ``scan_out`` had 5 ns,
because the top now puts registers and segments of its own between its
ports and the partitions (run record C2). Only the constraints' ``shift``
budgets and the two hold margins changed, and the layout was made again
from synthesis.

.. code-block:: text

   PASS  slack        ... setup_slack_ns=0.081109 hold_slack_ns=0.014741
   SIGNOFF PASS tle_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - Setup slack at SS, ``func``
     - +85.1 ps
     - +81.1 ps
   * - Hold slack at FF
     - +7.0 ps
     - +14.7 ps
   * - Placed cell area
     - 3,722.5 um2
     - 3,729.5 um2
   * - Power at TT on the workload
     - 50.1 mW
     - 50.1 mW
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks (record written by this run)

The first whole run on these layouts failed only ``sdc``, because the
partition's own sign-off configuration still asked for 5 ns on the scan
outputs in ``shift``; that entry was dropped, so they fall under the
configuration's 4 ns for every port, and ``--only sdc`` then passed. The
run above is the whole run that followed, with ``--record``. The sign-off
lines are kept in ``excerpts/p6_tle_part_signoff.txt``.

Before the hold change, the same partition was laid out again from the same
inputs after a change to its constraints in ``shift`` alone, and its GDS came
out byte for byte equal to P5's (run record C5).

=================================================
C1: flat hold at the partitions' credit inputs
=================================================

Flat timing in run S1 found ``u_part1/res_credit`` arriving 25.3 to 28.6 ps
before the partition's mean register clock, at TT and FF in both modes,
against the partition's hold budget of 0. The partition's own hold was met,
and so was flat hold, so only the budget check saw it.

Cause. The egress credits are registered in the top (``res_credit <=
taken``), and ``taken`` is loaded by ``rsp_ready``. The clock-tree stage put
every register on a path from a request or response port on the early port
branch, about 120 ps ahead of the registers that face the partitions, so the
credit registers launched into the partitions from that branch. Nothing in
the top's flow measured a partition pin against its budget, so the miss
showed first in flat timing.

Fix. The port registers of the clock-tree stage and of the flat check now
leave out any register that launches into a partition
(``flow/top/timing.tcl``, ``scripts/signoff/flat_timing.tcl``). The credit
registers are therefore clocked with the registers that face the partitions.
The ``rsp_ready`` path into them gains the later capture clock for setup, and
its hold is repaired like any other. No RTL changed.

Every partition pin is now measured against its budget in the top's own
flow, after the clock tree, after global routing and on the extracted
wires of the final stage (``cts_budgets.rpt``, ``route_budgets.rpt``,
``final_budgets.rpt``), in every mode and corner, as flat timing measures it:
the arrival after the partition's register clock (the clock pin's arrival
plus the view's latency) for inputs, and the share of the period that the
top's side takes for outputs. The timing ECO also holds every partition pin
to within 3 ps of its hold budget, with a delay cell beside the pin where it
falls short.

The report was first run on run S1's routed top, where it found the same
misses that flat timing had found, and is thus seen to fail on a bad input:

.. code-block:: text

   func_ff: 2032 pin checks, worst margin of each kind (used against the partition's budget), ps
     output min       27.2  used    -27.2 of      0.0  at u_part3/scan_out[1]
     input min       -27.4  used    -27.4 of      0.0  at u_part1/res_credit[0]
   shift_ss: 2032 pin checks, worst margin of each kind (used against the partition's budget), ps
     input max      -135.4  used   4135.4 of   4000.0  at u_part0/scan_in[3]
   partition pins over budget: 24

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S1
     - Run S2
   * - ``res_credit`` hold margin to the budget, flat, FF
     - -28.6 ps
     - more than 21.8 ps, the nearest of any partition input
   * - Partition pin checks over budget, top's own report, final stage
     - 24
     - 0
   * - Partition pin checks over budget, flat timing, six sessions
     - misses in 5 of 6 sessions
     - 0

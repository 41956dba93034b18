=======================================
C12: the output ports in sign-off
=======================================

T6e, the first build with the changes of C9 to C11, went through the final
stage with setup +40.2 ps at SS and hold +12.1 ps at FF on the flow's own
extraction. Sign-off's groups on its layout passed placement, structure,
grid, crossings, slack, lvs, macros, routing, clocks, constrained,
exceptions and sdc, and failed in three ways:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 400 s
         fail registers: 1 of 5356 registers' next states differ from the synthesised netlist: u_ingress.read_keep[3]
         fail macros: 1 of 3228 macro inputs differ from the synthesised netlist: u_ingress.g_bank[0].u_buffer.u_macro/wdata_in[40]
   FAIL  electrical   11 of 13 items passed, 450 s
         fail slew/func/SS: 240 pins over; worst hold8218/Y 0.4065 ns (at most 0.32), hold8183/Y 0.4064 ns (at most 0.32)
   ERROR power        0 of 1 items passed, 515 s
         error run: the workload +test=workload +ring_period_ns=10 fails on the final netlist: BENCH FAIL, after: BENCH ERROR at 37514.897 ns: egress slot 1 returns tag 0 that is not outstanding

``rtl`` failed on the same two points as ``equiv``, ``shift`` at SS on the
same 240 pins, and ``ir`` on the same workload.

Equivalence. The second stitch (C9) finds each chain's exit by walking back
from its ``scan_out`` port through buffers to the last flop. In T6e repair
had put one buffer on the old tail flop's output for both the port and the
flop's logic. The walk went through it, and the restitch moved that buffer
with its logic onto the new tail. The walk now stops at a net with other
loads, so a shared buffer keeps its logic and the new tail is joined at the
port's own branch (``chain_exit`` in ``flow/top/procs.tcl``).

Slew at the outputs. All 240 pins are hold cells at the output ports. Hold
repair had put 1,187 delay cells on the 489 ``rsp_*`` output chains of T6e
(census), and the last cell of a chain drove the wire to the south edge
alone, on 240 ports at up to 0.41 ns against the 0.32 ns limit. Each hold repair
of the clock-tree and route stages is now followed by a repair of the
limits, and the ECO repairs the limits of its new cells
(``flow/top/cts.tcl``, ``flow/top/route.tcl``, ``flow/top/eco.tcl``). In T6f
the route stage's repair of the limits found 280 slew and 185 capacitance
faults after hold repair and resized 280 cells.

The workload. It ran on the netlist that failed equivalence in the ingress
buffer's keep logic, and returned tags that were not outstanding. No
separate cause was looked for. With the chain exit fixed it runs to its end
on T6f's netlist.

T6f is T6e with the chain exit and the repair of the limits. Its sign-off
groups:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  slack        42 of 42 items passed, 314 s
   PASS  power        4 of 4 items passed, 486 s
   PASS  ir           2 of 2 items passed, 670 s
   figures: power_mw=125.29 period_ns=0.943 setup_slack_ns=0.040649 hold_slack_ns=0.012762

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - T6e
     - T6f
   * - Registers and macro inputs that differ
     - 1 and 1
     - 0 and 0
   * - Pins over the slew limit, SS
     - 240, worst 0.41 ns
     - 0, worst 0.21 ns
   * - Setup at SS, hold at FF (``func``)
     - +49.3 ps, +10.4 ps
     - +40.6 ps, +12.8 ps
   * - Power at TT on the workload
     - not run (workload failed)
     - 125.3 mW
   * - Static drop, VDD and VSS (at most 2%)
     - not run (workload failed)
     - 1.71%, 1.83%

Timing, power and drop rest on the abstract SRAM views and are estimates.
The flow's own final report on T6f reads setup +36.6 ps and hold +8.0 ps at
FF, the worst at ``rsp_data[98]``, where sign-off's worst hold is +12.8 ps
at a register in ``u_ingress``. The difference at the output ports was not
traced.

The committed flow also keeps the nets from the output buffers to the ports
out of repair, so that no delay cell drives a port wire. T6f was built
before that change, and no build has run with it yet.

Not run on T6f: every other sign-off group (lvs, drc, antenna, routing,
gatesim, crossings and clocks among them) and flat timing. On T6e, drc,
antenna, gatesim and the groups of the bench, coverage and mutants were not
run either. T6f's power is not set against S2's 328.2 mW. The standard cells'
internal power is close in the two (88.9 and 90.3 mW), but the macros read
109.8 mW against 310.5 mW. The cause is the trial's folder: sign-off counts
each partition copy with the power of the partition's own sign-off run,
and T6f's folder held none, so the four partitions entered at 0 mW
(``u_part0`` to ``u_part3`` in its power report).

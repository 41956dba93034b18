=================================================
T10: the top with its register-file clocks gated
=================================================

Run T10 lays the top out from release 1.5's RTL at 0.833 ns on the
partition of run P10, in the top's frozen outline, and signs the one layout
off in whole runs at both grades. Each of the 14 register files now takes
its write and its read clock through a clock gate of its own, 28 in all.
Synthesis gave 17,934 cells (sign-off's own 17,916) against T9's 17,904.

Release 1.4's clock-tree stage gave each register-file clock pin a driver
at the centre for its half of the arm and a tree buffer beside the pin, fed
from the root where the pin's earliest input register was a port register
and from the register tree otherwise. Once the early branch was delayed to
305 ps in T9, every pin went on the register tree, level with its input
registers, and the macros' 50 ps of hold then took 1,381 of T9's 2,881
hold cells at their write and read ports (``make hold-cells``, run on T8
and T9). The gates were laid out
in four steps, each read in the flow's final report at 0.833 ns:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Layout
     - Setup at SS
     - Hold cells
     - Register files' clock at SS
   * - T9 (release 1.4)
     - +41.7 ps
     - 2,881
     - 271.8 ps mean
   * - Each gate in the pin buffer's place, register tree
     - +40.2 ps
     - 3,790
     - 362.3 ps mean
   * - A buffer behind each gate, register tree
     - +30.9 ps
     - 2,460
     -
   * - A buffer behind each gate, every gate fed from the root
     - +39.7 ps
     - 1,276
     - 208.9 ps mean
   * - The same on P10 (T10)
     - +34.4 ps
     - 1,656
     - 207.9 ps mean

The gate alone drove the 25 fF macro pin up to 90 ps later than a tree
buffer at SS, so each gate now drives a buffer beside its macro. Fed from
the root, the macros are clocked about 60 ps ahead of their input registers
at FF (131.5 ps against about 190 ps), which their hold needs, and 4 hold
cells pad register-file pins in T10. The gates' enables have the earlier
clock to meet: the ingress read gates, whose pointer compare starts on the
register tree, keep +84.5 ps of setup at SS at 0.833 ns in flat timing, and
every enable keeps +83.7 ps of hold at FF. A trial on T9's placement that
moved only the write clocks to the root gave 1,518 hold cells.

.. list-table:: Hold cells by the pin they pad (``make hold-cells``)
   :header-rows: 1

   * - Pin padded, start
     - T8
     - T9
     - T10
   * - Register files' write and read ports
     - 830
     - 1,381
     - 4
   * - Egress output registers, the held registers
     - 0
     - 468
     - 477
   * - Ingress port registers, request inputs
     - 0
     - 485
     - 242
   * - Egress input registers, partition outputs (the ECO's budget cells)
     - 282
     - 252
     - 357
   * - Root slot registers, the root's level-0 registers
     - 65
     - 67
     - 343
   * - Response outputs, the output registers
     - 649
     - 0
     - 0
   * - All other groups
     - 301
     - 228
     - 233
   * - Total
     - 2,127
     - 2,881
     - 1,656

The early branch's later port registers (release 1.4's fix for
``rsp_ready``) keep their cells at the egress output and ingress port
registers. The root's slot registers took 276 more cells than in T9, on
paths whose launch and capture clocks lie within 7 ps of each other at FF;
that group was not traced further.

.. list-table:: Sign-off, whole runs on one layout (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - T9, 0.943 ns
     - T9, 0.833 ns
     - T10, 0.943 ns
     - T10, 0.833 ns
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, ``func``
     - +110.4 ps
     - +40.3 ps
     - +120.2 ps
     - +39.2 ps
   * - Hold at FF
     - +11.8 ps
     - +11.8 ps
     - +13.0 ps
     - +13.0 ps
   * - Engine power at TT, workload
     - 325.4 mW
     - 367.5 mW
     - 311.1 mW
     - 350.0 mW
   * - Top's own power
     - 125.2 mW
     - 141.5 mW
     - 119.4 mW
     - 134.5 mW
   * - Static IR drop, VDD and VSS
     - 1.22%, 1.40%
     - 1.38%, 1.58%
     - 1.12%, 1.31%
     - 1.26%, 1.48%
   * - Flat timing, setup at SS and hold at FF
     - +105.2 ps, +12.5 ps
     - +30.8 ps, +12.5 ps
     - +126.9 ps, +12.4 ps
     - +32.9 ps, +12.4 ps
   * - Placed cells, spares among them
     - 23,820 (364)
     - as at 0.943 ns
     - 22,887 (351)
     - as at 0.943 ns
   * - Hold cells, repair cells (final DEF)
     - 2,881, 2,278
     - as at 0.943 ns
     - 1,656, 2,472
     - as at 0.943 ns
   * - Clock gates, SLVT cells
     - 100, 17
     - as at 0.943 ns
     - 128, 13
     - as at 0.943 ns
   * - Port registers at SS, final stage
     - 296.3 to 313.3 ps
     - as at 0.943 ns
     - 291.9 to 312.5 ps
     - as at 0.943 ns
   * - Global route, area above 100%
     - 0.6%, tightest 119%
     - as at 0.943 ns
     - 0.7% after the first route, 0.8% after repair, tightest 117% and 120%
     - as at 0.943 ns

Full-rate power of the top's own cells and macros (``make
power-breakdown``, mW at 1.06 GHz): the register files fell from 81.86 to
75.75, the hold cells from 0.54 to 0.12, while the clock tree rose from
3.66 to 4.08 (the 28 buffers behind the gates and two drivers) and the
gates from 0.09 to 0.18. The egress files now draw 4.98 to 5.55 mW each
and the ingress banks 5.59 to 5.60 mW, as their read gates are open through
the whole window.

Port groups in flat timing, setup at SS at 0.943 / 0.833 ns and hold at
FF (T9's in parentheses): request inputs +199.1 / +89.1 ps (+200.2 /
+90.2), hold +14.0 ps (+19.2); ``rsp_ready`` +147.5 / +37.5 ps (+141.1 /
+31.1), hold +40.4 ps (+29.9); response outputs +194.6 / +84.6 ps (+204.5 /
+94.5), hold +34.8 ps (+29.0); ``rst_n`` +126.9 / +56.9 ps (+105.2 /
+35.2); ring inputs hold +12.4 ps (+17.7).

The routing-room miss of run record C11 stays, measured again on T10: 0.7%
of the die above 100% of what detailed routing can fill after the first
global route and 0.8% after the route stage's repair, the tightest area at
(67.3, 149.3) um beside the ingress register files, where the 12 gates and
12 buffers of the ingress banks now stand. Detailed routing ends with no
violation.

The view comparison's two listed groups (``rst_n`` and ``ring_rst_n``) are
kinder nowhere on P10 and T10, so they came off the list.

The sign-off lines are kept in ``excerpts/p10_t10_signoff.txt``.

==============================================
P11 and T11: the repaired ring handshakes
==============================================

Runs P11 and T11 lay both levels out anew from release 1.6's RTL at
0.833 ns, in the frozen outlines and with release 1.5's flow, and sign the
one layout of each level off in whole runs at both grades. The RTL change
is small: the top's entry stage gained a waiting-resume register and its
exit stage one more term in its write take, and the ``clk`` side of the
write handshakes lost its reset in the partition and the root. Synthesis
gave the partition 17,855 cells (sign-off's own 17,847, P10 17,852) and the
top 17,928 in sign-off (T10 17,916).

The RTL change itself was checked before any layout. On release 1.5's RTL
the new bench cases fail as the faults predict: the sweep of 96 resume
timings with the 10 ns ring clock leaves ``req_ready`` low in 17 (9 at
0.833 ns), the 44 timings with the 1.2 ns ring clock in 36 (38), and five
of the six writes across both resets return the old value. The root-node
write passes there too, because release 1.5's root wrote its flops in
every cycle of a core reset while the request was high. On the new RTL all
twelve runs pass in Verilator at both periods and in the event-driven
simulator.

The first top layout on P11 (T11a) met the flow's timing, but flat timing
failed in eight of its twelve sessions on two partition pins:
``u_part1/res_data[29]`` 0.1 ps over its hold budget at FF and
``u_part3/ring_out[14]`` level with it at TT. The ECO stage had judged every
pin at least 3.0 ps inside its budget, so the routed extraction took up to
3.2 ps more than the stage's judgement. The stage now pads any pin within
5 ps of its budget (385 cells against 319 in T10), and T11 has no pin over
budget in any session, the nearest 1.5 ps inside at ``u_part1/res_data[11]``
at FF.

The partition's own worst setup moved from +40.8 to +15.5 ps at 0.833 ns,
on one path: ``scan_in[5]`` into ``g_slot[1].slot_entry[27]``, the first
flop of its chain, which the new placement put far from the pin, so that
hold repair's delay cell as the input buffer and a slew buffer behind it
take 205 ps at SS. Every other path keeps +41.6 ps or more, as in P10, and
in flat timing the top drives that pin well inside its budget. It was left.

.. list-table:: Sign-off, whole runs on one layout (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - P10 / T10, 0.943 ns
     - P10 / T10, 0.833 ns
     - P11 / T11, 0.943 ns
     - P11 / T11, 0.833 ns
   * - Verdicts
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Partition setup at SS, hold at FF
     - +150.8 ps, +14.7 ps
     - +40.8 ps, +14.7 ps
     - +125.6 ps, +13.2 ps
     - +15.5 ps, +13.2 ps
   * - Top setup at SS, hold at FF
     - +120.2 ps, +13.0 ps
     - +39.2 ps, +13.0 ps
     - +111.0 ps, +10.9 ps
     - +39.4 ps, +10.9 ps
   * - Flat timing, setup at SS, hold at FF
     - +126.9 ps, +12.4 ps
     - +32.9 ps, +12.4 ps
     - +113.4 ps, +12.1 ps
     - +33.2 ps, +12.1 ps
   * - Partition power at TT, workload
     - 47.92 mW
     - 53.87 mW
     - 48.00 mW (47.996)
     - 53.96 mW
   * - Engine power at TT, workload
     - 311.1 mW
     - 350.0 mW
     - 310.9 mW
     - 349.8 mW
   * - Engine idle power, macros at idle
     - 12.01 mW, 5.93 mW
     - 12.76 mW, 5.93 mW
     - 12.10 mW, 5.93 mW
     - 12.86 mW, 5.93 mW
   * - Static IR drop, partition and top (worse rail)
     - 0.35%, 1.31%
     - 0.39%, 1.48%
     - 0.35%, 1.31%
     - 0.39%, 1.48%
   * - Placed cells, spares among them
     - 22,918 (377), 22,869 (351)
     - as at 0.943 ns
     - 22,700 (377), 22,398 (351)
     - as at 0.943 ns
   * - Hold and repair cells, partition and top
     - 2,583 and 1,665, 1,656 and 2,472
     - as at 0.943 ns
     - 2,397 and 1,637, 1,321 and 2,411
     - as at 0.943 ns
   * - Top global route, area above 100%
     - 0.8%, tightest 120%
     - as at 0.943 ns
     - 0.6%, tightest 116%
     - as at 0.943 ns

The top's hold cells count the ECO's budget cells (385 in T11). Port groups
in flat timing at 0.943 / 0.833 ns and hold at FF: request inputs +211.1 /
+101.1 ps, hold +15.4 ps; ``rsp_ready`` +145.4 / +35.4 ps, hold +44.3 ps;
response outputs +207.4 / +97.4 ps, hold +30.3 ps; ``req_ready`` +205.9 /
+95.9 ps; ``rst_n`` +113.4 / +43.4 ps; ring inputs hold +12.9 ps. The memory
gates' enables keep +218.5 / +108.5 ps of setup and +88.7 ps of hold. The
port registers stand at 303.6 to 319.1 ps at SS against the 340 ps bound,
and the mean clock arrival of all registers at 321.0 ps.

The mutant draws were those of release 1.5, and the same two survive
(partition 29, top 99). Coverage passes at both levels. The partition's
1.06 GHz power meets its 48.0 mW target by 0.004 mW, the move of 0.08 mW
from P10 coming with the new placement, mostly its clock tree (2.43 mW
against 2.33).

The sign-off lines are kept in ``excerpts/p11_t11_signoff.txt``.

==============================================
P8: the partition of release 1.3, laid out again
==============================================

Run P8 lays the partition out again from release 1.3's RTL, in release
1.0's frozen outline, and signs it off in a whole run. Its ring stages load
every slot's node, key and value at every edge and clear them on a ring
reset, which adds 150 reset gates and removes two clock gates, and its
reset synchronizers give a ready reset that the partition leaves unused.
Synthesis gave 17,805 cells against P7's 17,706.

Three things failed on the first tries and were fixed in the flow:

* The spare clusters covered only the row area within 10 um of the cells
  that placement had placed. The tree stage put hold buffers in the strip
  above the SRAM columns, where placement puts nothing, and the final
  check stopped on one 31.7 um (then, with a 20 um fringe, 34.6 um) from the
  nearest cluster, against the 30 um limit. The clusters now cover every row
  of the partition: 29 clusters of 13 cells (P7: 28), farthest cell 22.2 um.
* The floorplan sizes the core from the synthesized cells at 52%, and the
  new RTL made it one pair of sites wider (die 118.476 um, 14,074.9 um2,
  just inside the die-area goal). The outline is now the frozen one of
  release 1.0 (core 116.208 by 116.64 um), and the stage stops if the RTL
  needs more than a point over 52%. It holds the cells at 51.9%.
* With ``scan_en`` and ``test_mode`` free, timing-driven placement weighed
  their paths at the functional period, which no mode times. Held at 0 as
  in ``func``, the routed partition came out at 86.4 ps of setup in the
  flow's report instead of 51.2 ps, with 2,333 hold cells instead of 2,964
  (both on the wider outline).

The timing views are corrected at ``rst_n`` and ``ring_rst_n`` in the view
stage (run record C15). On P8 and T8 the view comparison passes: the worst
view-less-flat difference is +9.1 ps at SS and +10.3 ps at FF at ``rst_n``
(listed, flat timing's later reference) and +3.8 ps at ``ring_rst_n``. Two
hold groups are kinder by more than 5 ps, ``key_data`` by up to 6.8 ps at
SS (``key_data[133]`` of each placement) and ``res_credit`` by up to 5.3
ps, at pins with 57 to 180 ps of hold. Placement left their input buffers
65 um (``key_data[133]``) and 81 to 83 um (``res_credit``) inside the pins,
and the view shows that wire to the top's driver as a lumped pin, where
flat timing times it with the driver (13.3 ps and then 16.7 ps of wire
delay, against 19.9 ps and 1.8 ps in the view, for ``u_part1``). Both groups
are listed in the comparison with allowances of 7 and 6 ps. A trial that
held every input buffer at its pin through global placement matched flat
timing within 2.2 ps at every pin group, ``rst_n`` included, but the top
then needed 534 delay cells at the partition pins (298 on P8) and came out
at +5.0 ps of hold at FF in its own reading, 3,012 hold cells in all, so it
was not kept.

.. list-table:: Sign-off, whole runs (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - P7 (release 1.1 and 1.2)
     - P8 (release 1.3)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, ``func``
     - +98.8 ps
     - +103.4 ps
   * - Hold at FF
     - +13.4 ps
     - +10.9 ps (``scan_in[4]`` into the first flop of chain 4)
   * - Power at TT, workload
     - 50.39 mW
     - 50.15 mW
   * - Static IR drop, VDD and VSS
     - 0.34% and 0.35%
     - 0.34% and 0.35%
   * - Synthesized cells
     - 17,706
     - 17,805
   * - Cell area
     - 3,926.4 um2
     - 3,880.2 um2
   * - Wire length
     - 181,186 um
     - 188,849 um
   * - Hold cells, repair cells (final DEF)
     - 3,197, 1,839
     - 2,472, 1,975
   * - Spare clusters, cells, share
     - 28, 364, 1.55%
     - 29, 377, 1.64%

The repair cells exceed P7's by 136, a listed miss of release 1.3. They are
the port buffers (514 in both), the design repair's slew buffers (13) and
1,448 buffers of the timing-driven repairs, against 1,313, on the same
trees: ``scan_en`` 332 against 290, the ring's write data 202 against 174,
the slot entries 102 against 30 and the queue's read pointers 76 against
57, and 685 against 701 on other nets (each buffer counted by the driver at
the root of its tree). Hold cells fell by 725, and setup in the flow's
report rose from 85.2 to 92.9 ps.

Idle ring slots cost little at 100 MHz. In the power run the 150 body flops
take 19.2 uW (0.4 uW in P7, whose bodies were clocked only by valid frames)
and the ``ring_clk`` tree 12.3 uW (6.3 uW), about 25 uW for each partition
and 0.1 mW for the engine, or 0.05% of the partition's 50.15 mW. The
workload keeps the ring idle at 100 MHz, so this is the clock and reset
gate cost alone (estimate, TT).

The sign-off lines are kept in ``excerpts/p8_t8_signoff.txt``. The DRC deck
ran on 36 of the die's 144 windows, as every partition run does.

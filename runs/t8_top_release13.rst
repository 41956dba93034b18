=========================================
T8: the top of release 1.3, laid out again
=========================================

Run T8 lays the top out again from release 1.3's RTL on the partition of
run P8, in the top's frozen outline (246.78 by 285.66 um), and signs it off
in a whole run. The RTL adds the signed-key inversions of release 1.2 at
the ingress buffer's write port and the ring's entry, exit and holding
registers, and the ready resets of ``req_ready`` and ``ring_ready``.
Synthesis gave 17,855 cells.

The layout scripts changed in four places, each found on a trial of this
run:

* Placement removes the drivers that timing-driven placement's rebuffering
  leaves without loads (run record C16). ``make loadless-nets`` now lists
  48 nets and no cell to remove: the 32 unused read bits of the egress
  register files, 14 adder carries and the 2 unread ring status inputs. Of
  the 299 open output pins, 297 are the spare gates' and 2 the second
  outputs of two-output cells.
* The timing ECO closes the port paths on both levels' reading (run record
  C14's planned fix, the Carline-TLE specification, section Hold margins).
  Without it, the first trial came out at +8.5 ps of hold in flat timing at
  the response outputs.
* The layout stages' 903 ps bound on ``rst_n`` into the partitions is gone,
  since the corrected views now carry the partition's input buffer and the
  recovery check (run record C15).
* The clock tree stage stops delaying the output register's gates at 240 ps
  on its estimate instead of 244 ps, and the ECO repairs setup to 34 ps and
  puts back each moved cell's orientation. With 244 ps a last delay buffer
  left those registers at 251.1 ps after routing, over the 250 ps port bound;
  a root compare reached the ECO at 29.0 ps, which the old 5 ps setup margin
  left alone; and a cell put back without its orientation stopped the ECO on
  the row check.

A trial that held ``scan_en`` and ``test_mode`` at 0 in the top's
timing-driven placement, as the partition's now does, moved the port
registers' branch 17 ps later (253.7 ps after routing) and was not kept.

Port groups
===========

Slack in ps, ``func``, setup at SS and hold at FF, in three readings: the
top's clock tree, route and final stages (the top's own reference, as
sign-off places the budgets), the timing ECO (the harsher of that and both
levels' reference) and flat timing across both levels. Before is release
1.1's top and P7 (the start of release 1.2), read with release 1.3's
scripts; after is T8 on P8.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Check
     - Before, stages / flat
     - After, stages
     - After, ECO
     - After, flat
   * - ``req_valid``, ``req_keep``, ``req_data``
     - setup
     - 115.3 / 105.9
     - 146.5
     - 141.8
     - 141.7
   * - ``req_valid``, ``req_keep``, ``req_data``
     - hold
     - 65.0 / 65.5
     - 51.0
     - 41.6
     - 48.4
   * - ``rsp_ready``
     - setup
     - 51.5 / 42.1
     - 44.9
     - 40.2
     - 40.1
   * - ``rsp_ready``
     - hold
     - 47.8 / 48.2
     - 61.3
     - 51.9
     - 58.8
   * - ``req_ready``
     - setup
     - 269.7 / 271.3
     - 281.5
     - 271.3
     - 278.2
   * - ``req_ready``
     - hold
     - 75.4 / 71.3
     - 75.3
     - 73.1
     - 74.5
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - setup
     - 265.0 / 266.6
     - 265.4
     - 255.1
     - 262.0
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - hold
     - 14.7 / 10.6
     - 12.3
     - 10.1
     - 11.5
   * - ``rst_n``
     - setup
     - 91.5 / 82.2
     - 68.6
     - 63.9
     - 70.0
   * - ``ring_rst_n``
     - setup
     - 655.8 / 590.9
     - 571.4
     - 571.8
     - 574.9
   * - ``ring_in``, ``scan_in[8]``
     - hold
     - 15.8 / 13.7
     - 16.8
     - 15.4
     - 16.3
   * - ``ring_out``, ``ring_ready``, ``scan_out[8]``
     - hold
     - 57.3 / 52.4
     - 54.0
     - 56.0
     - 46.8
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``
     - hold
     - 24.8 / 25.3
     - 25.2
     - 15.8
     - 22.7
   * - ``scan_out[0]`` to ``[7]``
     - hold
     - 22.0 / 18.0
     - 27.7
     - 25.5
     - 26.9

Ring setup is 5.6 ns in every reading. The before rows of the resets rest on
P7's uncorrected views and are not comparable row for row. In flat timing
every port group keeps its margin: hold at least +11.5 ps at the response
outputs and +16.3 ps at the ring inputs, setup at least +40.1 ps at
``rsp_ready`` and +70.0 ps at ``rst_n``. The ECO's reading is within 0.1 ps
of flat timing or stricter than it at every group but the hold of the ring
outputs, where it reads 9.2 ps more than flat timing, which keeps +46.8 ps
there.

Figures
=======

.. list-table:: Whole sign-off runs and flat timing (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Figure
     - T7c (release 1.1)
     - T8 (release 1.3)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks in T8's run with ``--record``, where the record
       check only writes the figures (S5 judges it too: 30 checks)
   * - Setup at SS, sign-off
     - +39.7 ps
     - +47.7 ps
   * - Hold at FF, sign-off
     - +12.5 ps
     - +12.1 ps
   * - Flat timing, ``func``
     - +31.5 ps setup, +10.6 ps hold
     - +34.9 ps setup, +11.5 ps hold, 0 budget misses
   * - Flat timing, ``shift``
     - +519.2 ps setup, +10.6 ps hold
     - +507.0 ps setup, +11.5 ps hold
   * - Port registers' insertion at SS
     - 214.7 to 244.0 ps
     - 224.6 to 241.6 ps
   * - Hold cells, repair cells
     - 2,045, 2,962
     - 2,127, 3,032
   * - Spare clusters, cells
     - 27, 351
     - 27, 351
   * - Global route, area above 100%
     - 0.5% to 0.6%, tightest 119%
     - 0.6% after the first route and after repair, tightest 120% and 119%

The repair and hold cells exceed release 1.1's by 70 and 82, a listed miss
of release 1.3. The hold cells are 1,727 from hold repair, 298 delay cells
at partition pins (180 in T7c) and 102 at output ports (135). The main
branch follows P8's clock latency (partition registers at 345.8 ps at SS on
the tree stage's estimate), while the port registers stay near 240 ps under
their bound, so the paths from the port branch into the main branch and the
partition pins' hold budgets take more delay. A trial of the same flow on
the first P8 layout, whose partitions were clocked 14.5 ps earlier, came
out at 2,741 repair and 1,577 hold cells, but its partition had the wider
outline and was not kept.

The routing-room miss of run record C11 stays: 0.6% of the die above 100%
of what detailed routing can fill, the tightest area at the ingress
register files, as in release 1.1.

The sign-off lines are kept in ``excerpts/p8_t8_signoff.txt``.

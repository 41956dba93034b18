=====================================
C7: margins by class of path
=====================================

After C1 to C3 the worst 20 paths of every flat-timing session and of each
level's sign-off were read and grouped by class. The flat sessions are those
of run T5 (``make signoff-scripts`` on the layouts of runs P6 and T5), the
partition's sign-off is run P6 and the top's run T5. All figures rest on the
abstract SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Session
     - Worst slack
     - The 20 worst paths by class
   * - Partition, ``func``, SS, setup
     - +81.1 ps
     - flop levels 19 (from +87.8 ps: level 4 and 5 outputs into the next
       level's compare and child select), partition boundary 1 (``part_id``
       into the ring's register, a bound path)
   * - Partition, FF, hold, both modes
     - +14.7 ps
     - scan 19 (shift hops inside the flop tree and the ring's write
       register), SRAM chain 1
   * - Partition, ``shift``, SS, setup
     - +4,802.5 ps
     - partition boundary 18, clock-gate enables 1, scan 1
   * - Flat, ``func``, SS, setup
     - +41.0 ps
     - clock-gate enables 8 (``rsp_ready`` into the egress output register's
       gates, from +41.0 ps), ports 5 (``rsp_ready`` into the held-valid
       flops), root levels 5 (node keys into the root's child select, from
       +44.4 ps), resets 2 (``rst_n`` into the top's reset synchronizer,
       +51.3 ps)
   * - Flat, ``func``, TT, setup
     - +151.9 ps
     - clock-gate enables 13, ports 7
   * - Flat, FF, hold, both modes
     - +8.1 ps
     - scan 20 (shift hops between the top's own flops in the ingress buffer's
       keep registers and the root's node values)
   * - Flat, TT, hold, both modes
     - +13.9 ps
     - scan 20
   * - Flat, ``shift``, SS and TT, setup
     - +488.3 ps, +626.4 ps
     - resets 20 (the 5 ns reset bound in ``shift``)

What limits each class, and what was tried:

- Ports and clock-gate enables. ``rsp_ready`` arrives 470 ps after the mean
  register clock and must reach the egress output register's clock gates,
  which stand ahead of their registers on the early port branch, and the
  gates' own setup is about 48 ps at SS. The wire from the pin is the part
  that the layout sets. With the handshake pins at the end of their bus the
  wire to the farthest gate was about 200 um, and the enables missed by
  17 ps after routing in one build (T5c) while another build of the same
  flow met them by 7 ps (T5b). The handshake pins now stand in the middle
  of the bus, and the same paths meet by 41 ps. Delaying the gates' clocks
  was not tried: their registers are port registers, at up to 234.8 ps
  against the 250 ps bound. A stronger ECO setting was tried on the 17 ps
  miss and changed nothing.
- Root levels. The two root levels compare a key with a node held in flops
  and select the child within the cycle, as the specification's lookup
  pipeline requires. They hold 44 ps and were not touched.
- Partition boundary. Every partition pin meets the partition's budgets
  in every flat session, the nearest at 93.1 ps for setup
  (``u_part3/scan_out[6]`` in ``func``) and 5.8 ps for hold
  (``u_part3/scan_out[0]`` at FF, where the tail segment's first flop
  captures). The credit inputs, which missed by 28.6 ps in S1, now use
  397.8 ps of the 520 ps setup budget and keep more than the 21.8 ps of the
  nearest input's hold. The timing ECO holds every pin to within 3 ps of
  its hold budget. C1 and C2 give the causes and fixes of the two classes
  that missed.
- SRAM chain. Not among the 20 worst setup paths of either level; the
  partition's SRAM levels have more slack than its flop levels.
- Flop levels (partition). The flop levels' compare and child select hold
  81 to 88 ps at SS, and were not touched.
- Scan. Hold in shift is the floor of both levels: the partition repairs
  hold to 15 ps on estimated wires and keeps 14.7 ps in sign-off (from
  7.0 ps before, run P5), and the top's ECO repairs to 4 ps and keeps
  8.1 ps in flat timing. Raising the top's ECO hold margin was not tried,
  because the ECO's delay cells go into the arm, where global routing has
  the least room (an ECO that resized six cells overflowed it by four
  tracks, T5e).
- Resets. ``rst_n`` into the partitions' synchronizers missed flat timing
  by 2.2 ps (T5e), because the partition's view folds its clock latency
  into the pin's check and the top saw the path with some 200 ps to spare.
  The layout stages now bound the top's side of that path, and the
  nearest reset path in flat timing is the top's own synchronizer at
  +51.3 ps.

No class was given margin at the expense of another. The partition's hold
margin cost 4 ps of its setup (85.1 ps in P5, 81.1 ps in P6), which stays
with the flop levels. Flat setup at SS rose from +3.4 ps (S1) to +41.0 ps
and flat hold at FF from +7.7 ps to +8.1 ps.

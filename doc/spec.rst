=========================
Carline-TLE specification
=========================

Design
======

Carline-TLE is a pipelined lookup engine for a sorted index held as a binary
search tree. It resolves the upper eleven levels (0 to 10) of a 2,047-node tree
on chip and returns either the node whose key equals the search key or the
level-10 node at which the search leaves the chip. The host continues the
search in DRAM from that node. Up to eight lookups start in each cycle of the
1.06 GHz core clock. A 1.2 GHz grade of the same engine, cycle for cycle, is
signed off on the same layout.

The approach follows "A Novel FPGA-Based High Throughput Accelerator For Binary
Search Trees". The root levels are held in registers (Section II.C.1), the tree
below them is split into subtrees with a queue in front of each (Sections
II.C.2 and II.C.3, queue mapping), and each lower level is held in a separate
memory (Section II.A). Each subtree keeps two copies of its memory levels, one for each
of its two lookup lanes, which is the duplication of Section II.B applied
inside a subtree.

Tree and lookup rule
--------------------

The tree is stored in heap order. Node 0 is the root, and the children of node
n are 2n+1 (left) and 2n+2 (right). Level L holds nodes 2^L-1 to
2^(L+1)-2. Each node holds a 32-bit key and a 32-bit value. Keys are
two's-complement signed integers and compare by signed value, and the host
loads the tree in signed order. Release 1.1 compared keys unsigned.

A lookup starts at node 0. When the search key equals the node's key the lookup
ends as a hit and returns that node's value and index. When the search key is
below the node's key the lookup moves to the left child, and when it is above,
to the right child. A lookup that has compared with a level-10 node m without
finding an equal key ends as a miss. It returns node m, and the value field
carries the direction taken at m in bit 0 (1 for right, 0 for left) with the
other bits zero, so that the host does not repeat that compare.

Key order
---------

Every compare inside the engine is an unsigned compare of 32 bits. Inverting
bit 31 maps signed order onto unsigned order (-2^31 becomes 0, -1 becomes
2^31-1, 0 becomes 2^31) and keeps equality, so the engine carries each key
with bit 31 inverted and its compares then order keys by signed value. Keys
enter the engine at two places, both in the top, and are encoded there:

* the ingress buffer's write port inverts bit 31 of each slot's key, so the
  buffer holds encoded keys and the root levels, the crossbar and the
  partitions see only encoded keys;
* the ring's entry register stores key bit 31 (frame bit 63) of every frame
  inverted, and the exit register stores it inverted back, so the
  partitions take and hold encoded keys while the exit stage and
  ``ring_out`` see each frame as it was sent. The root writes' holding
  register takes the bit inverted again from the exit register, so that the
  root levels hold encoded keys like the buffer's.

Every slot is encoded and decoded alike, whatever its valid bit, so
``ring_out`` shows every slot with the bits that the host sent
(`Tree loading`_). A ring reset clears the slot registers to an all-zero slot, which
inside the ring has key bit 31 set, its encoded form. Values, tags, node
indexes and the miss's direction bit are not encoded.

Release 1.2 made this change as a metal-only change of release 1.1's top on
its spare cells, with the RTL change kept as a patch. Release 1.3 holds it
in the RTL, at the same two places.

Hierarchy and partitions
------------------------

The design has two levels. The top, ``tle_top``, contains the ingress buffer,
the root levels 0 and 1 (nodes 0 to 2), the crossbar, the egress buffer, the
ends of the tree-load ring and the pause control. The partition, ``tle_part``,
is hardened once and placed four times as ``u_part0`` to ``u_part3``.

Partition p holds the subtree under level-2 node 3+p, which is levels 2 to 10
and 511 nodes. ``u_part0`` therefore holds the lowest quarter of the key range
and ``u_part3`` the highest. Because the four copies share one layout, a
two-bit strap input ``part_id`` gives each its index. A node n of level L of 2
or more belongs to partition p when n+1, written in binary, is a one followed
by the two bits of p and then the L-2 bits of the node's row within its level.

.. list-table:: Units and storage
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Contents
   * - Ingress buffer
     - top
     - Port register, six ``fakeregfile_64x64`` holding one 384-bit beat per
       row (``INGRESS_DEPTH`` = 64 beats), slot-valid bits in flops
   * - Root
     - top
     - Nodes 0 to 2 in flops, eight compare lanes per level
   * - Crossbar
     - top
     - Four partitions by four queue writes, one key credit counter per
       partition
   * - Egress buffer
     - top
     - Eight FIFOs, one per partition lane, each in one ``fakeregfile_64x64``
       (``EGRESS_DEPTH`` = 64 rows), and the output register
   * - Ring ends and pause control
     - top
     - Entry and exit stages of the ring, the root node writes, the
       ``clk``-side pause state and drain check
   * - Queue
     - partition
     - ``QUEUE_DEPTH`` entries of {key, tag, found, level}, four writes and
       two reads per cycle
   * - Dispatch
     - partition
     - Queue head to lanes 0 and 1, egress credit counter per lane
   * - Flop levels
     - partition
     - Levels 2 to 6 (31 nodes) in flops, written only by the ring and read by
       both lanes
   * - Lanes 0 and 1
     - partition
     - Per lane, one ``fakeram7_128x64`` for each of levels 7 to 9 and one
       ``fakeram_256x64`` for level 10
   * - Ring stage
     - partition
     - Input and output registers, write holding register

The top has 14 macros and each partition 8, 46 in all. ``QUEUE_DEPTH`` is 32,
set after the first synthesis (see `Sustained rate`_).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 0.943 ns, or 0.833 ns at the 1.2 GHz grade
     - 10 ns
     - Lookups, buffers, queues, tree storage, SRAMs, pause control
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - Tree-load ring, asynchronous to ``clk``

The design assumes that the ``ring_clk`` period is no shorter than the
``clk`` period.

The two sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are held at 1 and ``clk`` runs at 100 MHz. In ``func`` both are
held at 0.

Resets
------

Each domain has an active-low reset pin, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``, asserted asynchronously. Each level (the top
and each partition) has one reset synchronizer per domain. Its first two flops
are cleared by the pin asynchronously and two plain flops follow them. The last
plain flop drives the synchronous reset of the domain's registers, because the
ASAP7 scan flop has no reset pin. The plain flops are there so that
both edges of the reset reach the synchronous resets on a clock edge, where the
path is timed. The internal reset therefore asserts at the second or third
clock edge after the pin falls and releases at the fourth edge after it rises.
A reset pulse must last at least four cycles of its domain's clock. With
``test_mode`` at 1 the synchronous resets are held released, and scan patterns
alone set every register. The last plain flop is on a scan chain, so the
tester still sets the reset state through it. Only the two flops with the
asynchronous clear follow the pin in test mode. Behaviour with ``test_mode`` at
1 outside scan test is not defined.

The reset pin is not muxed into the synchronous reset for test. An earlier
version did that, and synthesis merged the mux into a complex gate whose
redundant term let the raw ring reset reach ``ring_clk`` registers in
``func`` mode, where case analysis could not cut it.

Each reset synchronizer also gives a ready reset, taken from the first plain
flop, one edge ahead of the internal reset. It clears ``req_ready`` and
``ring_ready``, so that each falls at the edge where its domain's internal
reset asserts and no transfer is accepted at the following edge, where the
registers behind the port clear.

Each reset synchronizer also gives a check enable, made from the pin, the
cleared flops and the last plain flop. Only simulation assertions read it, and
synthesis removes it. The plain flops power up at random values and may start
released, so without the enable an assertion could judge registers that the
reset has not yet reached.

Data registers qualified by a valid bit, tree storage, the write holding
registers, the ``clk`` side of each write handshake and the synchronizers'
flops have no reset. After power-up the tree is undefined until it has been
loaded.

Core reset alone
----------------

A core reset clears all lookup state: the port register, both buffers, the
root and crossbar stages, queues, lanes, key and egress credits and the
outstanding counts. Every lookup in flight is lost and returns no result. The
reset sets the engine paused and clears the ``clk`` side of the pause and
resume handshakes. It keeps all tree storage, including the root nodes 0 to
2, so that a load that had already written the roots does not need them
again. The ring goes on running.

In the first cycle after the core reset ends, ``req_ready`` and ``rsp_valid``
are low. ``req_ready`` stays low until a resume request crosses into ``clk``
after the reset. Every resume that the entry stage takes after ``rst_n`` falls
raises one, because a request that meets the reset stays high until the
``clk`` side acknowledges it after the release. A resume taken shortly before
``rst_n`` falls can release lookups too, if its request is still open or its
waiting resume has not yet crossed, so the host sends a resume after every
core reset and does not count on the earlier one either way. A pause that was
in progress is acknowledged again as soon as the engine reports drained. A
ring write goes on through the reset, because the ``clk`` side of the write
handshakes has no reset (see `Writes`_).

Ring reset alone
----------------

A ring reset clears the ring registers, the frames in flight and the ring side
of each handshake, and all ring requests fall. It leaves the ``clk``-side pause
state as it was. A load cut short by a ring reset therefore never releases
lookups on a half-written tree, and a running engine goes on with its lookups.
A request raised by a frame just before the reset is high for at least one
ring cycle and may cross into ``clk``, so that frame's pause, resume or write
can still take effect although the frame never returns.
A write holding register keeps its data through the reset, so that a write
already seen by the ``clk`` side completes with stable data.

``ring_ready`` falls at the edge where the top's internal ring reset asserts
and stays low for 8 ``ring_clk`` cycles after that reset releases. The delay
covers the partitions' synchronizers and lets the acknowledges that were high
before the reset fall on the ring side. No frame is accepted while
``ring_ready`` is low, and in particular none in the first ring cycle after the
reset.

Lookup pipeline
===============

A beat on the ingress port carries eight slots of {key, tag}. Each slot is
steered by the root levels, delivered by the crossbar to its partition, queued,
and looked up in one of the partition's two lanes. The table gives the edge at
which each register is written for a beat in an idle engine. A beat accepted at
edge P is read from the ingress buffer at edge 0, which is P+2 at the
earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Register written
     - Level
   * - P
     - Ingress port register (beat accepted)
     - top
   * - P+1
     - Ingress buffer write and slot-valid flops
     - top
   * - 0
     - Ingress buffer read, macro samples the read address
     - top
   * - 1
     - Beat register after the buffer
     - top
   * - 2
     - Level-0 compare, and compares with nodes 1 and 2
     - top
   * - 3
     - Level-1 select, partition number and rank of each slot
     - top
   * - 4
     - Crossbar output register, key credit check and spend
     - top
   * - 5
     - Partition input register
     - partition
   * - 6
     - Queue write
     - partition
   * - 7
     - Dispatch registers of lanes 0 and 1, ``key_credit`` register
     - partition
   * - 8 to 12
     - Levels 2 to 6 from flops, one stage register after each compare
     - partition
   * - 13
     - Level-7 SRAM samples its address (the level-6 stage register)
     - partition
   * - 14
     - Level-8 SRAM samples its address from the level-7 compare
     - partition
   * - 15
     - Level-9 SRAM samples its address from the level-8 compare
     - partition
   * - 16
     - Level-10 SRAM samples its address from the level-9 compare
     - partition
   * - 17
     - Level-10 compare, lane result register
     - partition
   * - 18
     - Result output register (``res_valid``, ``res_data``)
     - partition
   * - 19
     - Result input register
     - top
   * - 20
     - Egress FIFO write
     - top
   * - 21
     - Egress FIFO read, macro samples the read address
     - top
   * - 22
     - Egress output register (``rsp_valid`` rises)
     - top

A lookup takes 20 cycles from the ingress buffer read to the egress FIFO write
for every partition, against the specification's limit of 24. In an idle engine
with ``rsp_ready`` high, a beat accepted at edge P presents its results from
edge P+24 at the earliest. The bench reports ``latency_max_cycles`` as the
port-to-port count less 4, for the port register, the buffer write, the FIFO
read and the output register. It measured 20 cycles through every partition
and lane (``test=latency`` in run P4).

Each level does its 32-bit compare and child select in one cycle. A macro
samples its address at a clock edge and presents the data after it. Each of
the four SRAM levels therefore takes one address edge (13 to 16) and the level-10
data needs one more edge for its compare (17). The level-6 compare is
registered at edge 12 beside the flop storage, and the level-7 macro samples
that register at edge 13. Driving the level-7 address straight from the
level-6 compare would put the level-6 node select, the compare and the wire
across the lane's macro column into the same cycle as the macro's address
setup. This costs one cycle of the margin under the limit, and four remain.
Any of them may be spent only outside the key-credit loop, and each one spent
is recorded in this table.

In the SRAM levels the path runs from the macro's clock-to-output through the
compare and one address bit into the next macro's address setup. The next
address is the current one shifted left with the compare result as its low
bit. Each lane's four macros therefore stand in one column in level order, with
the compare logic at their pin edge.

In the top, each key is compared with nodes 1 and 2 at edge 2, beside the
level-0 compare. Edge 3 then only selects the level-1 result by the level-0
direction and ranks the slots, so that the rank logic starts early in its
cycle. The edges and the latency are the same as with a level-1 compare at
edge 3.

Root hits
---------

A slot whose key equals node 0, 1 or 2 is still sent to a partition, so that
every accepted key produces one result from one partition and the credit
accounting is the same for all keys. The top chooses the partition as if the
key were below the node (node 0 or node 1 gives ``u_part0``, node 2 gives
``u_part2``), puts the node's value into the key field and raises the slot's
``key_found`` with ``key_level`` 0 for node 0 and 1 for nodes 1 and 2. The lane
carries the slot through unchanged and returns a hit with that value and node
0, or node 1+``part_id[1]`` for level 1.

Flow control
============

Key credits
-----------

The top keeps one key credit counter per partition. It starts at
``QUEUE_DEPTH`` on a core reset and counts the free queue entries that the top
may still fill. The partition returns credits on ``key_credit`` as it
dispatches, 0 to 2 per cycle. The loop has six cycles and no spare cycle.

====  ==========================================================
Edge  Step
====  ==========================================================
4     Credit spent as the key leaves the crossbar
5     Partition input register
6     Queue write
7     Dispatch and ``key_credit`` register
8     Top input register of ``key_credit``
9     Counter updated
10    Credit usable again
====  ==========================================================

No register may be added to this loop. At the chosen queue depth the uniform
rate no longer shows a longer loop (see `Sustained rate`_), so the loop length
is held by an assertion in the crossbar. A key spent alone into an empty
partition whose lanes hold egress credit must return to the counter at the
fifth edge after the spend, and no credit of that partition may return
earlier.

Crossbar
--------

In the level-1 stage each slot gets its partition number and, among the slots
of the same partition in slot order, a rank from 0. In one cycle the crossbar
delivers ranks 0 to 3 of each partition to that partition's queue writes 0 to
3. A partition with more than four keys in the beat takes a second cycle for
ranks 4 to 7, delivered on queue writes 0 to 3, and the level-1 stage holds for
that cycle.

Credit is checked and spent each cycle for the keys delivered in that cycle
only. The delivery of a cycle goes ahead only when each partition it serves
has at least as many credits as keys in it. Otherwise nothing is delivered in
that cycle, and the stall holds edges 0 to 3 and the buffer read. Each key fans
out to 16 possible queue slots.

Dispatch
--------

The queue is written at its write pointer plus the rank. Queue order is
therefore slot order within a beat and beat order between beats. Dispatch reads the
queue in order into the lanes that hold egress credit:

* The head goes to lane 0 if lane 0 has credit, otherwise to lane 1 if lane 1
  has credit.
* The second entry goes to lane 1 only when lane 0 took the head and lane 1
  has credit.
* ``key_credit`` returns the number dispatched in the cycle.

Egress credits
--------------

Each lane has 64 egress credits at a core reset, one for each row of its
egress FIFO. Dispatch into a lane spends one. The top returns it on
``res_credit`` when the entry leaves the lane's FIFO for the output register.
The ``res_credit`` register loads at the edge where the entry leaves the FIFO,
the partition's pin register at the next edge and the counter at the edge
after, so dispatch can spend the credit from the third edge after the entry
left. A lane therefore cannot hold more results between dispatch
and the FIFO than the FIFO has rows. In an idle engine the credit is back in
under 20 cycles, well inside the 64, so egress credit holds a lane back only
when ``rsp_ready`` holds the output register.

Egress output register
----------------------

The output register loads at an edge when it is empty or its beat is taken at
that edge. It takes the head of each non-empty FIFO, and ``rsp_keep[i]`` marks
slot i, which carries FIFO i (partition i/2, lane i mod 2). While ``rsp_valid``
is high and ``rsp_ready`` low, ``rsp_valid``, ``rsp_keep`` and ``rsp_data``
hold. Results that reach a FIFO meanwhile wait for a later beat.

Each output slot is clocked through a gate enabled by its take, so that
``rsp_ready`` fans out to eight gate enables rather than to 480 data selects.
The gate sits ahead of the early port branch and its enable must settle
before the gate's own clock, so the clock gates are the kit's LVT cell, whose
setup time is about 17 ps shorter at SS than the RVT cell's. With the RVT
cell the routed top missed setup on these enables by 14.8 ps (run T3).

Tree loading
============

The tree is loaded over a register ring on ``ring_clk``, through which 80-bit
frames move one register per cycle. A frame accepted from ``ring_in`` at ring
edge R passes the entry stage register, the input and output registers of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that order, the exit
stage register and the output register, and is on ``ring_out`` after edge
R+10. The operations are pause, write and resume. The frame layout and the
host protocol are given in the Carline-TLE interface, section Tree loading.

The ring takes in a slot at every edge, and every register of the ring loads
the whole slot at every edge, valid or not, so each slot leaves the ring with
the op, node, key and value bits that it entered with. Only the valid and
status bits are changed by the stages. Every register of the slot path (the
entry, partition input and output, exit and ``ring_out`` registers), bodies
included, clears to an all-zero slot on a ring reset, so ``ring_out`` carries
known bits from the reset on while the host drives ``ring_in`` to known values.
The write holding registers keep their data through a ring reset. Release 1.2
and earlier loaded a slot's node, key and value only when its valid bit was
high, so an idle slot returned an earlier frame's bits.

Lookups read the single-port SRAMs, so the ring writes tree storage only while
the engine is paused and drained. The pause is held on the ``clk`` side, and
the ring side learns of it through a drained acknowledge.

Entry stage
-----------

The entry stage holds two requests into ``clk``, ``pause_req`` and
``resume_req``, each a four-phase handshake, and a waiting resume,
``resume_pending``. It sees the synchronized
acknowledges ``ack_s`` (drained) and ``resume_ack_s``. The grant is
``pause_req`` and ``ack_s`` together. The stage overwrites both status bits of
each frame it accepts.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Op
     - allowed
     - done
     - Effect on the entry stage
   * - none
     - 0
     - 0
     - None
   * - pause
     - 0
     - grant
     - ``pause_req`` is set if ``pause_req``, ``resume_req``,
       ``resume_pending``, ``resume_ack_s`` and ``ack_s`` are all low
   * - write
     - grant
     - 0
     - None (done is set later by the owning stage)
   * - resume
     - 0
     - 1
     - ``pause_req`` is cleared. ``resume_req`` is set if ``resume_req``
       and ``resume_ack_s`` are low, and ``resume_pending`` is set
       otherwise

``resume_req`` falls when ``resume_ack_s`` is seen high. While
``resume_pending`` is high, ``resume_req`` is set at the first edge where
``resume_req`` and ``resume_ack_s`` are both low, and ``resume_pending``
clears there. A resume that meets an open or closing handshake therefore
raises a request of its own once that handshake has closed. The earlier
handshake cannot stand for it, because a core reset can set the engine paused
again after that handshake's acknowledge has crossed. A resume clears
``pause_req`` at once, so the grant falls with it and a drained acknowledge
that is still high on the ring side cannot allow a write behind the resume. A
pause is not taken while a resume handshake is open or waiting or an earlier
acknowledge is still high, so that a grant always rests on an acknowledge
raised for the current pause. Such a pause returns without done and is sent again.

Pause control
-------------

The ``clk`` side synchronizes the two requests as ``pause_req_s`` and
``resume_req_s``. All of its registers are set by the core reset as below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Register
     - Reset
     - Next value
   * - ``paused``
     - 1
     - 0 if ``resume_req_s`` and not ``pause_req_s``, else 1 if
       ``pause_req_s``, else unchanged
   * - ``drained_ack``
     - 0
     - ``pause_req_s`` and ``paused`` and drained
   * - ``resume_ack``
     - 0
     - ``resume_req_s`` and not ``paused``
   * - ``req_ready``
     - 0
     - Not ``paused``, and the ingress buffer has room for the beat in the
       port register and one more

The engine counts as drained when all of the following hold:

* ``req_ready`` is already low,
* the port register is empty,
* the ingress buffer is empty,
* edges 0 to 4 hold no slot,
* every partition's outstanding count is zero. The count is the number of keys
  delivered at edge 4 less the results taken into the result input register at
  edge 19.

The first two conditions cover a beat accepted at the edge where the pause
takes effect, which sits in the port register while the buffer and edges 0 to
4 are still empty. Beats already in the engine when a pause is taken complete
against the old tree, and the drain waits for them, including any wait on
``rsp_ready``.

Writes
------

A write frame marked allowed is taken by the stage that owns its node. Nodes 0
to 2 belong to the top exit stage, and any other node to the partition given
in `Hierarchy and partitions`_. A node field of 2047 names no node and is taken
by no stage. A stage takes a write only if its write holding register is free.
It then sets done in the frame and raises a four-phase request into ``clk``. A
stage whose holding register is busy passes the frame without done.

The ``clk`` side acts once on each rising synchronized request and then raises
its acknowledge. In a partition, levels 2 to 6 go to the flop storage, which is
clock-gated by the write, and levels 7 to 10 go to both lanes' SRAM copies
with ``ce`` and ``we`` high. The top writes nodes 0 to 2 into the root flops.
The ``clk`` side of a partition's write handshake is below. The top's is the
same without the pulse register: the root flops are written while
``write_req_s`` is high and ``write_ack`` low. A write lands by the fifth
``clk`` edge after the ring edge that took it.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Reset
     - Next value
   * - ``write_req_s``
     - none
     - The stage's request, through a two-flop synchronizer
   * - ``request_seen``
     - none
     - ``write_req_s``
   * - ``write_pulse``
     - none
     - ``write_req_s`` and not ``request_seen``
   * - ``write_ack``
     - none
     - ``request_seen`` (in the top, ``write_req_s``)

None of these registers has a reset, so a core reset neither holds nor
repeats a write, and a write taken during a core reset is applied during it.
A ring reset lowers a stage's request at the third ring edge after
``ring_rst_n`` falls at the earliest, and the top's exit stage takes no write
at or after the edge where the internal ring reset asserts. The request of a
write that has returned done has therefore been high for at least two ring
cycles, which hold a ``clk`` edge clear of both of its transitions, so the
``clk`` side has seen it. A write that has returned done is applied whatever
the order and overlap of the two resets. Because the holding register has no
reset, its data stays stable through a ring reset while the request falls.
After power-up these registers follow the request, which the first ring reset
clears, and are low within five ``clk`` cycles of it.

The host must not send resume until every write has returned done. A write
marked allowed but still in the ring when lookups restart would otherwise meet
them in the SRAMs. A write that has returned done is applied before a resume
sent after it can take effect, because the resume request rises at least one
ring cycle after the write request and crosses into ``clk`` the same way.

Floorplan
=========

The die is about 247 by 286 um (aspect 1.16, against the specification's 1.2).
The four partitions, 118.4 by 118.8 um each, sit at its corners around a
cross-shaped top region. Both sizes are derived in `Sizes and budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Instance
     - Corner
     - Orientation
     - Port corner of the instance
   * - ``u_part0``
     - south-west
     - R0
     - north-east
   * - ``u_part1``
     - south-east
     - MY
     - north-west
   * - ``u_part2``
     - north-west
     - MX
     - south-east
   * - ``u_part3``
     - north-east
     - R180
     - south-west

The horizontal arm of the cross is about 48 um high and runs the full width
between the north and south pairs. It holds all top logic and the 14 buffer
macros at about 52% utilization. The crossbar sits at its centre, the ingress
buffer and the root levels fill its west half, and the egress buffer its east
half, with macro pins facing the logic. The vertical arm is a plain channel
10 um wide between the west and east pairs (the specification allows 12 um). It
carries the ring, clock, reset and scan wiring and no cells.

The 14 register files stand in pairs, back to back, three ingress pairs west
of the channel and four egress pairs east of it. Each file blocks M1 to M4,
and M5 and M7 run north to south, so over a file only M6 runs east to west,
and every net between the two halves of the arm crosses beside the centre.
The gap on the centre's side of each half is therefore three times the other
gaps of that half: 34.10 um against 11.37 um in the ingress half and
22.08 um against 7.36 um in the egress half (the macro positions in the
Carline-TLE integration notes, section Floorplan record). With equal gaps
the tightest area of the top's global route lay at the inner edge of a
central pair.

Every partition has its ports at the inner corner that touches the cross
centre, on its north and east edges in R0, so all four mirrored copies face the
centre and no key or result bus is longer than about 40 um. All four
partitions are at the same distance from the crossbar, and no key or result bus
has to cross a neighbouring partition.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - Place
   * - ``req_*``
     - South edge below ``u_part0``, on M7
   * - ``rsp_*``
     - South edge below ``u_part1``, on M7
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - South end of the channel
   * - ``ring_clk``, ``ring_rst_n``
     - North end of the channel
   * - ``ring_in``, ``ring_out``, ``ring_ready``
     - North edge above ``u_part2`` and ``u_part3``, on M7

The request and response wires cross ``u_part0`` and ``u_part1`` on M7, about
115 um, inside the ingress and egress port budgets. The 161 pins of
``ring_in``, ``ring_out`` and ``ring_ready`` do not fit at the north end of the
10 um channel, and they are spread along the north edge instead.

Inside a partition, the two lane columns of macros stand toward the outer side
(west in R0) with pins facing east, and each lane's SRAM-level logic sits at
its column's pin edge. Lane 0 stands at the west edge and lane 1 east of it,
with a 10.8 um channel between them for lane 0's SRAM-level logic. A column
holds the level-7, 8, 9 and 10 macros in that order from the north (port) end
down. The queue, dispatch, the flop storage and both lanes' levels 2 to 6 sit
near the port corner. Only the level-6 results, the lane results and the ring
write data cross a macro column, on M5 and M6 above the macro blockages. In
the trial placement 212 nets crossed the lane-1 column (run P1).

The partition's key and result pins lie on M5 along its north edge, and its
clock, reset, scan, strap and ring pins on M4 along its east edge, all within
about 34 um of the north-east corner. Their positions are recorded in the
Carline-TLE integration notes, section Floorplan record.

Layers
------

The partition routes signals on M1 to M6 and leaves one third of its M6 tracks
free for the accelerator's buses that cross the engine. The free tracks form
narrow horizontal bands, one between each pair of the partition's M6 power
straps. The bands are placed symmetrically about the partition's horizontal
centre line, so all four placements present the same bands. Narrow bands keep
the M6 straps at their regular pitch over the whole partition. A single wide
band would hold no strap and leave the cells under it fed through M5 alone.

The M6 straps are on a 5.4 um pitch, and M6 tracks on a 0.064 um pitch. A
track in a band is free only if a wire on it keeps its spacing to the blockage
on both sides, so a band one third of the strap pitch high (1.8 um) leaves
fewer than a third of the tracks. Each band is therefore sized in whole tracks
plus one wire width and two spacings, and the smallest band that leaves a
third free holds 30 tracks and is 2.016 um high. The 21 bands leave 632 of the
partition's 1,856 M6 tracks (34.1%) free (run P3).

The top keeps the same bands free on M6 across the channel. The top routes
signals up to M7 and carries power on M8 and M9, with M7 stubs and vias onto
the partitions' M6 power pins.

Clocking, scan and power
========================

Clocks
------

The ``clk`` root enters at the south end of the channel and runs up it to the
cross centre, where the four partition clock pins meet, and the partitions'
insertion delays are balanced from that point. Placement keeps a spot at the
centre free of logic, so that the root and the taps below it always stand
there. The top's registers that face the partitions are delayed toward the
partition's clock latency from its timing view, one tree buffer at a time at
SS, and may stay up to 15 ps ahead of it. Each buffer makes the mean clock
arrival, and with it every port budget, about 11 ps later, which the path
from ``rsp_ready`` into the output register's clock gates cannot spare. The
partition's hold budgets at those registers are held by the timing ECO
instead. The port registers of
``req_`` and ``rsp_`` hang on an earlier branch with at most 0.34 ns of
insertion delay at SS, because a later clock would use up the egress budget
over the 115 um M7 run. The branch is delayed one tree buffer at a time
until the port registers' mean reaches 305 ps at SS on the clock-tree
stage's estimate, so that ``rsp_ready`` and the request inputs meet their
registers at 0.833 ns (see `Top port budgets`_). The paths between the buffers and the port registers
absorb the skew between the two branches. A register that launches into a
partition is clocked with the registers that face the partitions, even where
a port loads it (the egress credits, which ``rsp_ready`` loads), because a
register on the early branch reaches the partition ahead of its clock and
breaks the partition's hold budget. ``ring_clk``
enters at the north end of the channel and has a separate small tree.

Each slot of the egress output register is clocked through a gate that
stands a subtree ahead of its registers. Each gate is delayed one tree buffer
at a time until its registers reach 315 ps at SS on the clock-tree stage's
estimate. A buffer adds up to 20 ps and routing takes about 12 ps off the
estimate, so the registers stay within the 340 ps bound. The delay gives
``rsp_ready`` the time to settle at the gate enables, and the eight gates are
SLVT cells, whose setup at the enable is about 8 ps shorter than the LVT
gate's 38 to 43 ps. In run T8 (release 1.3, 0.943 ns only) the port
registers reached 224.6 to 241.6 ps at SS after routing.

The register files' 28 clock pins are fed from the root, ahead of the
register tree, by a driver at the centre for each half of the arm. Each pin
is clocked through its own clock gate beside the macro and a tree buffer
after the gate (see `Memory clock gates`_).

Inside the partition the ``clk`` tree is built with a skew bound of 30 ps, and
the SRAM macros are clocked from the same tree as the registers.

Clock gates are the kit's integrated clock gate behind the ``tle_clock_gate``
wrapper, with their test enable tied to ``scan_en``. They gate register groups
whose enable is idle most of the time: tree storage written by the ring, queue
entries, root nodes, stage data qualified by valid, and buffer stage data held
on a stall. Every memory clock pin also has a gate of its own (see `Memory
clock gates`_).

Scan
----

Scan flops replace the flops after synthesis, and the chains are stitched by
location after global placement. In the partition they are stitched again
after the clock tree, in the tree's leaf order, so that neighbours on a chain
share a clock branch and need few hold buffers. Chains never mix clock
domains. Each level has nine chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``.
The top connects each chain through ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` in series. A chain enters ``u_part0`` from a head register of the
top (``scan_head_core``, ``scan_head_ring``), which samples the ``scan_in``
port, and ``u_part2`` from a gap register (``scan_gap_core``,
``scan_gap_ring``), which samples ``u_part1``'s ``scan_out``. Outside scan
they only follow their inputs. After placement a head segment of the top's
flops is stitched from the ``scan_in`` port into the head register's scan
input, a gap segment from ``u_part1``'s ``scan_out`` into the gap register's,
and a tail segment from ``u_part3``'s ``scan_out`` to the ``scan_out`` port. A
partition's scan pins therefore face only registers of the top or, from
``u_part0`` to ``u_part1`` and ``u_part2`` to ``u_part3``, the next partition
across the channel, and the top's port budgets never add to the
partition's. The registers are in the RTL because sign-off's equivalence
checks compare every partition input with the RTL's. The top ports carry nine
chains. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Once the top's clock tree is built its segments are stitched again, in the
tree's leaf order, with the register tree's flops first, then the slot-valid
flops, then the port branch's. A shift hop from a later branch into an earlier
one needs no hold delay, while a hop the other way needs about 60 ps at FF, so
the order changes branch only downward in clock arrival. The only hops into a
later clock are those where a segment that holds early flops ends on its head
or gap register or on the ``scan_out`` port, seven in all. The segment lengths
and the registers are unchanged.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. They stand in clusters of
13 cells, one of each of the kit's common gates, a tie cell and a scan flop,
placed after global placement on a lattice, so that no cell of the level
is farther than 30 um (Manhattan) from a cluster. The spares make up 1% to
2% of each level's placed cells. The spare flops are clocked and on the scan
chains like any other. Run P8 has 29 clusters with 377 spare cells (1.64% of
its 23,033 placed cells) and run T8 27 with 351 (1.48% of 23,755). The
kinds, names and connections, and the rules that the layout stages check,
are given in the Carline-TLE integration notes, section Spare cells.

Power
-----

The cell library is LVT, with SLVT on critical paths for at most 28% of cells.
The top grid is fed from a flip-chip bump array with VDD and VSS bumps each on
a 50 um pitch. The static IR-drop limit of 3% per rail is shared because the
drops of the two levels add. The top takes 2% and the partition 1%.

Sizes and budgets
=================

Planned sizes
-------------

The planned sizes are those measured at ``QUEUE_DEPTH`` 32. The partition
synthesizes to about 18,000 cells and places at about 21,000, and the top
synthesizes to about 17,800 with the partitions as black boxes. These
replace the first estimate of about 26,000 cells for the partition, which
assumed more logic in the lookup lanes than the RTL needs. The size check of
sign-off runs against twice the planned size, so that synthesis settings
alone cannot fail it.

Partition outline
-----------------

Starting utilization is the area of the placed standard cells after scan
insertion, taps included, plus the macros, over the core area. The outline is
sized from the synthesized netlist at ``QUEUE_DEPTH`` 32, with every flop
counted at the area of its scan twin, and the core is made square at 52%.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Scan flops (0.365 um2 each)
     - 5,520
     - 2,012
   * - Other cells, clock gates included
     - 12,103
     - 1,369
   * - Taps
     - 2,140
     - 62
   * - ``fakeram7_128x64`` (16.72 by 21.60 um)
     - 6
     - 2,167
   * - ``fakeram_256x64`` (16.72 by 42.00 um)
     - 2
     - 1,404
   * - Total
     -
     - 7,015

At 52% the core needs 7,015 / 0.52 = 13,491 um2, a square of 116.2 um. The
core height is rounded up to whole pairs of rows and the width to whole pairs
of sites, which gives 116.208 by 116.64 um and a starting utilization of 51.8%.
A margin of 1.08 um on each side, for pin access, makes the die 118.368 by
118.8 um. A lane column with its gaps and halo is 3 x 21.6 + 42.0 + 2.7 =
109.5 um high and fits the core height.

The plan's outline of 116 by 116 um assumed 4,600 scan flops and 21,000 other
cells. The netlist has more flops, because of the deeper queue, and far fewer
other cells. The frozen netlist starts at 51.8% in this outline and ends at
54.3% after routing (run P5), so the outline is frozen with the RTL.

Die
---

The die width is two partitions and the channel, 2 x 118.368 + 10 = 246.7 um,
and its height two partitions and the arm, 2 x 118.8 + 48 = 285.6 um, each
rounded up to whole sites and rows. The aspect ratio is 285.6 / 246.7 = 1.16.
The arm is about 246.7 x 48 = 11,840 um2 and holds 14 ``fakeregfile_64x64`` of
8.36 by 28.0 um, 3,277 um2 in all. At 52% that leaves about 2,880 um2 for the
top's standard cells.

The top's netlist came out at 17,844 cells, and after scan and placement
repair its 26,522 placed cells take 4,108 um2, so the arm is at 62.9% (run T3
in the Runs table), above the plan's 52%. The arm is kept at 48 um rather
than grown, because a taller arm would take the aspect ratio to the 1.2
limit, and the arm routes without overflow at this density. The floorplan
check holds the arm below 70%. The routed die is 246.78 x 285.66 um (aspect
ratio 1.158), with a 10.04 um channel and a 48.06 um arm.

SRAM-level timing
-----------------

Release 1.4 adds a 1.2 GHz grade of the same engine, cycle for cycle. Its
core clock is 0.833 ns at SS, 0.63 V and 100 C. The latency of 20 cycles,
the six-cycle key-credit loop, the uncertainties, OCV, the rules of the port
budgets, the IR-drop shares, layers, outlines, macros and ports are those of
1.06 GHz, and no pipeline stage is added. One layout is built at 0.833 ns
and signed off at both periods, so its budgets are given for both grades.

The SRAM-level path of `Lookup pipeline`_ has the following budget at SS. The
macro's view is typical only, so its clock-to-output carries a 10% derate, and
the result is an estimate.

====================================================  =============  ============
Item                                                  1.06 GHz (ns)  1.2 GHz (ns)
====================================================  =============  ============
Period                                                0.943          0.833
Setup uncertainty                                     -0.028         -0.028
Macro clock-to-output, 0.218 with 10% derate          -0.240         -0.240
Next macro's address setup                            -0.050         -0.050
Left for the compare, the address bit and the wire    0.625          0.515
====================================================  =============  ============

The grade leaves 110 ps less for the compare, the address bit and the wire.
In the partition's sign-off of run S5 the nearest SRAM-level path met setup
at SS by 159.2 ps (the level-7 data into the level-8 address of lane 1), and
the level-10 data into the lane result register by 147.0 ps, which leaves
about 49 ps and 37 ps at the grade on the same layout (estimates).

Top port budgets
----------------

The external delays are the specification's. What remains inside the top is
the period less the setup uncertainty and the external delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Period (ns)
     - External (ns)
     - Inside (ns)
   * - ``req_*`` in and ``req_ready`` out
     - 0.943
     - 0.38
     - 0.535
   * - ``rsp_*`` out and ``rsp_ready`` in
     - 0.943
     - 0.47
     - 0.445
   * - ``ring_*``
     - 10
     - 4
     - 5.97

Each inside budget counts from the mean clock arrival at the level's
registers, not from the ideal edge (the Carline-TLE integration notes,
section Port budgets). For an ``rsp_`` output it must cover the port
register's clock insertion beyond that mean, its clock-to-output and the
115 um M7 run. The port registers' insertion is bounded at 0.34 ns at SS (see
`Clocks`_) and the mean lies at about 0.32 ns, so at most 0.02 ns of the
budget goes to the insertion. That leaves about 0.42 ns for the register and
the wire at 1.06 GHz, and 0.31 ns at 1.2 GHz. In flat timing at SS the mean
lies at 321.0 ps and the port registers at 303.6 to 319.1 ps (run T11), ahead of
it, so the measured margins are wider than that count.

At the 1.2 GHz grade the external delays are the same. The other ``clk``
ports in ``func`` (``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 to 7)
carry 40% of the period, rounded up to 10 ps, which is 0.34 ns against
0.38 ns at 1.06 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports at 1.2 GHz
     - Period (ns)
     - External (ns)
     - Inside (ns)
   * - ``req_*`` in and ``req_ready`` out
     - 0.833
     - 0.38
     - 0.425
   * - ``rsp_*`` out and ``rsp_ready`` in
     - 0.833
     - 0.47
     - 0.335
   * - Other ``clk`` ports in ``func``
     - 0.833
     - 0.34
     - 0.465
   * - ``ring_*``
     - 10
     - 4
     - 5.97

The external delays of ``req_`` and ``rsp_`` do not change with the grade, so each margin that release 1.3 measured there falls by the 110
ps of the period. At ``rst_n`` the bound of one period falls by 110 ps and
the input delay by 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Check at SS
     - Flat timing at 0.943 ns, run S5
     - At 0.833 ns (estimate)
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data`` out
     - setup
     - +262.0 ps
     - +152.0 ps
   * - ``req_ready`` out
     - setup
     - +278.2 ps
     - +168.2 ps
   * - ``req_valid``, ``req_keep``, ``req_data`` in
     - setup
     - +141.7 ps
     - +31.7 ps
   * - ``rsp_ready`` in
     - setup
     - +40.1 ps
     - -69.9 ps
   * - ``rst_n`` into the partitions and into the top's reset synchronizer
     - recovery
     - +70.0 ps and +86.1 ps
     - 0.0 ps and +16.1 ps

Each picosecond of later clock at the port registers takes one from the
outputs that they launch and gives one to the inputs that they capture. At
the grade the outputs keep +152.0 ps with the latest port register at
241.6 ps, so they stay above the project's setup margin of 30 ps up to an
insertion of about 364 ps. ``rsp_ready`` is captured by the egress output
register, its slot gates and the held and pending flags, and needs about
100 ps more than release 1.3's layout gives it at the grade. A later clock
alone would keep both sides inside only in a window of about 20 ps, one tree
buffer. The grade therefore closes ``rsp_ready`` by three changes, none of
them a pipeline stage:

* The egress RTL lets ``rsp_ready`` enter last, one gate ahead of each
  register or gate enable, where release 1.3's layout had up to six cells
  (an input buffer, two OR2, an inverter, a buffer and an AO21).
* The early branch is delayed until the port registers' mean reaches 305 ps
  at SS on the clock-tree stage's estimate (see `Clocks`_). The port
  registers' insertion bound is 0.34 ns at SS at both grades, which leaves
  the outputs about 60 ps above their margin at the grade.
* The eight slot gates are SLVT cells.

In run T9 flat timing at 0.833 ns then gives ``rsp_ready`` +31.1 ps at the
held registers' gates, the request inputs +90.2 ps and the response outputs
+94.5 ps, with the port registers at 298.1 to 304.6 ps. The reset path into
the partitions, which had no margin left on release 1.3's layout at the
grade, gives +35.2 ps.

Partition port budgets
----------------------

The partition signs off with one set of port budgets that holds in all four
placements, because the four orientations present the same pins to the same
centre. The top keeps at least half the period for its side of each
``key_`` and ``res_`` path (the launching register, up to about 40 um of wire
and the clock skew). Those ports therefore carry an external delay of 0.52 ns.
The 0.943 - 0.028 - 0.52 = 0.395 ns left inside the partition covers only a
short wire, because each partition input is registered beside its pin and each
output comes from a register through one port buffer.

Every one of the 213 outputs (``res_data`` 120, ``ring_out`` 80,
``scan_out`` 9, ``key_credit`` 2, ``res_valid`` 2) is driven by a
``BUFx6f`` of its own, held at its pin and kept out of later repair. Each
output of the partition then drives the top's wire, up to about 170 um
across a neighbour or along the arm, with about 65 ps of slew at SS, a fifth
of the limit, and the top needs no repair on the partition's buses. The
partition's timing views show that buffer as the driver of every output.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - Mode
     - Input and output delay
   * - ``key_*``, ``res_*``, ``part_id``, ``scan_en``, ``test_mode``, scan
       chains 0 to 7
     - ``func``
     - 0.52 ns
   * - ``key_*``, ``res_*``, ``part_id``, ``scan_en``, ``test_mode``, scan
       chains 0 to 7
     - ``shift``
     - 4 ns
   * - ``ring_in``, ``ring_out``, scan chain 8
     - both
     - 5 ns

Every budget is taken from the mean clock arrival at the partition's
registers, with a minimum of 0 on every port. The partition's scan pins face
only the top's head and tail segments or another partition (see `Scan`_), so
the 4 ns in ``shift`` is not shared with the top's own port budget. An
earlier layout wired the first partition's ``scan_in`` straight to the top's
port, and flat timing then measured 4.14 ns there against 4 ns.

The budgets of the table are the same at the 1.2 GHz grade, so one set
serves all four placements at both grades. The top keeps 0.52 ns, still
more than half of the grade's period, and the partition's side shrinks by
the 110 ps of the period.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``key_`` and ``res_`` ports in ``func``
     - 1.06 GHz (ns)
     - 1.2 GHz (ns)
   * - Period
     - 0.943
     - 0.833
   * - Half the period
     - 0.4715
     - 0.4165
   * - Top's side (the external delay)
     - 0.52
     - 0.52
   * - Inside the partition, after 0.028 ns of uncertainty
     - 0.395
     - 0.285

Flat timing measures the top's side of each partition pin from the
partition's mean clock arrival, and the period drops out of that measure.
In run S5 the top used at most 397.8 ps of the 520 ps behind an output
(``u_part1/scan_out[6]``, 122.2 ps to spare) and 323.1 ps ahead of an input
(``u_part2/res_credit[0]``, 196.9 ps to spare), so the top's side holds at
the grade on the same wires and clocks. Inside the partition every input is
registered beside its pin and every output leaves a register through its
port buffer. In the partition's sign-off of run S5 the nearest input met
its budget at SS by 126.7 ps (``key_data[33]``, through its input buffer and
a hold buffer) and the nearest output by 149.4 ps (``scan_out[2]``), which
leaves about +17 ps and +39 ps inside the grade's 0.285 ns (estimates).

Hold margins
------------

Hold repair in the layout stages aims above the 8 ps hold uncertainty,
because the wires after routing and the timing with the other level take
some of the margin back. At the top it works only on endpoints that miss the
margin, so that pins already held are not padded.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Partition
     - Top
   * - Clock tree
     - 18 ps
     - 10 ps
   * - Route
     - 18 ps
     - 12 ps
   * - Timing ECO
     -
     - 14 ps
   * - Timing ECO, output ports
     -
     - 10 ps in both levels' reading

The partition's 18 ps allows for the 4.4 ps by which flat timing read P6's
block worse than its own sign-off. The top's 14 ps in the ECO is meant to
leave 10 ps at FF in its sign-off and in flat timing, and its setup margin of
34 ps leaves 30 ps at SS in both. The ECO times every port check from the
harsher of two references, the register nearest the mean clock arrival of
the top's registers, as sign-off places the budgets, and the register
nearest the mean over the registers of both levels, as flat timing places
them. It finds the second mean from the partitions' netlist, which gives
their register count, and from the views, which give their clock latency.
Only flat timing judges hold at the outputs, because the sign-off timer
reads it about 35 ps higher (run record C14), so the outputs are repaired to
10 ps in that reading. While repair runs their hold is relieved by the 4 ps
of the margin that covers sign-off's own extraction. An output still short
first has the hold buffers on its path turned into slower delay cells and
then gets a delay cell ahead of its port buffer. Release 1.1's ECO instead
gave a delay cell to every output under 18 ps at FF in the top's own
reading, which left +10.6 ps in flat timing.

The hold margins and the timing ECO's margins are the same at the 1.2 GHz
grade, because hold does not depend on the period and the one layout is
repaired for both grades.

Power estimates
---------------

The power analysis counts the macros at full rate as follows. These figures
are estimates from the abstract SRAM models. Because they are full-rate
figures, the 1.2 GHz grade scales them by 0.943 / 0.833, as the grade's
limits give them, to 31.78 mW at the top and 20.42 mW per partition.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 13 13 14 14

   * - Macro
     - mW each
     - mW each, 1.2 GHz
     - Top
     - Per partition
     - Die
     - Die, 1.2 GHz
   * - ``fakeregfile_64x64``
     - 2
     - 2.27
     - 14 (28 mW)
     -
     - 28 mW
     - 31.78 mW
   * - ``fakeram7_128x64``
     - 2
     - 2.27
     -
     - 6 (12 mW)
     - 48 mW
     - 54.48 mW
   * - ``fakeram_256x64``
     - 3
     - 3.4
     -
     - 2 (6 mW)
     - 24 mW
     - 27.20 mW
   * - Total
     -
     -
     - 28 mW
     - 18 mW
     - 100 mW
     - 113.46 mW

Sign-off counts a level's power at TT on the bench's workload as the
analysed power of its cells and macros plus these macro figures, and the
top counts each partition at the figure of its own run. In run S5 leakage
was 1.07 mW of the partition's 50.15 mW and 6.10 mW of the engine's
325.7 mW (1.9%). The grade's workload is taken to have release 1.3's
activity per cycle, because the engine is the same cycle for cycle, so
everything but leakage scales with the clock, by 0.943 / 0.833, and the
macro figures take the grade's values. The estimate leaves out any repair
and SLVT cells that the grade's layout adds. The static drop scales with
the current at the same supply, and so with the power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimates)
     - Release 1.3 at 0.943 ns, run S5
     - 1.2 GHz grade at 0.833 ns
   * - Partition power
     - 50.15 mW
     - 56.7 mW
   * - Top's own cells and macros
     - 125.1 mW
     - 141.5 mW
   * - Engine, the top with its four partitions
     - 325.7 mW
     - 368.2 mW
   * - Static IR drop of the partition, VDD and VSS
     - 0.34% and 0.35%
     - 0.39% and 0.39%, against 1%
   * - Static IR drop of the top, VDD and VSS
     - 1.72% and 1.86%
     - 1.94% and 2.10%, against 2%

The partition stays well inside its 1%. The top, at about 2.1% on VSS,
would exceed its 2% share unless its grid changes. The drop peaks at the
buffer macros in the arm, whose current the drop analysis joins at each
macro's centre, and from there it reaches M8 only through the core's M7
straps, 10.8 um apart. The grade's grid therefore adds two M7 pairs over
each buffer macro, tied to M6 and M8. An analysis of the grid alone with the
grade's macro powers estimated the top's worst drop at 2.21% on VDD and 2.06%
on VSS before that change and 1.74% and 1.57% after it. The floorplan record
lists the straps.

Sustained rate
--------------

Peak rate is eight lookups per cycle. The sustained rates below come from a
cycle-level model of the key-credit loop (``model/credit_model.py``), with
credit spent per cycle, and from the bench on the RTL (``test=workload`` for
uniform keys and ``test=repeat`` for one repeated key, in run P4). The bench
figures rest on the abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - ``QUEUE_DEPTH``
     - Key credit loop
     - Model, uniform keys
     - Model, one repeated key
     - Bench, uniform keys
     - Bench, one repeated key
   * - 16
     - 6 cycles
     - 6.40
     - 2.00
     -
     -
   * - 32
     - 6 cycles
     - 7.20
     - 2.00
     - 7.22
     - 2.00
   * - 32
     - 7 cycles
     - 7.19
     -
     -
     -
   * - 32
     - 8 cycles
     - 7.17
     -
     -
     -

The specification accepts a queue depth of 8 to 32, and the depth was set
after the first synthesis. At 16 the partition synthesized to 14,166 cells and
at 32 to 17,631 (run P1). Depth 32 is the top of the accepted range and
the nearest to the first estimate of 26,000 cells, though still far below it,
and no logic was added to reach that estimate. At depth 32 a loop of seven or eight
cycles lowers the uniform rate by less than 0.05, so the rate no longer shows
a longer loop, and the crossbar's assertion holds the loop length instead (see
`Key credits`_).

Power management
================

Full-rate power
---------------

Sign-off counts a level's power at TT on the bench's workload (see `Power
estimates`_). The table splits release 1.4's figures by the kind of
instance, from sign-off's per-instance power of run S6 on the layouts of
runs P9 and T9, as ``make power-breakdown`` prints it. All figures rest on the abstract SRAM models and are
estimates. The engine is the top's own figure plus four partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Part (mW)
     - Partition, 1.06 GHz
     - Partition, 1.2 GHz
     - Top's own, 1.06 GHz
     - Top's own, 1.2 GHz
     - Engine, 1.06 GHz
     - Engine, 1.2 GHz
   * - Macros, Liberty power
     - 24.08
     - 27.12
     - 81.86
     - 92.44
     - 178.18
     - 200.92
   * - Macros, the specification's access estimates
     - 18.00
     - 20.42
     - 28.00
     - 31.78
     - 100.00
     - 113.46
   * - Registers
     - 3.30
     - 3.70
     - 6.80
     - 7.66
     - 19.99
     - 22.46
   * - Clock tree
     - 2.18
     - 2.45
     - 3.66
     - 4.12
     - 12.38
     - 13.93
   * - Clock gates
     - 0.10
     - 0.12
     - 0.10
     - 0.11
     - 0.50
     - 0.57
   * - Logic
     - 1.82
     - 2.05
     - 2.52
     - 2.85
     - 9.80
     - 11.04
   * - Repair buffers
     - 0.40
     - 0.45
     - 1.75
     - 1.98
     - 3.35
     - 3.76
   * - Hold cells
     - 0.17
     - 0.19
     - 0.54
     - 0.61
     - 1.23
     - 1.39
   * - Sign-off's figure
     - 50.05
     - 56.49
     - 125.23
     - 141.55
     - 325.43
     - 367.52

Leakage is 1.07 mW of the partition and 6.10 mW of the engine, of which the
46 macros take 5.93 mW (0.129 mW each). Nearly all of the macros' Liberty
power is clock-pin energy, 2.69 pJ a cycle at every ``clk``, ``wclk`` and
``rclk`` pin, or 2.85 mW a pin at 1.06 GHz. In release 1.4 every one of the 60
memory clock pins runs in every cycle, whether or not its port is used. In
the workload's window the SRAMs are accessed in 94.3% of cycles in lane 0 and
84.7% in lane 1 (the same share at each level of a lane), the egress
register files of partition lane 0 (fifos 0, 2, 4 and 6) are written and read
in 94.3% to 94.9% of cycles and those of lane 1 (fifos 1, 3, 5 and 7) in
84.8% to 86.0%, and the ingress buffer is written in 91.1% and read in every
cycle (run S6's activity).

Memory clock gates
------------------

Every memory clock pin is clocked through a ``tle_clock_gate`` of its own,
whose enable is the port's access enable. The gates' test enable is
``scan_en``, as for every other gate. The partition has 8 new gates and the
top 28, 60 in the engine.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Macro port
     - Pins
     - Gate
     - Enable
   * - SRAM ``clk``, levels 7 to 10
     - 32
     - ``u_memory_gate`` of each level
     - The macro's ``ce``: a lookup read at this level (the stage's valid
       and search bits) or a ring write to this level
   * - Egress ``wclk``
     - 8
     - ``u_write_gate`` of each fifo
     - ``wen``, the result input register's valid
   * - Egress ``rclk``
     - 8
     - ``u_read_gate`` of each fifo
     - ``ren``, a fetch or a refetch
   * - Ingress ``wclk``
     - 6
     - ``u_write_gate`` of each bank
     - ``wen``, the port register's valid
   * - Ingress ``rclk``
     - 6
     - ``u_read_gate`` of each bank
     - A row waiting or a beat held (``unread`` or ``read_valid``)

The ingress read port is the exception. Its ``ren`` is selected by the
crossbar's ``advance``, which arrives too late for a gate's enable at
0.833 ns, so the gate opens on registers alone, and ``ren`` and the read
address stay as in release 1.4. The read gate is open whenever ``ren`` can be
high, and it closes once the buffer is empty and no beat is held, so the
clock still stops at idle. As ``ren`` is high in every cycle of the workload,
gating on ``ren`` itself would save nothing there, and gating on the advancing
reads alone at most 1.5 mW.

Accesses across a closed gate
-----------------------------

A macro acts at a clock edge only when its enable (``ce_in``, ``wen_in`` or
``ren_in``) is high, and its read data holds between reads. Each gate opens
on that enable, or on a wider one, so every edge at which the macro acts
still reaches it, and an edge that a gate removes is one at which the macro
would have done nothing. The cases below follow from that.

- Ring writes while the engine is paused. The write enable is part of the
  SRAM's ``ce``, so its gate opens for the write's edge. A pause stops no
  clock.
- The first access after each reset. The gate's latch follows its enable in
  every low phase of ``clk``, which runs through both resets, so a gate
  carries no state across a reset. The core reset clears the registers that
  form the lookup enables (the stage valid bits, the buffer pointers and
  counts, the egress read state), and the first access after the release
  opens its gate at the edge where the macro takes it. The write pulse has no
  reset and follows the write handshake through both resets (see `Writes`_),
  and its gate opens on it at every write. A ring reset alone leaves ``clk``
  and every gate running, and a write already seen by the ``clk`` side
  completes through the write pulse, a ``clk`` register.
- Read data that a consumer samples later. A lookup stage samples its SRAM in
  the cycle after the read, the egress output and held registers sample a
  read when it is taken, and the ingress beat register samples a bank at the
  edge that releases its row, several stalled edges later. The data holds
  with the clock stopped, as it held with the enable low. A stalled ingress
  read is repeated at every edge as before (``ren`` is ``read_valid``), and the
  read gate is then open.
- The register files' two ports. The write and read clocks have separate
  gates, so a write and a read at the same edge both reach the macro.
- Scan. While ``scan_en`` is 1 the test enable opens every gate, so the
  macros are clocked in shift as in release 1.4, and ``shift`` is timed
  through the gates. With ``scan_en`` at 0 the gates follow their enables.

Enable timing
-------------

A gate needs its enable before a register would, by its setup time at the
enable (38 to 43 ps at SS for the LVT cell), and its clock pin is clocked
ahead of the macro by the gate's own delay. Every new enable comes from
registers through a few gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable cone
   * - SRAM ``clk``
     - The previous stage's valid and search bits (one AND), or the write
       pulse and the 4-bit write level (a decode), ORed
   * - Egress ``wclk``
     - The result input register's valid bit, behind the partitions'
       ``res_valid`` by one register
   * - Egress ``rclk``
     - The held and pending bits and a 7-bit zero test of the unread count
   * - Ingress ``wclk``
     - The port register's valid bit
   * - Ingress ``rclk``
     - A 7-bit compare of the buffer pointers, ORed with ``read_valid``

No new enable depends on ``rsp_ready``, on ``advance`` or on a partition pin,
so none comes near the enables that bind at 0.833 ns, ``rsp_ready`` into the
egress output register's gates. Each is expected to keep more than half the
period at SS at 0.833 ns, and the layout stages and sign-off time them at
every corner. The test enables are ``scan_en``, which ``func`` holds at 0 by
case analysis as it does for every other gate, so they are timed in
``shift`` alone, at 10 ns. The SRAM gate's enable also takes the write
level from the write holding register on ``ring_clk``. That level is steady
while the write pulse is high and the pulse masks it otherwise, as for the
macros' address and data (see `Writes`_), and the crossing's constraint
bounds the path as it bounds the macro pins. For hold at FF a gate's enable
is checked at the rising edge of its clock pin, which stands ahead of the
macro. The enable registers are clocked from the same ``clk`` tree, some of
them earlier than the gate, and hold repair treats these paths like any
other.

In the partition the tree builder balances each SRAM gate with its macro, and
the clock-tree stage still holds every SRAM clock pin within 30 ps of the
register mean, so the SRAM-level paths keep their margins. At the top each
register-file gate stands beside its macro and drives it through a tree
buffer, as the gate alone drove the 25 fF pin up to 90 ps later than a
buffer at SS. All 28 gates are fed from the root, by a driver at the centre
for each half of the arm (see `Clocks`_), so that the macros are clocked
about 60 ps ahead of the registers that drive their inputs at FF. The
macros' 50 ps of hold then needs 4 delay cells on their 64-bit buses. In
release 1.4 these pins hung on the register tree, level with those
registers, and took 1,381 of the top's 2,881 hold cells (run record T10).
The gate's enable then has the earlier clock to meet, and the ingress read
gates, whose pointer compare starts on the register tree, are the tightest
of the new enables.

The gates lower the macros' mean current, so the static drop can only fall
at full rate, and at idle the macros draw leakage alone.

Idle power
----------

The engine is idle when both clocks run, both resets are released, the tree
is loaded and lookups are resumed, ``rsp_ready`` is high, and no request has
been offered for at least 2,000 cycles after the last result left. Idle
power is measured on the routed layouts at TT with extracted parasitics,
with activity from a simulation of the final netlists over the last 1,000
of those cycles. Each macro counts at its Liberty power plus the
specification's access estimate scaled by the share of the window's cycles
in which its ``ce``, ``wen`` or ``ren`` is high, which is zero at a true idle.
A register file counts the cycles in which either port's enable is high.
This differs from sign-off's full-rate figure, which adds the whole estimate
whatever the share, because the estimates are full-rate figures. Leakage is
included, and the window must hold no edge at any of the 60 memory clock
pins, counted separately, since the power bound alone would let about 20
edges pass. The engine's figure is the top's own cells and register
files plus four times a partition's figure, measured on the partition's own
netlist with the activity of one partition from the same simulation, because
the partition's timing view carries no power.

The idle bounds of release 1.5 are 28 mW for the engine at 1.06 GHz and 31
mW at 1.2 GHz, and 6.0 mW for the 46 macros together at both grades, whose
leakage is 5.93 mW. They are worked out from the breakdown: macro leakage,
the clock tree up to the existing gates (12.4 mW at full rate) and a few mW
for the gates' own clock pins and the registers that no gate stops. On
release 1.4's layouts (runs P9 and T9) ``make idle-power`` measured the
engine at 184.06 mW at 1.06 GHz and 207.53 mW at 1.2 GHz, 177.09 mW of it
in the macros, whose 60 clock pins each rose 1,000 times in the window.

Expected savings
----------------

The savings of the memory gates at full rate follow from each pin's share of
cycles with its port idle, at 2.85 mW a pin at 1.06 GHz, and scale with the
clock at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Per level, 1.06 GHz
     - Engine, 1.06 GHz
     - Engine, 1.2 GHz
   * - SRAM gates
     - 2.40 mW a partition
     - 9.60 mW
     - 10.87 mW
   * - Egress write and read gates
     - 4.55 mW
     - 4.55 mW
     - 5.15 mW
   * - Ingress write gates
     - 1.52 mW
     - 1.52 mW
     - 1.72 mW
   * - Ingress read gates
     - 0 (open in the whole window)
     - 0
     - 0
   * - Total
     -
     - 15.67 mW (4.8%)
     - 17.74 mW (4.8%)

The partition's share is 4.8% of its figure at both grades. At idle the
gates take the macros from 177 mW to their leakage of 5.93 mW. The clock
tree up to the existing gates (12.4 mW at full rate), the gates' own clock
pins and the registers that no gate stops remain. These are measured at
idle, and each that can be cut at its cause is given with its figure in
release 1.5's notes.


Status
======

RTL freeze
----------

The RTL is frozen from commit 86d901d, which made the clock gates the kit's
LVT cell. From then on an RTL change needs a reason from a sign-off or flow
report, a review or a failing test, and its run record gives it. One change
followed: the top's scan head and gap registers (see `Scan`_), because flat
timing found the first partition's ``scan_in`` at 4.14 ns against its 4 ns
budget in ``shift`` (run S1), and segments stitched into the partitions' scan
inputs by the layout alone failed sign-off's equivalence checks on those
inputs (run T5e). Release 1.3 froze its RTL again with three changes, each
with its reason: release 1.2's signed keys, idle ring slots carried as sent
(release 1.2's failing ``test=idle_keys``), and the review's two fixes of
that change, the ring's encoded zero slot and the ready resets
(the Carline-TLE design review, table Idle ring slots). Release 1.4
changed the egress enables for the 1.2 GHz grade, release 1.5 added the
memory clock gates, and release 1.6 repaired the ring's handshakes across a
core reset (see `Entry stage`_ and `Writes`_), each for the reason that its
release notes give.

The frozen netlist gives the partition a starting utilization of 51.8% in the
outline of `Partition outline`_ (51.9% with release 1.3's RTL), so that
outline is frozen: a die of 118.368
by 118.8 um around a core of 116.208 by 116.64 um. The top's die follows at
246.78 by 285.66 um (aspect ratio 1.158), with a channel of 10.008 um and an
arm of 48.024 um (run T4).

Sign-off
--------

Each release is signed off on one layout of each level at both grades, by
the sign-off command's whole runs with the release bars and the project's
own scripts, flat timing among them, from a clean checkout. The README's
table of targets gives the current release's figures, and the Carline-TLE
releases give each release's runs, figures and known limits.

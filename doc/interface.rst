=====================
Carline-TLE interface
=====================

The engine is seen through three ports of ``tle_top``. Lookups enter as beats
of eight keys on the request port and leave as beats of up to eight results on
the response port, both on ``clk``. The tree is loaded through frames on the
ring port, on ``ring_clk``. The engine has no other software-visible registers.
The partition ``tle_part`` is also listed, because it is delivered as a
hardened block with a separate timing view.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 20 49

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The engine takes a beat at the next edge (register output)
   * - ``req_keep``
     - in
     - 8
     - ``clk``
     - Bit i marks request slot i as a key to look up
   * - ``req_data``
     - in
     - 384
     - ``clk``
     - Eight request slots
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - A beat of results is presented (register output)
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the beat at the next edge
   * - ``rsp_keep``
     - out
     - 8
     - ``clk``
     - Bit i marks response slot i as holding a result
   * - ``rsp_data``
     - out
     - 480
     - ``clk``
     - Eight response slots
   * - ``ring_in``
     - in
     - 80
     - ``ring_clk``
     - Frame into the ring
   * - ``ring_out``
     - out
     - 80
     - ``ring_clk``
     - Frame returning from the ring (register output)
   * - ``ring_ready``
     - out
     - 1
     - ``ring_clk``
     - The ring accepts a frame at the next edge (register output)
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode, synchronous resets held released
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 ``clk``, 8 ``ring_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - chains 0 to 7 ``clk``, 8 ``ring_clk``
     - Scan chain outputs

Partition ports
===============

Each partition input is registered beside its pin, and each output comes
straight from a register. The top ties the ``part_id`` of ``u_part0`` to
``u_part3`` to 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 20 49

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - Core and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Core and ring resets, active low
   * - ``part_id``
     - in
     - 2
     - static
     - Partition index strap
   * - ``key_valid``
     - in
     - 4
     - ``clk``
     - Bit r marks key slot r. Valid slots are contiguous from slot 0
   * - ``key_found``
     - in
     - 4
     - ``clk``
     - Slot r is a root hit, and its key field holds the node's value
   * - ``key_level``
     - in
     - 4
     - ``clk``
     - Level of the root hit in slot r (0 for node 0, 1 for nodes 1 and 2)
   * - ``key_data``
     - in
     - 192
     - ``clk``
     - Slot r at bits 48r+47 to 48r, laid out as a request slot
   * - ``key_credit``
     - out
     - 2
     - ``clk``
     - Number of queue entries dispatched in the cycle, 0 to 2
   * - ``res_valid``
     - out
     - 2
     - ``clk``
     - Bit l marks a result from lane l
   * - ``res_data``
     - out
     - 120
     - ``clk``
     - Lane l at bits 60l+59 to 60l, laid out as a response slot
   * - ``res_credit``
     - in
     - 2
     - ``clk``
     - Bit l marks one entry of lane l leaving its egress FIFO
   * - ``ring_in``
     - in
     - 80
     - ``ring_clk``
     - Frame from the previous ring stage
   * - ``ring_out``
     - out
     - 80
     - ``ring_clk``
     - Frame to the next ring stage
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - chains 0 to 7 ``clk``, 8 ``ring_clk``
     - Scan chains, tied low at ``scan_out`` until scan insertion

Slot layouts
============

Request slot i occupies ``req_data[48i+47:48i]`` and response slot i occupies
``rsp_data[60i+59:60i]``.

Keys are two's-complement signed 32-bit integers, from -2,147,483,648
(``32'h8000_0000``) to 2,147,483,647 (``32'h7FFF_FFFF``), and every compare
of a lookup is a signed compare. Release 1.1 compared keys unsigned, and is
otherwise the same at the ports.

.. list-table:: Request slot
   :header-rows: 1
   :widths: 30 20 50

   * - Bits within the slot
     - Field
     - Meaning
   * - 47 to 32
     - tag
     - Opaque, returned with the result
   * - 31 to 0
     - key
     - Search key, a two's-complement signed integer

.. list-table:: Response slot
   :header-rows: 1
   :widths: 30 20 50

   * - Bits within the slot
     - Field
     - Meaning
   * - 59 to 44
     - tag
     - Tag of the request
   * - 43
     - hit
     - 1 when a node's key equals the search key
   * - 42 to 11
     - value
     - See the result table
   * - 10 to 0
     - node
     - Node index, 0 to 2046

.. list-table:: Results
   :header-rows: 1
   :widths: 30 10 35 25

   * - Outcome
     - hit
     - value
     - node
   * - Key equals the key of node n (levels 0 to 10)
     - 1
     - Value of node n
     - n
   * - No equal key down to level-10 node m
     - 0
     - Bit 0 is 1 if the key is above the key of m in signed order, other
       bits 0
     - m

Lookups
=======

A beat transfers at a rising ``clk`` edge where ``req_valid`` and
``req_ready`` are both high. Each slot whose ``req_keep`` bit is set gives one
result. The engine places no rule on ``req_valid`` or the data while
``req_ready`` is low.

``req_ready`` is a register. It is low in each of these cases and high
otherwise:

* the core is in reset,
* the engine is paused, which it is from a core reset until a resume request
  crosses into ``clk`` after it (see `Resets`_), and from the cycle a pause
  takes effect until the next resume,
* the ingress buffer lacks room for the beat in the port register and one more.

``req_ready`` falls at the fourth or fifth ``clk`` edge after the ring edge at
which the entry stage takes a pause, and a beat can still be accepted at that
edge. It rises at the fourth or fifth ``clk`` edge after the ring edge that
takes a resume, if the buffer has room. For a resume taken while ``rst_n`` is
low, or before the fifth ``clk`` edge after it rises, it rises at the later of
that edge and the sixth ``clk`` edge after ``rst_n`` rises. A resume that the
entry stage takes at ring edge E while an earlier resume is still crossing
into ``clk`` or its handshake is still closing waits for that handshake to
close and then crosses itself. ``req_ready`` is then high by the fifth ``clk``
edge after ring edge E+16 at the latest, or, for a resume taken while
``rst_n`` is low, after ring edge F+16, where F is the first ring edge after
the sixth ``clk`` edge after ``rst_n`` rises.

``rsp_valid`` is a register and is low during a core reset. When it is high,
``rsp_keep`` has at least one bit set, and slot i holds a result of partition
i/2, lane i mod 2. A beat holds at most one result per slot. Slots whose
``rsp_keep`` bit is low carry undefined data. While ``rsp_valid`` is high and
``rsp_ready`` low, ``rsp_valid``, ``rsp_keep`` and ``rsp_data`` hold their
values. A beat transfers at a rising ``clk`` edge where ``rsp_valid`` and
``rsp_ready`` are both high.

Results of one lane leave in the order in which that lane took its keys. Order
between lanes and between partitions is free, and the tag identifies a result.
A lookup issued on a tree that has never been loaded returns undefined data.

Latency
-------

In an idle engine with ``rsp_ready`` high, a beat accepted at edge P presents
its results with ``rsp_valid`` from edge P+24 at the earliest, for each
partition. The bench reports ``latency_max_cycles`` as that port-to-port count
less 4, which is the 20 cycles from the ingress buffer read to the egress FIFO
write and is held to at most 24 by the specification. Queueing adds to both
figures. The edges are listed in the Carline-TLE specification, section Lookup
pipeline.

Tree loading
============

Frames
------

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 79
     - valid
     - The frame carries an operation
   * - 78 to 77
     - op
     - Operation code
   * - 76
     - done
     - Status, set by the engine
   * - 75
     - allowed
     - Status, set by the engine
   * - 74 to 64
     - node
     - Node index of a write, 0 to 2046
   * - 63 to 32
     - key
     - Key of a write, a two's-complement signed integer
   * - 31 to 0
     - value
     - Value of a write

.. list-table:: Operation codes
   :header-rows: 1
   :widths: 15 15 70

   * - op
     - Name
     - Action
   * - 00
     - none
     - Nothing
   * - 01
     - pause
     - Stop accepting beats and drain the engine
   * - 10
     - write
     - Write key and value to the node
   * - 11
     - resume
     - Accept beats again

The ring takes in the slot on ``ring_in`` at every rising ``ring_clk`` edge,
and every slot returns on ``ring_out`` with the op, node, key and value bits
that the host sent. A frame is accepted when its valid bit and ``ring_ready``
are both high. The host sends the status bits as 0, and the engine overwrites
them in each frame that it accepts, as below. Any other slot is an idle slot
and has no effect. It returns with valid, done and allowed low, whether the
host sent it with valid low or sent a frame while ``ring_ready`` was low, and
whatever status bits the host sent. The slots taken while a ring reset clears
the ring are the exception, as given in `Resets`_.
Node, key and value are ignored for pause and resume.

The host loads node keys so that the tree is ordered by signed value, as the
lookup rule of the Carline-TLE specification, section Tree and lookup rule,
gives it.

.. list-table:: Returned status
   :header-rows: 1
   :widths: 12 12 12 64

   * - op
     - allowed
     - done
     - Meaning
   * - none
     - 0
     - 0
     - No operation
   * - pause
     - 0
     - 1
     - The engine is paused and drained, and writes are allowed
   * - pause
     - 0
     - 0
     - Not drained yet, or not taken. Send the pause again
   * - write
     - 1
     - 1
     - Taken by the stage that owns the node, and written before a later
       resume takes effect
   * - write
     - 1
     - 0
     - The owning stage was busy, the node field is 2047, or the node is 0, 1
       or 2 and the frame reached ``ring_out`` at the edge where the top's
       internal ring reset asserts. Not written
   * - write
     - 0
     - 0
     - Refused because no pause was granted. Not written
   * - resume
     - 0
     - 1
     - Taken

The top owns nodes 0 to 2. A node n of a lower level belongs to the partition
p for which n+1, written in binary, is a one followed by the two bits of p and
the node's row within its level. A node field of 2047 names no node.

Ring timing and ``ring_ready``
------------------------------

A frame is accepted at a rising ``ring_clk`` edge where ``ring_in[79]`` and
``ring_ready`` are both high. A frame accepted at edge R is on ``ring_out``
after edge R+10, and frames leave in the order they were accepted. Frames may
be sent back to back, one per ring cycle. A frame offered while ``ring_ready``
is low is not accepted and returns as an idle slot.

``ring_ready`` is a register. It falls at the edge where the top's internal
ring reset asserts and stays low for 8 ``ring_clk`` cycles after that reset
releases at the fourth ring edge after ``ring_rst_n`` rises. It is first high
after the twelfth edge, so the first frame that can be accepted after a ring
reset is the one at the thirteenth edge. It is high at all other times and
does not depend on the state of a load.

Host protocol
-------------

A tree load runs as follows:

1. Wait for ``ring_ready``.
2. Send pause frames until one returns with done. ``req_ready`` is then low
   and every beat accepted earlier has been looked up on the old tree, though
   its results may still wait in the egress buffer. The first pause after a
   resume or a ring reset never returns done, because it only raises the
   pause request, which a core reset leaves as it was. A later
   pause returns done if the entry stage takes it at least one ``clk`` cycle
   and four ring cycles after the engine is drained (the Carline-TLE
   specification, section Pause control) with that request crossed into
   ``clk``.
3. Send each write frame. Send again any write that returns without done,
   except a write to node 2047, which names no node, is never taken and must
   not be sent again. A stage is free again at most 10 ``clk`` cycles and 8
   ring cycles after it takes a write.
4. When every write has returned done, send a resume frame. It returns with
   done, and ``req_ready`` rises once the resume has crossed into ``clk``, at
   the edges given in `Lookups`_.

A write that returns with done has been applied before any lookup that the
following resume releases. The host must not send resume while any write is
still in the ring, because a write marked allowed and still travelling could
then be applied while lookups run, and the results would be undefined.

Resets
======

Each reset pin must be held low for at least four cycles of its clock. The
internal reset asserts at the second or third clock edge after the pin falls
and releases at the fourth edge after it rises. Edges after a rise are counted
from the first edge at which the level's synchronizer sees the pin high, so a
pin that rises close to an edge moves every count below by one. The counts of
the ring hold for the whole ring when ``ring_rst_n`` rises within its port
budget, so that every level's synchronizer sees it at the same edge. ``req_ready``
and ``ring_ready`` fall at the edge where their domain's internal reset
asserts, one edge before the registers behind them clear, so no transfer is
accepted into a domain in reset. A transfer accepted at that edge or earlier
is lost with the rest of the domain's state.

A core reset alone ends all lookups in flight without a result. ``req_ready``
and ``rsp_valid`` are low during the reset. ``rsp_valid`` falls at the edge
after the internal reset asserts, the third or fourth ``clk`` edge after
``rst_n`` falls. Afterwards the engine is paused, so ``req_ready`` stays low
until a resume request crosses into ``clk`` after the reset. Every resume that
the entry stage takes after ``rst_n`` falls raises one. A resume taken shortly
before the fall can also release lookups after the reset, so the host sends
a resume after every core reset and counts on no earlier one. The tree, root
nodes included, keeps its contents. Once the reset has reached the ring side,
writes are refused (allowed and done low) and no pause is granted until the
reset ends and the engine reports drained again. A write that a stage had
already taken is applied, during the reset or after it.

A ring reset alone discards all slots in the ring. From the edge after the
top's internal ring reset asserts, ``ring_out`` shows slots with every bit
zero. The first slot taken after the reset is the one on ``ring_in`` at the
fifth ``ring_clk`` edge after ``ring_rst_n`` rises, the first edge after the
internal reset releases. It is on ``ring_out`` after the fifteenth edge, and
``ring_out`` shows all-zero slots until then. ``ring_ready`` stays low as
given above.

A frame still in the ring when the reset clears it does not return, but its
action can still take place, because a request that it raised can cross into
``clk`` before the reset clears the request. A pause can leave lookups paused, a resume can
release them, and a write that a stage had taken can be applied. A write
that has returned done is applied, whatever the order and overlap of the two
resets. Otherwise lookups go on or stay paused as they were. After any ring
reset the host therefore restarts the load at step 1, sends again every write
that has not returned done, and ends it with a resume, even if no load was
running.

The host drives every bit of ``ring_in`` to 0 or 1 at every edge from the ring
reset on. A slot's op, node, key and value bits return exactly as sent, so a
bit that the host leaves unknown returns unknown. The status bits are defined
once both resets have been applied after power-up, because the pause grant
reads acknowledges from the ``clk`` side. Before the first ring reset after
power-up, ``ring_out`` is undefined. At power-up ``ring_rst_n`` must be low,
with ``ring_clk`` running, for at least four ``ring_clk`` cycles before
``rst_n`` rises, so that the ring's requests are low before the core leaves
its reset. Otherwise a request that starts high can release lookups, or leave
the pause state unknown, with no frame sent. After power-up the two resets
may come in any order.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several keys of one beat for one partition
     - They enter its queue in slot order and are dispatched in queue order.
       Their results keep that order only within one lane. A beat with more
       than four keys for one partition takes a second cycle in the crossbar.
   * - Results of different partitions or lanes
     - Order is free. The tag identifies each result, and one lane keeps its
       order.
   * - A result reaches the egress buffer while a beat waits for
       ``rsp_ready``
     - The presented beat does not change. The result joins a later beat.
   * - Two results of one lane ready for the same beat
     - The first goes in the beat and the second in a later one.
   * - A write frame while lookups run
     - Refused (allowed and done low) and not written. Lookups see the old
       tree.
   * - A pause while the ingress buffer is full
     - ``req_ready`` falls. The buffered beats and all keys in flight complete
       on the old tree, and the pause returns done only after that. A receiver
       that holds ``rsp_ready`` low delays it.
   * - A pause while the engine is already paused and drained
     - Returns done, once an earlier pause's request has crossed into ``clk``
       (see `Host protocol`_). The first pause after a resume or a ring reset
       returns without done.
   * - A pause while a resume is still crossing into ``clk`` or waiting to
       cross
     - Not taken, returns without done. Send it again.
   * - A write right behind a resume
     - Refused (allowed and done low) and not written.
   * - A resume while the engine runs
     - Returns done and has no effect on lookups.
   * - A resume while an earlier resume is still crossing into ``clk`` or its
       handshake is closing
     - Returns done, waits until that handshake has closed and then crosses
       itself, so it releases lookups even if a core reset has paused the
       engine again. ``req_ready`` rises by the bound given in `Lookups`_.
   * - A resume during a core reset
     - Returns done and releases lookups after the reset, at the edges given
       in `Lookups`_.
   * - A write that returns done while ``rst_n`` is low, followed by a ring
       reset
     - Applied. The host restarts the load and sends again only the writes
       that have not returned done.
   * - A frame in the first ring cycle after a ring reset
     - Not accepted while ``ring_ready`` is low. A slot taken in the first
       four edges after ``ring_rst_n`` rises is cleared by the reset and does
       not return, and a later one returns as an idle slot.
   * - A beat in the first cycle after a core reset
     - Not accepted, because ``req_ready`` stays low until a resume.
   * - A write frame whose owning stage is busy
     - Returns allowed without done and is not written. Send it again. The
       stage is free again within the time given in `Host protocol`_.
   * - Two writes to one node
     - They are applied in the order in which they return done, so the later
       one holds.
   * - Repeated tags
     - Allowed. Results carry their tags unchanged.
   * - A beat with ``req_keep`` = 0
     - Accepted and dropped at the port register. It gives no result and takes
       no buffer row or crossbar cycle.
   * - A key equal to node 0, 1 or 2
     - A hit through ``u_part0`` (nodes 0 and 1) or ``u_part2`` (node 2), in
       that partition's queue like any other key.

=========================
Carline-TLE design review
=========================

The architecture was reviewed against the Carline-TLE requirements alone, by
working concrete cases through it and recomputing its budgets. Each fault below
is listed with its failing case, its severity, the fix now in the Carline-TLE
specification and the run that covers the fix, with its result. The reset,
pause and ring rules were reviewed again after they changed, and those cases
follow in a second table. Faults that later work showed with a failing case
are in a third.

Bench runs are named by their test (``test=workload``, ``test=repeat``,
``test=latency``, ``test=backpressure``, ``test=load_busy``,
``test=core_reset``, ``test=ring_reset``, ``test=misses``, ``test=drain``,
``test=compare``, ``test=signed``, ``test=idle_keys``). Every one of them
passes in the whole sign-off runs of both levels. Layout runs are named as in
the Runs table (P1 to P8, T1 to T8, S1 to S5).

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credit checked for a whole beat. A beat of one repeated key needs 8 of
       the 16 credits at once, the queue runs dry one cycle in nine, and the
       rate is 1.78 per cycle against 2 (6.33 for uniform keys).
     - high
     - Credit is checked and spent each cycle for the keys delivered in that
       cycle only.
     - ``test=repeat`` on full beats of one key prints 2.00 (P4, pass). The
       cycle model's self-test runs both rules and passes.
   * - R2
     - The key-credit loop has no margin. One more register gives 5.9 per
       cycle for uniform keys, depth 12 gives 5.0 and depth 8 gives 3.1.
     - medium
     - The loop is fixed at 6 cycles (edges 4 to 10) and takes no spare
       latency cycle. ``QUEUE_DEPTH`` is 32, set after the first synthesis.
     - ``test=workload`` prints 7.22 at depth 32 (P4, pass). The rate no
       longer shows a longer loop, so the loop length is held by an
       assertion in the crossbar, which is active in every bench run.
   * - R3
     - With lane 0 out of egress credit and lane 1 in credit, the second
       entry went to lane 1 while the head stayed. The head was lost, the
       second entry looked up twice and a credit returned for an entry never
       freed, in about 6% of cycles at 85% ``rsp_ready``.
     - medium
     - Dispatch in queue order to lanes holding credit. The second entry goes
       to lane 1 only when lane 0 took the head. ``key_credit`` returns the
       number dispatched.
     - ``test=backpressure``: uniform keys, ``rsp_ready`` random at 80%, a
       scoreboard that every tag returns once, an assertion on dispatch order
       (pass).
   * - R4
     - A result written into an empty FIFO added a slot to a beat already
       presented, and ``rsp_keep`` and ``rsp_data`` changed while
       ``rsp_valid`` waited.
     - medium
     - An output register holds the presented beat until ``rsp_ready``.
       Later results join a later beat.
     - ``test=backpressure``: assertion that the beat is stable while
       ``rsp_valid`` is high and ``rsp_ready`` low, with sparse traffic
       (pass).
   * - R5
     - A miss returned only the level-10 node, and the host had to read it
       from DRAM and repeat the compare.
     - low
     - On a miss, value bit 0 carries the level-10 direction and the other
       value bits are zero.
     - ``test=misses``: keys just below and just above level-10 nodes in
       every partition, checked against the reference model (pass).
   * - R6
     - Partitions could not tell that a pause had drained the engine. A write
       right behind a pause met lookups in the single-port SRAMs.
       ``req_ready`` fell only after the pause crossed, and the idle test
       missed the ingress buffer and edges 0 to 4.
     - high
     - The pause is a ``clk``-side state behind a handshake with a drained
       acknowledge. Pause done and write allowed are given only while it is
       high. Partitions apply only allowed writes. Drained covers the buffer,
       edges 0 to 4 and every outstanding count.
     - ``test=load_busy``: pause and write back to back under repeated-key
       traffic, from a busy and from an idle engine with ``req_valid`` held
       high, every result checked against the old tree (pass).
   * - R7
     - A core reset alone during a load reset the pause. ``req_ready`` rose
       for about 3 cycles and keys were searched on cleared roots while ring
       writes went on.
     - high
     - A core reset leaves the engine paused until a resume frame.
     - ``test=core_reset``: ``rst_n`` pulsed mid-load, ``req_valid`` driven
       from the first cycle after release, ``req_ready`` low until resume
       (pass).
   * - R8
     - A ring reset alone during a load cleared the pause, and lookups ran on
       a half-written tree.
     - medium
     - The pause lives on the ``clk`` side and only a resume clears it.
     - ``test=ring_reset``: ring reset mid-load with traffic waiting (pass).
   * - R9
     - With both macro columns on the outer side, every net from lane 0 to
       the flop levels crossed lane 1's column on M6, 1,240 to 2,230 nets
       against about 1,000 free tracks.
     - medium
     - Both lanes' levels 2 to 6 sit beside the flop storage near the port
       corner, and about 250 nets cross a column.
     - 212 nets cross the lane-1 column in the trial placement (P1). Global
       and detailed routing of the partition end with no overflow and no
       violation (P2, P3).
   * - R10
     - The outline was too small. About 3,400 um2 of cells and 3,571 um2 of
       macros fill 110 x 111 um to 57%, and growing it in height alone breaks
       the 1.2 aspect limit.
     - medium
     - Partition sized from the trial netlist at 52%, arm 48 um. Utilization
       is defined as placed cells after scan, taps and macros over the core.
     - The trial netlist at 52% gives a core of 116.208 x 116.64 um and a
       die of 118.368 x 118.8 um at 51.8%, and 54.3% after routing (P6).
       The top's arm is at 62.9% after placement (T5), below the floorplan
       check's 70%, and routes without overflow.
   * - R11
     - Port registers balanced to the partitions (about 0.28 to 0.35 ns at
       SS) used up the 0.47 ns egress budget over the 115 um M7 run.
     - medium
     - The ``req_`` and ``rsp_`` port registers hang on an earlier branch
       with at most 0.25 ns of insertion at SS.
     - Top clock tree run reporting that insertion at SS, and top timing of
       ``rsp_*`` and ``req_ready`` with propagated clocks. Not yet run.
   * - R12
     - 162 ring pins did not fit at the north end of the 10 um channel on M7.
     - low
     - ``ring_in`` and ``ring_out`` are spread along the north edge above
       ``u_part2`` and ``u_part3``.
     - Top pin placement and the pin-side check. Not yet run on the top's
       final layout.
   * - R13
     - One wide M6 reservation band (about 37 um) left the cells under it fed
       through M5 alone, about 34 mV, far over the partition's 1%.
     - medium
     - The free third of M6 is split into narrow bands between the M6 power
       straps.
     - The project's M6 check finds 34.1% of the M6 tracks free (P3). Static
       IR drop is 0.348% against the partition's 1% (P4, pass).

Resets and the load protocol
============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset cleared the root nodes. After a load whose root writes
       had returned done, a core reset alone left nodes 0 to 2 at zero while
       the partitions kept their subtrees, and after resume every nonzero key
       was steered to ``u_part3`` and answered wrongly.
     - high
     - A core reset keeps all tree storage, root nodes included.
     - ``test=core_reset``: ``rst_n`` pulsed after the root writes returned
       done, then resume and a lookup of every node (pass).
   * - S2
     - A stale drained acknowledge let writes through. After a resume the
       ring side still saw the acknowledge high for a few cycles, so a write
       right behind the resume was allowed while lookups restarted.
     - high
     - The grant is ``pause_req`` and ``ack_s`` together, and a resume clears
       ``pause_req`` at once. A pause is not taken while a resume handshake
       is open.
     - ``test=load_busy``: a write right behind a resume returns refused and
       leaves the node unchanged (pass).
   * - S3
     - Reset assertion was asynchronous into synchronous-reset flops. The
       synchronizer's cleared flops drove the reset net at an arbitrary time
       in the cycle. Registers far apart could take the reset at different
       edges, or go metastable.
     - medium
     - The reset synchronizer is followed by two plain flops, so both reset
       edges reach the synchronous resets on a clock edge and are timed.
     - The timed reset path from the last plain flop in the sign-off timing
       of both modes, which passes at both levels (P6, T5). RTL simulation
       cannot show this fault, so no bench run covers it.
       ``test=core_reset`` covers the function only (pass).
   * - S4
     - The drain check omitted the ingress port register. A beat accepted at
       the edge where the pause took effect sat in the port register while
       the buffer and edges 0 to 4 were empty. Drained rose, and a write met
       that beat's lookup.
     - high
     - Drained also requires ``req_ready`` already low and the port register
       empty.
     - ``test=drain``: pause from an idle engine with ``req_valid`` held
       high (pass). ``test=load_busy`` covers the pause from a busy engine
       (pass).
   * - S5
     - A frame was lost after a ring reset. A frame sent in the first ring
       cycle after the reset entered while a stage's own synchronizer still
       held it in reset, and it never returned.
     - medium
     - ``ring_ready`` is added. It is low during a ring reset and for 8 ring
       cycles after release, and frames are accepted only while it is high.
     - ``test=ring_reset``: a frame in the first ring cycle after the reset
       is not accepted, and the first frame after ``ring_ready`` rises
       returns (pass).

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Synthesis merged the test-mode reset bypass mux into a complex gate
       whose redundant term let the raw ring reset reach ``ring_clk``
       registers in ``func``. Found by the crossings check on the top's
       netlist.
     - high
     - Test mode holds the synchronous resets released, and each reset pin
       reaches only the first two flops of its synchronizer.
     - Sign-off's crossings check, with the reset pins checked as resets in
       both modes, passes at both levels (P6, T5).
   * - L2
     - Gate simulation from the all-ones and one random start failed. The
       reset synchronizer's plain flops start released, so the crossbar's
       credit assertion judged random counters at 0 and 2 ns (P3).
     - low
     - Each reset synchronizer gives a check enable that only assertions
       read and synthesis removes.
     - Gate simulation passes 20 of 20 (P4).
   * - L3
     - Flat timing in ``shift`` gave 4.06 to 4.13 ns of top delay from
       ``u_part3``'s ``scan_out`` to the top's port, against the 4 ns that
       the partition left the top.
     - medium
     - The partition's scan outputs carried 5 ns in ``shift``, and now the
       top's scan registers and segments stand between the partitions and
       the top's ports (L6).
     - Flat timing in ``shift`` passes every budget (T5, S2).
   * - L4
     - The M6 bands left 559 of 1,856 tracks (30.1%) free, below a third,
       because the two edge bands had been dropped and a band one third of
       the strap pitch high frees fewer than a third of its tracks. Found by
       the project's M6 check (P2).
     - medium
     - Each band is sized in whole tracks plus one wire width and two
       spacings, 21 bands of 30 tracks.
     - The project's M6 check finds 34.1% free (P3).
   * - L5
     - Flat hold at ``u_part1/res_credit``: the egress credit registers,
       which ``rsp_ready`` loads, hung on the early port branch and reached
       the partitions 25.3 to 28.6 ps before their mean register clock,
       against a hold budget of 0 (S1).
     - high
     - Registers that launch into a partition are clocked with the
       registers that face the partitions. The top's flow reports every
       partition pin against its budget from the clock tree on, and the
       timing ECO holds each pin to within 3 ps of its hold budget.
     - Run record C1. The top's budget report on S1's layout finds the
       same misses (24 checks); flat timing of S2 passes every budget.
   * - L6
     - Flat setup in ``shift`` at ``u_part0/scan_in``: the top's 4 ns port
       budget and its wire reached the pin at 4.14 ns against the
       partition's 4 ns (S1). In ``func`` the diagonal step from ``u_part1``
       to ``u_part2`` took up to 545 ps of the 520 ps budget (T5a).
     - medium
     - Scan head and gap registers in the top's RTL ahead of ``u_part0`` and
       ``u_part2``, with the top's flops stitched into them and behind
       ``u_part3``. The partition takes one 4 ns scan budget in ``shift``
       and was signed off again (P6).
     - Run record C2; the floorplan check traces all nine chains; the scan
       shift simulation and flat timing of S2.
   * - L7
     - The port clock branch moved with the partition's views: one rebuild
       put the port registers at 256.8 ps against the 250 ps bound (T4),
       because the tree builder moved the clock root with the branch it
       built last.
     - medium
     - The root is locked on the site grid at the cross centre, on a spot
       that placement keeps free, and the taps below it are held there.
     - Run record C3: 224.0 to 233.9 ps and 229.7 to 238.1 ps at SS on two
       sets of partition views.
   * - L8
     - The M6 check measured the partition alone, so a top wire in a band
       would not have been seen.
     - medium
     - The top's routed layout is checked for shapes in the bands over the
       four placements and the channels, with the share of free tracks.
     - Run record C4: no top shape in any band, 34.0% to 34.1% free over
       each partition, 28.3% over the whole die; seen to fail on a damaged
       layout.
   * - L9
     - The partition's GDS stream was not repeatable, so a stream written
       after the partition's sign-off failed the top's levels check (T4).
     - low
     - The streams are written without time stamps.
     - Run record C5: two streams of each level compare equal.
   * - L10
     - Two mutants survived: the egress credit reset overridden by a
       returned credit, and a flop-tree write enable stuck on.
     - low
     - Proofs that neither changes anything once a reset has acted, or while
       no write waits; the design and the draw are unchanged.
     - Run record C6; ``make proofs``, each also failing on a bad input.
   * - L11
     - Thin margins: flat setup at SS was +3.4 ps and hold about 7 ps at
       FF at both levels (S1).
     - medium
     - Partition hold repaired to 15 ps; the handshake pins of each bus
       moved to its middle; reset release into the partitions bounded in
       the layout stages.
     - Run record C7, with the worst paths of every session by class.
   * - L12
     - The top's second scan stitch (run record C9) logged its hops into a
       later branch as the places where a sorted list fell, so the count was
       0 by construction and left out the hops into the chain registers and
       ``scan_out``. T6c's log printed 0 while 7 hops captured 36 to 55 ps
       after launch at FF.
     - low
     - Every hop whose launch branch is earlier than its capture's is
       counted, with the head and gap registers and ``scan_out`` taken as
       register tree.
     - T6e's clock-tree log prints 7, the seven hops that the review timed
       on T6c.
   * - L13
     - The top's clock-tree stage reads the scan procedures, but its stamp
       did not list them, so an edit to the tree walk alone would not
       rebuild the stage if placement wrote the same database.
     - low
     - The scan procedures are an input of the stage's stamp.
     - The stamp's list of inputs. No edit was made to see the stage
       rebuild.
   * - L14
     - The specification still said that the top's chains are stitched only
       after global placement.
     - low
     - The Carline-TLE specification, section Scan, describes the second
       stitch in the tree's leaf order.
     - Documentation only, no run.
   * - L15
     - The register files' tie cells and their nets shared one name (T6c's
       netlist, 22 times). A netlist simulator that declares both stops on
       it.
     - medium
     - Each tie net takes the tie's name with ``_net`` added.
     - The workload on T6f's final netlist in sign-off's power group
       (pass). Sign-off's gatesim group was not run on T6e or T6f.
   * - L16
     - A comment in the timing ECO gave the reason for a 4 ps hold margin
       beside a setting of 14 ps.
     - low
     - The comment gives the reason for 14 ps.
     - None, it is a comment.

Signed keys (release 1.2)
=========================

The change to signed keys was reviewed on the Carline-TLE specification
alone, sections Tree and lookup rule and Key order, and the interface
document, without the RTL or the testbench. The review worked through the
root levels and the crossbar's steering, the partition's flop and SRAM
levels and the miss's direction bit at the ends of the key range, repeated
keys, every kind of ring frame with both signs, idle slots, frames offered
while ``ring_ready`` is low, both resets alone in mid-traffic and in
mid-load, pause in mid-load, and the encoding's order and equality at -2^31,
-1, 0 and 2^31-1. It found the four faults below and none elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first plan inverted key bit 31 only in frames with valid high.
       A write accepted at ring edge R and cleared by a ring reset while in
       ``u_part1`` keeps its inverted body, because the ring's data
       registers have no reset, and leaves with valid low and key
       ``32'h8000_0005`` where release 1.1 shows ``32'h0000_0005``.
     - low
     - Every frame is encoded at the entry register and decoded at the
       exit register, whatever its valid bit, and both registers keep
       their reset to zero. ``ring_out`` then equals release 1.1's for
       every slot. The partitions load a frame's body only when its valid
       bit is high, so an idle slot returns an earlier frame's body in both
       releases; the specification now says so.
     - ``test=ring_keys``: every valid frame's bits as sent and every idle
       slot's as the specification gives them, on releases 1.1 and 1.2.
       ``test=idle_keys``, which asks for idle slots as sent, failed on both
       releases and was listed in release 1.2's ``tb/pending``. It passes
       in release 1.3 (table Idle ring slots).
   * - S2
     - The plan did not say whether the root writes' holding register takes
       the key before or after the exit stage decodes it. Taken after, node
       0 written with key 0 holds ``32'h0000_0000`` against encoded lookup
       keys, so every key but -2^31 turns right at the root and half of the
       tree cannot be reached.
     - medium
     - The exit register holds the decoded frame and the holding register
       takes bit 63 inverted again, so the root levels hold encoded keys
       like the ingress buffer's. The specification states the order.
     - ``test=signed``: writes of a negative key to nodes 0 to 2 and to
       one node of each lower level in each partition, each checked by a
       lookup.
   * - S3
     - A tree whose keys all share bit 31 orders alike signed and unsigned,
       so release 1.1 would pass a bench on it.
     - medium
     - The reference model and the bench compare signed, and the bench
       loads trees across zero with -2^31, -1, 0 and 2^31-1 among the node
       keys, through every partition and lane, with the miss's direction bit
       on both sides of zero.
     - ``test=signed`` and every other run on the signed tree. Eleven of
       the twelve runs fail on release 1.1's RTL. ``test=ring_keys``, whose
       lookups use negative keys only, passes on both releases.
   * - S4
     - The plan named no sign-off of the changed top.
     - low
     - The changed top has a sign-off configuration of its own with the
       top's limits, a frozen table against release 1.1's layout,
       equivalence with the resynthesised release 1.2 RTL, and flat timing
       with the unchanged partition.
     - Run record E1 and run S4.

Idle ring slots (release 1.3)
=============================

The change that carries idle ring slots as sent was reviewed on the
Carline-TLE specification and interface and the change's plan alone, without
the RTL or the testbench. The review worked each frame op, idle slots, frames
offered while ``ring_ready`` is low, a ring reset alone and a core reset alone
in mid-load, a pause in mid-load, a write whose owner is busy and node 2047
edge by edge through the ring, and recomputed the change's cost. It found the
nine faults below. In release 1.3 the checks of ``test=ring_keys`` are part of
``test=idle_keys``, so that sign-off keeps twelve runs, and the bench's ring
monitor checks every slot in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a ring reset the partitions' slot registers hold zero, which the
       exit register decodes as key bit 31 set, so ``ring_out`` shows
       ``80'h0000_8000_0000_0000_0000`` on the nine edges before the first
       slot taken after the reset returns.
     - medium
     - Every slot register inside the ring clears to the encoded all-zero
       slot (bit 63 set). The exit and ``ring_out`` registers clear to zero.
     - The ring monitor in ``test=idle_keys``: ``ring_out`` all zero from the
       edge after the top's internal ring reset asserts until the slot taken
       at the fifth edge after the rise returns. The four-state reset run
       checks all 80 bits of ``ring_out``.
   * - R2
     - ``ring_ready`` is cleared by the internal reset at the same edge as
       the entry register, so a frame at that edge meets ``ring_ready`` high
       and is accepted into a domain in reset. ``req_ready`` behaves the same
       way at a core reset.
     - medium
     - Each reset synchronizer gives a ready reset one edge ahead of the
       internal reset, which clears ``ring_ready`` and ``req_ready``.
     - The ring monitor and ``test=core_reset``: each ready low from the edge
       where its domain's internal reset asserts.
   * - R3
     - A pause accepted just before a ring reset sets the pause request,
       which crosses into ``clk`` before the reset clears it, so lookups stay
       paused although the frame never returns, against "lookups go on".
     - medium
     - The interface says that such a frame's pause, resume or write can
       still take effect, and that the host restarts every load after a
       ring reset and ends it with a resume.
     - ``test=ring_reset`` and ``test=core_reset``: a pause taken at the
       first or second ring edge after ``ring_rst_n`` falls never returns,
       and ``req_ready`` stays low after the reset until the host pauses and
       resumes. A resume taken there on a paused engine releases it, and the
       lookups that follow return correct results.
   * - R4
     - An unknown bit that the host sends in an idle slot now reaches
       ``ring_out``, and a ring reset after power-up without a core reset
       leaves the pause grant unknown.
     - low
     - The interface asks for known bits on ``ring_in``, says that op, node,
       key and value return exactly as sent, and that the status bits are
       defined once both resets have been applied.
     - The four-state reset run drives known slots and finds no unknown bit
       on ``ring_out``.
   * - R5
     - The first edge at which ``ring_ready`` is high after a ring reset
       could be read as the twelfth or the thirteenth.
     - low
     - The interface gives it: high after the twelfth edge after
       ``ring_rst_n`` rises, first frame accepted at the thirteenth, counted
       from the first edge that sees the pin high.
     - The ring monitor checks ``ring_ready`` from the twelfth edge.
   * - R6
     - The interface bounds neither the wait after a core reset before
       writes are refused nor a holding register's busy time.
     - low
     - None. Either outcome inside those windows is correct by the interface,
       and the bench's host resends until done.
     - ``test=core_reset``: four core resets in one load with a write at
       every ring edge. Each write sampled inside a reset is refused, each
       write that returned done is found by lookups after the resume, and a
       pause sent inside a reset returns without done.
   * - R7
     - A write to node 2047 returns without done, so a host that resends
       every write without done never ends the load.
     - low
     - The host protocol says that a write to node 2047 is never taken and
       must not be sent again.
     - ``test=idle_keys`` and ``test=signed``: a write to node 2047 in a
       load returns allowed without done, is sent once, and every node key
       is looked up afterwards.
   * - R8
     - The plan did not name the new layout and sign-off that 150 gates a
       partition need, beyond the spares.
     - low
     - Both levels are laid out again and signed off in release 1.3.
     - Runs P8, T8 and S5.
   * - R9
     - "Every ring register clears to zero" disagrees with the write holding
       registers, which keep their data, and names no level's reset.
     - low
     - The specification names the slot path's registers and the top's
       internal ring reset.
     - Covered by the test of R1.

1.2 GHz grade (release 1.4)
===========================

The plan for the 1.2 GHz grade was reviewed on the Carline-TLE specification
and the architecture alone, without the RTL, the scripts or any run. The
review worked the paths across the partition boundary at SS and FF, hold at
both levels, the IR drop at the grade's power, the reset and ready paths and
the SRAM-level path, each from release 1.3's figures less the 110 ps of the
period. It found the twelve faults below. Layout runs P9 and T9 are the
grade's layouts, and flat timing on them was run at both periods.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's worst path of release 1.3, +34.9 ps in flat timing, is
       not ``rsp_ready`` (+40.1 ps), and every endpoint under +140 ps at
       0.943 ns misses the 30 ps margin at the grade. The plan listed none
       of them.
     - high
     - The layout of release 1.3 was timed at 0.833 ns first. The root's
       compares were the ripple chains (-75 ps), and every other top path
       under the margin was closed by the timing ECO once the layout was
       built at 0.833 ns. The 24 root compares are tree instances.
     - Flat timing at 0.833 ns on T9: setup +30.8 ps at SS, the worst
       path inside a partition; the top's own sign-off at 0.833 ns.
   * - G2
     - The partition's worst path of release 1.3 (+103.4 ps at 0.943 ns)
       misses at the grade, and the plan named none of the candidates.
     - high
     - The path is the flop levels' node select and compare (level 5 to
       level 6). The partition laid out at 0.833 ns closes it in placement
       and repair without an RTL change.
     - tle_part_1200 sign-off on P9: setup +41.0 ps at SS; flat timing on
       T9 reads the same path at +30.8 ps.
   * - G3
     - ``rsp_ready`` needs about 100 ps at the grade, and cutting the logic
       alone was not shown to give it.
     - high
     - The egress RTL lets ``rsp_ready`` enter one gate ahead of each
       enable; the early branch is delayed to a 305 ps port-register mean
       (bound 0.34 ns); the eight slot gates are SLVT.
     - Flat timing at 0.833 ns on T9: ``rsp_ready`` +31.1 ps setup, +29.9
       ps hold. The equivalence tool proves the egress equal to release
       1.3's; the locked bench's stall runs pass at both periods.
   * - G4
     - The partition's inputs have 0.285 ns inside at the grade, and
       ``key_data[33]`` came to about +17 ps through a hold buffer.
     - medium
     - The budgets are kept (0.52 ns outside at both grades), and the
       partition's layout at 0.833 ns repairs its inputs for both checks.
     - tle_part_1200 sign-off on P9 (setup +41.0, hold +15.9 ps); flat
       timing on T9: input max 235.8 ps spare, every one of the 2,032 pin
       checks inside its budget.
   * - G5
     - Reset recovery at the grade was 0.0 ps into the partitions and
       +16.1 ps into the top's synchronizer.
     - high
     - The layout at 0.833 ns repairs the reset tree to the ECO's margin.
       The bound of one period stays.
     - Flat timing at 0.833 ns on T9: ``rst_n`` +35.2 ps into the
       partitions' synchronizers.
   * - G6
     - The request inputs came to about +31.7 ps at the grade, and their
       reference moves with the partitions' clock.
     - medium
     - The later early branch of G3 moves the port registers' capture.
     - Flat timing at 0.833 ns on T9: request inputs +90.2 ps setup,
       +19.2 ps hold.
   * - G7
     - The top's IR drop scales to about 2.1% at the grade, over its 2%
       share, and the plan gave no change.
     - high
     - Two M7 pairs over each buffer macro, where the drop peaks.
     - tle_top_1200 sign-off on T9 (IR drop within 2%); the floorplan
       record lists the straps.
   * - G8
     - Setup repair at the grade can eat the thin hold margins of release
       1.3 (partition +10.9 ps, top +12.1 ps, outputs +11.5 ps).
     - medium
     - The hold margins of the layout stages are kept, and the later
       early branch gives the outputs more hold.
     - Hold at FF: P9 sign-off +15.9 ps; flat timing on T9 +12.5 ps,
       response outputs +29.0 ps.
   * - G9
     - The slot-gate delay rule left 2 ps under the 0.25 ns bound.
     - low
     - The rule stops at 315 ps on the clock-tree stage's estimate under a
       bound of 340 ps, and the final stage stops above the bound.
     - T9's final stage: port registers 296.3 to 313.3 ps at SS; flat
       timing 298.1 to 304.6 ps.
   * - G10
     - "Cycle for cycle" rests on the bench alone.
     - medium
     - Each RTL change keeps every register and is proved equal to release
       1.3's RTL by the equivalence tool (root compares, egress). A proof
       that pairs every register could not be run: it ends undecided on
       release 1.3's own RTL against its netlist as well.
     - The proofs of the two RTL commits; the locked bench at 0.833 ns
       (latency 20 cycles); flat timing at both periods.
   * - G11
     - The SRAM-level table left out skew and OCV, and its margins rest on
       the 10% derate of the memories' typical view.
     - low
     - None in the design. The margins are estimates on the abstract SRAM
       models, and sign-off times the derated views.
     - tle_part_1200 sign-off on P9.
   * - G12
     - The grade's period was given only in the budgets, not with the
       clocks.
     - low
     - The specification gives the grade in its clock section.
     - None needed.

Power management (release 1.5)
==============================

The power plan of release 1.5 (the specification's section Power
management) was reviewed on the Carline-TLE specification alone, without
the RTL, the scripts or any run. The review worked each gate's enable
through the cycles where it rises and falls, each reset alone in
mid-traffic and at power-up, a ring load and the resume after it, scan
shift and capture, the enables at SS at 0.833 ns, hold at FF on the new
gated branches, and the power arithmetic. It found no lost access and no
change cycle for cycle, and the eleven faults below. Layout runs P10 and
T10 are the release's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A gate that opens too often, or whose enable is narrowed to one
       that still covers every access, changes no port, so no functional
       test fails on it and mutants on the enables can survive.
     - medium
     - Each gate's enable is the wire of its macro's own enable, but at the
       ingress read port, where an assertion holds every read inside the
       read gate's enable (``read_gate_open``). The idle check counts every
       rising edge at the 60 memory clock pins and fails on any.
     - The locked bench on the RTL (twelve runs); ``make idle-power`` on P10
       and T10, 0 edges at 60 pins at both grades; the seen-to-fail dump
       with one edge added.
   * - M2
     - The 6.0 mW macro bound leaves 66 uW over the macros' leakage, about
       20 clock edges, so it does not show that no memory clock runs.
     - medium
     - The edges are counted apart from the power, and any edge fails.
     - As M1.
   * - M3
     - The plan's own figures put the idle engine at about 29 mW, over the
       28 mW bound, and it named no cut that closes the gap.
     - medium
     - The idle figure is measured by part: release 1.4 at 184.06 mW, and
       the 60 gates remove all but the macros' leakage from the 177 mW of
       the macros. The estimate of about 200 mW is gone from the plan.
     - ``make idle-power`` on P10 and T10: 12.01 mW at 1.06 GHz and 12.76
       mW at 1.2 GHz (macros 5.93 mW, clock tree 4.01 mW, registers 1.72
       mW).
   * - M4
     - Full-rate power adds the whole access estimate whatever the share,
       idle power scales it by the share, and the two-port files' share was
       not defined.
     - low
     - The specification states both rules and why they differ, and a
       register file counts the cycles in which either port is enabled.
     - The specification, section Idle power.
   * - M5
     - The idle state left the request data, the ring input and the
       counted partition open.
     - low
     - The idle bench holds ``req_keep``, ``req_data`` and ``ring_in`` at
       0 and ``rsp_ready`` at 1, loads the whole tree, sends 16 lookups in
       two beats and counts ``u_part0``.
     - ``make idle-power``.
   * - M6
     - Gating on ``ren`` would save nothing, as the ingress buffer is read in
       every cycle; the 1.5 mW is the saving of gating on the advancing
       reads.
     - low
     - The text says so.
     - None needed.
   * - M7
     - The egress saving could not be rebuilt from a range of shares.
     - low
     - The shares of each lane's fifos are given.
     - Run S6's activity; the saving measured on T10 at full rate.
   * - M8
     - The 60 test enables are driven by ``scan_en``, a partition input, and
       the enable table left them out.
     - none
     - ``func`` holds ``scan_en`` at 0 by case analysis, as for every other
       gate, so the test enables are timed in ``shift`` alone, at 10 ns.
       The specification says so.
     - Sign-off's timing in both modes.
   * - M9
     - The SRAM gates' enable takes the write level from a ``ring_clk``
       register, and the ingress read gate's enable starts on a branch
       other than the gate's.
     - low
     - The level is steady while the write pulse is high and masked
       otherwise, and the crossing's maximum delay bounds it as it bounds
       the macro pins. Hold repair covers the enable pins.
     - Flat timing on T10 at both grades: the worst enable, the ingress
       read gate, +84.5 ps setup at SS at 0.833 ns (+194.5 ps at 0.943
       ns), hold +83.7 ps at FF; the ring level into the gates +386.8 ps
       against its maximum delay at 0.833 ns.
   * - M10
     - The gate was to take the top's pin buffer's place, with no figure for
       either delay, and the clock section did not describe the register
       files' drivers.
     - medium
     - The gate alone drove the 25 fF pin up to 90 ps later than a buffer
       at SS, which took 909 more hold cells in a trial, so each gate now
       drives a buffer beside its macro. All 28 gates are fed from the
       root, which clocks the macros about 60 ps ahead of their input
       registers at FF. The clock section describes the drivers.
     - T10: 1,656 hold cells (T9 2,881), the register files' clocks at
       207.9 ps mean at SS and 131.5 ps at FF.
   * - M11
     - Every SRAM clock passes a gate whose drive and delay could cost the
       SRAM-level paths their margins at 0.833 ns.
     - medium
     - The partition's SRAM gates are the kit's x4 gate, which drives the
       macro pin alone, and the clock-tree stage holds every SRAM pin
       within 30 ps of the register mean.
     - P10's clock-tree stage: SRAM pins +6.7 to +11.0 ps from the mean at
       SS; tle_part_1200 sign-off on P10; flat timing at 0.833 ns.

Ring handshakes across resets (release 1.6)
===========================================

Two faults of the ring's crossings into ``clk`` were shown with failing
inputs: a resume that returned done after a core reset could leave lookups
paused, because the entry stage took a resume that met an open or closing
handshake as served by it, and a write that returned done was lost when a
ring reset fell during a core reset, because the core reset held the ``clk``
side of the write handshake while the ring reset lowered the request. The
repaired rules (the specification's sections Entry stage, Writes, Core reset
alone and Ring reset alone, and the interface's sections Lookups, Host
protocol and Resets) were then reviewed on the specification and the
interface alone, without the RTL, the testbench or any run. The review
worked every order and overlap of the two resets against pause, write and
resume frames, handshakes caught mid-way by either reset, back-to-back
resumes and pauses, power-up from random state, and every bound that the
interface states, recomputed from the synchronizer and reset rules. The
repaired handshakes held in every case, including the E+16 bound (worst
case E+14). It found the faults below. Layout runs P11 and T11 are the
release's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A resume taken just before ``rst_n`` falls, whose request is still
       open or whose waiting resume has not crossed, releases lookups after
       the reset, though the documents said only a resume taken after the
       fall would.
     - medium
     - The documents say that any resume request crossing after the reset
       releases lookups, that every resume taken after the fall raises one,
       and that the host sends a resume after every core reset and counts
       on no earlier one.
     - ``test=ring_reset`` and ``test=core_reset``: 140 timings with a
       resume 1 to 11 ns before the fall, none of which requires lookups to
       stay paused until the second resume.
   * - H2
     - The section Accesses across a closed gate said that the core reset
       clears the write pulse. Built that way, a write taken just before a
       core reset would lose its pulse and return done unwritten.
     - high
     - The section says that the write pulse has no reset, and Writes lists
       every ``clk`` register of the write handshake with its next value.
     - ``test=ring_reset``: a write of a node of each partition and of a
       root node taken during a core reset and followed by a ring reset
       returns its new value.
   * - H3
     - At power-up with both resets at their minimum length, the core can
       leave its reset while the ring's requests are still unknown, so
       ``paused`` and ``req_ready`` are unknown, or lookups are released
       with no resume sent. The rule was missing from release 1.5 as well.
     - medium
     - The interface and the integration notes require ``ring_rst_n`` low,
       with ``ring_clk`` running, for at least four ring cycles before
       ``rst_n`` rises at power-up.
     - The four-state reset run (``make reset-x-rtl``), which applies that
       order, and the same run on both netlists in ``make signoff``.
   * - H4
     - The first pause after a resume or a ring reset only raises the pause
       request and never returns done, though the interface said that a
       pause to a paused and drained engine returns done.
     - low
     - The interface says so in Host protocol step 2 and in the table of
       Where requests meet.
     - Every bench run that loads the tree sends pauses until one returns
       done.
   * - H5
     - A resume taken just after ``rst_n`` rises makes ``req_ready`` rise at
       the sixth ``clk`` edge after the rise, later than the fourth or fifth
       edge after the resume that the interface gave.
     - low
     - For a resume taken while ``rst_n`` is low or before the fifth ``clk``
       edge after it rises, ``req_ready`` rises at the later of the two
       edges.
     - ``test=ring_reset`` and ``test=core_reset``: ``req_ready`` low up to
       the sixth edge after ``rst_n`` rises and high by the F+16 bound.
   * - H6
     - With the ring clock as fast as ``clk``, a write that the exit stage
       takes at the edge where the internal ring reset asserts leaves with
       done while its request is cleared one ring cycle later, which a
       synchronizer can miss.
     - medium
     - The exit stage takes no write at that edge (its take needs the ring
       side's ready reset released), so a done write's request is high for
       at least two ring cycles.
     - Not shown in simulation, which has no metastability. The bench's
       ring-reset cases check that every write that returns done is
       applied.
   * - H7
     - The ``clk`` registers of the write handshake were not listed, so the
       bounds on a write landing and on a stage being free again could not
       be recomputed, and the text said the registers settle in three
       cycles where the last settles at the fifth edge.
     - low
     - Writes gives the table and the five-cycle figure, and the interface
       gives a stage free again within 10 ``clk`` and 8 ring cycles.
     - Specification, section Writes.

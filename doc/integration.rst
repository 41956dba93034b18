=============================
Carline-TLE integration notes
=============================

Carline-TLE is delivered as one hardened top, ``tle_top``, which contains four
placements of the hardened partition ``tle_part``. The partition is delivered
beside the top with its own timing views, so that the engine can be timed flat
against the same port budgets that the partition was signed off with. The
engine's ports and protocols are specified in the Carline-TLE interface, and
its floorplan, clocks and budgets are derived in the Carline-TLE
specification. The positions and sizes of both layouts are measured in
`Floorplan record`_, which names the run it was taken from.

.. figure:: images/tle_top.png
   :width: 480
   :alt: routed top level with the four partitions and the arm

   The routed top of run T10, drawn without its supply grid and wiring. The
   partitions are shown as their abstract, in which the gaps of the M6
   blockage are the free bands. The arm across the middle holds the 14
   buffer macros and the top's cells, and the channel between the west and
   east partitions holds no cells.

Views
=====

``make views`` copies or writes the hand-off views of both levels from the
routed layouts into ``build/views/tle_part/`` and ``build/views/tle_top/``,
each folder with a README of its own, from the final layouts of both levels
(``build/part/final`` and ``build/top/final``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``tle_part``
     - ``tle_top``
   * - Abstract LEF
     - ``tle_part.lef``
     - ``tle_top.lef``
   * - Liberty, SS, TT and FF
     - ``tle_part_ss.lib``, ``tle_part_tt.lib``, ``tle_part_ff.lib``
     - ``tle_top_ss.lib``, ``tle_top_tt.lib``, ``tle_top_ff.lib``
   * - Netlist
     - ``tle_part.v``
     - ``tle_top.v``, with the partitions as instances
   * - Parasitics
     - ``tle_part.spef``
     - ``tle_top.spef``
   * - GDS
     - ``tle_part.gds``
     - ``tle_top.gds``, with the four partitions merged
   * - Constraints, ``func`` at 1.06 GHz
     - ``tle_part_func.sdc``
     - ``tle_top_func.sdc``
   * - Constraints, ``func`` at 1.2 GHz
     - ``tle_part_func_1200.sdc``
     - ``tle_top_func_1200.sdc``
   * - Constraints, ``shift``
     - ``tle_part_shift.sdc``
     - ``tle_top_shift.sdc``

Flat timing reads both netlists, links ``tle_top`` and reads the top's
parasitics together with the partition's for each of ``u_part0`` to
``u_part3``.

The partition's Liberty views agree with flat timing within 5 ps at every
pin group, setup and hold, at SS and FF, in both modes and at both grades
(runs P10 and T10, the view comparison among the sign-off scripts). The view
stage corrects the setup checks of ``rst_n`` and ``ring_rst_n``, which the
writer gives the release flops' clock latency, by adding the clock pin's
minimum tree path back (run record C15). On P9 and T9 ``rst_n`` stayed up to
5.6 ps and ``ring_rst_n`` up to 5.3 ps kinder than flat timing, flat
timing's later reference for the input delay, and both were listed. On P10
and T10 neither is kinder by more than 5 ps, and none is listed. No reset
path is short: flat timing has +56.9 ps on ``rst_n`` at 1.2 GHz (+126.9 ps
at 1.06 GHz) and +602.8 ps on ``ring_rst_n`` at SS.

The views are written with ``scan_en`` and ``test_mode`` held at 0, so they
carry no timing check at either pin. Both pins are static in each
signed-off mode, at 0 in ``func`` and at 1 in ``shift``, and the delivered
constraints hold them there by case analysis in sign-off, in flat timing and
in the top's clock tree, route and ECO stages. Only their design repair sets
the pins free, because case analysis would hide the slew of their buffer
trees. The top's placement reads the constraints with both pins free, and
its timing-driven passes find no check at these two partition pins, which
no later stage relies on. The partition's own timing-driven placement holds
both at 0. An integrator should hold both pins by case analysis in the same
way and judge any path from them in flat timing.

Speed grades
============

The engine is delivered at two speed grades, the specification's 1.06 GHz
(``clk`` at 0.943 ns in ``func``) and 1.2 GHz (0.833 ns). Both levels are
laid out once, at 0.833 ns, and the one layout of each level is signed off
at both grades. The abstracts, netlists, parasitics, GDS and Liberty views
are therefore one set, and only the ``func`` constraints are delivered per
grade:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Grade
     - ``clk`` in ``func``
     - ``tle_part``
     - ``tle_top``
   * - 1.06 GHz
     - 0.943 ns
     - ``tle_part_func.sdc``, ``tle_part_shift.sdc``
     - ``tle_top_func.sdc``, ``tle_top_shift.sdc``
   * - 1.2 GHz
     - 0.833 ns
     - ``tle_part_func_1200.sdc``, ``tle_part_shift.sdc``
     - ``tle_top_func_1200.sdc``, ``tle_top_shift.sdc``

At 1.2 GHz the ``func`` files carry the shorter ``clk`` period and the
bounds that equal it, on ``rst_n`` and between ``clk`` and ``ring_clk``. At
the top the scan, test and ``rst_n`` ports, whose budget is 40% of the
period rounded up to 10 ps, take 340 ps in place of 380 ps. The ``req_``,
``rsp_`` and ring budgets and the partition's port budgets are the same at
both grades. ``shift`` runs both clocks at 100 MHz at either grade, so each
level has one ``shift`` file.

The partition's Liberty views are written by its own flow at the layout's
clock of 0.833 ns, and the top's by the view stage from the constraints at
0.943 ns. ``make views`` shows that one set serves both grades. It writes
every Liberty view once more at the other grade's clock, and each
``shift`` file once more at 0.833 ns, into ``build/views/grade_check/``, and
stops unless each pair agrees: every table value within 0.5 ps or 1%,
every other number within 1% and all text equal, and the ``shift`` files
line for line. ``build/views/logs/check_grades.log`` gives the largest
difference in each file. ``make check-views`` times each layout with every
delivered constraint file and holds the worst setup and hold slack of each
mode, grade and corner to those of the project's own constraints within
0.5 ps. ``make views-fail`` shows the comparison failing on a copy of a
partition view with one pin's setup table raised by 5%, and on a copy of a
``shift`` file with one input delay changed, and the read-back failing on
1.2 GHz constraints given the 0.943 ns clock.

Clocks
======

The engine has two clocks, which are asynchronous to each other. The
``ring_clk`` period must be no shorter than the ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - Clock
     - Top pin
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - M7, south edge
     - 0.943 ns, or 0.833 ns at 1.2 GHz
     - 10 ns
     - Lookups, buffers, queues, tree storage and SRAMs
   * - ``ring_clk``
     - M7, north edge
     - 10 ns
     - 10 ns
     - Tree-load ring

``clk`` enters at the south end of the channel and runs up it to the clock
root buffer at the centre of the cross, where the four partition clock pins
meet. The partitions' insertion delays are balanced from that point, and the
top's registers that face the partitions, or launch into them, are brought to
within 15 ps ahead of the partition's clock latency from its timing view at SS
(3.2 to 3.9 ps ahead on the mean in flat timing of run T10). The port
registers of ``req_`` and ``rsp_`` hang on a branch of their own, delayed
until they stand about level with the register tree (291.9 to 298.3 ps at
SS in flat timing of run T10, against a top mean of 312.8 ps), so that
``rsp_ready`` meets them at 1.2 GHz, and held to at most 0.34 ns of
insertion at SS, because the egress budget leaves no room for a later clock
over the 115 um M7 run to the response pins. The ``clk`` insertion delay at
SS is 197.0 ps inside the partition and 314.2 ps at the top (runs P10 and
T10), both
estimates (see `Estimates`_).

Every memory clock pin is clocked through a clock gate of its own, whose
enable is the port's access enable, so the memories' clocks stop whenever
their ports are idle (the specification, section Power management). The
gates are inside both levels and change no port, pin or view: the
partition's timing views time its SRAM gates as internal paths, and the top's
28 register-file gates hang on the root, ahead of the register tree, with a
buffer beside each macro (run T10). In ``shift`` the test enable,
``scan_en``, opens every gate, so the macros are clocked during shift as
before, and no scan flop stands behind a memory gate, so the chains are
unchanged. An integrator who holds ``clk`` running at idle sees the
engine's idle power, 12.0 mW at 1.06 GHz and 12.8 mW at 1.2 GHz on P10 and
T10 (estimates, ``make idle-power``), against 184.1 and 207.5 mW in release
1.4.

``ring_clk`` enters at the north end of the channel and drives a small tree
of its own. Inside the partition both clocks enter on M4 at the east edge of
the R0 frame, in the corner that each placement turns toward the centre of
the cross. The record gives every clock and reset pin at both levels, the
clock root and its distance to each partition's ``clk`` pin.

Resets
======

Each clock has an active-low reset pin, which is asserted asynchronously.
Each level has one reset synchronizer per domain, so a reset reaches the top
and the four partitions through five synchronizers of equal depth.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Pin
     - Clock
     - Effect alone
   * - ``rst_n``
     - ``clk``
     - Clears every lookup in flight, both buffers, the queues and all
       credits, and leaves the engine paused. The tree, root nodes included,
       keeps its contents, and the ring goes on running.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Discards every frame in the ring. ``ring_ready`` stays low during the
       reset and for 8 ``ring_clk`` cycles after the top's internal ring
       reset releases. Lookups go on or stay paused as they were.

The internal reset asserts at the second or third edge of its clock after
the pin falls and releases at the fourth edge after the pin rises. A reset
pulse must last at least four cycles of its clock, with that clock running.

After power-up no order is required between the two resets. Each is defined
alone, and a load needs both domains out of reset, because it waits for
``ring_ready`` and for a pause to return done. At power-up both are asserted,
because the synchronizers' plain flops and the engine's state start at random
values, and ``ring_rst_n`` must have been low for at least four ``ring_clk``
cycles, with ``ring_clk`` running, before ``rst_n`` rises (the Carline-TLE
interface, section Resets). The tree has no reset and must be loaded before
the first lookup, and ``req_ready`` stays low after a core reset until a
resume request has crossed into ``clk`` after it, so the host sends a resume
after every core reset.

In scan test, ``test_mode`` holds every synchronous reset released, and the
chains alone set the registers. The reset pins are timed as bounds rather
than against a clock (see `Port budgets`_).

Tree-load ring
==============

The tree is loaded through 80-bit frames on ``ring_in``, which pass the top's
entry stage, the four partitions in the order ``u_part0`` to ``u_part3`` and
the top's exit stage, and leave on ``ring_out`` ten ``ring_clk`` cycles after
they were accepted. A frame is accepted at a ``ring_clk`` edge where its
valid bit and ``ring_ready`` are both high, and a frame offered while
``ring_ready`` is low is discarded. ``ring_ready`` depends only on the ring
reset, never on the state of a load.

A load runs in three phases. The host sends pause frames until one returns
with done, which means that ``req_ready`` is low and every beat accepted
earlier has been looked up on the old tree. It then sends the write frames
and sends again any that return without done. When every write has returned
done it sends a resume frame, and ``req_ready`` rises once the resume has
crossed into ``clk``, at the edges given in the Carline-TLE interface, section
Lookups. A resume must not be sent while a
write is still in the ring. The frame fields, the operation codes and the
returned status are given in the Carline-TLE interface, section Tree loading.

Port budgets
============

Every input and output delay is counted from the mean clock arrival at the
level's own registers (``at_mean_arrival`` in the constraints), which is the
average of the register clock pins' latencies, taken midway between early
and late, with macros and clock gates left out. Before the clock tree is
built the reference is the ideal clock edge. The source of the partition's
budgets is ``constraints/tle_part.sdc`` and of the top's
``constraints/tle_top.sdc``.

The partition's budgets are one set that holds in all four placements,
because every orientation presents the same pins to the same centre. Flat
timing with extracted parasitics across both levels (runs P10 and T10)
checks each partition pin of all four placements against them at both
grades, and shows the top meeting them in each.

The top's own sign-off places each port budget at the register nearest the
mean clock arrival of the top's registers, and flat timing at the one
nearest the mean over the registers of both levels, which lies about 9 ps
later on T9 and level with it on T10. The sign-off command's timer also takes the reference's early
arrival for an output's hold and its late one for an output's setup,
without common-path credit, where the flow's timer, which flat timing uses,
takes the other sides with credit (run record C14). The top's timing ECO
repairs every port check on the harsher of the two references, so that
flat timing keeps the margins at every port group. Flat timing gives the
lower figure, so it is the one integration should use. It prints the worst
check of each group, as below (run T10). Hold does not depend on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Setup at SS, 1.06 GHz
     - Setup at SS, 1.2 GHz
     - Hold at FF
   * - ``req_valid``, ``req_keep``, ``req_data``
     - +199.1 ps
     - +89.1 ps
     - +14.0 ps
   * - ``rsp_ready``
     - +147.5 ps
     - +37.5 ps
     - +40.4 ps
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - +194.6 ps
     - +84.6 ps
     - +34.8 ps
   * - ``req_ready``
     - +232.8 ps
     - +122.8 ps
     - +95.0 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - +243.0 ps
     - +173.0 ps
     - +13.9 ps
   * - ``scan_out``
     - +226.1 ps
     - +156.1 ps
     - +53.4 ps
   * - ``rst_n``, recovery
     - +126.9 ps
     - +56.9 ps
     - untimed
   * - ``ring_rst_n``, recovery
     - +602.8 ps
     - +602.8 ps
     - untimed
   * - ``ring_in``; ``ring_out``, ``ring_ready``
     - +5,639.8 ps; +5,625.2 ps
     - the same
     - +12.4 ps; +49.7 ps

Every output of the partition is driven by a ``BUFx6f`` of its own, held at
its pin, so the partition's timing views show that buffer as the driver of
each output, and the top can load an output with its wire across a
neighbour or along the arm without repair.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 10 7 12 28

   * - Ports
     - Level
     - Mode
     - Maximum
     - Minimum
     - Reference
     - Reason
   * - ``key_valid``, ``key_found``, ``key_level``, ``key_data``,
       ``res_credit`` in, ``key_credit``, ``res_valid``, ``res_data`` out
     - part
     - ``func``
     - 520 ps
     - 0
     - ``clk``
     - The top keeps at least half the period for its launching register,
       up to about 40 um of wire and the clock skew. The 395 ps left inside
       covers the short wire to a register beside the pin, and an output's
       port buffer.
   * - ``part_id``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
       0 to 7
     - part
     - ``func``
     - 520 ps
     - 0
     - ``clk``
     - Timed as the key ports.
   * - Every ``clk`` port above
     - part
     - ``shift``
     - 4 ns
     - 0
     - ``clk``
     - Shift runs at 100 MHz. The scan pins face only registers of the top
       or the neighbouring partition across the channel, so the top's own
       scan budget is never added to them.
   * - ``ring_in``, ``ring_out``, ``scan_in[8]``, ``scan_out[8]``
     - part
     - both
     - 5 ns
     - 0
     - ``ring_clk``
     - Half the ring period, so that two partitions joined pin to pin share
       one ring cycle.
   * - ``rst_n``
     - part
     - both
     - 943 ps (``func``), 5 ns (``shift``)
     - not timed
     - none
     - Asserted asynchronously and released through the partition's own
       synchronizer, so the pin is bounded instead of timed.
   * - ``ring_rst_n``
     - part
     - both
     - 5 ns
     - not timed
     - none
     - As ``rst_n``, on the ring clock.
   * - ``req_valid``, ``req_keep``, ``req_data`` in, ``req_ready`` out
     - top
     - ``func``
     - 380 ps
     - 0
     - ``clk``
     - The specification's, as the request router is adjacent.
   * - ``rsp_ready`` in, ``rsp_valid``, ``rsp_keep``, ``rsp_data`` out
     - top
     - ``func``
     - 470 ps
     - 0
     - ``clk``
     - The specification's, as the response router is one tile away.
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` 0 to 7,
       ``rst_n``
     - top
     - ``func``
     - 380 ps
     - 0
     - ``clk``
     - Timed as the request port.
   * - Every ``clk`` port above
     - top
     - ``shift``
     - 4 ns
     - 0
     - ``clk``
     - Shift runs at 100 MHz.
   * - ``ring_in``, ``ring_out``, ``ring_ready``, ``scan_in[8]``,
       ``scan_out[8]``, ``ring_rst_n``
     - top
     - both
     - 4 ns
     - 0
     - ``ring_clk``
     - The specification's ring budget.

At the top, ``rst_n`` and ``ring_rst_n`` are also bounded as in the
partition (943 ps in ``func`` and 5 ns in ``shift`` for ``rst_n``, 5 ns for
``ring_rst_n``, hold not checked). They carry the input delays of the table
as well, because the partitions' timing views give their reset pins setup
checks, which would otherwise be left without an arrival. The corrected
views carry the partition's input buffer and its recovery check, so the
top's layout needs no bound of its own on them. Paths between ``clk`` and
``ring_clk`` are bounded to one ``clk`` period in both
directions, and their hold is not checked, because the crossings are
four-phase handshakes through two-flop synchronizers with their data held,
and the static ``part_id`` strap.

Neighbouring routers
====================

The routers next to the engine must meet the top's port budgets of the
table above at the engine's pins. The request router, which is adjacent, may
take up to 380 ps after the reference edge to drive ``req_valid``,
``req_keep`` and ``req_data`` to the pins, and has 380 ps from the
``req_ready`` pin to its capturing register, setup included. The response
router, one tile away, has 470 ps for ``rsp_valid``, ``rsp_keep`` and
``rsp_data`` and may take 470 ps to drive ``rsp_ready``. The ring's
neighbours have 4 ns on each ring port. Every minimum is 0. The engine's
inputs are timed for hold against data that changes at the reference edge,
so a router must not change them earlier. The engine's outputs stay stable
only until the reference edge, so the wire to a router's capturing register
must cover that register's hold time.

The budgets assume that the routers' registers are clocked at the engine's
reference, the mean clock arrival at the top's registers. Any skew between
the chip's clock at a router and that reference comes out of the router's
share. The request pins lie on M7 along the south edge below ``u_part0``,
the response pins below ``u_part1``, and the ring pins on M7 along the north
edge above ``u_part2`` and ``u_part3``, as listed in `Floorplan record`_.

Scan
====

The engine has nine scan chains. Chains 0 to 7 shift on ``clk`` and chain 8
on ``ring_clk``, and no chain mixes the two clocks. In ``shift`` both clocks
run at 100 MHz with ``scan_en`` and ``test_mode`` held at 1. ``scan_en`` is
also the test enable of every clock gate.

Each chain passes the top's ports, three segments of the top's own flops of
its clock, two registers of the top's RTL and the four partitions, in this
order.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Chain c, with c from 0 to 8
   * - 1
     - Top port ``scan_in[c]``
   * - 2
     - Head segment of the top's flops
   * - 3
     - Head register (``scan_head_core[c]``, or ``scan_head_ring`` for
       chain 8), which also samples ``scan_in[c]`` outside scan
   * - 4
     - ``u_part0``, then ``u_part1`` across the channel
   * - 5
     - Gap segment of the top's flops
   * - 6
     - Gap register (``scan_gap_core[c]``, or ``scan_gap_ring``), which also
       samples ``u_part1``'s ``scan_out[c]`` outside scan
   * - 7
     - ``u_part2``, then ``u_part3`` across the channel
   * - 8
     - Tail segment of the top's flops
   * - 9
     - Top port ``scan_out[c]``

A partition's scan pins therefore face only a register of the top or the
neighbouring partition across a 10 um channel, and the top's own scan port
budgets never add to the partition's. The top has 5,379 scan flops, its 18
head and gap registers and 27 spare flops among them, with 631 or 632 of its
own on each of chains 0 to 7 and 324 on chain 8 (run T10).

Within a level the order of the flops is set by the layout. The partition
holds 5,549 scan flops, 29 of them spare flops, with 663 or 664 on each of
chains 0 to 7 and 243 on chain 8 (run P10). A chain through the engine
therefore holds 3,283 to 3,288 flops on ``clk`` and 1,296 on ``ring_clk``,
as the scan shift simulation on P10 and T10 counted them.

Spare cells
===========

Both levels carry clusters of spare cells for metal-only ECOs. Every cluster
holds one cell of each kind below, all LVT, and its instances are named
``spare_<cluster>_<kind>``, so that an ECO script finds them by name (for
example ``spare_*_nand2``). The cluster's tie cell drives the net
``spare_<cluster>_low``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Kind
     - Cell
     - Connections as delivered
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - Drives ``spare_<cluster>_low``
   * - ``inv_x2``, ``inv_x4``
     - ``INVx2``, ``INVx4``
     - Inputs on ``spare_<cluster>_low``, output open
   * - ``buf_x2``, ``buf_x4``
     - ``BUFx2``, ``BUFx4``
     - As the inverters
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - As the inverters
   * - ``aoi21``, ``oai21``, ``xor2``
     - ``AOI21x1``, ``OAI21x1``, ``XOR2x2``
     - As the inverters
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D`` on ``spare_<cluster>_low``, ``CLK`` on the ``clk`` tree, ``SE``
       on ``scan_en``, ``SI`` and ``QN`` on a scan chain

The gates, the tie cells and the tie nets are dont_touch in the databases,
so that repair and the later stages keep them as placed, and an ECO must
clear the flag on the cells and nets it uses. The flop is not dont_touch, because the clock tree builder
must reconnect its clock pin. Its clock cannot be tied, since a register
with a tied clock is an unclocked endpoint that the constraint checks
refuse, so it is clocked and stitched into a chain like any scan flop. An
ECO that uses it moves ``D`` off the tie net and takes ``QN``, which stays on
the chain. The level's scan flop count includes one spare flop per cluster.

The clusters are placed after global placement, on a square lattice over the
row area, with further clusters wherever that area is more than 24 um from
one. At the top the row area is the part within 10 um of a placed cell. In
the partition it is every row, because its tree stage puts hold buffers in
the strips beside the SRAMs, where placement puts no cell. The lattice pitch is chosen
so that the spares come to about 1.5% of each level's cells at placement.
The distance
from a cell to a cluster is the Manhattan distance from the cell's centre to
the mean of the cluster's cell centres. The placement stage stops if any
cell of the level is farther than 30 um from its nearest cluster, if a
cluster lacks a kind, or if the spares fall outside 1% to 2% of the cells.
The floorplan check holds the placed layouts to the same rules. The
floorplan record lists the clusters of each level as routed, and it stops
on a cluster that has lost a cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level, run
     - Clusters
     - Spare cells
     - Share of placed cells
     - Farthest cell
   * - ``tle_part``, P10
     - 29
     - 377
     - 1.64% of 22,918
     - 22.5 um
   * - ``tle_top``, T10
     - 27
     - 351
     - 1.53% of 22,869
     - 25.1 um

.. figure:: images/tle_top_spares.png
   :width: 640
   :alt: the top's arm with its spare clusters highlighted and numbered

   The arm of the routed top of run T10, with the spare cells highlighted
   and each cluster labelled with its number at the mean of its cells, as
   in the record's table of the top's spare clusters. All of the top's
   spares stand in the arm, and the partitions above and below it are shown
   as their abstract.

Every spare cell of both levels is free in release 1.3. Release 1.2 used ten
of release 1.1's top's spare gates for its metal-only change (run record E1).

Metal-only changes
==================

A metal-only change of release 1.3's top is a script ``flow/eco/NAME.tcl``
on the final top database, with any RTL and bench change as a patch
``eco/NAME.patch`` that the build applies to a copy of the tree. ``make
ECO=NAME eco-gds`` builds it into ``build/eco/NAME``, with ``eco-synth`` (the
changed RTL synthesized again, which equivalence compares with),
``eco-bench``, ``eco-changes`` (the change against its start, by layer) and
``eco-picture``. The script takes its steps from ``flow/eco/procs.tcl``:
``eco_open`` reads the final top with every scene, ``nearest_spare`` and
``gate_ahead`` find the nearest free spare of a kind by query and put it in
front of a pin, ``rewire`` moves a pin to another net, ``cheapest_place``
picks the net of a buffer chain with the fewest wire layers, ``eco_route``
routes the touched nets again on M2 up to the lowest layer their pins allow,
``eco_check`` stops on a changed cell count, router violations, open wiring
or antennas, and ``eco_write`` and ``eco_report`` write the database, DEF,
netlist, parasitics, timing and the record. The change is signed off by a
configuration of its own, ``signoff/tle_top_NAME.toml``, that includes the
top's locked limits and freezes the rest of the layout::

    [frozen]
    start = "build/top/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    reason = "a metal-only change on the spare cells"

with goals of at most 0 for ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved``. The ``layers`` key names the layers
that must stay as they were, so the list holds the layers above the change's
masks. Release 1.2's change (commit e3f54ea) is the worked example, where
every procedure ran on release 1.1's top. On run T8's final top the
session and query procedures (``eco_open``, ``register_pin``,
``gate_input``, ``chain_places``, ``cheapest_place``, ``nearest_spare`` and
``pin_slacks``) were run by hand without a change, and found the spare
inverter nearest the ring entry's key bit 31 14.4 um away. The editing,
routing and writing procedures have not been run on release 1.3.

Power and bumps
===============

The engine is fed from a flip-chip bump array. The bump pins lie on M9 on a
25 um lattice with the two nets alternating, so each net repeats every 50 um
along rows and columns. Each pin covers the M9 straps of its net under a
16 um pad. The top carries power on M8 and M9 and steps down through M7 onto
the partitions' supply pins, which are their M6 straps. Over each partition a
VSS and VDD pair of M7 straps stands astride its centre, where the drop
analysis joins the partition's supply pins, and over each buffer macro two
M7 pairs take its current to M8. The integrator connects power through the
bump pins alone.

The static IR-drop limit of 3% per rail is shared, because the drops of the
two levels add. The top takes 2% and the partition 1%. At 1.06 GHz the
partition's drop is 0.35% and the top's 1.12% on VDD and 1.31% on VSS, and at
1.2 GHz 0.39% and 1.26% and 1.48% (runs P10 and T10). All rest on the
specification's power estimates for the macros and on the abstract SRAM views,
so they are estimates.

M6 bands for the NoC buses
==========================

The accelerator's NoC buses cross the engine on M6 in narrow horizontal
bands, one between each pair of the partition's M6 supply straps. Each
partition leaves 21 bands of 2.016 um, placed symmetrically about its
horizontal centre line, so all four placements present them at the same
heights. A band holds 30 free tracks, or 31 where the track grid falls that
way, so that at least a third of the partition's M6 tracks are free. The top
keeps an M6 routing blockage over each band across both partitions of a row
and the channel between them, so that a bus can run from the west edge of
the die to the east edge. Over the whole die the free share is lower,
because the arm carries the top's own M6 straps and wiring. The record lists
the bands in both frames and the free share at each level.

A bus must stay inside the bands on M6. Above the partitions M7 carries the
top's request, response and ring wiring and the supply straps, and M8 and M9
carry power.

What must stay as delivered
===========================

The following are fixed by the sign-off of both levels and by the budgets,
and the integrator must not change them:

* the partition's layout and abstract, one for all four placements,
* the four placements, their orientations and the ``part_id`` strap of each
  (0 to 3 for ``u_part0`` to ``u_part3``), which together give each
  partition its quarter of the key range,
* the port budgets of both levels, which the partition signed off with and
  flat timing checks,
* the clock root at the centre of the cross and the early branch of the
  request and response port registers,
* the M6 bands and the top's blockages over them,
* the supply grid on M7 to M9 and the bump pins, on which the drop analysis
  rests,
* the scan chain order, which the scan shift simulation of both levels
  follows.

Estimates
=========

The SRAMs and register files are abstract views with typical timing only.
Every timing figure, including slacks, insertion delays and the flat-timing
results, rests on those views with a 10% derate on the macros, and every
power and IR-drop figure rests on the specification's estimates of 3 mW per
``fakeram_256x64``, 2 mW per ``fakeram7_128x64`` and 2 mW per
``fakeregfile_64x64`` at full rate. These figures are therefore estimates.
The positions and sizes in `Floorplan record`_ are measured from the layouts
and are not estimates, though the macro outlines come from the same abstract
views.

Floorplan record
================

.. figure:: images/tle_part.png
   :width: 400
   :alt: routed partition with its two macro columns

   The routed partition of run P8 in its R0 frame, drawn without its supply
   grid and wiring. The two lane columns of SRAM macros stand at the west
   edge, and the cells gather toward the port corner at the north-east, where
   the key and result pins lie along the north edge and the clock, reset,
   scan and ring pins along the east edge.

.. include:: floorplan_record.rst

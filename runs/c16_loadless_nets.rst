====================================
C16: the top's nets without loads
====================================

The view read-back of run S3 counted 52 nets without loads at release 1.1's
top, which have no parasitics, and named 8 of them. This record classifies
every net without a load in the final database of the top (run T7c, rebuilt
in ``build/top``; its final DEF has the SHA-256 7e5c95ea... that S3
recorded) and dates each one to the stage that left it so.

Method. ``scripts/loadless_nets.tcl`` reads a final database and lists every
signal net that reaches no input pin and no output port. The layout tool
holds one design at a time, so the script reads each earlier stage database
in a process of its own and follows every such net back through the stages:
the first stage that has the net made it, and the net lost its last load at
the first stage of the run without loads that reaches the final database.
The floorplan database holds the synthesized netlist as read. Each net is
then put into exactly one class by its driver (port, block pin, spare, tie,
register, clock tree cell, full adder carry, inverter or buffer, repair
cell) and by its history, and the script stops on a net that fits no class.
It also counts the output pins that have no net at all, by cause. Area is
the driving cell's, and power is the driving cell's figure at TT
(``func_tt``) with the tool's default activity on the extracted wires, an
estimate. The script was run with the checks' layout command (``CHECK_PNR``
in ``tools/tools.mk``, two threads):

.. code-block:: text

   LOADLESS_DB=build/top/final.odb \
   LOADLESS_STAGES="build/top/floorplan.odb build/top/placed.odb build/top/cts.odb build/top/routed.odb build/top/eco.odb" \
   LOADLESS_SPEF=build/top/tle_top.spef LOADLESS_SDC=constraints/tle_top.sdc \
   PART_LIB_TT=build/part/tle_part_tt.lib LOADLESS_OUT=t7c_loadless.txt \
   <layout command> scripts/loadless_nets.tcl

It took 3.3 s and ended with exit status 0:

.. code-block:: text

   loadless nets: 54 nets (52 driven by instance pins, 0 by spares), 6 removable, 297 unconnected output pins

Results
-------

The top has 54 signal nets without loads. Two are input ports, and the
other 52 are the read-back's. Its annotation report lists driver pins only,
so the two port nets were not in its count. The annotation report of the
same database, read again with ``tle_top.spef``, gave 349 unannotated
drivers: the 297 open spare outputs and these 52. Its first eight are the
five inverters ``_25483_``, ``_25797_``, ``_25798_``, ``_25937_`` and
``_25938_`` and the carries of ``_29258_``, ``_29291_`` and ``_29324_``.
None of the 54 nets is driven by a spare cell.

.. list-table:: T7c, final database, nets without loads by cause
   :header-rows: 1
   :widths: 40 8 14 10 12 16

   * - Cause
     - Nets
     - Driving cells
     - Area (um2)
     - Power (uW, TT)
     - Made by
   * - Read bits 60 to 63 of the egress buffer's register files
     - 32
     - 8 macros
     - none
     - none
     - synthesis
   * - Full adder carry at the top bit of a counter
     - 14
     - 14 FAx1
     - 2.858
     - 23.12 (whole cells)
     - synthesis
   * - Synthesized inverter whose loads the place stage moved
     - 5
     - 5 INVx1
     - 0.219
     - 0.163
     - place stage
   * - Inverter made by the place stage without loads
     - 1
     - 1 INVx1
     - 0.044
     - 0.026
     - place stage
   * - Input port bits that the top ignores
     - 2
     - none
     - none
     - none
     - RTL
   * - Total
     - 54
     - 20 cells, 8 macros
     - 3.121
     - 23.31
     -

No net without a load is driven by a tie cell, a register, a clock tree
cell, a scan cell, a partition output or a buffer left behind by a removed
load, and no net is left without a driver.

By stage, with the two port nets in every count:

.. list-table::
   :header-rows: 1

   * - Stage database
     - Nets without loads
   * - floorplan (synthesized netlist)
     - 48
   * - placed
     - 57
   * - cts
     - 54
   * - routed, eco, final
     - 54

Every output pin without a net is a spare gate's: 297, which is 11 gates in
each of the 27 clusters. No other cell, macro or partition has an open
output.

Every net
---------

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - Net
     - Driver
     - Master
     - History
   * - ``_06644_`` to ``_06647_``
     - ``u_egress.g_fifo[0].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_06708_`` to ``_06711_``
     - ``u_egress.g_fifo[1].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_06772_`` to ``_06775_``
     - ``u_egress.g_fifo[2].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_06836_`` to ``_06839_``
     - ``u_egress.g_fifo[3].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_06900_`` to ``_06903_``
     - ``u_egress.g_fifo[4].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_06964_`` to ``_06967_``
     - ``u_egress.g_fifo[5].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_07028_`` to ``_07031_``
     - ``u_egress.g_fifo[6].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_07092_`` to ``_07095_``
     - ``u_egress.g_fifo[7].u_fifo.u_macro/rdata_out[60]`` to ``[63]``
     - fakeregfile_64x64
     - without loads from synthesis
   * - ``_16870_``, ``_17009_``, ``_16767_``, ``_16975_``, ``_16939_``,
       ``_16835_``, ``_16801_``, ``_16904_``
     - ``_29358_``, ``_29493_``, ``_29258_``, ``_29460_``, ``_29425_``,
       ``_29324_``, ``_29291_``, ``_29391_`` (pin CON), the sums of
       ``u_egress.g_fifo[0]`` to ``[7]`` ``.unread[6]``
     - FAx1_ASAP7_75t_L
     - without loads from synthesis
   * - ``_17012_``
     - ``_29495_/CON``, the sum of ``u_ingress.occupancy``
     - FAx1_ASAP7_75t_L
     - without loads from synthesis
   * - ``_18623_``
     - ``_31099_/CON``, the sum of ``u_crossbar.credit[5]``
     - FAx1_ASAP7_75t_L
     - without loads from synthesis
   * - ``_18963_``, ``_18994_``, ``_19025_``, ``_19056_``
     - ``_31395_``, ``_31419_``, ``_31443_``, ``_31467_`` (pin CON), the
       sums of ``u_crossbar.outstanding[6]``, ``[13]``, ``[20]``, ``[27]``
     - FAx1_ASAP7_75t_L
     - without loads from synthesis
   * - ``_12992_``
     - ``_25483_/Y``, behind ``u_ingress.beat_data[22]``
     - INVx1_ASAP7_75t_L
     - lost 5 loads in the place stage
   * - ``_13306_``
     - ``_25797_/Y``, behind ``u_ingress.beat_data[245]``
     - INVx1_ASAP7_75t_L
     - lost 9 loads in the place stage
   * - ``_13307_``
     - ``_25798_/Y``, behind ``u_ingress.beat_data[244]``
     - INVx1_ASAP7_75t_L
     - lost 9 loads in the place stage
   * - ``_13446_``
     - ``_25937_/Y``, behind ``u_ingress.beat_data[337]``
     - INVx1_ASAP7_75t_L
     - lost 8 loads in the place stage
   * - ``_13447_``
     - ``_25938_/Y``, behind ``u_ingress.beat_data[336]``
     - INVx1_ASAP7_75t_L
     - lost 7 loads in the place stage
   * - ``net2921``
     - ``rebuffer2921/Y``, behind ``u_ingress.beat_data[240]``
     - INVx1_ASAP7_75t_L
     - made without loads in the place stage
   * - ``ring_in[75]``, ``ring_in[76]``
     - input ports
     - none
     - without loads from synthesis

Causes
------

Register file read bits. The egress buffer writes each 60-bit result into a
64-bit register file with four zero bits above it, so read bits 60 to 63 of
all eight macros drive nothing. They have no wire and no cell, and they
stay: the register file is the kit's 64x64 model.

Full adder carries. Each of the 14 is at the top bit of a counter:
the unread count of each of the eight egress FIFOs, the ingress occupancy, a
crossbar credit counter and the crossbar's four outstanding counts.
Synthesis builds the top bit's three-input sum from an FAx1 (0.204 um2),
which is smaller than the two XOR2xp5 (0.262 um2) it would take otherwise,
and leaves the carry open. The carry has no wire, so it costs only the
internal power of the carry half of a cell that is needed for its sum. The
per-cell figure above is the whole cell's and does not separate that share.
No repair step rebuilt these adders. Every carry was already without loads
in the floorplan database, and the synthesized netlist names each of these
nets once, at its driver. They stay.

Inverters whose loads were moved. Five INVx1 from synthesis invert the QN
outputs of ingress beat registers for 5 to 9 loads each. In the place stage
the buffering of timing-driven global placement (its cells are named
``rebuffer``) built a tree of its own inverters on the register output,
moved the loads to the nets of that tree that have their polarity, and
connected the old inverter's input to one of those nets, where it drives
nothing. For ``_25483_``, behind ``u_ingress.beat_data[22]``, the placed
database has ``rebuffer1816`` (INVx2) on the register's QN. Of the 5 loads
that ``_12992_`` had in the floorplan database, one is on ``net1816``
behind it and four are on the nets of ``rebuffer1818`` and ``rebuffer1819``,
two inverters further on. ``_25483_`` now takes its input from ``net1816``
and drives nothing. The 1,796 ``rebuffer`` cells of the placed database come
from the placement step, since the design repair after it added the 35
``load_slew`` cells. The place stage left nine such nets. The clock tree
stage's repairs gave ``_25479_`` and ``rebuffer2867`` loads again and
removed ``_25935_``, so six remained from then on.

Inverter made without loads. ``rebuffer2921`` (INVx1) was placed with
``rebuffer2922`` on ``_13313_``, the output of the synthesized inverter
``_25804_``, and has no load in the placed database or after it. The stage
databases cannot show whether it had one within the place stage.

Input ports. ``ring_in[75]`` and ``ring_in[76]`` carry a frame's allowed and
done bits. The top's ring entry computes both again from the op field and
the pause grant, so the incoming bits are not read. They cost nothing in the
layout and stay, because they are part of the frame.

Removal
-------

Six cells serve no function and can be removed in a later base-layer
release. Together they take 0.262 um2 (of 3,719.6 um2 of cells) and
0.188 uW at TT with the default activity (estimate), and each also puts an
input pin on a net that is needed. Their outputs have no wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Net
     - Made by
     - Why it is there
   * - ``_25483_``
     - INVx1_ASAP7_75t_L
     - ``_12992_``
     - synthesis
     - loads moved by the place stage's buffering
   * - ``_25797_``
     - INVx1_ASAP7_75t_L
     - ``_13306_``
     - synthesis
     - loads moved by the place stage's buffering
   * - ``_25798_``
     - INVx1_ASAP7_75t_L
     - ``_13307_``
     - synthesis
     - loads moved by the place stage's buffering
   * - ``_25937_``
     - INVx1_ASAP7_75t_L
     - ``_13446_``
     - synthesis
     - loads moved by the place stage's buffering
   * - ``_25938_``
     - INVx1_ASAP7_75t_L
     - ``_13447_``
     - synthesis
     - loads moved by the place stage's buffering
   * - ``rebuffer2921``
     - INVx1_ASAP7_75t_L
     - ``net2921``
     - place stage buffering
     - made without loads

The register file bits, the carries and the ports stay, for the reasons
above. In a base-layer release the place stage can remove such cells after
design repair, for example by passing the nets without loads to the flow's
removal of unloaded buffers (``remove_unloaded_buffers`` in the scan
procedures), which takes any cell with one input and one output. That was
not tried here.

Release 1.2
-----------

The release 1.2 database (the metal-only change on spare cells, in
``build/eco``, final DEF SHA-256 34bcae50...) was classified with the same
command, its own extraction and the T7c stages followed by T7c's final
database. It took 3.2 s and ended with exit status 0. It has the same 54
nets without loads, with the same drivers, classes and histories. The
change left no net without a load, because every net that it rewired keeps
a spare input as its load. The open output pins went from 297 to 287, as
ten spare gates (eight inverters and two XOR2) now drive nets. The power of
one carry cell moved by less than 0.01 uW.

Failure on bad inputs
---------------------

The script was run twice on bad inputs and stopped both times with exit
status 1. Given a text file as the database, it stopped with:

.. code-block:: text

   loadless nets: cannot read .../faults/bad.odb

Given a copy of T7c's final database in which the loads of one synthesized
AND2 had been disconnected, with T7c's final database as the last stage, it
stopped with:

.. code-block:: text

   loadless nets: net _08142_, driven by _20641_/Y (AND2x2_ASAP7_75t_L), fits no class (made in top/floorplan, without loads from faults/stray)

A stage database that cannot be read stops it the same way, through the
process that reads it.

Not checked
-----------

The history has the resolution of the stage databases, so the steps within a
stage (global placement and design repair in the place stage, the clock tree
stage's several repairs) are told apart only by the names and counts of the
cells that they add. The makers of cells are read from their name prefixes.
The power figures use the default activity, leave out the input pins that
the removable cells add to their nets, and do not separate a carry's share
of its cell. The partition's nets without loads were not classified, and
the script was not run on the partition. ``make loadless-nets`` runs the
script on the top's final database and its stages, and CI does not run it.
The removal of the six cells was not tried on a layout.

Release 1.3
===========

The top's place stage now removes the drivers that timing-driven
placement's rebuffering leaves without loads, in the stage that makes them.
On run T8 ``make loadless-nets`` lists 48 nets: 32 unused register-file
read bits, 14 adder carries and the 2 unread ring status inputs, with no
removable cell, and 299 open output pins, 297 of them the spare gates' and
2 the second outputs of two-output cells.

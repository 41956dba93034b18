==============================
C8: the top's cells by cause
==============================

Release 1.0's top (run T5) has 36,786 placed cells without fill, decaps and
taps, against 17,887 cells out of synthesis (S2). About half of its cells
were therefore added by the layout stages, and release 1.1 sets out to
remove them at their causes. A census of the final database shows where
they come from.

Census. ``scripts/cell_census.tcl`` (``make cell-census``) reads a final
database with its parasitics and the partition's timing views, and puts
every placed cell into exactly one class. Repair cells are named by the
repair step that made them: timing repair, design repair (slew,
capacitance and length) and the port buffers. Each is classed by the root of
its buffer tree, found back through repair and hold cells, as the scan
enable tree, a partition output or input bus, the crossbar fanout, a top port
group, a DRV limit or other logic. Hold cells, and the timing ECO's delay
cells at partition pins, are grouped into chains, one for each load pin. A
chain is classed by its end pin (D pin, scan input, clock-gate enable,
register file input, output port, partition input, logic input) and by the
clock branches at the two ends of the worst hold path through that pin at
FF. The rest is clock tree, registers and clock gates, and logic. Power is
each cell's figure at TT with the default activity and is an estimate. The
whole table for T5 is kept in ``runs/census``.

The script stops on a missing file, on a cell that fits no class or falls in
two, on totals that do not add up, and on an empty result. ``make
cell-census-fail`` runs it on a copy of T5's database without its parasitics
and on one with a logic cell renamed, and passes only if both stop with the
expected message. Both did:

.. code-block:: text

   cell census: missing file .../census_faults/tle_top.spef
   cell census: cell stray_cell (INVx2_ASAP7_75t_L) fits no class

Release 1.0 by cause (run T5, final database, area in um2):

.. list-table::
   :header-rows: 1
   :widths: 16 46 13 12 13

   * - Kind
     - Class
     - Cells
     - Chains
     - Area
   * - Repair
     - partition output buses (``res_data`` 1,946, ``ring_out`` 1,126,
       ``scan_out`` 157, ``res_valid`` 31, ``key_credit`` 27)
     - 3,287
     -
     - 268.0
   * -
     - crossbar fanout
     - 2,445
     -
     - 203.1
   * -
     - other logic
     - 2,192
     -
     - 178.2
   * -
     - top ports
     - 1,604
     -
     - 196.7
   * -
     - scan enable tree
     - 665
     -
     - 53.9
   * -
     - DRV limits
     - 590
     -
     - 48.1
   * -
     - partition input buses
     - 133
     -
     - 10.7
   * - Hold
     - scan inputs (1,054 cells on 204 hops from the port branch into the
       register tree)
     - 2,065
     - 1,004
     - 140.9
   * -
     - D pins
     - 1,681
     - 928
     - 99.8
   * -
     - output ports ``rsp_*``
     - 1,568
     - 488
     - 106.2
   * -
     - register file inputs
     - 1,129
     - 747
     - 74.2
   * -
     - logic inputs
     - 27
     - 21
     - 1.9
   * - Other
     - registers and clock gates 5,456, clock tree 494, logic 13,450 (of
       which 946 tie cells: 2 ties and 944 buffers behind them)
     - 19,400
     -
     - 3,426.6

By origin the 10,916 repair cells are 7,719 from timing repair, 2,885 from
design repair (2,139 for slew and capacitance, 746 for length) and 312 port
buffers.

Hold cells that were not needed. With all 6,470 hold cells removed from T5's
final database and the wires estimated from placement, 1,267 endpoints in
``func`` at FF had less than 8 ps of hold slack and 535 were negative (worst
-65.3 ps). Of the 1,267, 730 are scan inputs. At least 1,921 of the 3,188
hold chains therefore stand in front of pins that meet 8 ps without them.
C9 takes up the scan hops and C10 the repair settings.

Not checked. The classes rest on the names that each repair step gives its
cells. The netlist is flat, so the module given for other logic is inferred
from the registers around a cell. The census power leaves out the activity
behind the partitions and register files. The test with the hold cells
removed used placement estimates, not extraction.

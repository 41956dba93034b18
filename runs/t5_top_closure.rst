=====================================
T5: top closure against the budgets
=====================================

Run T5 is the top built for the closure of C1 to C7 on the partition views
of run P6. It took six builds, T5a to T5e and T5, each the whole top flow
from synthesis (about 12 minutes); the run records C1 to C4 and C7 give the
causes and fixes, and this record the sequence. Figures are from each
build's final stage on its own extraction unless a sign-off run is named.

.. list-table::
   :header-rows: 1
   :widths: 10 34 11 11 14 20

   * - Build
     - Change
     - Setup, SS
     - Hold, FF
     - Port registers, SS
     - Budget checks over
   * - T5a
     - credit registers off the port branch, head and tail scan segments,
       root locked at the centre; partition views of P5
     - +15.0 ps
     - +4.0 ps
     - 224.0 to 233.9 ps
     - 4 (``u_part1/scan_out[7]`` 25.0 ps over, ``u_part0/scan_in[7]``
       hold 0.6 ps)
   * - T5b
     - as T5a, partition views of P6
     - +7.0 ps
     - +7.3 ps
     - 229.7 to 238.1 ps
     - 6 (``u_part0/scan_in`` hold, up to 7.2 ps)
   * - T5c
     - gap segment between ``u_part1`` and ``u_part2``
     - -16.6 ps, the ECO stopped
     - not reached
     - not reached
     - not reached
   * - T5d
     - as T5b, with the ECO holding each pin to its hold budget
     - +7.0 ps
     - +7.3 ps
     - 229.7 to 238.1 ps
     - 0
   * - T5e
     - gap segment, handshake pins in the middle of their bus
     - +41.4 ps
     - +5.1 ps
     - 230.0 to 239.6 ps
     - 0
   * - T5
     - scan head and gap registers in the RTL, reset into the partitions
       bounded in the layout stages
     - +33.9 ps
     - +8.1 ps
     - 226.1 to 234.8 ps
     - 0

T5c missed setup on ``rsp_ready`` into the egress output register's clock
gates by 16.6 ps after routing, and the ECO's repair took back every step.
The handshake pins stood at the west end of the 490 pins of the response bus, about
200 um of wire from the farthest gate; in the middle of the bus (T5e) the
same paths met by 41 ps. The ECO's repair was also tried with a higher
effort and a lower price of area, and changed nothing, so that setting was
not kept.

T5e's sign-off run failed ``rtl`` and ``equiv`` on 18 partition inputs: the
segments stitched into ``u_part0`` and ``u_part2`` made those scan inputs
differ from the RTL's, and sign-off compares every partition input. Its flat
timing missed setup by 2.2 ps on ``rst_n`` into ``u_part2``'s and
``u_part3``'s reset synchronizers. T5 answers both: the chains' head and gap
registers are in the RTL, with the segments stitched into their scan inputs,
and the layout stages bound the top's side of the reset path (run record
C7). The ECO of T5 found nothing to repair.

Flat timing on the layouts of P6 and T5 passes in all six sessions: ``func``
setup +41.0 ps at SS and hold +8.1 ps at FF, ``shift`` setup +488.3 ps at SS
and hold +8.1 ps at FF, and every partition pin within its budget. The port
registers came out at 227.2 to 234.8 ps at SS there. The top's registers that
face the partitions have a mean clock arrival of 334.5 ps at SS, and each
partition's registers are 5.8 to 6.6 ps earlier.

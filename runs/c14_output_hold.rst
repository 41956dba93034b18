===============================================
C14: hold at the response outputs, two readings
===============================================

On the layouts of release 1.1 (P7 and T7c) the top's sign-off reads +45.5 ps
of hold at FF at the response outputs, at ``rsp_data[188]``, and flat timing
across both levels reads +10.6 ps, at ``rsp_data[126]``. The earlier account
of the difference was about 4 ps, from counting the partitions' registers
into the mean clock arrival. This record traces all 34.9 ps. The top was
rebuilt for it, and its final DEF has the SHA-256 of T7c (7e5c95ea...), the
partition's that of P7 (6298851c...). The sign-off slack group and all six
flat timing sessions give the figures of run S3 again.

How the budgets are placed
==========================

Both readings time the same constraints. ``at_mean_arrival`` turns every
port budget into ``-clock clk -reference_pin PIN``, where PIN is the
register clock pin nearest the mean clock arrival at the session's corner.
Neither reading uses an ideal clock, a virtual clock or a clock latency on a
pin. The ideal edge serves only before the clock tree. The sign-off session
drops a latency set on a pin, and a virtual clock reaches no register, so
``at_mean_arrival`` cannot place it at the mean. The readings differ in
three ways:

* which registers make the mean: sign-off times the partitions through their
  Liberty views, so its mean covers the top's 5,057 registers, and flat
  timing's covers all 26,285 registers of both levels,
* which side of the reference pin's clock the timer takes: the sign-off
  command's timer reads an output delay against the early arrival at the
  reference pin for hold and the late one for setup, with no
  reconvergence credit, while the flow's timer takes the late arrival for
  hold and the early one for setup and credits the common clock path,
* the top's parasitics: sign-off extracts its own, and flat timing reads
  the flow's ``tle_top.spef``.

The sign-off command's timer takes the two sides of an input delay as the
flow's does. Only output ports read differently.

Term by term
============

Each step changes one input at the same pin, ``rsp_data[188]``, in ``func``
at FF. Step 2 reads sign-off's own DEF, extraction and constraints in the
flow's timer. Step 3 reads the flow's final database and SPEF with the
partition's FF view. Step 4 is flat timing.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - Step
     - Reading
     - Hold (ps)
     - Change (ps)
     - Reference pin, arrival taken
   * - 1
     - Sign-off, ``output_hold/func/FF``
     - +45.54
     -
     - ``u_egress.g_input[1].data_q[32]``, early 175.87
   * - 2
     - The flow's timer on sign-off's layout and extraction
     - +23.98
     - -21.56
     - the same pin, late 204.56, credit 7.07
   * - 3
     - The flow's extraction, the top alone
     - +22.51
     - -1.47
     - ``u_ingress.beat_data[230]``, late 203.69, credit 6.96
   * - 4
     - Both levels, flat timing
     - +10.85
     - -11.66
     - ``u_part1/g_lane[0].u_lane.dispatch_key[7]``, late 215.36, credit
       6.96
   * - 5
     - Flat timing's worst pin, ``rsp_data[126]``
     - +10.65
     - -0.20
     - as in step 4

The lines that show the two ends:

.. code-block:: text

   output_hold/func/FF: 0.045536 ns (at least 0), u_egress.g_output[3].data_q[8]$_DFF_P_/QN to rsp_data[188]
   worst hold slack 10.6 ps
          10.6 ps  u_egress.g_output[2].data_q[6]$_DFF_P_/QN -> rsp_data[126]
          10.8 ps  u_egress.g_output[3].data_q[8]$_DFF_P_/QN -> rsp_data[188]

The same pin in both readings, with the required time taken apart into the
mean, the reference pin's distance from it and the side of its clock:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``rsp_data[188]``, ``func``, FF
     - Sign-off (ps)
     - Flat (ps)
     - Effect on slack (ps)
   * - Mean clock arrival of the registers
     - 180.53 (top)
     - 199.95 (both levels)
     - -19.42
   * - Reference pin, midway arrival less the mean
     - +9.65
     - 0.00
     - +9.65
   * - Side of the reference pin's clock
     - early, -14.31
     - late, +15.41
     - -29.72
   * - Reconvergence credit
     - 0.00
     - -6.96
     - +6.96
   * - Hold uncertainty
     - 8.00
     - 8.00
     - 0.00
   * - Required time
     - 183.87
     - 216.40
     -
   * - Launch clock at ``u_egress.g_output[3].data_q[8]``
     - 131.03
     - 129.64
     - -1.39
   * - Register to port
     - 98.38
     - 97.61
     - -0.77
   * - Slack
     - +45.54
     - +10.85
     - -34.69

At ``rsp_data[126]`` sign-off reads +45.96 ps and flat timing +10.65 ps.

Cause
=====

The largest term is the timer. For a hold check at an output whose delay
has a reference pin, the sign-off command's timer uses the reference pin's
early arrival, the same side as the launch path, so the capture side carries
no on-chip variation and no credit is due. The flow's timer uses the late
arrival and credits the common path from ``clk`` to ``clk_root3489``. On the
same layout, extraction and reference pin that is 21.56 ps at FF, and
setup at the outputs moves the same way (``rsp_data[212]`` at SS reads
+299.0 ps in sign-off against the late arrival 351.19 ps, and +264.1 ps in
the flow's timer against the early arrival 303.67 ps with 12.63 ps of
credit).

The second term is the mean. At FF the partitions' 21,228 registers average
204.9 ps and the top's 5,057 average 179.3 ps, so flat timing's mean is
20.6 ps later (29.4 ps at SS, 23.7 ps at TT). At the top the early branch
leaves the reference pin about where it would be without it. Its 1,411 registers of ``u_ingress`` and
``u_egress`` (120 to 160 ps at FF in sign-off's list of sinks) pull the top's
mean 9.5 ps below the other 3,646 registers (190.1 ps), and no register lies
between 160 and 190 ps, so the register nearest the mean is a main-tree
register 9.65 ps above it (20.5 ps at SS). In flat timing the mean falls
among the partitions' registers and the reference pin sits on it. The two
extractions account for the other 1.5 ps (step 3).

The ``[[timing.offset]]`` entry of the top's sign-off configuration changes
no timing figure. With the entry taken out of a copy of the configuration,
the slack group gave all 42 items as before, and the clocks group failed the
port skew of the port registers:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.090385 ns (at most 0.04715), u_ingress.port_data[141]$_DFF_P_/CLK at 0.2166, mean 0.307; 899 of 928 port registers over

The entry therefore exempts the port registers from that check and nothing
else, and they count into the mean in both readings.

The 4 ps of the earlier account is the layout stages' final report against
flat timing. That report reads every corner in one mode, where the
constraints pick the register nearest the mean at all three corners
(``spare_25_flop``, late 211.28 ps at FF), and it gives +14.73 ps at
``rsp_data[126]``. A session that reads each corner alone, as the timing ECO
and sign-off do, gives +22.3 ps there on the final extraction. An output
that the ECO's reading leaves at its 18 ps floor therefore comes out about
11.7 ps lower in flat timing.

Other port groups
=================

The table gives each port group where the top's sign-off reads more slack
than flat timing, at the worse corner of each check, with the terms of steps
2 to 4 above (timer, extraction, levels) in the order of their size.
``shift`` gives the same hold figures and the same differences in setup,
with about 5.5 ns more setup slack.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 10 30

   * - Ports
     - Check
     - Sign-off (ps)
     - Flat (ps)
     - Difference (ps)
     - Terms (ps)
   * - ``req_valid``, ``req_keep``, ``req_data``
     - setup, SS
     - +121.1
     - +105.9
     - 15.2
     - levels -12.9, extraction -2.4
   * - ``req_ready``
     - setup, SS
     - +311.0
     - +271.3
     - 39.7
     - timer -35.2, extraction -10.0, levels +5.5
   * - ``req_ready``
     - hold, FF
     - +101.9
     - +71.3
     - 30.6
     - timer -21.5, levels -11.7, extraction +2.6
   * - ``rsp_ready``
     - setup, SS
     - +53.5
     - +42.1
     - 11.4
     - levels -12.9, extraction +1.6
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - setup, SS
     - +299.0
     - +266.6
     - 32.5
     - timer -34.9, extraction -3.1, levels +5.5
   * - ``rsp_valid``, ``rsp_keep``, ``rsp_data``
     - hold, FF
     - +45.5
     - +10.6
     - 34.9
     - timer -21.6, levels -11.7, extraction -1.7
   * - ``ring_in``, ``scan_in[8]``
     - setup, SS
     - +5637.8
     - +5635.4
     - 2.5
     - extraction -5.8, levels +3.4
   * - ``ring_in``, ``scan_in[8]``
     - hold, FF
     - +19.7
     - +13.8
     - 6.0
     - extraction -4.7, levels -1.3
   * - ``ring_out``, ``ring_ready``, ``scan_out[8]``
     - setup, SS
     - +5657.4
     - +5642.8
     - 14.6
     - extraction -13.4, timer -5.8, levels +4.6
   * - ``ring_out``, ``ring_ready``, ``scan_out[8]``
     - hold, FF
     - +63.6
     - +52.4
     - 11.1
     - timer -5.8, levels -5.7, extraction +0.4
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``
     - setup, SS
     - +232.9
     - +212.0
     - 21.0
     - levels -12.9, extraction -8.1
   * - ``scan_out[0]`` to ``scan_out[7]``
     - setup, SS
     - +300.6
     - +265.9
     - 34.7
     - timer -26.3, extraction -13.9, levels +5.5
   * - ``scan_out[0]`` to ``scan_out[7]``
     - hold, FF
     - +55.0
     - +18.0
     - 37.0
     - timer -21.6, levels -11.7, extraction -3.8
   * - ``rst_n``, ``ring_rst_n``
     - recovery, SS
     - +86.1
     - +82.2
     - 3.9
     - levels -12.9, extraction +8.9

Flat timing reads more slack than sign-off at the hold of the ``clk``
inputs (``req_*`` +65.5 against +56.1 ps, ``rsp_ready`` +48.2 against
+42.6 ps, scan inputs +25.3 against +16.4 ps, all at FF), because its later
reference makes those inputs arrive later. There the top's own sign-off is
the binding figure.

Planned fix
===========

The base layers of release 1.1 do not change in release 1.2, so these fixes
wait for the next base-layer release. Nothing was built with them.

* Timer. The constraints keep the reference pin, which is how sign-off
  takes port budgets from the mean, and sign-off's timer reads every output
  delay with a reference pin this way. The outputs are closed against the
  flow's reading instead, and sign-off's output items are not quoted as
  margins.
* Both levels in the mean. The timing ECO's output step reads the outputs
  with both levels, as flat timing does, and gives a delay cell to every
  output under 14 ps there, in place of the 18 ps floor on the top alone.
  The same reading checks the setup of the ``clk`` inputs, where flat timing
  still leaves +42.1 ps at ``rsp_ready``.
* Extraction. No change. Where this term makes sign-off the kinder reading
  (the ring ports and the setup of the scan ports), the flow's extraction is
  the harsher one, and flat timing reads it.

What was run
============

The sign-off slack group (3.5 minutes), the slack and clocks groups on the
copy without the offset entry (9 minutes), the six flat timing sessions
(under a minute, all FLAT TIMING PASS, 0 partition pin checks over budget),
flat timing on sign-off's own top extraction at SS and FF (+37.5 ps setup, +11.8 ps hold at
``rsp_data[59]`` and ``rsp_data[188]``), and the timing sessions of the
steps and port groups above were run. Those sessions are not kept in the
repository. No other sign-off group was run. The path-by-path split was made
at FF and, for setup, at one pin at SS. The group table takes each group's
worst path in each reading, which can end at different pins. The planned
fixes were not tried. Timing rests on the abstract SRAM views and is an
estimate.

Release 1.3
===========

Release 1.3 builds a fix at the cause of the 11.7 ps term rather than the
planned delay cells: the top's timing ECO finds the mean clock arrival over
both levels' registers and repairs every port check on the harsher of the
two references, with the outputs' hold repaired to 10 ps in flat timing's
reading (the Carline-TLE specification, section Hold margins). On run T8
flat timing reads +11.5 ps of hold at FF at the response outputs, and every
port group keeps its margin in flat timing (run record T8). The sign-off
timer's reading of output delays, the 21.6 ps term, is the sign-off
command's and stays.

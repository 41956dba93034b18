=====================================================
C15: the partition's timing view against flat timing
=====================================================

The top's layout stages and its sign-off time the four placements of
``tle_part`` through the partition's Liberty views, while flat timing reads
the partition's netlist and parasitics in each placement. This record
compares the two readings at every pin of the partition, on the layouts of
runs P7 and T7c. The top was rebuilt, and its final DEF has the SHA-256 of
T7c (7e5c95ea...), the partition's that of P7 (6298851c...).

Method
======

``scripts/view_compare.tcl`` times the top once for each reading, mode and
corner, and reads the setup and hold slack at every pin of every placement.
There are three readings:

* view, the top with ``tle_part_ss.lib`` or ``tle_part_ff.lib`` and its
  constraints alone, as sign-off reads it,
* layout, the same with the bound that the layout stages add on ``rst_n``
  (``bound_reset_release`` in ``flow/top/timing.tcl``, 903 ps from the port
  to the partitions' reset pins, in ``func`` only),
* flat, both netlists with the top's SPEF and the partition's SPEF read for
  each placement (``read_spef -path``), as flat timing reads them.

In the flat reading the slack is taken at the pin's first cells inside the
partition, because the hierarchical pin has no timing node of its own. For
the worst pin of every group the path is read back from the timer's report,
and the script stops on a report line that it does not know or on a slack
that differs from the pin's. A second step reads the session files line by
line, takes the worst over each pin group (a bus or a single pin) and the
four placements, and lists every pin where the view or the layout gives
more slack than flat timing by more than 2 ps.

The table gives ``func``, with the view's slack, flat timing's slack and
their difference (view less flat) in ps. The two worst can lie at different
pins. Hold is not checked on the resets (false path), ``scan_en`` and
``test_mode`` are constants under case analysis, and ``part_id`` is tied at
the top, so those rows are untimed in both readings.

.. list-table::
   :header-rows: 1
   :widths: 14 9 20 19 20 18

   * - Group
     - Pins
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``clk``, ``ring_clk``
     - input
     - clock pins
     - clock pins
     - clock pins
     - clock pins
   * - ``rst_n``
     - input
     - 299.3 / 98.8 / +200.4
     - untimed
     - 423.8 / 294.2 / +129.6
     - untimed
   * - ``ring_rst_n``
     - input
     - 682.8 / 590.9 / +91.9
     - untimed
     - 824.2 / 766.1 / +58.0
     - untimed
   * - ``scan_en``, ``test_mode``, ``part_id``
     - input
     - untimed
     - untimed
     - untimed
     - untimed
   * - ``key_valid``
     - input
     - 595.8 / 595.9 / 0.0
     - 136.8 / 136.7 / 0.0
     - 756.0 / 756.0 / 0.0
     - 56.5 / 56.5 / 0.0
   * - ``key_found``
     - input
     - 618.9 / 618.9 / 0.0
     - 124.5 / 124.5 / 0.0
     - 770.1 / 770.1 / 0.0
     - 48.7 / 48.8 / 0.0
   * - ``key_level``
     - input
     - 627.9 / 627.9 / 0.0
     - 113.1 / 113.1 / 0.0
     - 773.3 / 773.4 / -0.1
     - 43.3 / 43.3 / 0.0
   * - ``key_data``
     - input
     - 537.8 / 538.0 / -0.2
     - 106.9 / 106.9 / 0.0
     - 737.8 / 738.1 / -0.3
     - 39.7 / 39.8 / 0.0
   * - ``key_credit``
     - output
     - 636.5 / 636.8 / -0.3
     - 80.3 / 80.5 / -0.2
     - 760.5 / 760.4 / 0.0
     - 42.3 / 42.3 / -0.1
   * - ``res_credit``
     - input
     - 522.2 / 522.2 / 0.0
     - 122.6 / 122.5 / 0.0
     - 715.9 / 715.9 / 0.0
     - 50.7 / 50.7 / 0.0
   * - ``res_valid``
     - output
     - 595.8 / 595.6 / +0.1
     - 104.1 / 104.3 / -0.3
     - 724.4 / 722.8 / +1.5
     - 50.7 / 51.0 / -0.3
   * - ``res_data``
     - output
     - 575.5 / 574.8 / +0.7
     - 55.6 / 55.5 / +0.1
     - 721.6 / 720.6 / +1.0
     - 28.4 / 28.4 / 0.0
   * - ``ring_in``
     - input
     - 9,496.2 / 9,496.0 / +0.2
     - 139.0 / 139.2 / -0.2
     - 9,735.1 / 9,734.8 / +0.2
     - 68.4 / 68.5 / -0.1
   * - ``ring_out``
     - output
     - 9,639.5 / 9,639.0 / +0.6
     - 70.8 / 70.6 / +0.1
     - 9,772.0 / 9,771.0 / +0.9
     - 30.7 / 30.5 / +0.1
   * - ``scan_in``
     - input
     - 447.9 / 448.3 / -0.4
     - 92.7 / 92.7 / 0.0
     - 669.7 / 670.1 / -0.4
     - 41.9 / 41.9 / -0.1
   * - ``scan_out``
     - output
     - 303.5 / 303.9 / -0.4
     - 89.1 / 89.2 / -0.1
     - 577.9 / 578.3 / -0.4
     - 49.3 / 49.7 / -0.5

Away from the two reset pins the view follows flat timing closely. Pin by
pin it is kinder at some pins and stricter at others, by up to 1.7 ps
either way. It is kinder by at most 1.7 ps at setup
(``u_part2/res_valid[1]`` at FF) and 0.5 ps at hold (``key_data`` at SS).
Those differences come from the view's tables, which
are indexed by slew and load rather than timed on the real wire, and the
comparison counts a pin as kinder only past 2 ps. ``shift`` gives the same
differences within 1.3 ps, and exactly the same ones on the resets.

Kinder pins
===========

The view is kinder than flat timing at ``rst_n`` and ``ring_rst_n`` of all
four placements, at setup, at both corners and in both modes. No other pin
is kinder by more than 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - Pin
     - Corner
     - View
     - Layout
     - Flat
     - View less flat
   * - ``u_part0/rst_n``
     - SS
     - 306.6
     - 92.4
     - 106.2
     - +200.4
   * - ``u_part1/rst_n``
     - SS
     - 305.5
     - 91.4
     - 105.1
     - +200.4
   * - ``u_part2/rst_n``
     - SS
     - 299.3
     - 85.9
     - 98.8
     - +200.4
   * - ``u_part3/rst_n``
     - SS
     - 299.4
     - 86.1
     - 99.0
     - +200.4
   * - ``u_part0/ring_rst_n``
     - SS
     - 682.8
     - 682.8
     - 590.9
     - +91.9
   * - ``u_part1/ring_rst_n``
     - SS
     - 683.0
     - 683.0
     - 591.1
     - +91.9
   * - ``u_part2/ring_rst_n``
     - SS
     - 710.5
     - 710.5
     - 618.5
     - +92.0
   * - ``u_part3/ring_rst_n``
     - SS
     - 710.8
     - 710.8
     - 618.8
     - +92.1
   * - ``u_part0/rst_n``
     - FF
     - 430.9
     - 275.2
     - 301.3
     - +129.6
   * - ``u_part1/rst_n``
     - FF
     - 429.8
     - 274.2
     - 300.2
     - +129.6
   * - ``u_part2/rst_n``
     - FF
     - 423.8
     - 269.0
     - 294.2
     - +129.6
   * - ``u_part3/rst_n``
     - FF
     - 424.0
     - 269.2
     - 294.4
     - +129.6
   * - ``u_part0/ring_rst_n``
     - FF
     - 824.2
     - 824.2
     - 766.1
     - +58.0
   * - ``u_part1/ring_rst_n``
     - FF
     - 824.3
     - 824.3
     - 766.3
     - +58.0
   * - ``u_part2/ring_rst_n``
     - FF
     - 850.0
     - 850.0
     - 792.0
     - +58.1
   * - ``u_part3/ring_rst_n``
     - FF
     - 850.4
     - 850.4
     - 792.2
     - +58.1

Cause. Inside the partition each reset pin drives an input buffer and the
asynchronous resets of its synchronizer's two release flops, where the
timer makes a recovery check. The view writer turns that check into a setup
check at the pin against the partition's clock pin, with the release flops'
own clock latency subtracted (``rst_n`` at SS: -181.7 ps at the lowest
slews, against a clock tree path of 184.5 ps). The top bounds both resets
with ``set_max_delay -ignore_clock_latency``, which removes the latency on
the top's side but cannot reach into the view's check, so the top is
credited with the partition's clock latency. Flat timing checks the
recovery without any latency. The worst path at SS, from the view and flat:

.. code-block:: text

   view: 380.0  755.9 ^ input external delay
          56.5  812.4 ^ input474/Y (BUFx6f_ASAP7_75t_L)
           8.1  820.5 ^ u_part2/rst_n (tle_part)
         943.0  943.0   max_delay
         176.8 1119.8   library setup time
         299.3   slack (MET)

   flat: 380.0  768.8 ^ input external delay
          56.5  825.3 ^ input474/Y (BUFx6f_ASAP7_75t_L)
          39.9  865.3 ^ u_part2/input290/Y (BUFx2_ASAP7_75t_L)
           0.2  865.4 ^ u_part2/u_core_reset.release_q[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
         943.0  943.0   max_delay
          21.3  964.3   library recovery time
          98.8   slack (MET)

Of the 200.4 ps, 155.5 ps lie in the check, 32.0 ps are the input buffer
and its wire beyond what the view shows, and 12.9 ps come from flat
timing's later reference for the input delay, because it counts the
partitions' registers into the mean clock arrival. On ``ring_rst_n`` the
check gives 52.7 ps and the reference -3.4 ps, and the input buffer and its
wire the remaining 42.6 ps.

The layout's bound ends the path at the partition's pin, where the timer
then applies no library check, so the layout stages read ``rst_n`` 12.9 ps
(SS) and 25.2 ps (FF) below flat timing, and the 40 ps they keep covers the
pin. Sign-off has no such bound and reads the view's 299.3 ps, and in
``shift`` the layout stages add none. Nothing covers ``ring_rst_n`` in any
stage. No reset path fails, because flat timing, which judges these paths,
keeps +98.8 ps on ``rst_n`` and +590.9 ps on ``ring_rst_n`` at SS.

Planned fix
===========

The view is left as it is in this release, because a changed view would
change the 1.1 base build. In the next base-layer release the view stage
(``flow/part/views.tcl``) adds the clock pin's minimum clock tree path of
the same view back into the setup checks of ``rst_n`` (on ``clk``) and
``ring_rst_n`` (on ``ring_clk``), at the same index of clock slew, after
``write_timing_model``. The writer has no choice by pin and subtracts the
latency whatever the clocks are (a model written with ideal clocks came out
the same), so the correction is made on the written file. The checks then
hold the buffer, the wire and the recovery time alone, which is what the
top's latency-free bound needs.

The correction was tried on copies of the P7 views outside the build, and
the copies were compared with flat timing as above. No other pin changed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst pin of the group, ``func``
     - View
     - Corrected view
     - Flat
     - Corrected less flat
   * - ``rst_n``, SS
     - 299.3
     - 106.9
     - 98.8
     - +8.1
   * - ``ring_rst_n``, SS
     - 682.8
     - 585.2
     - 590.9
     - -5.7
   * - ``rst_n``, FF
     - 423.8
     - 305.1
     - 294.2
     - +10.9
   * - ``ring_rst_n``, FF
     - 824.2
     - 766.0
     - 766.1
     - -0.1

``ring_rst_n`` then comes off the list of kinder groups. ``rst_n`` stays
8.1 to 10.9 ps kinder, which is flat timing's later reference (12.9 ps at
SS and 11.7 ps at FF) and not the view, and the layout's bound, which keeps
40 ps, remains what covers it.

Scan controls in placement
==========================

The top's placement stage reads the constraints without case analysis, so
that repair also sees the shift paths. Timed that way (``func``, SS and
FF), the view has no check at ``scan_en`` and ``test_mode``, because it was
written with both held at 0, while flat timing finds paths from both. At SS
and the functional period ``scan_en`` misses by 998.3 ps, into the scan enables of ``ring_clk`` flops
under the latency-free bound from ``clk`` to ``ring_clk``, and
``test_mode`` by 180.6 ps. Sign-off holds both pins constant in each mode,
so no sign-off figure rests on them, and no change is planned for them
here. A view written with case analysis off (tried outside the build)
carries checks at both pins but is still 49 to 111 ps kinder at setup. The
worst ``scan_en`` path is again one under a latency-free bound, and the
others were not traced.

Not run
=======

The TT corner was not compared, and neither was the top's own view
(``tle_top_*.lib``). The clock pins carry no data check, and the
partition's clock latency in the view was not compared with the flat
insertion delay. The correction above was tried on copies only and is not
in the flow. The comparison of the scan controls was run by hand with
``SDC_CASE_ANALYSIS=0`` in the environment of the same target. Timing rests
on the abstract SRAM views and is an estimate.

The comparison ran as the make target ``view-compare``, in 28 to 37 s for
its twelve sessions and the table over three runs, at four threads. A
session took about 1.5 s with the views and 5 s flat. Its seen-to-fail
target ``view-compare-fail`` failed as it must on a missing partition SPEF,
on a pin group that matches no pin (``key_address``) and on a session file
with a slack written as ``12,5``.
The report check was also seen to stop, on a copy of the script that asked
for the full report format, at its first line.

Release 1.3
===========

The correction is built into the view stage (``flow/part/reset_checks.tcl``,
run from ``flow/part/views.tcl``), and the comparison is among the sign-off
scripts with a tolerance of 5 ps. On runs P8 and T8 ``ring_rst_n`` is within
+3.8 ps, ``rst_n`` is +9.1 ps kinder at SS and +10.3 ps at FF (listed as
flat timing's later reference, allowance 13 ps), and two hold groups are
listed with a traced cause: ``key_data`` (+6.8 ps) and ``res_credit``
(+5.3 ps), whose input buffers P8 placed 65 to 83 um inside the pins (run
record P8). The top's layout stages no longer add a bound of their own on
``rst_n``. The scan controls are described in the integration notes,
section Views.

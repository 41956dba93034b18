====
Runs
====

Each row is one layout run of a level, at the commit that made it. Setup is
the worst slack at SS and hold the worst at FF, both in ``func``, from the
sign-off command where a sign-off group ran and from the flow's own report
otherwise (marked flow). Area is the placed standard-cell area, without
the macros. Timing and
power rest on the abstract SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 8 9 9 8 10 14

   * - Run
     - Commit
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - f1d10a3
     - partition placed
     - +47.0 flow
     - 0
     - not run
     - 1 edge (trial route)
     - not run
     - 2,916
     - ``p1_partition_trial.rst``
   * - P2
     - 704b958
     - partition GDS
     - +81.8
     - 0
     - +7.5
     - 0
     - 0
     - not recorded
     - ``p2_partition_first_route.rst``
   * - P3
     - 74579c6
     - partition GDS, whole sign-off
     - +99.8
     - 0
     - +10.5
     - 0
     - 0
     - 3,734
     - ``p3_partition_closure.rst``
   * - P4
     - 69d3ef3 + 74579c6
     - partition, SIGNOFF PASS
     - +99.8
     - 0
     - +10.5
     - 0
     - 0
     - 3,734
     - ``p4_partition_signoff.rst``
   * - T1
     - f1d10a3
     - top placed, stand-in partition view
     - +14.5 flow
     - 0
     - not run
     - not run
     - not run
     - 3,144
     - ``t1_top_trial.rst``
   * - T2
     - working copies, before ee6e988
     - top GDS, timing groups
     - +6.4
     - 0
     - +7.6
     - 0
     - 0
     - not recorded
     - ``t2_top_back_end.rst``
   * - T3
     - 89c3644
     - top GDS, whole sign-off
     - -14.8
     - -28.1
     - -2.3
     - 0
     - 0
     - 4,108
     - ``t3_top_signoff.rst``
   * - P5
     - db31d51
     - partition, SIGNOFF PASS
     - +85.1
     - 0
     - +7.0
     - 1 track, cleared by the router
     - 0
     - 3,722
     - ``p5_partition_lvt_gates.rst``
   * - T4
     - fb34a61
     - top GDS, whole sign-off
     - +7.3
     - 0
     - +7.5
     - 2 tracks after repair, cleared
     - 0
     - 5,015
     - ``t4_top_closure.rst``
   * - S1
     - afe8e95
     - make signoff from a clean checkout; both levels SIGNOFF PASS
     - +7.3
     - 0
     - +7.5
     - as T4
     - 0
     - 5,015
     - ``s1_make_signoff.rst``
   * - P6
     - 8e38611
     - partition, SIGNOFF PASS, record written
     - +81.1
     - 0
     - +14.7
     - 0
     - 0
     - 3,729
     - ``p6_partition_hold.rst``
   * - T5a
     - before 3e3ab18
     - top GDS on P5's views (flow)
     - +15.0 flow
     - 0
     - +4.0 flow
     - 0
     - 0
     - not recorded
     - ``t5_top_closure.rst``
   * - T5b
     - before 3e3ab18
     - top GDS on P6's views (flow)
     - +7.0 flow
     - 0
     - +7.3 flow
     - 0
     - 0
     - not recorded
     - ``t5_top_closure.rst``
   * - T5c
     - before 3e3ab18
     - top timing ECO, stopped on setup
     - -16.6 flow
     - -71.1
     - not reached
     - 0
     - 0
     - not recorded
     - ``t5_top_closure.rst``
   * - T5d
     - before 3e3ab18
     - top GDS (flow)
     - +7.0 flow
     - 0
     - +7.3 flow
     - 0
     - 0
     - not recorded
     - ``t5_top_closure.rst``
   * - T5e
     - 3e3ab18
     - top GDS, sign-off failed rtl and equiv
     - +41.4 flow
     - 0
     - +5.1 flow
     - 0
     - 0
     - not recorded
     - ``t5_top_closure.rst``
   * - T5
     - bbae83a
     - top GDS, whole sign-off (rtl and equiv again), record written
     - +38.9
     - 0
     - +7.4
     - 0
     - 0
     - 4,808
     - ``t5_top_closure.rst``
   * - S2
     - 90588c8
     - make signoff with the release bars and make views from a clean
       checkout
     - see record
     - 0
     - see record
     - 0
     - 0
     - as P6, T5
     - ``s2_release.rst``
   * - T6a
     - working tree before 81de9ab
     - top detailed routing, stopped after 15 minutes
     - +6.0 flow (global route)
     - 0
     - +3.7 flow (global route)
     - 3.8% of the die above 100%
     - 174 when stopped
     - not recorded
     - ``c10_repair_settings.rst``
   * - T6b
     - working tree before 81de9ab
     - top clock tree, stopped
     - -27.2 flow
     - -165.0
     - +8.9 flow
     - not run
     - not run
     - not recorded
     - ``c10_repair_settings.rst``
   * - T6c
     - working tree before 81de9ab
     - top final stage (flow)
     - +31.1 flow
     - 0
     - +11.1 flow
     - 1.8% of the die above 100%
     - 0
     - 3,704
     - ``c10_repair_settings.rst``
   * - T6d
     - working tree before 81de9ab
     - top clock tree, stopped
     - -15.1 flow
     - -65.9
     - +9.7 flow
     - not judged
     - not judged
     - not recorded
     - ``c10_repair_settings.rst``
   * - T6e
     - 81de9ab
     - top GDS, sign-off groups (equiv, rtl and electrical failed, power and
       ir could not run)
     - +49.3
     - 0
     - +10.4
     - 0.6% of the die above 100%
     - 0
     - 3,759
     - ``c11_routing_room.rst``, ``c12_output_ports.rst``
   * - T6e4
     - 81de9ab with the centre gap four times the others
     - top final stage (flow)
     - +34.1 flow
     - 0
     - +14.1 flow
     - 0.5% of the die above 100%
     - 0
     - 3,688
     - ``c11_routing_room.rst``
   * - T6f
     - 2bfe225 without the port nets held out of repair
     - top GDS, sign-off groups structure, equiv, rtl, electrical, slack,
       power and ir pass
     - +40.6
     - 0
     - +12.8
     - 0.6% of the die above 100%
     - 0
     - 3,759
     - ``c12_output_ports.rst``
   * - P7
     - 4e9b6bf
     - partition, SIGNOFF PASS
     - +98.8
     - 0
     - +13.4
     - 0 (0.8% and 0.7% of the die above 100%)
     - 0
     - 3,926
     - ``r11_release_candidate.rst``
   * - T7a
     - working tree before a2555ce, on P7
     - top final stage (flow), not used
     - +12.3 flow
     - 0
     - +11.3 flow
     - not recorded
     - not recorded
     - not recorded
     - ``r11_release_candidate.rst``
   * - T7b
     - a2555ce
     - top GDS, SIGNOFF PASS, flat timing passes
     - +39.7
     - 0
     - +12.5
     - 0.5% and 0.6% of the die above 100%
     - 0
     - 3,712
     - ``r11_release_candidate.rst``
   * - T7c
     - 3ff9b13, on T7b's routed database
     - top GDS (ECO and final stage again), flat timing passes
     - +31.5 flow
     - 0
     - +14.1 flow
     - as T7b
     - 0
     - 3,720
     - ``r11_release_candidate.rst``
   * - S3
     - e97af5c
     - make signoff with the release bars and make views from a clean
       checkout; both levels SIGNOFF PASS
     - +39.7 top, +98.8 partition
     - 0
     - +12.5 top, +13.4 partition
     - as T7b
     - 0
     - as P7, T7c
     - ``s3_release.rst``
   * - E1
     - 6654736, on T7c's final database
     - top GDS, metal-only change on spare cells; SIGNOFF PASS in a whole
       run with the frozen check; flat timing passes
     - +39.8
     - 0
     - +12.5
     - none on the 30 changed nets
     - 0
     - 3,720
     - ``e1_signed_keys.rst``
   * - S4
     - 0584a07
     - make signoff with the release bars and make views from a clean
       checkout; partition and changed top SIGNOFF PASS
     - +39.8 top, +98.8 partition
     - 0
     - +12.5 top, +13.4 partition
     - as T7b
     - 0
     - as P7, E1
     - ``s4_release.rst``
   * - P8
     - 602a56d
     - partition GDS from release 1.3's RTL in the frozen outline; SIGNOFF
       PASS in a whole run
     - +103.4
     - 0
     - +10.9
     - none
     - 0
     - 3,880
     - ``p8_partition_release13.rst``
   * - T8
     - 82c1f26
     - top GDS from release 1.3's RTL on P8; SIGNOFF PASS in a whole run;
       flat timing passes
     - +47.7
     - 0
     - +12.1
     - 0.6% of the die above 100% (C11)
     - 0
     - 3,716
     - ``t8_top_release13.rst``
   * - S5
     - de4a383
     - make signoff with the release bars and make views from a clean
       checkout; partition and top SIGNOFF PASS
     - +47.7 top, +103.4 partition
     - 0
     - +12.1 top, +10.9 partition
     - as T8
     - 0
     - as P8, T8
     - ``s5_release.rst``
   * - P9
     - 8ada4d5
     - partition GDS at 0.833 ns in the frozen outline; SIGNOFF PASS in
       whole runs at 0.943 and 0.833 ns
     - +41.0 at 0.833 ns, +151.0 at 0.943 ns
     - 0
     - +15.9
     - none
     - 0
     - 3,886
     - ``p9_partition_grade.rst``
   * - T9
     - 8ada4d5
     - top GDS at 0.833 ns on P9; SIGNOFF PASS in whole runs at 0.943 and
       0.833 ns; flat timing passes at both
     - +40.3 at 0.833 ns, +110.4 at 0.943 ns
     - 0
     - +11.8
     - 0.6% of the die above 100% (C11)
     - 0
     - 3,754
     - ``t9_top_grade.rst``
   * - S6
     - de34b1c
     - make signoff with the release bars and make views from a clean
       checkout; all four runs SIGNOFF PASS at both grades
     - +40.3 top, +41.0 partition at 0.833 ns
     - 0
     - +11.8 top, +15.9 partition
     - as T9
     - 0
     - as P9, T9
     - ``s6_release.rst``
   * - P10
     - e2eda9d
     - partition GDS at 0.833 ns with its SRAM clocks gated; SIGNOFF PASS in
       whole runs at 0.943 and 0.833 ns
     - +40.8 at 0.833 ns, +150.8 at 0.943 ns
     - 0
     - +14.7
     - none
     - 0
     - 3,914
     - ``p10_partition_power.rst``
   * - T10
     - e2eda9d
     - top GDS at 0.833 ns on P10 with its register-file clocks gated;
       SIGNOFF PASS in whole runs at 0.943 and 0.833 ns; flat timing passes
       at both
     - +39.2 at 0.833 ns, +120.2 at 0.943 ns
     - 0
     - +13.0
     - 0.8% of the die above 100% (C11)
     - 0
     - 3,664
     - ``t10_top_power.rst``
   * - S7
     - e2eda9d
     - make signoff with the release bars and make views from a clean
       checkout; all four runs SIGNOFF PASS at both grades
     - +39.2 top, +40.8 partition at 0.833 ns
     - 0
     - +13.0 top, +14.7 partition
     - as T10
     - 0
     - as P10, T10
     - ``s7_release.rst``
   * - P11
     - 181f7b3
     - partition GDS at 0.833 ns from release 1.6's RTL; SIGNOFF PASS in
       whole runs at 0.943 and 0.833 ns
     - +15.5 at 0.833 ns, +125.6 at 0.943 ns
     - 0
     - +13.2
     - 0
     - 0
     - 3,905
     - ``t11_ring_repair.rst``
   * - T11
     - 181f7b3
     - top GDS at 0.833 ns on P11; SIGNOFF PASS in whole runs at 0.943 and
       0.833 ns; flat timing passes at both (the first layout, with the ECO
       stage's 3 ps budget floor, failed flat timing on two pins)
     - +39.4 at 0.833 ns, +111.0 at 0.943 ns
     - 0
     - +10.9
     - 0.6% of the die above 100% (C11)
     - 0
     - 3,636
     - ``t11_ring_repair.rst``
   * - S8
     - e05a3b2
     - make signoff with the release bars and make views from a clean
       checkout; all four runs SIGNOFF PASS at both grades
     - +39.4 top, +15.5 partition at 0.833 ns
     - 0
     - +10.9 top, +13.2 partition
     - as T11
     - 0
     - as P11, T11
     - ``s8_release.rst``

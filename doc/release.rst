====================
Carline-TLE releases
====================

Carline-TLE is a pipelined lookup engine, ``tle_top``, that contains four
placements of one hardened partition, ``tle_part``. Each release delivers
both layouts with their views and the budgets that the partition signed off
with, and is taken from a run of ``make signoff`` with the sign-off
command's release bars and ``make views`` from a clean checkout.

Release 1.6
===========

Release 1.6 repairs the tree-load ring's handshakes across a core reset, on
release 1.5's engine, with both grades kept signed off on one layout. A
resume that returns done now always releases lookups, and a write that
returns done is always applied, whatever the order and overlap of the two
resets. Lookups, their latency and rates, the ports and every other figure
of the interface are as in release 1.5. Both levels are laid out anew at
0.833 ns in the same outlines and signed off by the same four
configurations. It is taken from run S8, a clean checkout of commit
e05a3b2 with ``make signoff`` and the release bars, and ``make views``, on
the layouts of runs P11 and T11. It is commit 3410d65 (``git checkout
3410d65``), which records run S8. Release 1.5 is built from its own commit,
7e263b3.

What changed
------------

Each change names its reason.

Resumes across a core reset (commit e506a7c). The entry stage took a resume
that met an open or closing resume handshake as served by it, and set no
request of its own. Where a core reset set the engine paused again after
that handshake's acknowledge had crossed, the resume returned done and
lookups stayed paused until the host happened to send another: the bench's
new sweep of 96 timings (a resume, a core reset of 5 to 30 cycles falling 6
to 11 ns after it, and a second resume one to four ring edges after the
fall) left ``req_ready`` low in 17 of them at 1.06 GHz and 9 at 1.2 GHz
with the 10 ns ring clock, and in 36 and 38 of 44 with the 1.2 ns one. Such
a resume now waits (``resume_pending``) and raises its own request once the
earlier handshake has closed, and a pause is refused while one waits. The
interface gives the edges at which ``req_ready`` then rises.

Writes across both resets (commit e506a7c). The core reset held the
``clk`` side of each stage's write handshake, and a ring reset that fell
during the core reset lowered the request before the ``clk`` side could act
on it, so a write that had returned done was never applied: five of the
bench's six new cases returned the node's old value. The ``clk`` side's
write registers now have no reset, so a write taken during a core reset is
applied at once, and the registers follow the request back to low after a
ring reset. The review of the repair found one more case of the same kind:
with the ring clock as fast as ``clk``, a write that the exit stage takes at
the edge where the internal ring reset asserts could return done with its
request high for one ring cycle, which a synchronizer can miss. The exit
stage now takes no write at that edge.

Testbench (commit e73018a). The locked bench was opened for this change
alone. ``test=ring_reset`` takes the 96 resume timings and a write of a node
of each partition and of a root node across both resets, and
``test=core_reset`` 44 resume timings with its 1.2 ns ring clock. Every
existing check stays. All twelve runs take 14.4 s together in Verilator.

Review (the Carline-TLE design review, table Ring handshakes across resets).
One round on the specification and the interface alone held the repaired
rules in every case worked and found seven faults in the documents and at
the exit stage (H1 to H7), each with its fix.

Documents. The interface now gives the edges at which ``req_ready`` falls
and rises around a pause, a resume and a core reset, when a pause returns
done and a stage is free again, when ``rsp_valid`` falls in a core reset,
the power-up order of the two resets, which writes the host sends again
after a ring reset and what a beat with ``req_keep`` = 0 takes. The
specification gives the egress credit's edges and derives the ``rsp_``
budget once, from the 0.34 ns insertion bound.

Layout. The top's ECO stage pads a partition pin that comes within 5 ps of
its hold budget, in place of 3 ps (commit 181f7b3), because on the first
top layout of this RTL flat timing found two pins over budget by up to
0.1 ps, 3.2 ps below the stage's own judgement (run record T11).

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.6 come from run S8 on P11 and T11 (the
sign-off command's whole runs and the project's sign-off scripts), and
those of release 1.5 from run S7 on P10 and T10.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, 1.06 GHz / 1.2 GHz
     - 1.5 (P10, T10)
     - 1.6 (P11, T11)
   * - Sign-off, partition and top, both grades
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Resume sweeps, timings that leave ``req_ready`` low
     - 17 of 96 and 36 of 44 / 9 of 96 and 38 of 44
     - 0 of 96 and 0 of 44 at both
   * - Writes across both resets that are lost
     - 5 of 6
     - 0 of 6
   * - Engine power at TT, workload
     - 311.1 / 350.0 mW
     - 310.9 / 349.8 mW
   * - Partition power at TT, workload
     - 47.92 / 53.87 mW
     - 48.00 / 53.96 mW (47.996 at 1.06 GHz)
   * - Engine idle power (``make idle-power``), the macros at idle
     - 12.01 / 12.76 mW, 5.93 mW
     - 12.10 / 12.86 mW, 5.93 mW, no memory clock edge
   * - Partition setup at SS and hold at FF
     - +150.8 / +40.8 ps, +14.7 ps
     - +125.6 / +15.5 ps, +13.2 ps
   * - Top setup at SS and hold at FF
     - +120.2 / +39.2 ps, +13.0 ps
     - +111.0 / +39.4 ps, +10.9 ps
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +126.9 / +32.9 ps, +12.4 ps
     - +113.4 / +33.2 ps, +12.1 ps
   * - ``rsp_ready`` in flat timing, setup
     - +147.5 / +37.5 ps
     - +145.4 / +35.4 ps
   * - Memory gates' enables in flat timing, setup at SS and hold at FF
     - +194.5 / +84.5 ps, +83.7 ps
     - +218.5 / +108.5 ps, +88.7 ps
   * - Static IR drop, partition and top (worse rail)
     - 0.35% and 1.31% / 0.39% and 1.48%
     - 0.35% and 1.31% / 0.39% and 1.48%
   * - Hold and repair cells, partition
     - 2,583 and 1,665
     - 2,397 and 1,637
   * - Hold and repair cells, top (budget cells among the hold cells)
     - 1,656 and 2,472
     - 1,321 (385) and 2,411
   * - Placed cells, partition and top, spares among them
     - 22,918 (377) and 22,869 (351)
     - 22,700 (377) and 22,398 (351)
   * - Synthesized cells, partition and top (sign-off)
     - 17,852 and 17,916
     - 17,847 and 17,928
   * - Top global route, area above 100%
     - 0.8%, tightest 120%
     - 0.6%, tightest 116%
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.20 / 7.25 and 2.00
     - 7.20 / 7.25 and 2.00
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     - 20 cycles

The engine is the same cycle for cycle at both grades, so its lookup rate
per cycle does not depend on the clock. The two uniform-key figures are the
bench's measurements over windows that start at different cycles (cycle
6,883 at 1.06 GHz and 8,365 at 1.2 GHz), because the tree load before the
window runs on the 1 ns ring clock at both grades, and the bench's random
keys in the two windows differ.

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views and is an estimate.
- The partition meets its 1.06 GHz full-rate target of 48.0 mW by
  0.004 mW (47.996 mW), and by 0.24 mW at 1.2 GHz.
- The partition's own setup at 0.833 ns is +15.5 ps, on its ``scan_in[5]``
  input, whose first flop the new placement put far from the pin. Every
  other partition path keeps +41.6 ps or more.
- The top's hold at FF is +10.9 ps in its own sign-off, 0.9 ps above the
  project's 10 ps margin.
- The top's global route leaves 0.6% of the die above 100% of what detailed
  routing can fill, tightest 116% beside the ingress register files (run
  record C11). Detailed routing ends clean.
- The exit stage's new term (H6) guards against a synchronizer missing a
  one-cycle request, which simulation without metastability cannot show, so
  no bench run fails without it.
- ``make rtl-equiv`` proves release 1.5's RTL equal to release 1.4's and
  runs at commit 7e263b3. Release 1.6 changes behaviour on purpose, so no
  equivalence proof against release 1.5 is made; the bench's new cases
  stand for it.
- Flat timing at 0.833 ns meets the project's 30 ps setup margin by 3.2 ps,
  inside the partitions.
- The bench checks the resume bounds only where they bind after a core
  reset: the earliest edge after ``rst_n`` rises, which the design meets
  exactly, and the F+16 bound, which it meets with 25 to 170 cycles to
  spare. It does not check the E+16 bound apart, nor that a pause sent while
  a resume waits returns without done.
- The bench does not control whether a reset asserts at the second or third
  edge, and checks the actions of frames lost in a ring reset only at the
  first and second edges after the fall.
- The DRC deck samples windows at each level, and the two surviving mutants
  (partition 29, top 99) are settled by the project's proofs, which the
  sign-off command does not read.
- The view comparison has no TT session, and the top's own Liberty views
  are not compared with flat timing.

Release 1.5
===========

Release 1.5 recovers power on the same engine, cycle for cycle, with both
grades kept signed off on one layout: lower power at full rate and far
lower power at idle. Every memory clock now stops whenever its port is
idle. Both levels are laid out once, at 0.833 ns, in release 1.4's outlines,
and signed off by the four configurations of release 1.4. It is taken from
run S7, a clean checkout of commit e2eda9d with ``make signoff`` and the
release bars, and ``make views``, on the layouts of runs P10 and T10. It is
commit 7e263b3 (``git checkout 7e263b3``), which records run S7. Release
1.4 is built from its own commit, cbda453.

What changed
------------

Each change names its reason. The testbench is release 1.3's, locked.

Memory clock gates (commit 1cbe988). In release 1.4 each of the 60 memory
clock pins ran in every cycle, and the macros' clock-pin energy was 178 mW
of the engine's 325 mW at 1.06 GHz, most of it still drawn at idle. Each
SRAM ``clk`` and each register file's ``wclk`` and ``rclk``, now separate
ports of the wrapper, is clocked through a clock gate whose enable is the
port's own access enable. The ingress buffer's read gates open on registers
alone (a row waiting or a beat held), as the crossbar's stall that selects
``ren`` arrives too late for a gate's enable at 0.833 ns, and an assertion
holds every read inside its gate's enable. No register changes. The
equivalence tool proves the RTL equal to release 1.4's at both levels, in
both directions and register by register, with the memories' models
(``make rtl-equiv``, commit 73991eb), and ends not equivalent on a copy
whose egress read gate loses its fetches.

Clock trees of the gates (commit 1b1edfd). The partition's SRAM gates are
the kit's x4 gate, which drives the macro pin alone, because as x1 gates
the tree builder took about 40 buffers more to balance them (0.35 mW). At
the top each register-file gate drives a tree buffer beside its macro, and
all 28 gates are fed from the root, which clocks the macros about 60 ps
ahead of their input registers at FF. In release 1.4 these clocks hung on
the register tree, level with those registers, and the macros' hold took
1,381 of the top's 2,881 hold cells. The top now has 1,656.

The top's hold cells (release 1.4's finding R1.4-a). ``make hold-cells``
traces each hold cell by net to the pin it pads and the start of its worst
hold path. Release 1.4's 754 added cells were 551 at the register files'
ports (above) and 270 from the later port registers of release 1.4's early
branch, which the ``rsp_ready`` fix needs and which stay, against 67 fewer
elsewhere (run record T10).

Idle power and the breakdown (commit 1d5ceab). ``make idle-power`` measures
idle power at both levels and both grades on the final netlists, as the
specification defines it, and fails on any rising edge at a memory clock
pin. ``make power-breakdown`` splits sign-off's full-rate power by kind of
cell. Both run in ``make signoff``. Flat timing prints the worst setup and
hold at the 60 gates' enables, and ``make gated-share`` counts the gates and
the clock pins behind them.

Looked at and left. After the memory gates, the breakdown at idle shows the
clock tree up to the gates (4.01 mW), the registers that no gate stops
(1.72 mW: 351 of the partition's 5,553 register clock pins and 676 of the
top's 5,383, the valid bits, pointers, counts, synchronizers and spare
flops) and the gates' own clock pins (0.26 mW). Stopping them would need a
gate at each partition's clock pin, or enables on every valid bit, for at
most 6 mW at idle, which the idle bound does not call for, so they stay. The
partition's tree was tried with a looser leaf slew (``-load_ratio`` 0.7 and
0.8, up to 67 fewer leaf buffers), which cost 14 to 25 ps of setup, and
with the SRAM gates hung on it by hand, which moved the macros or the
register mean by over 20 ps; neither was kept (run record P10). Hold and
repair cells draw 0.9 and 3.9 mW at full rate; the top's hold cells fell
with the register files' clocks, and the rest were left.

Review of the plan. One round on the specification alone found eleven
faults (``doc/design_review.rst``, table Power management), none of them a
lost access, each with the run that covers its fix.

Release 1.4's other findings. The release notes say what commit 8633802
changed after release 1.4, and the comment on the top's port branch gives
the action and its reason, with the trial history in run record T9
(commit 2ec0413). The view comparison's two listed reset groups are kinder
nowhere on P10 and T10, so the list is empty.

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.5 come from run S7 on P10 and T10 (the
sign-off command's whole runs and the project's sign-off scripts), and
those of release 1.4 from run S6 on P9 and T9, with its idle figures from
``make idle-power`` on P9 and T9.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, 1.06 GHz / 1.2 GHz
     - 1.4 (P9, T9)
     - 1.5 (P10, T10)
   * - Sign-off, partition and top, both grades
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Engine power at TT, workload
     - 325.4 / 367.5 mW
     - 311.1 / 350.0 mW (-4.4% / -4.8%)
   * - Partition power at TT, workload
     - 50.05 / 56.49 mW
     - 47.92 / 53.87 mW (-4.3% / -4.6%)
   * - Engine idle power (``make idle-power``)
     - 184.06 / 207.53 mW
     - 12.01 / 12.76 mW
   * - The 46 macros at idle, and memory clock edges in the window
     - 177.09 / 199.69 mW, 60,000
     - 5.93 / 5.93 mW, 0
   * - Partition and top at idle
     - 24.96 and 84.23 / 28.11 and 95.10 mW
     - 2.03 and 3.88 / 2.16 and 4.14 mW
   * - Partition setup at SS and hold at FF
     - +151.0 / +41.0 ps, +15.9 ps
     - +150.8 / +40.8 ps, +14.7 ps
   * - Top setup at SS and hold at FF
     - +110.4 / +40.3 ps, +11.8 ps
     - +120.2 / +39.2 ps, +13.0 ps
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +105.2 / +30.8 ps, +12.5 ps
     - +126.9 / +32.9 ps, +12.4 ps
   * - Memory gates' enables in flat timing, setup at SS and hold at FF
     -
     - +194.5 / +84.5 ps, +83.7 ps
   * - ``rsp_ready`` in flat timing, setup
     - +141.1 / +31.1 ps
     - +147.5 / +37.5 ps
   * - Static IR drop, partition and top (worse rail)
     - 0.37% and 1.40% / 0.42% and 1.58%
     - 0.35% and 1.31% / 0.39% and 1.48%
   * - Clock gates, partition and top
     - 92 and 100
     - 100 and 128
   * - Clock pins behind a gate, partition and top
     - 93.5% and 87.0% (no macro pin)
     - 93.7% and 87.5% (all 8 and 28 macro pins)
   * - Hold and repair cells, top
     - 2,881 and 2,278
     - 1,656 and 2,472
   * - Hold and repair cells, partition
     - 2,459 and 1,566
     - 2,583 and 1,665
   * - SLVT cells, partition and top
     - 0 and 17
     - 0 and 13
   * - Synthesized cells, partition and top (sign-off)
     - 17,893 and 17,886
     - 17,852 and 17,916
   * - Placed cells, partition and top, spares among them
     - 22,711 (390) and 23,802 (364)
     - 22,918 (377) and 22,869 (351)
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.20 / 7.25 and 2.00
     - 7.20 / 7.25 and 2.00
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     - 20 cycles

The full-rate saving comes from the macros (15.6 mW at 1.06 GHz: 2.37 mW a
partition and 6.11 mW at the top), less what the gates, the buffers behind
the top's gates and the new placement add to the clock tree and repair
(1.25 mW). At idle the engine's remaining 12.0 mW is the macros'
leakage (5.93 mW), the clock tree up to the gates (4.01 mW), the registers
that no gate stops (1.72 mW) and the gates' own clock pins (0.26 mW).

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views and is an estimate.
- The partition meets its full-rate target by 0.08 mW at 1.06 GHz (47.92
  against 48.0 mW) and 0.33 mW at 1.2 GHz.
- The top's global route leaves 0.8% of the die above 100% of what
  detailed routing can fill (0.6% in release 1.4), the tightest area beside
  the ingress register files, where the gates and buffers of their clocks
  now stand (run record C11, measured again on T10). Detailed routing ends
  clean.
- The root's slot registers took 276 hold cells more than in T9; that group
  was not traced further.
- At the partition, the equivalence proof's damaged copies (an SRAM gate
  open on writes alone) end undecided, not as a difference, in every job;
  the seen-to-fail case that ends not equivalent is at the top.
- Flat timing at 0.833 ns meets the project's 30 ps setup margin by 2.9 ps,
  inside the partitions.
- The DRC deck samples windows at each level, and the two surviving mutants
  are settled by the project's proofs, which the sign-off command does not
  read.
- The view comparison has no TT session, and the top's own Liberty views
  are not compared with flat timing.
- The bench does not control whether a reset asserts at the second or third
  edge, and checks the actions of frames lost in a ring reset only at the
  first and second edges after the fall.

Release 1.4
===========

Release 1.4 adds a 1.2 GHz grade of the same engine, cycle for cycle: the
core clock at 0.833 ns at SS, 0.63 V and 100 C, everything else as the
specification has it at 1.06 GHz. Both levels are laid out once, at
0.833 ns, in release 1.3's outlines, and that one layout is signed off at
both grades, at 1.06 GHz by ``tle_part`` and ``tle_top`` and at 1.2 GHz by
``tle_part_1200`` and ``tle_top_1200``, which include the grade's locked
limits. It is taken from run S6, a clean checkout of commit de34b1c with
``make signoff`` and the release bars, and ``make views``, on the layouts of
runs P9 and T9. It is commit cbda453 (``git checkout cbda453``), which
records run S6. Release 1.3 is built from its own commit, e6eac1c.

What changed
------------

Each change names its reason. The RTL changed only for the first two, both
keeping every register, and the testbench is release 1.3's, locked.

Root compares (commit 2681f32). Synthesis built the root's 24 key compares
as ripple chains, 18 cells from a node key to ``left_right``, the worst path
of release 1.3 at the grade (+34.9 ps in flat timing at 0.943 ns). They are
now instances of the partition's tree compare, renamed ``tle_key_compare``
and shared by both levels, 8 cells on that path in synthesis.

Egress ready path (commit 0de7c5f). ``rsp_ready`` passed up to six cells to
the output register's enables (an input buffer, two OR2, an inverter, a
buffer and an AO21). Every register and clock gate that it steers now takes
one of two next values made from registers alone, which ``rsp_ready``
chooses in one gate.

Both RTL changes are proved equal to release 1.3's RTL by the equivalence
tool (the root alone and the top with the partition as a black box, and the
egress alone), each seen to fail on a copy with one gate changed.

Early clock branch. The top's port registers now sit about level with its
register tree: the early branch is delayed a tree buffer at a time to a
305 ps mean at SS on the clock-tree stage's estimate, and the output
gates' registers to 315 ps, under a bound of 340 ps on the routed layout
(was 250 ps). That moves about 60 ps from the response outputs, which had
about 150 ps to spare at the grade, to ``rsp_ready`` and the request
inputs.

SLVT output gates. The eight output-register clock gates end ``rsp_ready``'s
paths on 38 to 43 ps of enable setup, and the timing ECO makes them SLVT,
about 8 ps less, and may swap cells of paths still under its margin to
SLVT. The kit reads the SLVT views for that step alone, and the final fill
takes SLVT fillers beside them. T9 holds 17 SLVT cells.

Grid over the buffer macros. The top's drop peaks at the 14 buffer macros,
whose current the analysis joins at each macro's centre. Two M7 pairs over
each macro take it to M8, where release 1.3's grid reached M8 only through
the core's M7 straps, 10.8 um apart. The grid's estimated drop at the
grade's power fell from 2.21% to 1.74% (the floorplan record lists the
straps).

Sign-off at both grades. The constraints take the ``func`` period from
``SDC_CLK_PERIOD`` (943 by default, or 833), and the 40% port budgets
follow it (380 and 340 ps). ``make signoff`` runs all four configurations,
stops before the tops unless both partition runs pass, and runs flat timing
and the view comparison at both periods. Flat timing now prints the worst
check of every port group. CI checks every configuration against the lock
and runs the grade's bench at 0.833 ns. ``make views`` writes the ``func``
constraints of both grades and shows that one set of Liberty views serves
both. The lock's ``tb/pending`` replaces ``signoff/pending``.

Review of the plan. One round on the specification and the plan alone
found twelve faults (``doc/design_review.rst``, table 1.2 GHz grade), each
with the run that covers its fix.

Release 1.3's review findings. The documents name every release by its
commit, since a clone holds no tags. The rows of ``tle_top_eco``, a
configuration that no longer exists, are gone from ``runs/signoff.csv``.
Run record T8 says that its 29 checks come from its own whole run, where
the record check only writes the figures, and S5's 30 from the release run.

After the release. Commit 8633802, after release 1.4's commit, makes the
SLVT clock gate's simulation model a wrapper of the LVT gate's model, where
it had been a copy of it, as the two cells behave alike. It changes no RTL,
constraint, flow script or layout, and the top's scan shift and four-state
reset simulations passed with it on T9's layout.

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.4 come from run S6 on P9 and T9 (the
sign-off command's whole runs and the project's sign-off scripts), and
those of release 1.3 from run S5 on P8 and T8.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3 (P8, T8), 0.943 ns
     - 1.4 (P9, T9), 0.943 ns
     - 1.4 (P9, T9), 0.833 ns
   * - Sign-off, partition and top
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Partition setup at SS and hold at FF
     - +103.4 ps, +10.9 ps
     - +151.0 ps, +15.9 ps
     - +41.0 ps, +15.9 ps
   * - Top setup at SS and hold at FF
     - +47.7 ps, +12.1 ps
     - +110.4 ps, +11.8 ps
     - +40.3 ps, +11.8 ps
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +34.9 ps, +11.5 ps
     - +105.2 ps, +12.5 ps
     - +30.8 ps, +12.5 ps
   * - ``rsp_ready`` in flat timing, setup
     - +40.1 ps
     - +141.1 ps
     - +31.1 ps
   * - Response outputs in flat timing, setup and hold
     - +262.0 ps, +11.5 ps
     - +204.5 ps, +29.0 ps
     - +94.5 ps, +29.0 ps
   * - Port registers' insertion at SS (flow)
     - 224.6 to 241.6 ps
     - 296.3 to 313.3 ps
     - 296.3 to 313.3 ps
   * - Static IR drop, partition and top (worse rail)
     - 0.35%, 1.86%
     - 0.37%, 1.40%
     - 0.42%, 1.58%
   * - Power at TT on the workload, partition and engine
     - 50.15 mW, 325.7 mW
     - 50.05 mW, 325.4 mW
     - 56.49 mW, 367.5 mW
   * - Synthesized cells, partition and top
     - 17,805, 17,864
     - 17,893, 17,886
     - as at 0.943 ns
   * - Placed cells, partition and top, spares among them
     - 23,033 (377), 23,755 (351)
     - 22,711 (390), 23,802 (364)
     - as at 0.943 ns
   * - Repair and hold cells, top
     - 3,032 and 2,127
     - 2,278 and 2,881
     - as at 0.943 ns
   * - Repair and hold cells, partition
     - 1,975 and 2,472
     - 1,566 and 2,459
     - as at 0.943 ns
   * - SLVT cells, partition and top
     - 0 and 0
     - 0 and 17
     - as at 0.943 ns
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.20 and 2.00
     - 7.20 and 2.00
     - 7.25 and 2.00
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     - 20 cycles
     - 20 cycles

The top's sign-off synthesizes the RTL itself, 17,886 cells, where the
flow's synthesis gave 17,904. Power at the grade rises by 12.9% at the
partition and the engine against the clock's 13.2%, as leakage does not
scale. Views against flat timing: within 5 ps at every pin group at both
grades but ``rst_n`` (+5.6 ps at SS) and ``ring_rst_n`` (+5.3 ps at FF),
flat timing's later reference, traced and listed.

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views and is an estimate.
- Flat timing at 0.833 ns meets the project's 30 ps setup margin by 0.8 ps,
  at the partitions' level-5 to level-6 path, which the partition's own
  sign-off reads at +41.0 ps overall. A flop-level rewrite proved equal to
  release 1.3's moved that path by about 30 ps in a trial layout and was
  not taken (run record P9).
- The top has 2,881 hold cells against release 1.3's 2,127, with the cause
  not traced by net (run record T9).
- The top's global route still leaves 0.6% of the die above 100% of what
  detailed routing can fill (run record C11, measured again on T9).
- A proof that pairs every register of the changed RTL with release 1.3's
  could not be run: it ends undecided on release 1.3's own RTL against its
  netlist too, so the proofs compare outputs with every register free.
- The DRC deck samples windows at each level, and the two surviving mutants
  are settled by the project's proofs, which the sign-off command does not
  read.
- The view comparison has no TT session, and the top's own Liberty views
  are not compared with flat timing.
- The bench does not control whether a reset asserts at the second or third
  edge, and checks the actions of frames lost in a ring reset only at the
  first and second edges after the fall.

Release 1.3
===========

Release 1.3 is a base-layer release: both levels are laid out again from one
RTL, in the same outlines and against the same targets. It holds release 1.2's
signed keys in the RTL, carries idle ring slots as sent, corrects the
partition's timing views at the resets, closes the top's port paths on both
levels' reading and makes no cell without a load. It is taken from run S5, a
clean checkout of commit de4a383 with ``make signoff`` and the release bars,
and ``make views``, on the layouts of runs P8 and T8. It is commit
e6eac1c (``git checkout e6eac1c``), which records run S5. Release 1.2 is
built from its own commit (e3f54ea), where ``make eco-gds`` makes its top from
release 1.1's, and release 1.1 from commit 91ccc97.

What changed
------------

Each change names its reason, and the RTL changed only for the first three.

Signed keys in the RTL (release 1.2's change). The ingress buffer's write
port, the ring's entry and exit registers and the root writes' holding
register carry key bit 31 inverted as in release 1.2 (the Carline-TLE
specification, section Key order), now as ordinary source. The encoding
stays on the write side of the ingress buffer, because the worst setup
paths of flat timing start at ``u_root.g_node[*].key_q`` and
``u_ingress.beat_data`` and an inversion behind the buffer would lengthen
them. The patches, the copy in ``build/eco`` and the signed-key ECO script
and its sign-off configuration are gone, while the ECO procedures (spare
search by query, rewiring, incremental routing on chosen layers, the DEF
comparison) stay in ``flow/eco`` for a later metal-only change (the
integration notes, section Metal-only changes).

Idle ring slots carried as sent (release 1.2's failing ``test=idle_keys``).
The partitions' ring stages load every slot's node, key and value at every
edge, valid or not, and every slot register of the ring clears to an
all-zero slot on a ring reset. Every slot returns ten ring edges later with
its op, node, key and value as sent, idle slots and frames offered while
``ring_ready`` is low with valid, done and allowed low, and ``ring_out`` is
never unknown after a ring reset (the Carline-TLE interface, sections Tree
loading and Resets). The review of the change (``doc/design_review.rst``,
table Idle ring slots) found nine faults. Two changed the RTL: the slot
registers inside the ring clear to the encoded all-zero slot, so that
``ring_out`` shows zeros after a reset (R1), and ``req_ready`` and
``ring_ready`` are cleared one edge ahead of their domain's internal reset,
so that no port accepts a transfer at the edge where the registers behind it
clear (R2). The others changed the interface's text and the bench. At
100 MHz the change costs about 25 uW in each partition's power run (the
body flops 19.2 uW against 0.4 uW, the ring clock tree 12.3 uW against
6.3 uW), 0.1 mW for the engine (estimate, TT, the ring idle).

The testbench takes release 1.2's bench as source, with a ring monitor in
every run and ``test=idle_keys`` among the twelve runs that sign-off takes
(it takes in ``test=ring_keys``). All twelve fail on release 1.2's RTL.

Timing views at the resets (run record C15). The view stage adds the clock
pin's minimum tree path back into the setup checks of ``rst_n`` and
``ring_rst_n``, which the writer writes with the release flops' latency
subtracted, by a script that changes exactly those two groups. The view
comparison is among the sign-off scripts and fails past 5 ps.

Ports on both levels' reading (run record C14). The timing ECO times every
port check from the harsher of the top's own reference and the mean clock
arrival over both levels' registers, and repairs the outputs' hold to 10 ps
in that reading (the specification, section Hold margins). The layout
stages' bound on ``rst_n``, which made up for the uncorrected views, is gone.

Cells without loads (run record C16). The top's placement removes the
drivers that timing-driven placement's rebuffering leaves without loads, in
the stage that makes them.

Layout. The partition floorplan keeps release 1.0's frozen outline instead
of sizing the core from the synthesized cells, which the new RTL would have
widened by one pair of sites. Its spare clusters cover every row, since
hold buffers beside the SRAMs ended up to 34.6 um from the nearest cluster
on a first try, and its timing-driven placement holds ``scan_en`` and
``test_mode`` at 0. The top's clock tree stops delaying the output
register's gates at 240 ps, and its timing ECO repairs setup to 34 ps (runs
P8 and T8).

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.3 come from run S5 on P8 and T8 (the
sign-off command's whole runs and the project's sign-off scripts) and those
of release 1.2 from run S4 on P7 and E1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 (P7, E1)
     - 1.3 (P8, T8)
     - Limit or target
   * - Sign-off, partition and top
     - SIGNOFF PASS, 29 and 31 checks
     - SIGNOFF PASS, 29 and 30 checks
     -
   * - Partition setup at SS and hold at FF
     - +98.8 ps, +13.4 ps
     - +103.4 ps, +10.9 ps
     - at least +30 and +10 ps
   * - Top setup at SS and hold at FF
     - +39.8 ps, +12.5 ps
     - +47.7 ps, +12.1 ps
     - at least +30 and +10 ps
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +31.5 ps, +10.6 ps
     - +34.9 ps, +11.5 ps
     - at least +30 and +10 ps, every partition budget met
   * - Flat timing, hold at the response outputs
     - +10.6 ps (sign-off: +45.5 ps)
     - +11.5 ps
     - at least +10 ps
   * - Port registers' insertion at SS
     - 214.7 to 244.0 ps
     - 224.6 to 241.6 ps
     - at most 250 ps
   * - Static IR drop, partition and top (worse rail)
     - 0.35%, 1.86%
     - 0.35%, 1.86%
     - 1% and 2%
   * - Power at TT on the workload, partition and engine
     - 50.39 mW, 326.8 mW
     - 50.15 mW, 325.7 mW
     -
   * - Synthesized cells, partition and top
     - 17,706, 17,847
     - 17,805, 17,864
     - 36,000 and 34,000
   * - Placed cells, partition and top, spares among them
     - 23,531 (364), 23,773 (351)
     - 23,033 (377), 23,755 (351)
     -
   * - Repair and hold cells, top
     - 2,962 and 2,045 (as release 1.1)
     - 3,032 and 2,127
     - no more than release 1.1's
   * - Repair and hold cells, partition
     - 1,839 and 3,197
     - 1,975 and 2,472
     - no more than P7's
   * - Nets without loads at the top
     - 54, six of them behind cells that serve nothing
     - 48, none behind such a cell
     -
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.20 and 2.00
     - 7.20 and 2.00
     - at least 6 and 2
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     - 20 cycles
     - at most 24

Views against flat timing, the worst view-less-flat difference of each pin
group at SS and FF (positive where the view is kinder): ``rst_n`` +200.4 ps
in release 1.2 and +9.1 ps (SS) and +10.3 ps (FF) in release 1.3, where the
rest is flat timing's later reference for the input delay and is listed in
the comparison; ``ring_rst_n`` +91.9 ps and +3.8 ps; every other group within
1.7 ps in release 1.2 and within 5 ps (largest +4.2 ps, ``res_credit`` hold
at SS) in release 1.3.

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views and is an estimate.
- Cell counts. The top has 3,032 repair and 2,127 hold cells against
  release 1.1's 2,962 and 2,045, and the partition 1,975 repair cells
  against P7's 1,839 (its hold cells fell from 3,197 to 2,472). These are
  misses of release 1.3's targets, with their causes in run records P8 and
  T8.
- The top's global route still leaves 0.6% of the die above 100% of what
  detailed routing can fill (run record C11, measured again on T8).
- The partition's hold in its own sign-off is +10.9 ps, at ``scan_in[4]``
  into the first register of chain 4, against +13.4 ps in P7.
- The port registers' insertion reaches 241.6 ps against the 250 ps bound.
- The DRC deck samples windows at each level, and the two surviving mutants
  are settled by the project's proofs, which the sign-off command does not
  read.
- The view comparison has no TT session, and the top's own Liberty views
  are not compared with flat timing.
- The bench does not control whether a reset asserts at the second or third
  edge, and checks the actions of frames lost in a ring reset only at the
  first and second edges after the fall.

Release 1.2
===========

Release 1.2 makes keys two's-complement signed and orders the tree by signed
value, as a metal-only change of release 1.1's top on its spare cells. It is
taken from run S4, a clean checkout of commit 0584a07 with ``make signoff`` and
the release bars, and ``make views``. Its partition is release 1.1's (run
P7), unchanged, and its top is release 1.1's (run T7c) with the change of
run E1. Release 1.2 is built from commit e3f54ea (``git checkout
e3f54ea``). In that tree, release 1.1 is built from
the same sources: ``make top-gds`` builds its top from release 1.1's RTL and
scripts, and ``make eco-gds`` makes release 1.2's top from it.

What changed
------------

Signed keys. The request key and the key of a tree write are two's-complement
signed, and every compare of a lookup is a signed compare (the Carline-TLE
specification, sections Tree and lookup rule and Key order). Everything
else seen at the ports is as in release 1.1: results, the miss's direction
bit (now in signed order), latency, rates, ports, resets, pause and resume,
and the budgets. ``ring_out`` shows exactly what release 1.1 shows for every
frame. The engine carries each key with bit 31 inverted, which maps signed
order onto unsigned order, so the partition's compares are unchanged: the
ingress buffer's write port and the ring's entry register encode the key,
the ring's exit register decodes it, and the root writes' holding register
encodes it again.

The change in the layout. The RTL change is a patch of release 1.1's RTL
(``eco/signed_keys_rtl.patch``), and the bench change one of its bench
(``eco/signed_keys_bench.patch``), which the build applies to a copy. The ECO
stage rewires nine spare inverters and one spare exclusive-OR gate of the
top, moves one pin to another net, and routes the 30 changed nets again on
M2 and M3 (M4 at one buffer pin). No cell is added, removed, moved or
resized, and fill, decaps and taps are as they were. The masks changed are
M1 to M5 and V1 to V4, V4 and M5 only where one old wire goes. Run record
E1 has the spares, the nets, the layers and the slack of each changed path
before and after.

Testbench. The bench compares signed and loads trees whose keys cross zero,
with -2^31, -1, 0 and 2^31-1 among them, through every partition and lane.
New runs check every such key, its neighbours and the extremes, the miss's
direction bit on both sides of zero, negative-key writes at every level in
the top and each partition (``test=signed``), and every kind of ring frame
with keys of both signs (``test=ring_keys``). Run once on release 1.1's RTL,
eleven of the twelve runs fail on their lookup results (for example ``key
80000000 tag 0: got hit 0 value 00000001 node 2046, expected hit 1 value
300d28fe node 1023``). ``test=ring_keys``, whose lookups use negative keys
only and whose ring checks hold in both releases, passes there too. The
strict check that idle slots return their bits as sent is kept as a listed
miss (``test=idle_keys``), which fails on both releases (run record B1).

Sign-off of the changed top. The changed top has a sign-off configuration of
its own (``signoff/tle_top_eco.toml`` in release 1.2's tree) with the top's
locked limits, a frozen table against release 1.1's final layout, equivalence
with the resynthesised release 1.2 RTL and the ``rtl`` check with that RTL, and
goals that no cell is added, removed, moved or resized.

Review findings. The response outputs' hold in the top's sign-off and in
flat timing is traced term by term (run record C14), and the integration
notes say which figure to use. The partition's timing view is compared with
flat timing at every pin group (C15, ``make view-compare`` in the sign-off
scripts). The top's nets without loads are classified (C16, ``make
loadless-nets``).

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.2 come from run S4 (the sign-off
command's runs with the release bars and the project's sign-off scripts on
P7 and E1) and those of release 1.1 from run S3. The partition is the same
in both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1 top (T7c)
     - 1.2 top (E1)
     - Limit
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks with the frozen check
     -
   * - Setup slack at SS, ``func``
     - +39.7 ps
     - +39.8 ps
     - at least 0
   * - Hold slack at FF
     - +12.5 ps
     - +12.5 ps
     - at least 0
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +31.5 ps, +10.6 ps
     - +31.5 ps, +10.6 ps
     - at least 0, every partition budget met
   * - Static IR drop at the top, worse rail
     - 1.86%
     - 1.86%
     - 2%
   * - Power at TT on the workload, the engine
     - 326.8 mW
     - 326.8 mW
     -
   * - Synthesized cells of the top
     - 17,866
     - 17,847 (the resynthesised 1.2 RTL, which equivalence compares with)
     - 34,000
   * - Placed cells of the top without fill, decaps and taps
     - 23,773 (351 spares)
     - 23,773 (351 spares, 10 in use)
     -
   * - Cells added, removed, resized and moved by the change
     -
     - 0, 0, 0 and 0; 33 nets with other wires
     - 0 (the change's goals)
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.22 and 2.00
     - 7.20 and 2.00, keys over the signed range
     - at least 6 and 2
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     - 20 cycles
     - at most 24

Spares. Of the top's 27 clusters, 7 gave gates to the change: nine of the
54 inverters and one of the 27 exclusive-OR gates. The top keeps 287 of its
297 spare gates and all 27 spare flops, and clusters 2, 3 and 24 have no
inverter left (the integration notes, section Spare cells). The partition's
364 spares are all free.

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views and is an estimate.
- Idle ring slots. The release 1.2 request asks that the ring return the key
  bits of every frame as the host sent them, idle slots included. The
  partitions' ring stages load a frame's node, key and value only when its
  valid bit is high, so an idle slot returns an earlier frame's body, in
  release 1.1 as in release 1.2, and the specification says so. The strict
  check (``test=idle_keys``) fails on both releases and stays in the bench
  as a listed miss, outside the twelve runs that sign-off takes. Meeting the
  request needs the partition's ring stages to load every frame, in a
  base-layer release.
- The frozen check's ``layers`` names the layers that must stay as they
  were, so the configuration lists V5 to M9, and the masks of the change
  (M1 to M5 and V1 to V4) are the others. V4 and M5 change only where the
  old wire of one net is removed. The router moved the wires of three nets
  that the change did not touch, one of them a clock leaf net, on M2 to M4.
- The base layers are release 1.1's, so its limits stand: the top's global
  route leaves 0.5% to 0.6% of the die above 100% of what detailed routing
  can fill; the DRC deck samples windows; the two surviving mutants are
  settled by the project's proofs.
- The top's own sign-off reads its outputs more kindly than flat timing
  (+45.5 ps of hold at FF against +10.6 ps), by the sign-off timer's
  reading of output delays and by the partitions' registers in flat timing's
  mean (C14). The partition's timing view reads the resets' setup 92 to
  200 ps more kindly than flat timing (C15). Six inverters without loads
  remain at the top (C16). The fixes are planned for the next base-layer
  release.

Release 1.1
===========

Release 1.1 is taken from run S3, on the layouts of runs P7 (commit 4e9b6bf)
and T7c (commit 3ff9b13), which S3 rebuilt byte for byte from a clean
checkout of commit e97af5c. Its RTL, constraints, testbench and port budgets
are those of release 1.0, and it delivers the same views (listed under
Release 1.0, Contents). Its layouts change as below. Release 1.1
is built from commit 91ccc97 (``git checkout 91ccc97``), whose flows are
those of e97af5c. Release 1.0 stays buildable from its commit, 90588c8.

What changed
------------

Cell recovery by cause. Release 1.0's top held 36,786 placed cells, about
twice its 17,887 synthesized cells. A census of its final database put every
cell in a class by the step that made it and the path it served (run record
C8), and the large classes were removed at their causes. The top's scan
segments are stitched again after the clock tree, in leaf order with the
later branches first (C9). Placement no longer repairs setup under ideal
clocks, the layout tool's noise cures are left out, hold is repaired only at
endpoints that miss the margin, and each register file has tie cells of its
own (C10). The top of T7c has 23,773 placed cells, 351 of them spares, with
2,962 repair cells and 2,045 hold cells against T5's 10,916 and 6,470. With
these cells recovered, the engine places 117,897 cells (four partitions of P7
and the top of T7c), below the specification's about 121,000 and release
1.0's 120,338.

Routing room. Every net between the two halves of the arm crosses beside the
centre, where only M6 runs east to west over the register files. The register
file pairs nearest the centre now stand back from it, with the gap on the
centre's side of each half three times the others (C11). The global route of
T7b, which T7c keeps, leaves 0.5% of the die above 100% of what detailed
routing can fill after the first route and 0.6% after repair, with the
tightest area at 119%, against 2.1% and 2.8% with 123% and 124% in T5. The
release aimed at no area above 100% and did not reach it. Detailed routing
ends without a violation.

Spare cells. Both levels carry spare cells for metal-only ECOs, in clusters
of one each of the kit's common gates, a tie cell and a scan flop, placed so
that no cell is farther than 30 um from a cluster. P7 has 28 clusters with
364 cells and T7c 27 with 351. Their names and connections are given in the
integration notes, section Spare cells.

Testbench lock. The testbench is locked as release 1.0 has it, and the
project's ``tb/`` equals the locked copy. The locked pending list has the one
row ``*``, which would let any bench item stand as pending. The project
delivers no ``tb/pending``, which narrows that row to nothing, so every
bench item must pass.

Partition port buffers. Every output of the partition is driven by a
``BUFx6f`` held at its pin (C13), so the top needs no repair on the
partition's buses (3,287 repair cells in T5, 8 in T7c). The partition's hold
repair aims at 18 ps instead of 15 ps, because flat timing read P6's block
4.4 ps worse than its own sign-off. P7 has 23,531 placed cells against P6's
20,888, and the 213 port buffers and 364 spares are among the 2,643 added.

Output port hold. Flat timing counts the partitions' registers into the mean
clock arrival that the top's port budgets are taken from, so it reads hold at
the response outputs about 4 ps worse than the top's own stages (T7b, +6.8 ps
flat against +10.9 ps in the final stage). The timing ECO now puts a delay
cell ahead of the port buffer of every output with less than 18 ps of hold at
FF. T7c is T7b's routed database taken through the ECO and final stages again,
with 135 such cells, and its flat hold at FF is +10.6 ps in ``func`` and
``shift`` (run S3), which meets the release's aim of 10 ps.

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates. The figures of release 1.1 come from run S3, the sign-off
command's runs with the release bars and the project's sign-off scripts on
P7 and T7c, and the cell counts from the layouts of P7 and T7c.

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 15 15 12

   * - Figure
     - 1.0 partition (P6)
     - 1.0 top (T5)
     - 1.1 partition (P7)
     - 1.1 top (T7c)
     - Limit
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     -
   * - Setup slack at SS, ``func``
     - +81.1 ps
     - +38.9 ps
     - +98.8 ps
     - +39.7 ps
     - at least 0
   * - Hold slack at FF
     - +14.7 ps
     - +7.4 ps
     - +13.4 ps
     - +12.5 ps
     - at least 0
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +41.0 ps, +8.1 ps
     -
     - +31.5 ps, +10.6 ps
     -
     - at least 0, every partition budget met
   * - Static IR drop
     - 0.35%
     - 1.59% VDD, 1.75% VSS
     - 0.35%
     - 1.72% VDD, 1.86% VSS
     - 1% and 2%, 3% in all
   * - Power at TT on the workload
     - 50.1 mW each
     - 328.2 mW for the engine
     - 50.4 mW each
     - 326.8 mW for the engine
     -
   * - Placed cells without fill, decaps and taps
     - 20,888
     - 36,786
     - 23,531 (364 spares)
     - 23,773 (351 spares)
     - about 121,000 for the engine (120,338 in 1.0, 117,897 in 1.1)
   * - Repair and hold cells of the top
     -
     - 10,916 and 6,470
     -
     - 2,962 and 2,045
     -
   * - Global route, share of the die above 100% and tightest area,
       after the first route and after repair
     - not recorded
     - 2.1% and 2.8%, 123% and 124%
     - 0.8% and 0.7%, 118% and 119%
     - 0.5% and 0.6%, 119%
     -
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.22 and 2.00
     -
     - 7.22 and 2.00
     -
     - at least 6 and 2
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     -
     - 20 cycles
     -
     - at most 24

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views, which have a typical view only and carry twice the cells'
  derate at every corner. They are estimates.
- The DRC deck runs on a sample of windows at each level, as every sign-off
  run does (36 of the partition's 144 windows and 145 of the top's 725 in
  run S3), and the register-file and SRAM macros have no layout, so they
  are judged by their LEF pins.
- Two mutants survive sign-off's mutant check, within its bars, the same
  two as in release 1.0 (mutant 100 of the top's control draw and mutant 28
  of the partition's). Each is settled by a proof of the project (``make
  proofs``) that sign-off does not read, and the step from each proof to
  the ports rests on the host protocol.
- The top's global route leaves 0.5% to 0.6% of the die above 100% of what
  detailed routing can fill, with the tightest area at 119% (runs T7b and
  T7c, run record C11). The release's aim of no area above 100% is not met.
  Detailed routing ends without a violation.
- The top's own sign-off reads far more hold at FF at the ``rsp_data``
  outputs than flat timing does (+45.5 ps against +10.6 ps in run S3).
  Only the 4 ps between flat timing and the layout stages was traced, and
  the ECO's 18 ps floor at the output ports allows for it.
- The top's reset path into the partitions is held 40 ps inside its bound by
  a setting of the layout stages, because the partition's timing view does
  not show the partition's input buffer on that path.
- The views' read-back now also counts the open output of every spare gate.
  In run S3 it counted 308 open outputs at the partition and 297 at the top,
  one for each of the 11 gates of every cluster. The top also has 52 nets
  without loads, which have no parasitics, against 46 in release 1.0. The
  read-back names 8 of them (five inverter outputs and three full-adder
  carry outputs), and the others were not looked at. The partition's 2
  cells without loads of release 1.0 are removed at their cause, by a
  dead-logic sweep after setup repair in the placement stage.

Release 1.0
===========

Release 1.0 is taken from commit 90588c8, on which ``make signoff`` with the
release bars and ``make views`` ran from a clean checkout (run S2), on the
layouts of runs P6 and T5. It is checked out with ``git checkout 90588c8``.

Contents
--------

``make views`` writes every hand-off view into ``build/views/tle_part/`` and
``build/views/tle_top/``, and ``make check-views`` reads each one back.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``tle_part``
     - ``tle_top``
   * - Layout
     - GDS
     - GDS with the four partitions merged
   * - Abstract
     - LEF, M6 open in the 21 free bands
     - LEF for the accelerator, M6 open in the 42 bands over the partitions
       and the channels, power on the M9 bump pins
   * - Timing
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - Netlist and parasitics
     - Verilog, SPEF
     - Verilog with the partitions as instances, SPEF
   * - Constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The partition's port budgets, the floorplan record of edges, channels and the
M6 reservation, and the notes for integration are in the integration notes
(``doc/integration.rst``, sections Port budgets, Floorplan record and M6
bands for the NoC buses).

Figures
-------

All timing and power figures rest on the abstract SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Limit
   * - Sign-off, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     -
   * - Setup slack at SS, ``func``
     - +81.1 ps
     - +38.9 ps
     - at least 0
   * - Hold slack at FF
     - +14.7 ps
     - +7.4 ps
     - at least 0
   * - Flat timing, ``func``, setup at SS and hold at FF
     - +41.0 ps, +8.1 ps across both levels
     -
     - at least 0, every partition budget met
   * - Static IR drop
     - 0.35%
     - 1.59% VDD, 1.75% VSS
     - 1% and 2%, 3% in all
   * - Power at TT on the workload
     - 50.1 mW each
     - 328.2 mW for the engine
     -
   * - Placed cells without fill, decaps and taps
     - 20,888
     - 36,786
     - about 121,000 for the engine (120,338)
   * - Lookups a cycle, uniform keys and one repeated key
     - 7.22 and 2.00
     -
     - at least 6 and 2
   * - Latency, ingress buffer read to egress buffer write
     - 20 cycles
     -
     - at most 24

Known limits
------------

- Every timing and power figure rests on the abstract SRAM and register
  file views, which have a typical view only and carry twice the cells'
  derate at every corner. They are estimates.
- The DRC deck runs on a sample of windows at each level, as every sign-off
  run does (145 of 725 windows at the top), and the register-file and
  SRAM macros have no layout, so they are judged by their LEF pins.
- Two mutants survive sign-off's mutant check, within its bars. Each is
  settled by a proof of the project (``make proofs``) that sign-off does not
  read, and the step from each proof to the ports rests on the host
  protocol.
- The top's hold margin at FF is 7.4 ps in sign-off and 8.1 ps in flat
  timing, on scan shift hops between the top's own flops.
- The top's reset path into the partitions is held 40 ps inside its bound by
  a setting of the layout stages, because the partition's timing view does
  not show the partition's input buffer on that path.
- The top has 46 nets without loads and 2 unconnected output pins, and the
  partition 2 cells whose outputs drive nothing (the view read-back of run
  S2). The 46 nets are 32 register-file read bits (bits 60 to 63 of the
  eight egress macros) and 14 carry outputs of full adders.

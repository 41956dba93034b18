====================================
P4: partition whole sign-off passes
====================================

Two fixes followed P3. Each reset synchronizer now gives an enable for the RTL
assertions, made from the reset pin, the cleared flops and the last plain
flop, so that no assertion judges the registers before the reset has reached
them. Synthesis removes it, and the netlist is unchanged. The power workload
runs the ring at its signed-off 10 ns over the bench's window of steady
traffic.

The layout is P3's, unchanged. The whole run, ``signoff run
signoff/tle_part.toml -j 8 --record``, took 882 s and ended::

    SIGNOFF PASS tle_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF
     - +99.8 ps, +10.5 ps
   * - clk latency at SS, skew, clock slew at TT
     - 217.9 ps, 16.5 ps, 20.0 ps
   * - Power at TT on the workload (estimate)
     - 50.1 mW, of which 42.0 mW in the SRAM macros
   * - Static IR drop
     - 0.348% (2.44 mV) against the partition's 1%
   * - Die, utilization
     - 118.37 x 118.80 um, 54.4%
   * - Router violations, DRC markers beyond stock
     - 0, 0
   * - Coverage, mutants, gate simulation
     - pass, pass, 20 of 20

The sign-off lines are kept in ``excerpts/p4_tle_part_signoff.txt`` and the
figures in ``signoff.csv``. Power and timing rest on the abstract SRAM views
and are estimates. The DRC deck checked 36 of 144 windows.

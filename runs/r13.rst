r13: release 2.0
================

Run ``r13`` ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 0c1b959 (53 minutes 56 seconds on 4 threads). It synthesized the RTL with functional ECO 1 in its source (49,854 cells), laid it out with the spare stage and the flow of run ``sp6`` (runs/sp3.rst), judged it with signoff/amv.toml and ran the project's checks. runs/signoff.csv was recorded from it and committed at aa7c073, without the rows of the ECO configuration of release 1.3.

Sign-off
--------

The command ended::

   SIGNOFF PASS amv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 16 goals of release 2.0 passed. Every project check passed in the same run (runs/r13_make_signoff.txt).

.. list-table:: release 2.0 against its limits
   :header-rows: 1

   * - figure
     - ``r13``
     - limit
   * - setup at SS, both modes (sign-off)
     - +70.8 ps
     - +40 ps or more
   * - hold, every corner and mode (sign-off)
     - +9.6 ps (``shift`` at FF), ``func`` +10.2 ps at FF
     - +8 ps or more
   * - ``core_clk`` / ``cfg_clk`` insertion, SS
     - 292.6 / 282.8 ps
     - 307.4 / 420 ps
   * - ``core_clk`` skew, SRAM clock pins counted
     - 43.5 ps
     - 67.3 ps
   * - largest clock slew at any tree pin, SS
     - 57.0 ps (12,223 pins)
     - 58.8 ps
   * - worst SRAM input hold at FF
     - +11.2 ps (CP store 0 ``wd_in[131]``)
     - +8 ps or more
   * - workload power, typical corner (estimate)
     - 74.25 mW
     - 75.0 mW
   * - cell area, spares included
     - 10,898.3 um2
     - 11,031 um2
   * - cell area, spares left out
     - 10,771.3 um2
     - 10,868 um2
   * - spares: share, worst reach
     - 1.17% (127.0 um2 in 72 clusters), 28.0 um
     - 1.5%, 30 um
   * - clock wire above the leaf buffers
     - M6 and M7 only (59.7 um of pin access below M6 on 196 nets)
     - M6 and M7 only
   * - throughput 4x4 and 8x8, list latency
     - 4,000 and 3,953 pairs per 1,000 cycles, 18 cycles
     - 4,000 and 3,953, 18 cycles
   * - SLVT cells, hold buffers
     - 14.9%, 2.5%
     - 25%, 10%
   * - static drop VDD, VSS (estimate)
     - 1.26%, 1.38%
     - 2%
   * - DRC, LVS
     - clean
     - no class beyond a stock block's

Against release 1.3 (run ``r12``) setup rose from +49.1 to +70.8 ps, hold stayed near +9.5 ps, and the SLVT share rose from 5.4% to 14.9% with the area recovery after the tree. The skew fell from 53.7 to 43.5 ps. Power rose from 73.88 to 74.25 mW.

Release bars
------------

``signoff run signoff/amv.toml --release`` on this build, with the checkout at aa7c073 (the recorded runs/signoff.csv) and its own output folder, gave, as printed::

   SIGNOFF PASS amv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held all 19 recorded figures (runs/r13_release_signoff.txt).

Hand-off
--------

``make handoff`` wrote every view and report on the build of this run. The pin orders equal doc/pins, every port of the hand-off SDCs is within 1 ps of the block's constraints, the clock-layer check passed on the hand-off database, and the spare-cell report lists the 1,296 spares with their places and tie nets (runs/r13_spares.txt holds its first lines). The read-back of the Liberty views passed at every port: the ``core_clk`` outputs at the slow corner were within 5.2 ps, against the 6.1 ps at ``fo_valid`` in releases 1.2 and 1.3 (runs/r13_view_check.txt). The timing, transition, drop and clock-layer excerpts are runs/r13_timing.txt, runs/r13_transition.txt, runs/r13_ir.txt, runs/r13_clock_layers.txt, runs/r13_ir_VDD.png and runs/r13_ir_VSS.png, and the layout picture with the spare clusters in red is runs/r13_layout.png.

``make signoff-timer-compare`` ran the sign-off's slack check on the routed design under the block's constraints and under the hand-off SDCs, and failed on 750 of 19,572 port checks (runs/r13_signoff_ports.txt)::

   FAIL func SS: input ci_data[0] hold differs by -2.3 ps
   FAIL func SS: input ci_data[0] setup differs by -2.3 ps
   19572 port checks compared, 750 failed

Every ``core_clk`` input at the slow corner, in both modes, the scan inputs in ``shift`` among them, has 2.3 ps more slack under the hand-off SDC than under the block's constraints; at the typical corner the difference is 0.9 ps and at the fast one 0.5 ps the other way. The hand-off SDC takes the mean ``core_clk`` arrival, 251.272 ps at SS, and the early and late arrival of the register nearest it from the router's timer on the routed database; the sign-off timer reads the block's constraints with a reference register of its own choosing. The two readings were 1.2 to 1.4 ps apart the other way in release 1.2 (run ``r10``) and within 1 ps in release 1.3. The miss is on the optimistic side for the SoC this time, and is listed in signoff/pending. The reference registers of the two timers were not compared in this run.

Not run or still open
---------------------

- The drc check ran its deck on 87 of the die's 435 windows, as in every earlier run, and left 72,607 markers of 14 rules that stock blocks break too unjudged.
- No metal-only ECO has been made with the spares yet, so the plan's rules for a used spare (stitching a used spare flop, the ECO's own spare check) have not run.

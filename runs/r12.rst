r12: release 1.3
================

Run ``r12`` ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 5e4e4bd (108 minutes). In one make run it rebuilt release 1.2 from the committed flow, judged it with signoff/amv.toml and ran the project's checks on it, then applied the ECO patches, built the ECO revision on that routed database with the ECO stage, judged it with signoff/amv_eco1.toml and ran the project's checks on the ECO layout. This is the single run from one commit that run ``r11`` lacked. runs/signoff.csv was unchanged by the recording, so both configurations gave exactly the figures of ``r11``.

Both sign-offs
--------------

Release 1.2 ended as in ``r10`` and ``r11``::

   SIGNOFF OPEN amv (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is the cell-area aim of release 1.1 (10,760 um2 against 10,640), listed in signoff/pending. The ECO revision ended::

   SIGNOFF PASS amv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``frozen`` (7 of 7, the except list allowing 9 clock-tree and 383 placement changes), ``equiv``, ``rtl``, ``gatesim`` (18 of 18 items, the patched testbench on the ECO netlists) and all 18 goals among the passes. ``make signoff`` exits with an error because the ``amv`` configuration is open. Every project check passed on both layouts. The summary lines of both configurations and of the checks are in runs/r12_make_signoff.txt.

.. list-table:: project checks of ``make signoff``
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3 (ECO)
     - limit of the ECO revision
   * - largest clock slew, SS
     - 56.7 ps (12,172 pins)
     - 56.7 ps (12,181 pins)
     - 58.8 ps
   * - ``core_clk`` skew, SRAM clock pins counted
     - 53.9 ps
     - 53.7 ps
     - 67.3 ps
   * - ``core_clk`` and ``cfg_clk`` insertion, SS
     - 295.2 ps, 278.2 ps
     - 295.2 ps, 278.4 ps
     - 307.4 ps, 420 ps
   * - cells without taps, cell area
     - 77,412, 10,760 um2
     - 77,810, 10,799 um2
     - 10,868 um2
   * - SLVT cells, hold buffers
     - 5.4%, 2.1%
     - 5.4%, 2.1%
     - 25%, 10%
   * - clock layers
     - met, 57.7 um of pin access
     - met, 57.8 um of pin access
     - M6 and M7 only
   * - SRAM input hold, FF
     - +11.39 ps
     - +11.47 ps
     - +8 ps
   * - scan shift
     - 16 chains, 10,280 flops
     - 16 chains, 10,289 flops
     - every chain
   * - four-state reset check
     - pass, 3,489 port samples
     - pass, 3,489 port samples
     - no unknown control output

The sign-off's figures of the ECO revision: setup +49.1 ps and hold +9.5 ps, 73.88 mW on the workload at the typical corner (an estimate, since the SRAM power is the specification's budget), 4,000 and 3,953 pairs per 1,000 cycles and 18 cycles of list latency, 49,854 cells after synthesis. The edit counts are those of ``r11``: 781 cells added, 383 removed, none moved and 1,899 nets rerouted. The mutant check of the patched RTL left three of its 30 mutants alive, the same three as on the released RTL: the reset value of the intake's CTU column, bit 2 of the gradient unit's height shift, and bit 8 of the lane's clip compare. The testbench's notes give the reason for each (Peppermint-AMV testbench, Mutants that no legal stimulus reaches). The first rests on the intake discarding every CU after a core reset until a first CU of a picture, which the ECO keeps, since an outside CU in that wait is discarded as well.

Release bars
------------

``signoff run signoff/amv_eco1.toml --release`` on this build, with the checkout at 5e4e4bd and its own output folder, gave, as printed::

   SIGNOFF PASS amv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held all 19 recorded figures of runs/signoff.csv (runs/r12_eco_release_signoff.txt).

Hand-off
--------

``make -k eco-handoff`` wrote every view and report of the ECO revision. The pin orders equal doc/pins, every port of the hand-off SDCs is within 1 ps of the block's constraints, the clock-layer check passed on the hand-off database, and the timing, transition and drop reports are byte for byte those of ``r11`` (runs/r12_eco_timing.txt, runs/r12_eco_transition.txt, runs/r12_eco_ir.txt, runs/r12_eco_clock_layers.txt, runs/r12_eco_ir_VDD.png, runs/r12_eco_ir_VSS.png). The read-back of the slow Liberty view misses at ``fo_valid`` as before, 96.292 ps against 102.397 ps in the routed design, 6.105 ps against an allowance of 6 ps, with every other port within its allowance (runs/r12_eco_view_check.txt). That miss is not taken up in release 1.3 and stays in signoff/pending.

``make eco-signoff-timer-compare`` then ran the sign-off's slack check on the ECO layout under the block's constraints and under the ECO's hand-off SDCs: 19,572 port checks compared, 0 failed, with the same table as in ``r11`` (runs/r12_eco_signoff_ports.txt).

The released testbench, unpatched, ran on the ECO revision's RTL with ``make eco-released-bench``: 12 of its 14 bench items passed, among them 7 of its 9 runs with the released figures (4,000 and 3,953 pairs per 1,000 cycles, 18 cycles), and ``test=axi`` and ``test=resets`` failed where they read ``ID`` ("register 0x018 reads 0x414d5602, expected 0x414d5601"), which the ECO revision changes as it must (runs/r12_eco_released_bench.txt).

A first ``make eco-handoff`` without ``-k`` stopped at that read-back, as the rules intend. A second attempt ran the hand-off and the timer comparison side by side. Both rebuild build/eco/views, so the comparison was stopped and both were run again one after the other. The figures above come from that second pair.

Not run or still open
---------------------

- The cell-area aim of release 1.1 under signoff/amv.toml, the Liberty read-back at ``fo_valid``, and the released testbench's reads of ``ID`` stay in signoff/pending.
- The drc check ran its deck on 87 of the die's 435 windows, as in every earlier run.

r19: release 2.2
================

Run ``r19`` is ``make signoff SIGNOFF_ARGS=--record`` in a new clone at commit 528097d, which builds release 2.2 from synthesis and judges it, followed by ``make -k handoff`` and ``make layout-picture`` on the same build. It took 38 minutes to the end of the project's checks. The sign-off ended in::

   SIGNOFF PASS amv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check of ``make signoff`` passed (runs/r19_make_signoff.txt). ``signoff run signoff/amv.toml --release`` on the same build, with the checkout at 528097d and runs/signoff.csv as the run had written it, gave::

   SIGNOFF PASS amv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check at 19 of 19 (runs/r19_release_signoff.txt). The register comparison (``rtl``) passed with the row stop at 64 in a register of its own, where runs ``r15`` and ``r18`` had failed it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, ``r13``
     - ``r18``
     - ``r19``
   * - setup, SS
     - +70.8 ps
     - +70.8 ps
     - +69.6 ps
   * - hold, worst (FF)
     - +9.6 ps
     - +10.2 ps
     - +10.1 ps
   * - ``core_clk`` insertion, skew
     - 292.6 ps, 43.5 ps
     - 305.3 ps, 42.4 ps
     - 304.3 ps, 64.7 ps
   * - largest clock slew, SS
     - 57.0 ps
     - 57.3 ps
     - 57.9 ps
   * - SRAM input hold, FF
     - +11.2 ps
     - +11.4 ps
     - +11.7 ps
   * - cell area, placed cells
     - 10,898 um2, 79,742
     - 10,894 um2, 80,048
     - 10,881 um2, 78,895
   * - workload power (estimate)
     - 74.25 mW
     - 74.05 mW
     - 74.21 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.26%, 1.38%
     - 1.26%, 1.38%
     - 1.26%, 1.38%

Synthesis gave 50,275 cells, 10,298 of them registers, and 19,957.2 um2 with the macros; the sign-off counts 50,261 cells in the synthesized netlist. No trunk driver of the clock tree was swapped (the largest slew on a chain-loaded net was 46.0 ps against the aim of 48 ps). The ``core_clk`` skew of 64.7 ps is set by the SRAM clock pins (213.6 to 278.3 ps against registers at 243.0 to 274.2 ps) and stays inside the 67.3 ps that the releases hold. The latest pin of the tree, at 304.3 ps, is the clock pin of ``u_fref_bank3``.

Hand-off
--------

``make -k handoff`` wrote every view and report. Its comparison of the hand-off SDC with the block's constraints failed at first on the hold check of ``ci_ready``, 21.4 ps stricter under the hand-off SDC at the slow corner against an allowance of 16.0 ps (runs/r19_handoff.txt). The allowance was the spread of the reconvergence credit over the outputs' setup paths. The hold path of ``ci_ready`` now starts at the core reset synchronizer, through the port's reset gate, and shares 39.2 ps of credit with the reference register, while the hand-off SDC gives every ``core_clk`` output the least credit of a setup path, 17.9 ps. The comparison of e732cc7 also allows each output its own credit less that least one, and then passed at every port on the same build. Its bad input still fails (``make handoff-bad``).

The read-back of the slow Liberty view failed at ``fo_valid``, 6.14 ps stricter than the routed design against the 6 ps allowed (6.24 ps in ``r16``, within 6 ps in ``r18``). The view's clock-to-output arc takes the long-life cell derate on its whole delay, wires included, and ``fo_valid`` has the longest output path of the block. The miss is on the safe side and is listed in signoff/pending. The timing, transition, IR drop and clock-layer reports are runs/r19_timing.txt, runs/r19_transition.txt, runs/r19_ir.txt with the drop maps runs/r19_ir_VDD.png and runs/r19_ir_VSS.png, and runs/r19_clock_layers.txt. The layout picture is runs/r19_layout.png.

``make signoff-timer-compare`` on this build passed all 19,568 port checks: every input within 0.001 ps of the block's constraints in the sign-off timer, and every output stricter under the hand-off SDC, by up to 34.9 ps at the slow corner in the functional mode (runs/r19_signoff_ports.txt).

r10: release 1.2
================

Run ``r10`` was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit ed74e9c, the flow of run ``m1``, in 77 minutes. Synthesis, placement and the clock tree equal those of ``r9``, and every figure of the routed design equals that of ``m1``: the flow is deterministic at its fixed thread count. Global routing printed::

   clock nets above the leaf buffers: 201
   clock nets above the leaf buffers with guides below M6/M7: 5 of 201 M2 1.1 um, M3 0.6 um, M4 4.0 um, M5 0.4 um

Detailed routing and the ECO rounds ended with no violation, and the trunk stage found no net to route again. The sign-off ended as printed::

   SIGNOFF OPEN amv (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the cell-area goal of release 1.1 (10,760 um2 against 10,640), which this release did not take up again. Every project check of ``make signoff`` passed, the corrected clock-layer check among them (runs/r10_make_signoff.txt)::

   trunk 201 nets M2=9.6 M3=14.1 M4=18.4 M5=15.6 M6=3785.8 M7=3841.7
   pin access below M6/M7 on trunk nets within 1.0 um a pin: 57.7 um
   clock layer check: pass

``signoff run signoff/amv.toml --release``, on a copy of the build with the checkout at acc68fc (which holds the recorded figures), printed ``SIGNOFF FAIL amv (not signed off): 28 passed; failed: goals``, with the record check passing 19 of 19 (runs/r10_release_signoff.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``r5``)
     - release 1.1 (``r9``)
     - release 1.2 (``r10``)
     - limit of the release
   * - clock nets above the leaf buffers with wire below M6 beyond 1 um a pin (corrected check)
     - none
     - 97 nets, 1,466 um
     - none
     - none
   * - setup at SS, ``func`` (sign-off)
     - +48.5 ps
     - +84.8 ps
     - +69.1 ps
     - +40 ps or more
   * - hold, worst of both modes and three corners (sign-off)
     - +8.6 ps
     - +8.8 ps
     - +9.8 ps (``shift`` at FF)
     - +8 ps or more
   * - ``core_clk`` / ``cfg_clk`` insertion, SS
     - 292.8 / 270.8 ps
     - 293.6 / 276.2 ps
     - 295.2 / 278.2 ps
     - 307.4 / 420 ps
   * - ``core_clk`` skew, SS, SRAM clock pins counted
     - 64.1 ps
     - 52.9 ps
     - 53.9 ps
     - 67.3 ps
   * - largest clock slew, SS
     - 56.0 ps
     - 56.5 ps
     - 56.7 ps
     - 58.8 ps
   * - SRAM input hold at FF
     - +22.1 ps
     - +11.0 ps
     - +11.4 ps (CP store 0 ``wd_in[207]``)
     - +8 ps or more
   * - workload power, typical corner (sign-off)
     - 77.49 mW
     - 73.82 mW
     - 73.82 mW
     - 75.0 mW
   * - cell area after routing (sign-off)
     - 11,823 um2
     - 10,754 um2
     - 10,760 um2
     - 10,862 um2
   * - SLVT cells, hold buffers (own check)
     - 2.4%, 6.4%
     - 7.6%, 2.1%
     - 5.4%, 2.1%
     - 25%, 10%
   * - static IR drop VDD, VSS (estimate)
     - 1.28%, 1.41%
     - 1.26%, 1.38%
     - 1.26%, 1.38%
     - 2%
   * - DRC, LVS (sign-off)
     - clean
     - clean
     - clean
     - no class beyond a stock block's

Every limit of the release holds. The die, macro placement and pin orders are those of release 1.0 (``pin order: pass`` against doc/pins in ``make handoff``). Setup is 15.7 ps lower than in ``r9`` because the routing after the tree differs, and the timing repair with it (run ``m1``, Results). The SLVT share fell from 7.6% to 5.4% with the same repair steps; the cause was not read out of the repair logs.

Hand-off
--------

``make handoff`` on the build of ``r10`` wrote every view, found the pin orders unchanged, checked the hand-off SDCs port by port against the block's constraints (every port within its allowance) and wrote the report set (runs/r10_timing.txt, runs/r10_transition.txt, runs/r10_ir.txt, runs/r10_clock_layers.txt, runs/r10_ir_VDD.png and runs/r10_ir_VSS.png). The read-back of the Liberty views failed on one port (runs/r10_view_check.txt)::

   FAIL setup fo_valid (output, core_clk): 95.862 ps against 101.959 ps, off by -6.097 ps, allowed -6.000 to +6.000

The slow view is 6.1 ps pessimistic at ``fo_valid``, against the 6 ps that the read-back allows (5.9 ps on the same port in ``r9``). The view takes the long-life cell derate on the whole of a clock-to-output arc, so it derates the wires of that arc as well, and the routed design's timing does not. ``fo_valid`` has a long one: its register, ``u_field.fo_valid``, drives the pin at the south-west corner of the die through eleven repeaters, 410.6 ps from the register's clock pin to the port, against 390.2 ps in ``r9``. The miss is on the safe side for the SoC, and every other port is within 5.3 ps (inputs within 1.3 ps). It is listed in signoff/pending. The rest of ``make handoff`` was run with ``make -k`` and passed.

``make signoff-timer-compare`` failed on 750 of 19,572 port checks (runs/r10_signoff_ports.txt)::

   FAIL func SS: input ci_data[0] hold differs by 1.4 ps
   FAIL func SS: input ci_data[0] setup differs by 1.2 ps
   19572 port checks compared, 750 failed

Every ``core_clk`` input at the slow corner, in both modes, has 1.2 ps (setup) to 1.4 ps (hold) less slack under the hand-off SDC than under the block's constraints in the sign-off timer, against the comparison's 1 ps; ``r9`` had 0.8 ps at most. The offsets of the hand-off SDC are measured in the router's timer, which put the mean ``core_clk`` arrival at 252.939 ps and took ``u_intake.in_data[11]`` (early arrival 27.255 ps before the mean) as reference register. The open timer that the sign-off runs, on the same DEF and SPEF, put the mean at 253.009 ps and took ``u_writeback.line_high[4]`` (25.940 ps before it), and the difference of 1.3 ps is the miss. The hand-off SDC is the stricter, so the miss is on the safe side. Outputs had 7.8 to 35.3 ps more slack under the block's constraints in the functional mode and up to 53.3 ps in shift, as intended.

A fix was tried (commit 12bfb8d): the arrival and read-back sessions of the hand-off were moved to the open timer, on the routed DEF. They stopped at the first port, because a path end of the open timer has no method for its clock reconvergence credit, which the output offsets of the hand-off SDC take from each output path. The change was taken back (commit d2466f3), and the miss is listed in signoff/pending.

In the router's timer on the hand-off SPEF, the reports give setup +63.9 ps at SS and hold +9.9 ps in ``shift`` at FF, against +69.1 and +9.8 ps in sign-off, on the same worst setup path.

Not run on ``r10``: no figure of the sign-off was left out; the scan capture of the clock gates' enables is still untested, as in release 1.1 (Design review, finding 26).

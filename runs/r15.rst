r15: first layout of release 2.2
================================

Run ``r15`` built the repaired RTL of release 2.2 (commit d329da6, with the testbench of release 2.1) from synthesis in a new clone, wrote the hand-off views, and ran the whole sign-off on it. Run ``r15b`` built commit 9e8d3a6 in a second clone up to the routed layout and ran the sign-off's ``equiv`` and ``rtl`` checks only.

Layout
------

Synthesis gave 50,052 cells, 198 more than release 2.0, for the ``output_wait`` register, the gated outputs and the wider intake counts. The flow ran through to the routed layout in 7 minutes, with no change of script or setting. The sign-off gave these figures beside those of release 2.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, ``r13``
     - ``r15``
   * - setup slack, SS
     - +70.8 ps
     - +68.9 ps
   * - hold slack
     - +9.6 ps
     - +10.1 ps
   * - cell area
     - 10,898 um2
     - 10,915 um2
   * - workload power (estimate)
     - 74.25 mW
     - 73.92 mW
   * - wire length
     - 866,490 um (as recorded in runs/signoff.csv)
     - 840,160 um

The ready and valid outputs are now timed from the second stage of their domain's reset synchronizer through its buffer tree as well. In the router's timer on the hand-off parasitics the worst setup slack at SS is 151.2 ps at ``fo_valid``, 177.8 ps at ``ci_ready``, 275.9 ps at ``byp_out_valid`` and 1,116.4 ps or more at the AXI4-Lite outputs (build/views/check/project_func_slow.rpt of the run).

Sign-off
--------

The sign-off ended in::

   SIGNOFF FAIL amv (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails on every new layout until its figures are recorded (wire length 840,160 um against 866,490 um recorded), and ``make signoff SIGNOFF_ARGS=--record`` records them. The ``rtl`` check, which compares the routed netlist with the RTL register by register from matching start states, failed::

   fail registers: 1160 of 8591 registers' next states differ from the RTL: u_builder.u_construct.cand_cp[0], ...
   fail macros: 512 of 1558 macro inputs differ from the RTL: u_line_bank3.u_macro/wd_in[0], ...

The only intake register among its points was ``u_intake.outside``, listed as undecided, and every register that failed lies behind it (the constructed candidates, the field queue and output, and the write data of the field and line stores). The equivalence check of the synthesized netlist against the RTL (``make equiv-synth``) passed in 16 s, since it compares from reachable states. In the RTL of d329da6 the bottom test of the judgement added the 7-bit CTU row, shifted by four, in an 11-bit sum, which wraps for row values that the saturating count never reaches (127). Commit 9e8d3a6 judges a row from 64 on by its own bit and keeps the 6-bit row in the sum, as release 2.0 did, which gives the same result in every reachable state.

Run ``r15b`` on 9e8d3a6 (setup +74.9 ps and hold +9.6 ps in the flow's own timer) then gave::

   PASS  equiv        6 of 6 items passed, 54 s
   PASS  rtl          7 of 7 items passed, 521 s
           note: not a full proof: 643 of 33346 compare points rest on 20000 random cycles (u_line_bank3.u_macro/addr_in[4], u_line_bank1.u_macro/addr_in[5], u_builder.u_construct.cand_cp[100] and 640 more)

Not run in ``r15b``: every other check of the sign-off and the project's own checks, which the release run ``r16`` makes on the same commit's RTL.

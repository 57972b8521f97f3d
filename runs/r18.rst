r18: second release run of release 2.2
======================================

Run ``r18`` is ``make signoff SIGNOFF_ARGS=--record`` in a new clone at commit 68f4096, with the clock tree rule of f55faff, followed by ``make -k handoff`` and ``make layout-picture``. It took 36 minutes to the end of the project's checks. The tree came out as in trial ``r17c``: no trunk driver was swapped (slews 19.9 to 39.1 ps against the aim of 48 ps), and the clock tree check passed with ``core_clk`` insertion 305.3 ps, skew 42.4 ps and the largest clock slew 57.3 ps. Every other project check passed too (SRAM input hold +11.4 ps, the scan shift through all 16 chains, the four-state reset check), and ``make handoff`` passed, the slow Liberty read-back at ``fo_valid`` among it. The sign-off command ended in::

   SIGNOFF FAIL amv (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same lines as run ``r15``::

   fail registers: 1160 of 8591 registers' next states differ from the RTL: u_builder.u_construct.cand_cp[0], ...
   fail macros: 512 of 1558 macro inputs differ from the RTL: u_line_bank3.u_macro/wd_in[0], ...

This time ``u_intake.outside`` and ``u_intake.ready`` were both undecided. The synthesized netlist was the same as in ``r16``, where the check passed, and only the clock tree and the repairs after it differed, so the outcome of the proof at these two registers depends on the layout's buffering. The failing registers are those that the check compares by random runs, behind registers that exist in only one of the two designs, and each of them lies behind the intake's judgement. The equivalence check of the synthesized netlist against the RTL passed in this run as in every other.

Commit 9e8d3a6 had folded the CTU row's stop at 64 into the judgement as an extra term beside the adders and comparators of the bottom test, and synthesis was free to share logic between the two. Commit 6dd4043 judges a row from 64 on in a register of its own (``beyond``), so that the next state of ``outside`` and ``ready`` is the function of release 2.0 again, which the check proved in every run of that release. Run ``r19`` is the release run with it.

Figures of ``r18`` in sign-off: setup +70.8 ps, hold +10.2 ps, 10,894 um2 of cells, 80,048 placed cells, 74.05 mW (an estimate), 854,840 um of wire.

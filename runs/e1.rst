e1: functional ECO 1, development of the ECO stage
===================================================

Runs ``e1a`` to ``e1d`` developed the ECO stage (eco/eco1.tcl) and the patch script (scripts/eco_patch.py) on the routed database of run ``r10`` (release 1.2, commit ed74e9c), from work trees before commit 2866abe. Their layouts were not signed off as a whole. Timing figures are the stage's own, on the open extractor's parasitics in the router's timer at the slow corner; the sign-off's figures are in the record of run ``e2``.

Finding the changed registers
-----------------------------

Registers keep their names from one synthesis to the next, but gates and nets do not, and synthesis of the whole block restructures logic far from an edit. A first comparison of the two synthesized netlists by the structure of each register's fan-in found 8,908 of 12,736 endpoints different for a change of the ``ID`` constant alone. The patch script therefore compares function: it simulates the routed netlist and the resynthesized one on 8,192 random patterns at every register output, port and macro output, with ``scan_en`` held at 0, in eight slices whose share of ones runs from 1/16 to 15/16 so that decodes of wide fields are hit. An endpoint whose values differ has a changed cone. A gate of such a cone is copied only when no net of the routed design carries its values; otherwise the cone is joined to that net. Equal values on random patterns are not a proof: the sign-off's ``equiv`` check proves the ECO netlist against the resynthesized RTL, and a missed endpoint fails there.

e1a: the ``ID`` constant alone
------------------------------

With only ``ID`` changed, the script found 2 changed endpoints (``u_axi_regs.axi_rdata[0]`` and ``[1]``) and 7 new gates. The stage removed 5 gates left without loads, added 3 repair cells and rerouted 32 nets; the stage's timer read setup +63.9 ps and hold +9.6 ps after one repair round. The sign-off command, run with ``--only frozen,equiv`` on this layout, passed both: ``frozen`` with 7 of 7 items (5 cells excepted) and ``equiv`` with 6 of 6 items in 110 s.

e1b: the first full patch
-------------------------

The first version of eco/rtl.patch changed 138 endpoints and added 9 registers, with 398 new gates. Three things stopped or spoiled the run, each fixed before ``e2``.

* Clock gates. The row copy's capture and request registers load on the CTU end, which the patch widens by the carried end, so the gate that synthesis had put on them needs the new enable. The 22 registers of the picture size, ``bipred_zero`` and ``waiting_first`` lost their gate in the new synthesis. The script now gives a routed gate and all its copies the new enable where every register behind it agrees (``clockgate$_30`` and ``$_31``), and ties the enable of a gate high where none of its registers is gated any more (``clockgate$_274`` and ``$_275``), so that no register leaves its leaf net.
* The scan chain trace stopped at ``scan_in[13]``, whose port buffer drives a pair of repair inverters; the trace now passes inverters too.
* The new ``cfg_clk`` register ``u_axi_regs.error_clear[2]`` was placed at the mean of its loads, far from the leaf net that it was given. The leaf's slew rose to 107.9 ps at its buffer and 138.2 ps at the new register, and hold at ``u_axi_regs.ar_word[0]`` on the same leaf fell to -0.6 ps. A new register now moves beside the nearest register of the leaf net that it joins.

The setup slack of ``e1b`` then swung between +25.6 and +50.3 ps from one repair round to the next at ``u_intake.pic_width[8]``. Its path ran from the CTU position through the judgement's adders (a chain of full-adder and majority gates) into the latch enable of the picture size, and through three hold buffers that repair had put on the mux output, which the short path from the register domain shares. The RTL patch now leaves the outside CU's wait for the copy out of that latch enable, since a first CU of a picture waits for the copy anyway, which takes the adders off the path. The stage's repair rounds now also run while setup is under the 40 ps margin, not only while it is negative.

.. list-table::
   :header-rows: 1

   * - run
     - new gates, registers
     - cells added, removed
     - nets routed
     - setup (stage)
     - hold (stage)
     - slew and load misses
   * - ``e1a``
     - 7, 0
     - 10, 5
     - 32
     - +63.9 ps
     - +9.6 ps
     - 0
   * - ``e1b``, first placement of the new registers
     - 398, 9
     - 609, 256
     - 1,045
     - +29.3 ps
     - -0.6 ps
     - 16
   * - ``e1b``, registers beside their leaf
     - 398, 9
     - 599, 256
     - 1,032
     - +25.6 ps
     - +9.6 ps
     - 0

e1c and e1d: the equivalence check finds two false joins
--------------------------------------------------------

The layout of ``e1b``, with the latch enable fixed (commit dd1c6c8), reached +55.5 ps of setup and +9.5 ps of hold in the stage, and the sign-off of signoff/amv_eco1.toml passed ``frozen`` (7 of 7 items, 269 cells excepted), ``lvs``, ``drc``, ``slack`` (36 of 36) and ``electrical``. Its ``equiv`` check failed:

::

    FAIL  equiv        5 of 6 items passed, 829 s
            fail registers: 23 of 10295 registers' next states differ from the synthesised netlist:
            u_axi_regs.error_clear[2], u_intake.bipred_zero, u_intake.pic_height[0], ... and 18 more

and the gate-level runs of the final netlist stopped on the bench's watchdog, since the block never took a CU. Two nets had been joined by equal values that are not equal functions. The open enable of the picture-size clock gate was joined to a routed OR4 that read all ones on the 8,192 patterns, and the data of the new ``ERROR`` clear flop, a decode of the write address that no pattern hit, to a routed net that read all zeros. In run ``e1d`` (commit f9d4b7b) a constant is taken only from a new tie cell, which cleared 3 of the 23 registers. The other 20, the picture size, stayed: the new latch enable (``ready_base`` and ``first_pic``) was true on 2 of the 8,192 patterns, both under reset, so its OR with the reset matched a routed reset buffer. The patch script now joins a gate of the new netlist to a routed net only where every net of its cone took each value on at least one pattern in 32, and copies the rest gate by gate (commit a8143e1). That raised the copy from 385 to 563 gates and the removed cells from 260 to 383, and the equivalence check passed (run ``e2``).

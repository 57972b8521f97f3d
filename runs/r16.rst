r16: first release run of release 2.2, and the clock tree attempts r17a to r17c
===============================================================================

Run ``r16`` is ``make signoff SIGNOFF_ARGS=--record`` in a new clone at commit 9e8d3a6, followed by ``make handoff``. It took 31 minutes to the end of the project's checks. The sign-off command passed::

   SIGNOFF PASS amv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +75.1 ps, hold +10.0 ps, 10,915 um2 of cells and 74.05 mW (an estimate) among the goals. Every project check of ``make signoff`` passed but one, the ``core_clk`` insertion delay::

   FAIL func/slow: core_clk insertion delay 311.2 ps at u_writeback.u_row_copy.buffer\[1\]\[101\]$_DFFE_PP_/CLK over 307.4 ps

The limit of 307.4 ps is the release 1.2 figure that later releases hold, below the specification's 350 ps. ``make handoff`` then failed its read-back of the slow Liberty view at one port::

   FAIL setup fo_valid (output, core_clk): 175.332 ps against 181.576 ps, off by -6.244 ps, allowed -6.000 to +6.000

Insertion delay
---------------

The 86 registers over the limit all hang below two of the four level-2 buffers of the ``core_clk`` tree, ``clkbuf_leaf_0_core_clk`` and ``clkbuf_leaf_1_core_clk``, whose branches reach 311.2 ps against 302.1 and 301.6 ps for the other two. Below each of them the clock tree stage had swapped the level-3 drivers that feed SRAM clock chains (``clkbuf_3_1``, ``3_2``, ``3_3``, ``3_6_0`` and ``3_7_0``) from ``BUFx12f`` to the root's ``BUFx24``, by the rule that a trunk net loaded by the chains keeps sharp edges. The larger input pins then loaded the level-2 buffers, and ``clkbuf_leaf_1_core_clk`` (``BUFx12f``, two ``BUFx24`` and a clock gate on 24.5 fF) became the slowest stage of the tree at 44.7 ps. A build of release 2.0 from its commit put its chains on level-2 nets that the tree builder had already given ``BUFx24`` drivers, so no swap took place there. Three attempts followed, each built to the routed layout and the clock tree check (no sign-off):

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - ``core_clk`` insertion, SS
     - skew
     - setup, hold (flow)
   * - ``r16``
     - none
     - 311.2 ps
     - 40.5 ps
     - +74.9 ps, +9.6 ps
   * - ``r17a``
     - tree skew aim 53 ps instead of 45 ps, as the tree builder's message CTS-0911 advised
     - 311.2 ps (the same tree)
     - 40.5 ps
     - +74.9 ps, +9.6 ps
   * - ``r17b``
     - every buffer above a swapped driver also takes ``BUFx24``
     - 315.3 ps (mean 267.6 ps, 2.7 ps later)
     - 40.5 ps
     - +67.3 ps, +10.0 ps
   * - ``r17c``
     - no swap
     - 305.3 ps (mean 260.1 ps)
     - 42.4 ps
     - +70.6 ps, +10.1 ps

Without the swaps the largest clock slew was 57.3 ps at SS (limit 58.8 ps), and the five chain-loaded nets had 19.9 to 39.1 ps at their loads before routing, against the tree's aim of 48 ps. Commit f55faff keeps the swap only for a net whose slew exceeds that aim, which gives the tree of ``r17c`` on this netlist. Run ``r18`` is the release run with it.

Liberty read-back at ``fo_valid``
---------------------------------

The slow view gives ``fo_valid`` 6.2 ps less setup slack than the routed design. The view's clock-to-output arc takes the cell derate on its whole delay, wires included, and the path of ``fo_valid`` is the longest of any output: its register ``u_field.out_valid`` is clocked at 298 ps through the late branch above and drives the pin at the south-west corner through nine repeaters, the reset gate and the output buffer (622.5 ps to the pin). The miss is on the safe side for the SoC. Release 1.2 missed the same check at the same port by 6.1 ps, release 2.0 passed it at 5.2 ps.

Not run in ``r16``: the excerpts of the hand-off reports, which the release run gives.

m1: clock nets into the clock gates on M6 and M7
================================================

Run ``m1`` took the placement and clock tree of run ``r9`` (release 1.1) through global routing, detailed routing, the ECO rounds and the trunk stage again, with the clock nets above the leaf buffers held to M6 and M7 (commit ed74e9c, from the stage database ``10_repair.odb`` of ``r9``).

The check
---------

The clock-layer check counted a clock gate as a sink, so a net into a gate was checked as a leaf net and could run below M6. Since release 1.1 the tree builder copies gates into the place of leaf buffers, and the nets into those copies carry the clock of whole register clusters. The check now takes a clock net as a leaf net only when no buffer, inverter or clock gate is among its loads (Peppermint-AMV specification, Clock trees). Run on the routed designs of earlier releases, it gives:

.. list-table::
   :header-rows: 1

   * - routed design
     - nets above the leaf buffers
     - nets over 1 um a pin below M6
     - their wire below M6
     - verdict
   * - ``r5`` (release 1.0)
     - 98
     - 0
     - 0 (58.1 um of pin access)
     - pass
   * - ``r8``
     - 244
     - 52
     - 931 um
     - fail
   * - ``r9`` (release 1.1)
     - 201
     - 97
     - 1,466 um
     - fail

On ``r9`` the check printed, among its 97 failures::

   FAIL trunk net clknet_leaf_117_core_clk has wire on M2 (1.31 um), M3 (2.81 um), M4 (4.63 um), M5 (8.30 um), over 7.0 um for its 7 pins
   trunk 201 nets M2=86.5 M3=458.2 M4=548.4 M5=507.8 M6=3136.3 M7=2903.8
   clock layer check: 97 failures

The bad case of ``make test`` (tests/cases/clock_layers_bad.def) now has a buffer that drives a clock gate over 4.3 um of M4. The corrected check fails on it with ``trunk net clknet_1 has wire on M4 (4.30 um), over 2.0 um for its 2 pins``, and the check of release 1.1 passed that net.

The cause
---------

The global router gives the layers of ``set_routing_layers -clock`` only to clock nets that reach no clock pin of a register or macro, and it takes the clock pin of an integrated clock gate for a register clock pin. The nets into the gates were therefore routed as leaf nets, on the signal layers. In the global route of ``r9`` (its stage database read back), 122 of the 201 clock nets above the leaf buffers had guides below M6 beyond one routing cell at a pin, 2,215 um in all (M2 373 um, M3 881 um, M4 657 um, M5 304 um). Routing the 97 failing nets again on M6 and M7 after detailed routing had left 5,964 violations (run ``k4``), since by then the signal wires fill the tracks that the vias down to the gates need.

The fix
-------

The global-routing stage now finds every clock net above the leaf buffers by query, from each clock port down through buffers, inverters and clock gates (flow/clock_nets.tcl), and gives them the router's per-net layer range of M6 to M7 through its routing hook before global routing. Detailed routing and the ECO rounds set the same range. Global routing reports the guides of those nets below M6 after each pass. A first try that passed the router's command the net names in place of net objects set nothing, without a message, and gave the guides of ``r9`` exactly.

Judged at global route, on the same placement:

.. list-table::
   :header-rows: 1

   * - global route
     - ``r9``
     - ``m1``
   * - clock nets above the leaf buffers
     - 201
     - 201
   * - with guides below M6 beyond one routing cell at a pin
     - 122 (2,215 um)
     - 5 (6.1 um, at most 4.6 um on one net)
   * - overflow
     - 0
     - 0
   * - M6 and M7 usage
     - 37.1% and 15.7%
     - 37.2% and 15.7%
   * - tightest area
     - 120% of what detailed routing can fill, at (95.8, 18.2) um
     - 121%, at (95.8, 23.9) um

The pass-through bus runs west to east on M6 over the whole height, and the field output leaves along the whole south edge, so they cross in the southern rows of the die, where the router's tightest area also lies. Counted from the guide files in tiles of 20 um (guide length against the tracks of the tile, power straps left out), the southern row of tiles used at most 78.3% of M6 and 20.8% of M7 in ``r9`` and 77.9% and 20.8% in ``m1``, and the next row 77.0% and 41.0% against 76.5% and 41.0%. The busiest M6 tile of the die went from 84.6% to 85.2%. Detailed routing ended with no violation, the three ECO rounds touched 1,000, 52 and 15 nets and ended with none, and the clock-layer check passed on the ECO database, so the trunk stage had no net to route again. It stays in the flow for pin access.

Results
-------

The sign-off command's slack, electrical and clock checks (``signoff run --only slack,electrical,clocks``, 48 minutes) printed::

   PASS  electrical   13 of 13 items passed, 512 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  clocks       22 of 22 items passed, 2896 s
   figures: period_ns=1.176 setup_slack_ns=0.06913 hold_slack_ns=0.009792

Against ``r9``, with the project's checks of the routed design (``make signoff-scripts``, all passed):

.. list-table::
   :header-rows: 1

   * - figure
     - ``r9``
     - ``m1``
     - limit of the job
   * - clock nets above the leaf buffers below M6 (own check)
     - 97 nets, 1,466 um
     - none; 57.7 um of pin access on 201 nets
     - none beyond 1 um a pin
   * - setup at SS, ``func`` (sign-off)
     - +84.8 ps
     - +69.1 ps
     - +40 ps
   * - hold, worst of both modes and three corners (sign-off)
     - +8.8 ps (``shift`` at FF)
     - +9.8 ps (``shift`` at FF)
     - +8 ps
   * - ``core_clk`` / ``cfg_clk`` insertion, SS
     - 293.6 / 276.2 ps
     - 295.2 / 278.2 ps
     - 307.4 / 420 ps
   * - ``core_clk`` skew, SS
     - 52.9 ps
     - 53.9 ps
     - 67.3 ps
   * - largest clock slew, SS
     - 56.5 ps
     - 56.7 ps
     - 58.8 ps
   * - SRAM input hold at FF
     - +11.0 ps
     - +11.4 ps
     - +8 ps
   * - cell area (own check)
     - 10,754 um2
     - 10,760 um2
     - 10,862 um2
   * - SLVT share, hold buffers
     - 7.6%, 2.1%
     - 5.4%, 2.1%
     - 25%, 10%

Setup lost 15.7 ps but keeps the margin. The worst path of ``r9`` ran into lane 2 of the field generator; in ``m1`` it runs inside the constructed builder, from ``u_builder.u_construct.stored[0][22]`` to ``rotated[3]``, with both registers behind one copy of the builder's gate, the launch clock arriving 48.8 ps after the capture clock through two different buffers under the copy. Hold gained 1.0 ps.

Not run on ``m1``: power, IR drop, DRC, LVS, equivalence, the gate-level workload and the scan shift simulation. The release run covers them.

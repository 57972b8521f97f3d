Integration notes
=================

Peppermint-AMV is a flat hard macro, placed once in each of the two decoder cores of the SoC. Both placements use the same GDS, LEF, Liberty and netlist. This note lists what the SoC must provide at the block's boundary. Port functions and timing are in Peppermint-AMV interface; the floorplan and clock plan are in Peppermint-AMV specification.

Outline
-------

The die is 286.74 x 145.53 um (41,729 um2), a rectangle with its long side west to east. Both placements use the same views and the same pin order. The block uses every layer from M1 to M9 over its whole area: signals, clock trees and pins on M1 to M7, the supply mesh on M8 and M9. The SoC may not route over the block below M9, and on M9 only on its own supply straps. No keep-out is needed around the block for its own sake; the pins on M5 (north and south) and M6 (west and east) need the usual spacing of the SoC's routing to the pin edge. The SRAMs stand inside the outline and are black boxes in the GDS (Views below).

Clocks
------

``core_clk`` (850 MHz) and ``cfg_clk`` (425 MHz) must come from one source, with ``cfg_clk`` divided by two outside the block and its rising edges aligned with those of ``core_clk``. The block exchanges data between the two domains without synchronizers. At each placement the skew between the ``core_clk`` and ``cfg_clk`` ports must stay within 20 ps, at every corner; the block's constraints add these 20 ps to the uncertainty between the two clocks in both directions, so a larger skew is not covered by the block's sign-off.

``byp_clk`` (800 MHz) is asynchronous to both and clocks only the pass-through.

The block's timing views give the clock insertion delay of each clock from its port. The SoC tree must balance these delays against the registers that launch into or capture from the block's ports.

Resets
------

The three resets are asynchronous, active low, and synchronized inside the block. Each must be held low for at least four cycles of its own clock while that clock runs (Peppermint-AMV interface, Resets). They can be asserted alone, together or in any order; no order between them is required, since a reset of one domain clears that domain alone. After ``core_rst_n`` the entropy decoder must restart with the first CU of a picture: CUs offered before it are taken and discarded. ``cfg_rst_n`` returns the registers to their reset values, so software writes ``CTRL`` and ``PIC_SIZE`` again before the next picture. An AXI4-Lite request that is outstanding when ``cfg_rst_n`` falls may get no response, so the master must be reset with the register domain or have no request outstanding when the reset is asserted.

Port timing
-----------

Every port is registered inside the block, with these gates between pin and flop. The ready inputs ``fo_ready``, ``axi_bready`` and ``axi_rready`` pass one gate level before their flops, and ``ci_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` the handshake logic of their holding register (an AND or a multiplexer), with ``fo_ready`` and ``axi_wvalid`` also on clock-gate enables. The ready and valid outputs pass one AND gate with the domain's synchronized reset after their flops (Peppermint-AMV interface, Ports). The block was closed with these external budgets, counted from the mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on each output:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ci_*``
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - ``fo_*``
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - ``byp_in_*``
     - ``byp_clk``
     - 690 ps
     -
   * - ``byp_out_*``
     - ``byp_clk``
     -
     - 690 ps
   * - ``axi_*``
     - ``cfg_clk``
     - 940 ps
     - 940 ps
   * - every port in ``shift``
     - all clocks at 10 ns
     - 4.0 ns
     - 4.0 ns

Timing constraints
~~~~~~~~~~~~~~~~~~

The hand-off SDC is ``amv_func.sdc`` for the functional mode and ``amv_shift.sdc`` for scan shift, with ``long_life.tcl`` beside them, which each of them sources. They hold the block's own constraints, comments and exception reasons included, and differ from them only in the port budgets. The block's constraints time each budget against the clock pin of the register nearest the mean clock arrival (``-reference_pin``), which exists only in the routed netlist. The hand-off SDC gives the same budgets as numbers, so that a timer can read them with the Liberty view or without the block's netlist, and it sets every clock propagated.

The corner is selected as in ``long_life.tcl``, by ``SIGNOFF_ROLE`` where it is set and otherwise by ``CORNER_ROLE``, each as a global Tcl variable or in the environment, with the value ``slow``, ``typical`` or ``fast``. The SDC picks its row of offsets from the same role.

For each mode, corner and clock, the routed design is timed with its SPEF and the block's constraints, first in the open timer that the sign-off command runs and then in the router's timer, and four figures are measured:

* ``mean``, the mean clock arrival at the clock's registers, each register taken midway between its early and late arrival. Macros and clock gates are not counted. It is read in the sign-off's timer, whose choice of reference register the hand-off SDC must follow.
* ``early`` and ``late``, the early and late arrival at the register nearest that mean, less the mean, also read in the sign-off's timer. The registers nearest the mean lie within hundredths of a picosecond of it but differ by several picoseconds in their spread, so a register chosen by another timer gave the hand-off SDC of release 2.0 inputs 2.3 ps looser than the sign-off's reading (run t1).
* ``credit``, the least clock reconvergence pessimism that the block's constraints remove from an output path of the clock, read in the router's timer with the same reference register and held within that register's early-to-late spread. It stands for the part of the tree that every launching register shares with the reference register.

The arrivals and the credit are rounded to 0.001 ps on the strict side.

The budgets enter the SDC as follows, where ``budget`` is the figure of the port table above:

.. list-table::
   :header-rows: 1

   * - constraint
     - value
   * - ``set_input_delay -max``
     - budget + mean + late
   * - ``set_input_delay -min``
     - mean + early
   * - ``set_output_delay -max``
     - budget - mean - early - credit
   * - ``set_output_delay -min``
     - credit - mean - late

The offsets of the functional mode of release 2.2, measured on the routed layout of run r19, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - mean
     - early
     - late
     - credit
   * - slow
     - ``core_clk``
     - 258.331
     - -26.419
     - 26.416
     - 17.903
   * - slow
     - ``cfg_clk``
     - 248.277
     - -23.384
     - 23.305
     - 29.507
   * - slow
     - ``byp_clk``
     - 198.936
     - -20.304
     - 20.304
     - 16.144
   * - typical
     - ``core_clk``
     - 189.067
     - -14.244
     - 14.244
     - 10.060
   * - typical
     - ``cfg_clk``
     - 182.146
     - -12.318
     - 12.322
     - 15.431
   * - typical
     - ``byp_clk``
     - 150.317
     - -11.511
     - 11.516
     - 9.207
   * - fast
     - ``core_clk``
     - 156.405
     - -14.203
     - 14.204
     - 9.488
   * - fast
     - ``cfg_clk``
     - 150.077
     - -12.245
     - 12.509
     - 15.680
   * - fast
     - ``byp_clk``
     - 127.212
     - -11.248
     - 11.222
     - 8.947

The shift mode has the same arrivals. Its ``core_clk`` credit is 0 at every corner, because the scan outputs of the ``cfg_clk`` and ``byp_clk`` chains are timed against ``core_clk`` and share no tree with its reference register.

``make handoff`` times every port under both SDCs on the routed design, in the router's timer with the hand-off SPEF, at each mode and corner. Inputs and the bounds of the scan ports and resets agree within 0.002 ps. An output path that shares more of the tree with the reference register than the least gets more credit under the block's constraints, so outputs under the hand-off SDC are never higher and can be lower. This is the cause of the difference: the block's constraints time an output against a register's clock pin and so remove the pessimism of the tree that the two paths share (reconvergence credit), while the hand-off SDC gives the budget as a number that a timer can read without the block's netlist, with the least credit of the clock, which holds for every output. Giving each output its own credit would make the hand-off SDC optimistic for any output whose launch register changes in a later layout, so the hand-off SDC stays the stricter. In run r10 outputs were lower by up to 10.9 ps for ``byp_clk`` and ``core_clk`` and 14.0 ps for ``cfg_clk`` in the functional mode, and by 28.0 ps for ``core_clk`` in shift. In the functional mode the worst output slack of a clock is at most 6.2 ps lower (``core_clk`` setup at the fast corner); in shift it is 18.0 ps lower for ``core_clk``, against slacks of several nanoseconds. The spreads move from run to run (run r9: 17.9 ps for ``byp_clk``, 14.0 ps for ``cfg_clk``, 27.8 ps for ``core_clk`` in shift), because the reference registers change with the tree and its wiring. The check fails when an input differs by more than 1 ps, when an output is more than 1 ps looser, or when an output is stricter by more than 1 ps beyond the larger of two figures: the spread of the credit over the setup paths of the output's clock, and the credit of the output's own path less the least of those. The second figure is for a path that starts at another register than the setup paths. The hold path of ``ci_ready`` starts at the core reset synchronizer, and in run r19 it was 21.4 ps stricter at the slow corner, against a spread of 15.0 ps.

The sign-off timer reads the block's output budgets differently. It captures an output at the reference register's late arrival for setup and at its early arrival for hold, without reconvergence credit. ``make signoff-timer-compare`` runs the sign-off command's slack check twice on the routed design, under the block's constraints and under the hand-off SDCs, and compares every port at each mode and corner (runs/r13_signoff_ports.txt for release 2.0, runs/r10_signoff_ports.txt for release 1.2). On run r19 all 19,568 port checks passed for release 2.2, with every input within 0.001 ps and every output stricter under the hand-off SDC, by up to 34.9 ps at the slow corner (runs/r19_signoff_ports.txt). On run r14 all 19,572 port checks passed for release 2.1 and for release 2.0, with every input within 0.001 ps and every output stricter under the hand-off SDC, by up to 33.4 ps (release 2.1) and 38.9 ps (release 2.0) at the slow corner (runs/r14_eco_signoff_ports.txt, runs/r14_signoff_ports.txt). Before run t1 the hand-off rules took the reference registers in the router's timer. On run r13, 750 of the 19,572 port checks failed the other way: every ``core_clk`` input at the slow corner, in both modes, had 2.3 ps more slack under the hand-off SDC than under the block's constraints (0.9 ps at the typical corner), so the hand-off SDC was the looser at these inputs. Outputs had 13.5 to 36.7 ps more slack under the block's constraints at the slow corner. On run r10, 750 of the 19,572 port checks failed: every ``core_clk`` input at the slow corner, in both modes, had 1.2 ps (setup) to 1.4 ps (hold) less slack under the hand-off SDC, against the comparison's 1 ps. The router's timer, which measures the offsets, puts the mean ``core_clk`` arrival 0.07 ps earlier than the sign-off timer on the same SPEF and so takes another reference register, whose early and late arrivals lie 1.3 ps further from the mean. The hand-off SDC is therefore the stricter at these inputs, and the miss is listed as open. The other inputs agreed within 0.8 ps. Outputs had 7.8 to 35.3 ps more slack under the block's constraints in the functional mode (``cfg_clk`` 7.8 to 14.2, ``byp_clk`` 10.7 to 25.8, ``core_clk`` 19.0 to 35.3 ps) and up to 53.3 ps in shift, so the hand-off SDC is the stricter at every output. On run r9 all port checks had passed, with inputs within 0.8 ps. On run r8 the inputs had missed by up to 5.4 ps, because the offsets were measured on the router's own extraction, which put the mean register arrivals up to 4.3 ps earlier than the sign-off's; they are now measured on the hand-off SPEF, which is the sign-off's extraction (Views). In release 1.0 the comparison was run once by hand, on the routed design of run r3 at the slow corner in the functional mode, where inputs agreed within 0.5 ps and outputs had 7.0 to 34.8 ps more slack under the block's constraints.

The Liberty view of each corner is read back in the same target, as one cell in a wrapper, with the hand-off SDC of the functional mode, and compared port by port with the routed design under the same SDC. In run r10 the inputs agreed within 1.3 ps, and the outputs within 6.1 ps (run r9: 1.7 and 5.9 ps; release 1.0: 4.9 ps at the outputs). The view's clock-to-output arcs take the cell derate on their whole delay, wires and clock buffers included, so they are pessimistic at the slow corner and up to 5.1 ps optimistic at the fast one. The check allows 6 ps. In run r19 (release 2.2) it misses at ``fo_valid``, whose register drives the pin at the south-west corner through nine repeaters and the port's reset gate, and the slow view gives that port 6.14 ps less setup slack than the routed design (run r10: 6.1 ps through eleven repeaters). The miss is on the safe side and is listed as open. The view folds the clock latency into its checks, so it cannot represent the ``set_max_delay -ignore_clock_latency`` bounds of the scan ports and resets. These differ by 110 to 270 ps on the view and are listed, not compared. The view is written in the functional mode and is not read back in shift.

The offsets belong to one routed database, whose name and SHA-256 stand on the first line of each SDC. They must be regenerated with ``make handoff`` after any change of the clock tree, of the routing or by an ECO, since each of these moves the arrivals and the credit. Make does so whenever the database is newer than the SDC.

Pins
----

The CU intake, the AXI4-Lite slave, ``core_clk``, ``cfg_clk``, ``core_rst_n`` and ``cfg_rst_n`` are on the north edge; the field output and the scan ports on the south edge; the pass-through input, ``byp_clk`` and ``byp_rst_n`` on the west edge; the pass-through output on the east edge. The pass-through pins are on M6, spread along the west and east edges so that the bus can continue straight across the SoC. Pin positions are given by the block's LEF.

Pin order
~~~~~~~~~

The pin order of each edge is kept in doc/pins, one file a side (``amv_north.txt``, ``amv_south.txt``, ``amv_west.txt`` and ``amv_east.txt``). Each line gives the order index, the port, its layer and the centre of its pin along the edge, in um from the die's lower-left corner. The north and south edges are counted from west to east, the west and east edges from south to north. The files and the table below are written from the routed design by scripts/pin_order.py, and ``make handoff`` fails when either differs from the routed design. ``make pin-orders-update RUN=name`` writes both again after a new run.

The table groups the pins of each bus by side and layer. The scan ports stand among the field output pins, each pair over its own slice of the chains, so their spans overlap that of ``fo_data``.

.. pin groups written by scripts/pin_order.py --table from the routed design of run r5; make handoff found them unchanged on run r8
.. list-table::
   :header-rows: 1

   * - side
     - group
     - layer
     - pins
     - from (um)
     - to (um)
   * - north
     - ``ci_valid``
     - M5
     - 1
     - 47.724
     - 47.724
   * - north
     - ``ci_ready``
     - M5
     - 1
     - 48.012
     - 48.012
   * - north
     - ``ci_data[191:0]``
     - M5
     - 192
     - 48.348
     - 108.924
   * - north
     - ``core_clk``
     - M5
     - 1
     - 141.852
     - 141.852
   * - north
     - ``cfg_clk``
     - M5
     - 1
     - 142.860
     - 142.860
   * - north
     - ``core_rst_n``
     - M5
     - 1
     - 143.868
     - 143.868
   * - north
     - ``cfg_rst_n``
     - M5
     - 1
     - 144.876
     - 144.876
   * - north
     - ``axi_araddr[11:0]``
     - M5
     - 12
     - 178.092
     - 184.476
   * - north
     - ``axi_arready``
     - M5
     - 1
     - 185.052
     - 185.052
   * - north
     - ``axi_arvalid``
     - M5
     - 1
     - 185.628
     - 185.628
   * - north
     - ``axi_awaddr[11:0]``
     - M5
     - 12
     - 186.204
     - 192.588
   * - north
     - ``axi_awready``
     - M5
     - 1
     - 193.164
     - 193.164
   * - north
     - ``axi_awvalid``
     - M5
     - 1
     - 193.740
     - 193.740
   * - north
     - ``axi_bready``
     - M5
     - 1
     - 194.316
     - 194.316
   * - north
     - ``axi_bresp[1:0]``
     - M5
     - 2
     - 194.940
     - 195.516
   * - north
     - ``axi_bvalid``
     - M5
     - 1
     - 196.092
     - 196.092
   * - north
     - ``axi_rdata[31:0]``
     - M5
     - 32
     - 196.668
     - 214.620
   * - north
     - ``axi_rready``
     - M5
     - 1
     - 215.196
     - 215.196
   * - north
     - ``axi_rresp[1:0]``
     - M5
     - 2
     - 215.772
     - 216.348
   * - north
     - ``axi_rvalid``
     - M5
     - 1
     - 216.972
     - 216.972
   * - north
     - ``axi_wdata[31:0]``
     - M5
     - 32
     - 217.548
     - 235.500
   * - north
     - ``axi_wready``
     - M5
     - 1
     - 236.076
     - 236.076
   * - north
     - ``axi_wstrb[3:0]``
     - M5
     - 4
     - 236.652
     - 238.428
   * - north
     - ``axi_wvalid``
     - M5
     - 1
     - 239.004
     - 239.004
   * - south
     - ``fo_valid``
     - M5
     - 1
     - 2.412
     - 2.412
   * - south
     - ``fo_ready``
     - M5
     - 1
     - 2.892
     - 2.892
   * - south
     - ``fo_data[319:0]``
     - M5
     - 320
     - 3.372
     - 284.316
   * - south
     - ``scan_in[15:0]``
     - M5
     - 16
     - 4.812
     - 276.492
   * - south
     - ``scan_out[15:0]``
     - M5
     - 16
     - 10.140
     - 281.868
   * - south
     - ``scan_en``
     - M5
     - 1
     - 143.436
     - 143.436
   * - west
     - ``byp_in_valid``
     - M6
     - 1
     - 2.320
     - 2.320
   * - west
     - ``byp_in_data[511:0]``
     - M6
     - 512
     - 2.576
     - 143.248
   * - west
     - ``byp_clk``
     - M6
     - 1
     - 72.464
     - 72.464
   * - west
     - ``byp_rst_n``
     - M6
     - 1
     - 72.784
     - 72.784
   * - east
     - ``byp_out_valid``
     - M6
     - 1
     - 2.320
     - 2.320
   * - east
     - ``byp_out_data[511:0]``
     - M6
     - 512
     - 2.576
     - 143.248

Views
-----

``make handoff`` writes the views into build/views from the routed database of the last run, with the pin orders and the reports. Each timing view belongs to one corner and was written in a session of its own, so that no view carries another corner's delays. The parasitics are extracted from the routed DEF by OpenROAD with the kit's via resistances and extraction rules, the same extraction as the sign-off's, whose SPEF it matched net for net on run r8. The kit has one set of extraction rules, so the three SPEF files are equal. In run r8 the views still carried the router's own extraction, which had about 8% more capacitance.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
   * - ``amv.gds``
     - routed layout with the kit's cell layouts merged; the four SRAM masters are empty cells of their LEF size, for the SRAM layouts to be merged where they exist
     - 
   * - ``amv.lef``
     - abstract: outline, signal pins on M5 and M6, supply pins on M9, obstructions on M1 to M9
     - 
   * - ``amv.v``
     - gate-level netlist of the routed design, fill left out
     - 
   * - ``amv_slow.lib``, ``amv_typical.lib``, ``amv_fast.lib``
     - timing model of the block, written from the routed and extracted design with the long-life set-up of that corner and without input drivers
     - SS 0.63 V 100 C with the ageing derate; TT; FF with the hold derate
   * - ``amv_slow.spef``, ``amv_typical.spef``, ``amv_fast.spef``
     - parasitics of the routed design for flat timing with the netlist
     - as the Liberty of the same name
   * - ``amv_func.sdc``, ``amv_shift.sdc``, ``long_life.tcl``
     - constraints of the two modes (Timing constraints above); the corner is chosen by ``SIGNOFF_ROLE`` or ``CORNER_ROLE``
     - all three
   * - ``reports/spares.txt``
     - every spare cell from release 2.0 on: instance, cell, origin in um, orientation and the tie net of its cluster (Spare cells below)
     - 

The Liberty views are read back into the timer by ``make handoff`` and timed against the hand-off SDC port by port. In run r19 each agreed with the routed design within 6 ps at every port and corner except ``fo_valid`` in the slow view, which is 6.14 ps stricter (Timing constraints). The block's SRAMs have only a typical timing view, so every path through them is an estimate at the slow and fast corners, with the derates of ``long_life.tcl``.

Scan
----

The block has 16 scan chains from ``scan_in`` to ``scan_out``, each on one clock domain. In the ``shift`` mode all three clocks run at 10 ns and ``scan_en`` is 1. The scan flops of the kit have only an inverted output, so the data on a chain is inverted at every flop.

Power
-----

Signals use M1 to M7. The supply mesh is on M8 (horizontal straps 1.6 um wide) and M9 (vertical straps 1.92 um wide), each net every 10.8 um on both layers, VDD and VSS alternating 5.4 um apart. Narrow M5 straps (0.12 um, every 2.16 um of each net) join the cell rails to M8, and wider ones over the SRAMs (0.216 um, every 1.08 um of each net) join the SRAMs' M4 supply bars. The SoC connects to the M9 straps, whose positions are given by the block's LEF. The grid is derived in Peppermint-AMV specification, Physical plan, Power.

The static drop inside the block is signed off with the supply fed at the bump positions below, and the SoC's own grid drop comes on top of it. Bumps of 16 x 16 um lie on a 40 um grid over the block, VDD and VSS alternating in a checkerboard, with the first VDD bump centred at (20, 20) um from the block's lower-left corner. The rows at y = 20, 60 and 100 um lie on the block (the row at 140 um would overhang its 145.5 um height), which gives 11 VDD and 10 VSS bumps. The feed points are on the M9 straps of each bump's net that lie wholly under the bump, five along each (scripts/bump_sources.py). A different bump grid needs the drop to be judged again.

The SRAM macros are budgeted at 5 mW each for the 256x128 and 64x256 macros and 3 mW each for the 256x64 and 256x32 macros, in every cycle. These are estimates, since the macros have only abstract views, and every power and drop figure that includes them is an estimate too.

On the sustained workload of the testbench (3,860 ns of the routed netlist at 850 MHz) the block draws 73.8 mW at the typical corner in releases 1.1 and 1.2 (runs r9 and r10, 73.82 mW in both), against 77.5 mW in release 1.0. In run r9 it drew 56.0 mW in the SRAMs at the budgets above, 5.3 mW in the flops (8.6 mW before the clock gates that synthesis adds), 4.1 mW in the clock trees with the gates and their copies, and 2.0 mW of leakage, almost all of it in the SRAM models. The static drop at that power is 1.26% on VDD and 1.38% on VSS (1.28% and 1.41% in release 1.0), against the block's limit of 2% on each rail. Both figures are estimates, since the SRAM power is. The SoC's own drop adds to the block's, so the SoC grid has the remaining share of the chip's budget.

Spare cells
-----------

From release 2.0 the block holds spare cells for metal-only ECOs, 1,296 in 72 clusters in release 2.0 and 1,332 in 74 clusters in release 2.2 (Peppermint-AMV specification, Spare cells). Each cluster has two AO32, one each of OA332, AND2, OR2, AO21, OA21, NAND2 and NOR2, two inverters, three buffers, one scan flop, a tie-high and a tie-low cell, and a tie-low cell that ties every spare input of the cluster. Every logic cell has a cluster within 30 um. The spares are part of the netlist, GDS and LEF obstructions of the views, but drive nothing, and the spare flops have their clock tied off, so they add no clock pin load, no timing arc and no scan cell. ``reports/spares.txt`` lists each one. A later metal-only ECO uses them in place and leaves the base layers of the block unchanged, so the SoC's base-layer masks stay valid for the block.

Release 2.2
-----------

Release 2.2 is built from synthesis on the outline, macro places and pins of release 1.3, so both placements of the block take its views with the same pins and budgets. What an integrator can see against release 2.1:

- Each ready and valid output is 0 from the second edge that samples its domain's reset input low, one edge earlier than before, and the AXI4-Lite readies are 1 from the edge at which the register domain leaves reset, one edge earlier (Peppermint-AMV interface, Resets). These outputs pass one AND gate with the synchronized reset after their flops, and their output budgets hold as before.
- A CU 64 CTU rows or more below the picture is discarded as outside, and a picture with a ``PIC_SIZE`` width of 0 writes no line store column.
- ``ID`` still reads 0x414D5603, so software cannot tell release 2.2 from release 2.1 by it.
- Every view, the base layers included, is new, and none may be mixed with those of release 2.1. The scan chains are stitched again (``reports/scan_chains.txt``), so test patterns must be generated again. The block holds 74 spare clusters of 1,332 cells, and no spare is used.
- The hand-off SDCs carry the offsets of the table in Timing constraints.

Release 2.1
-----------

Release 2.1 is release 2.0 with the register bit ``STATUS.output_wait`` and the ``ID`` value 0x414D5603 (Peppermint-AMV interface, Output wait and Revisions), made on the routed database of release 2.0 with nine of its spare cells and new wiring on M1 to M7 alone (Peppermint-AMV specification, Metal-only ECO 2). Against release 2.0 an integrator sees:

- ``STATUS`` bit 3 reports whether the field output refused a beat at the ``core_clk`` edge one cycle before the read, so bring-up software can tell a block that motion compensation holds up from one that has stopped inside. ``ID`` reads 0x414D5603. Nothing else changes at the ports and registers: pins, pin order, outline, port budgets and the function of every other register are those of release 2.0.
- The base layers are those of release 2.0, so the SoC's masks below M1 stay valid. ``reports/mask_changes.txt`` lists, layer by layer, the shapes that differ from the GDS of release 2.0: M1 to M7 and V1 to V6 change, and no cell is added, removed, moved or resized.
- Scan chain 12 is one flop longer (666 flops) and gains one inverting stage, so its ``scan_out`` is inverted against release 2.0 for the same shifted data, and test patterns for that chain must be generated again from ``reports/scan_chains.txt``. The chain order report lists the first and last flop and the length of every chain.
- ``reports/spares.txt`` lists the spares that release 2.1 uses, with their role and nets, and the spares left. Three of the 72 BUFx4 spares are used, which leaves 1,108 cells between (193.7, 49.0) and (211.2, 77.6) um up to 37.1 um from an unused BUFx4, beyond the 30 um of the spare plan. Every other spare type still reaches every cell within 30 um.
- Every view is written again from the ECO's routed database, and the SDCs carry the clock-arrival offsets measured on it. The views of release 2.0 must not be mixed with those of release 2.1.

Release 2.0
-----------

Release 2.0 is the next base of the block: the function of release 1.3 (CUs outside the picture discarded, ``ERROR.outside``, ``ID`` 0x414D5602) in the RTL, synthesized and laid out again, with spare cells. Against release 1.3 an integrator sees:

- Nothing changes at the ports and registers. The outline, macro places and orientations, pins and pin orders equal those of release 1.3, so both placements take the new views without change to the SoC floorplan or routing.
- Every view is new, because the layout was built again from synthesis. The SDCs carry the clock-arrival offsets measured on the new routed database, and the Liberty views its port timing, so the views of release 1.3 must not be mixed with those of release 2.0.
- The hand-off adds the spare-cell report.

ECO revision
------------

Release 1.3 is the ECO revision of the block (Peppermint-AMV interface, Revisions). It keeps the outline, the macro placement, the pins and their order, and every port and budget of release 1.2, so both placements take its views without change to the SoC floorplan or routing. What an integrator sees change:

- A CU descriptor outside the picture set in ``PIC_SIZE`` is taken and discarded, where release 1.2 required every CU to lie inside the picture. It sends no beats and writes no store. The entropy decoder may send such descriptors, and software learns of them from ``ERROR.outside``.
- ``ERROR`` has bit 2, ``outside``, RW1C like the other bits. Software that clears ``ERROR`` by writing back what it read clears the new bit with the others; software that writes 0x3 leaves it set.
- ``ID`` reads 0x414D5602, so software can tell the revisions apart.
- A picture during which ``ERROR.outside`` was set must be treated as corrupt: later CUs of that picture can read, as neighbours, store entries that the outside CU left as they were (Peppermint-AMV specification, Descriptors outside the picture).
- The views of the ECO revision (GDS, LEF, Liberty of each corner, netlist, SPEF and the two SDCs) were written from its routed database by the hand-off rules of its commit, 5e4e4bd (the README, Building a release). The SDCs carry the clock-arrival offsets measured on the ECO's routed database, whose name and SHA-256 stand on their first line, and the Liberty views the ECO's port timing. The views of release 1.2 must not be mixed with those of release 1.3.

Status
------

Release 2.2 is run r19: ``make signoff`` from a clean checkout at commit 528097d ended in SIGNOFF PASS at ``amv``, with every goal and every project check passing. Against release 2.1 the setup margin at SS falls from +70.8 to +69.6 ps and hold at FF rises from +9.7 to +10.1 ps. The ``core_clk`` skew rises from 43.5 to 64.7 ps, within the 67.3 ps that the releases hold, because the SRAM clock pins spread wider, from 213.6 to 278.3 ps at SS against 221.5 to 256.5 ps. Insertion is 304.3 ps on ``core_clk`` and 266.7 ps on ``cfg_clk``, the largest clock slew 57.9 ps, power 74.21 mW and the static drop 1.26% and 1.38% (estimates). The slow Liberty view reads ``fo_valid`` 6.14 ps stricter than the routed design, 0.14 ps beyond the read-back's allowance and on the safe side, and this is listed as open. The hand-off SDC is stricter than the block's constraints at ``ci_ready`` hold by 21.4 ps at the slow corner, because the hold path of that port starts at the reset synchronizer and gets more reconvergence credit in the block than the hand-off SDC gives any output.

Release 2.1 is run r14: ``make signoff`` from a clean checkout at commit 6487e3d rebuilt release 2.0 identical to run r13 (the same routed DEF and netlist), built the ECO revision on it, and the ECO's sign-off ended in SIGNOFF PASS at ``amv_eco2``, with every goal of release 2.1 and every project check passing on both layouts. Against release 2.0 the setup margin at SS stays at +70.8 ps and hold at FF moves from +9.6 to +9.7 ps, the clock figures are unchanged (insertion 292.6 and 282.8 ps, ``core_clk`` skew 43.5 ps, clock slew 57.0 ps), power rises by 0.004 mW to 74.25 mW, and the static drop stays at 1.26% and 1.38% (estimates). The new path from the ``output_wait`` register to read data bit 3 meets setup at SS by 719 ps. In the sign-off timer the hand-off SDC of release 2.1 is looser than the block's constraints at no port (all 19,572 port checks of ``make eco-signoff-timer-compare`` within the comparison's 1 ps, runs/r14_eco_signoff_ports.txt), and the same holds for the hand-off SDC of release 2.0 written again by the hand-off rules of that commit (runs/r14_signoff_ports.txt). The outputs stay stricter under the hand-off SDC, by up to 33.4 ps at the slow corner in the functional mode.

Release 2.0 is run r13: ``make signoff`` from a clean checkout at commit 0c1b959 ended in SIGNOFF PASS at ``amv``, with every goal of release 2.0 and every project check passing, the spare-cell check among them. Against release 1.3 the setup margin at SS rises from +49.1 to +70.8 ps, hold stays at +9.6 ps (``shift`` at FF), the ``core_clk`` skew falls from 53.7 to 43.5 ps, insertion is 292.6 ps on ``core_clk`` and 282.8 ps on ``cfg_clk``, and power rises from 73.88 to 74.25 mW (an estimate). The static drop is 1.26% on VDD and 1.38% on VSS, as before. The Liberty views read back within 5.2 ps at every port, so the read-back miss at ``fo_valid`` of releases 1.2 and 1.3 is gone (runs/r13.rst). In the sign-off timer the hand-off SDC that run r13 wrote for release 2.0 reads every ``core_clk`` input at the slow corner 2.3 ps looser than the block's own constraints (0.9 ps at the typical corner), against the 1 ps that the comparison allows. The hand-off rules of commit 6487e3d take the reference registers in the sign-off's timer, and the SDCs that they write for release 2.0 on the same layout pass the comparison at every port (run r14), so those of run r13 must not be used.

Release 1.3, the ECO revision, is run r12: ``make signoff`` from a clean checkout at commit 5e4e4bd rebuilt release 1.2 with the figures of r10, built the ECO layout on it, and the ECO's sign-off ended in SIGNOFF PASS at ``amv_eco1``. Every project check passed on the ECO layout. Against release 1.2 the setup margin at SS falls from +69.1 to +49.1 ps and hold at FF from +9.8 to +9.5 ps, power rises from 73.82 to 73.88 mW, and the clock figures, the drop and the port budgets are unchanged within 0.2 ps (runs/r12.rst). The hand-off views of the ECO revision come from the ECO's routed database; the slow Liberty view misses its read-back at ``fo_valid`` by the same 6.1 ps as release 1.2.

Release 1.2 is run r10, ``make signoff`` from a clean checkout at commit ed74e9c. The sign-off command ended in SIGNOFF OPEN at ``amv``: every check passed but release 1.1's own aim for cell area (10,760 um2 against 10,640), which the pending list names. The project's own checks passed (clock slew, skew and insertion at every tree pin, Vt and hold-buffer shares, clock layers with the clock gates counted as tree cells, floorplan and scan rules on the routed design, the SRAM input hold, the scan shift through all 16 chains, and the four-state reset check). Two hand-off comparisons missed their allowances, both on the safe side, and the pending list names them: the slow Liberty view at ``fo_valid`` (6.1 ps against 6 ps) and the ``core_clk`` inputs of the hand-off SDC at the slow corner against the sign-off timer (1.4 ps against 1 ps). Release 1.1 (run r9, commit 3598a0b) missed the clock-layer target, since the nets into its clock gates ran below M6, and release 1.2 replaces it. Release 1.0 (run r5, commit eea010b) ended in SIGNOFF PASS. The figures that rest on the SRAMs' typical-only timing views and on the SRAM power budgets are estimates, as noted above.

Release 1.2 keeps the outline, the macro placement, the pin order and every port of releases 1.0 and 1.1, so both placements of the block take the new views without change. What an integrator can see against release 1.1:

- Power on the workload is 73.8 mW as before, and the static drop is unchanged (1.26% and 1.38%).
- The clock pins in the slow Liberty view load the SoC's tree with ``core_clk`` 7.15 fF (6.79 in release 1.1), ``cfg_clk`` 4.04 fF (4.03) and ``byp_clk`` 2.56 fF (2.56).
- The mean clock arrival of ``core_clk`` at SS is 252.9 ps against 250.9 ps, and the hand-off SDC's offsets change with it (table above). The SDCs, Liberty views and SPEF of release 1.2 must be used together.
- Every clock net above the leaf buffers inside the block now runs on M6 and M7, the nets into the clock gates included, so the block's clock wire on M6 and M7 grows from 8,528 to 9,966 um.

Against release 1.0, release 1.1 brought the rest: power fell from 77.5 to 73.8 mW, the SPEF became the sign-off's extraction (about 8% less capacitance than the router's extraction that release 1.0 delivered), and 275 more clock gates cut the clocks of registers that hold their value, with copies of the gates next to their registers (589 gates in all). The gates open while ``scan_en`` is 1, so scan shift is as before.

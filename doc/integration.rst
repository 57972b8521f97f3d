Integration notes
=================

Peppermint-AMV is a flat hard macro, placed once in each of the two decoder cores of the SoC. Both placements use the same GDS, LEF, Liberty and netlist. This note lists what the SoC must provide at the block's boundary. Port functions and timing are in Peppermint-AMV interface; the floorplan and clock plan are in Peppermint-AMV specification.

Clocks
------

``core_clk`` (850 MHz) and ``cfg_clk`` (425 MHz) must come from one source, with ``cfg_clk`` divided by two outside the block and its rising edges aligned with those of ``core_clk``. The block exchanges data between the two domains without synchronizers. At each placement the skew between the ``core_clk`` and ``cfg_clk`` ports must stay within 20 ps, at every corner; the block's constraints add these 20 ps to the uncertainty between the two clocks in both directions, so a larger skew is not covered by the block's sign-off.

``byp_clk`` (800 MHz) is asynchronous to both and clocks only the pass-through.

The block's timing views give the clock insertion delay of each clock from its port. The SoC tree must balance these delays against the registers that launch into or capture from the block's ports.

Resets
------

The three resets are asynchronous, active low, and synchronized inside the block. Each must be held low for at least four cycles of its own clock while that clock runs (Peppermint-AMV interface, Resets). They can be asserted alone or together. After ``core_rst_n`` the entropy decoder must restart with the first CU of a picture: CUs offered before it are taken and discarded.

Port timing
-----------

Every port is registered inside the block, except the ready inputs ``fo_ready``, ``axi_bready`` and ``axi_rready``, which pass one gate level before a flop. The block was closed with these external budgets, counted from the mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on each output:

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

Pins
----

The CU intake, the AXI4-Lite slave, ``core_clk``, ``cfg_clk``, ``core_rst_n`` and ``cfg_rst_n`` are on the north edge; the field output and the scan ports on the south edge; the pass-through input, ``byp_clk`` and ``byp_rst_n`` on the west edge; the pass-through output on the east edge. The pass-through pins are on M6, spread along the west and east edges so that the bus can continue straight across the SoC. Pin positions are given by the block's LEF.

Scan
----

The block has 16 scan chains from ``scan_in`` to ``scan_out``, each on one clock domain. In the ``shift`` mode all three clocks run at 10 ns and ``scan_en`` is 1. The scan flops of the kit have only an inverted output, so the data on a chain is inverted at every flop.

Power
-----

Signals use M1 to M7. The block's supply mesh is on M8 (horizontal) and M9 (vertical), with narrow M5 straps that connect the cell rails to the mesh. The SoC connects to the M9 straps. The static drop inside the block is signed off with the supply fed at the bump positions below, and the SoC's own grid drop comes on top of it.

Bumps of 16 x 16 um lie on a 40 um grid over the block, VDD and VSS alternating in a checkerboard, with the first VDD bump centred at (20, 20) um from the block's lower-left corner. The rows at y = 20, 60 and 100 um lie on the block (the row at 140 um would overhang its 145.5 um height), which gives 11 VDD and 10 VSS bumps. The static drop with these bumps is not yet within the 2% limit (Peppermint-AMV run records, run r2). The SRAM macros are budgeted at 5 mW each for the 256x128 and 64x256 macros and 3 mW each for the 256x64 and 256x32 macros, in every cycle; these are estimates, since the macros have only abstract views.

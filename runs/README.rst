Run records
===========

Each run that decided something has a record below. Timing is at the slow corner (SS, 0.63 V, 100 C) with the long-life derates and the specification's uncertainty; before the clock tree it is with ideal clocks. Cell counts after placement include taps, scan flops and the placer's repair buffers. Pictures are written by flow/image.tcl from the placed DEF and reduced in size.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - cell area
   * - ``d1`` to ``d3``
     - scripts of 324ad4c
     - placement of a development netlist
     - +44 ps
     - 0
     - +12 ps
     - 0
     - not run
     - 78,705
     - 9,506 um2
   * - ``s1``
     - work tree before 5482c8a, old bank map
     - synthesis
     - +10 ps (estimate)
     - 
     - 
     - 
     - 
     - 53,830
     - 19,230 um2 with 12 macros
   * - ``p1``
     - work tree before 5482c8a, fetch on the old bank map
     - placement
     - +84 ps
     - 0
     - +12 ps
     - 0
     - not run
     - 79,775
     - 10,996 um2
   * - ``p2``
     - 5482c8a
     - placement
     - +47 ps
     - 0
     - +12 ps
     - 0
     - not run
     - 80,066
     - 10,979 um2

d1 to d3: power grid on a development netlist
---------------------------------------------

The first grid stacked vias straight from the M2 rails to the M8 and M9 mesh. Wherever an M8 strap of the other net lay over a rail the stack could not land, and the grid stage stopped (PDN-0179, unable to repair all channels); a 1.6 um M8 strap always covers rails of both nets. Narrow M5 straps (0.12 um wide, 10.8 um pitch) now take the rails up to M8, joined with a cut pitch of 0.34 by 0.08 um. The rails beside the macros then stayed unconnected (PDN-0257) because the core straps stopped at the SRAM grid's halo, which fell exactly on the last rail; the SRAM grid's halo is now half the row halo. A halo given to the database as a box removed all 516 rows, because the database keeps a halo as four distances; the script now passes distances. Partial-density blockages beside the line stores sat on fixed taps and failed the placement check (DPL-0033); only soft blockages at the inner end of each pair remain. The timing-driven placer buffered ``scan_en`` on its own; ``scan_en`` is now held untouched until the stitch builds its tree. These runs used a netlist made only to develop the scripts, so their timing is not the design's.

s1: first synthesis of the full RTL
-----------------------------------

The full RTL with four lanes gave 53,830 cells and 10,104 registers, with the clock met by 10 ps on the synthesis tool's layout estimate. The cell report held 12 macros, not 14: synthesis had removed bank 0 of both field stores. Every CU edge starts on an odd unit coordinate, so under the plan's map, unit (x, y) in bank (x mod 2) + 2 (y mod 2), nothing was ever written to or read from bank 0. The map now sends units with both coordinates odd to bank 3 or bank 0 by the parity of (x div 2 + y div 2); the change was reviewed on its own (Design review, finding 15). With the new map synthesis gives 56,091 cells, 10,286 registers and all 14 macros, so ``LANES`` stays at its planned value of 4, the nearest of 2 to 4 to 50,000 cells.

p1 and p2: placement of the full netlist
----------------------------------------

The floorplan stage sized the core from the measured cell area of 7,826 um2 and the macro area of 12,944 um2 at 52% utilization: 282.42 x 141.21 um of core in a 286.74 x 145.53 um die. Placement met every clock with ideal clocks: in p2, ``core_clk`` +47 ps, ``cfg_clk`` +766 ps and ``byp_clk`` +210 ps, hold met, no unconstrained endpoint, and no global-route overflow. The placer's repair raised the cell area by 41%, from 7,791 to 10,979 um2, and the utilization from 52% to 60%; the cause is not yet read out of the repair log and is the first question for the clock-tree stage. The congestion map shows a hot band between the CP stores and field banks 1 and 2, where the builders and the lanes meet, with no overflow. 6.7% of the cells are SLVT. The 16 scan chains hold 10,280 of the 10,286 flops (the six others are the reset synchronizers): 13 chains on ``core_clk`` of 663 or 664 flops, two on ``byp_clk`` of 769 and 770, and one on ``cfg_clk`` of 111.

.. image:: p2_layout.png

.. image:: p2_congestion.png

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
   * - ``r0``
     - work tree after 2a1e807
     - routed, ECO
     - not read (see r0 and r1 below)
     - 
     - 
     - 0
     - 10 router (macro pairs)
     - 
     - 
   * - ``r1``
     - work tree after 2a1e807
     - routed, ECO
     - +64.6 ps (flow extraction)
     - 0
     - +10.7 ps (flow extraction)
     - 0
     - 0 router, 249 deck markers
     - 89,242
     - 11,844 um2
   * - ``r2``
     - work tree after 91390d3
     - routed, ECO
     - +53.6 ps (flow extraction)
     - 0
     - +10.2 ps (flow extraction)
     - 0
     - 0 router, 234 deck markers
     - 92,000
     - 11,889 um2
   * - ``r3``
     - work tree after 91390d3
     - routed, ECO
     - +27.1 ps (flow extraction)
     - 0
     - +10.4 ps (flow extraction)
     - 0
     - 0 router, 174 deck markers
     - 92,447
     - 11,936 um2
   * - ``r4``
     - bc2b2eb, ``make signoff`` from a clean clone
     - whole sign-off
     - +48.9 ps (sign-off)
     - 0
     - +8.5 ps (sign-off, shift at FF)
     - 0
     - 0 router, 0 deck
     - 88,947
     - 11,722 um2
   * - ``r5``
     - 3ff921a, ``make signoff`` from a clean clone
     - SIGNOFF PASS
     - +48.5 ps (sign-off)
     - 0
     - +8.6 ps (sign-off, shift at FF)
     - 0
     - 0 router, 0 deck
     - 90,252
     - 11,823 um2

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

p1: cell area growth in placement
---------------------------------

The placed design of the first full-size netlist had 40% more cell area than synthesis (10,996 um2 against 7,826 um2, 79,775 cells against 56,069). The area was counted by kind at each saved stage of that run.

.. list-table::
   :header-rows: 1

   * - stage
     - buffers and inverters (um2)
     - flops (um2)
     - other logic (um2)
     - taps (um2)
     - total (um2)
   * - synthesis
     - 701
     - 3,002
     - 4,121
     - 0
     - 7,826
   * - scan flops swapped, taps
     - 701
     - 3,751
     - 4,121
     - 155
     - 8,731
   * - global placement
     - 2,827
     - 3,753
     - 3,984
     - 155
     - 10,721
   * - repair after placement
     - 2,917 (and 118 of scan_en tree)
     - 3,811
     - 3,980 (and 12 of ties)
     - 155
     - 10,996

The scan flops (``SDFH`` for ``DFFHQN``) add 9.6% and the taps 2%. The rest, 22,500 buffers and inverters or 25% of the synthesized area, comes from the buffering and sizing inside timing-driven global placement (``GPL-0107``: 1,699 um2 at an overflow of 0.30 and 241 um2 at 0.18).

A second run kept the netlist unchanged through global placement (no buffering kept from the placer's repair passes) and barred the cells that the platform bars (``*xp*``, ``*x1p*``). The repair after placement then found 8,173 nets over the 90 ps slew limit and 74 setup misses (worst -217 ps, at the line store address pins), inserted 13,460 buffers for the slews and 11,333 for timing, and ended at 11,075 um2 with +3 ps of setup slack. The growth is therefore set by the 90 ps data slew limit at the slow corner with the ageing derate and by the paths into the SRAMs, and not by the placer. Synthesis does not buffer for that slew limit, so it reaches layout as buffers.

The placement stages also use ``INVxp33`` (6,816 cells) and ``HB1xp67`` (3,300 cells) as buffers, which the platform bars. The stages from the clock tree on bar them.

c1 and c2: SRAM clock pins ahead of the register leaves
-------------------------------------------------------

The tree builder is run without the SRAM clock pins, which are joined to the register tree afterwards so that each SRAM is clocked before the flops that drive it. Two ways of joining them were built and measured at the slow corner on placement estimates (``scripts/clock_tree.tcl``, functional mode).

In the first, one ``BUFx6f`` per SRAM hung on the net two levels above the nearest leaf buffer and stood at that net's tap, up to 76 um from the SRAM clock pin. The long wire into the 25 fF clock pin made slow edges, and the SRAMs were clocked after the flops instead of before them::

   FAIL func/slow: slew 223.0 ps at u_line_bank0.u_macro/clk (macro, core_clk) over 60 ps
   clock_skew_ps func/slow core_clk 75.6 (earliest u_cp_store1.u_macro/clk, registers 248.7 to 265.4, macros 232.0 to 307.7)

In the second, each SRAM takes a chain of two ``BUFx12f`` from the net three levels above the nearest leaf buffer, the first at that net's tap and the second beside the SRAM clock pin. The trunk sees no long wire, the pin sees a short one, and the chain is one stage shorter than the register path.

.. list-table::
   :header-rows: 1

   * - joining
     - largest clock slew (ps)
     - SRAM arrival (ps)
     - register arrival (ps)
     - core_clk skew (ps)
   * - one buffer at the tap
     - 223.0
     - 232.0 to 307.7
     - 248.7 to 265.4
     - 75.6
   * - chain of two, one level higher
     - 55.6
     - 195.6 to 230.6
     - 248.9 to 269.3
     - 73.7

On the routed and extracted design the chain gives SRAM arrivals of 210.8 to 236.0 ps against 255.5 to 278.2 ps at the registers, a core_clk skew of 67.5 ps and a largest clock slew of 52.5 ps at the slow corner. The SRAM lead varies with the length of the chain's wire (10 to 120 um), so it is 20 to 45 ps rather than one fixed stage, and the skew has 12.5 ps left against its 80 ps target.

r0: spacing between the SRAM pairs
----------------------------------

The first detailed route of the block left ten violations, all between the two macros of a back-to-back pair::

   violation type: Metal Spacing
        srcs: inst:u_line_bank0.u_macro inst:u_line_bank1.u_macro
        bbox = (29.6800, 58.3200) - (29.7000, 142.3200) on Layer M4

The floorplan put the second macro of each pair on the next site after the first, which left gaps of 20 to 68 nm between their obstructions on M1 to M4. These obstructions are wide metal, and the technology LEF asks 72 nm beside wide metal (``SPACINGTABLE``, width above 25 nm). One more site (gaps of 54 to 108 nm) still left the CP store pair at 68 nm and broke the floorplan check's pairing, which takes macros under 0.1 um apart as a pair. The second macro now stands exactly 72 nm from the first, on the 1 nm grid, since its pins need no site. The next route had no violation, and the floorplan check passed.

r0 and r1: extracted wires in the ECO rounds
--------------------------------------------

The first ECO stage extracted the routed design and read setup +116.2 ps and hold -21.8 ps before its round, where global routing of the same run had read +36.8 ps and +10.0 ps. The extraction had not reached the timer: the router's extraction keeps its result until a SPEF file is written and read back, and the stage timed the design with no wire load at all. The stage, the clock tree measurements and the hand-off views now write the SPEF and read it back after each extraction.

.. list-table::
   :header-rows: 1

   * - ECO run
     - setup before the round (ps)
     - hold before the round (ps)
     - setup after (ps)
     - hold after (ps)
     - nets rerouted
   * - extraction not read
     - 116.2
     - -21.8
     - 52.2
     - 9.8
     - 24,501
   * - extraction read through SPEF
     - 64.6
     - -0.3
     - 64.6
     - 10.7
     - 4,728

Setup is read at the slow corner and hold at the fast corner, with the flow's own extraction. The first row rests on no wire load and is kept only to show the fault. The sign-off run extracts again with its own rules.

r1: supply bumps and the M9 straps
----------------------------------

The static drop is judged with the supply fed at the bumps of the integration notes: 16 um bumps on a 40 um grid, VDD and VSS alternating, the first VDD bump centred at (20, 20) um. The block is 145.5 um tall, so the bump row at y = 140 um overhangs it and three rows of seven bumps remain (11 VDD, 10 VSS). The feed points are written by ``scripts/bump_sources.py`` from the routed DEF, five along each M9 strap of the bump's net that lies wholly under the bump.

With the first grid (M9 pairs every 21.6 um) the VSS bump at (60, 20) um covers no VSS strap at all, and the script stops there::

   the VSS bump at (60.0, 20.0) covers no M9 strap of its net

The M9 straps were therefore set 10.8 um apart for each net, which puts at least one strap of each net under every 16 um bump.

The first sign-off run with these feed points (109.7 mW, of which 88.1 mW in the SRAMs, at the typical corner) read::

   fail drop/VDD: 4.6727 % (at most 2), 32.7 mV at load_slew51198 (122.013, 2.43)
   fail drop/VSS: 6.2419 % (at most 2), 43.7 mV at u_fref_bank3.u_macro (257.708, 22.944)

The drop at the cell pins right under the bumps was already 5 mV (VDD) and 17 mV (VSS) on average, so most of it lies between M8 and the cell rails rather than in the spread over M9. The rails reach M8 only through M5 straps every 10.8 um, against 2.16 um in the platform's own grid, and the worst pins sit in the bottom band below the first bump row (18.6 mV mean on VDD below y = 10 um, against 7.8 to 11 mV between the rows).

r1 and r2: first sign-off of the routed block
---------------------------------------------

r1 is the first layout that routed clean, and the whole sign-off ran on it (57 minutes). It failed in six checks: ``structure`` (RTL, since listed in the sign-off configuration), ``ir`` (above), ``drc``, ``slack``, ``electrical`` and ``record`` (no recorded row yet). Timing in the functional mode passed at all three corners (setup +73.0 ps at SS, hold +11.6 ps at FF), the clock checks passed (port skew 10.7 ps on ``core_clk`` at SS against 58.8 ps), and routing had no violation, open or short. The other misses were::

   fail hold/shift/SS: -0.07489 ns (at least 0), scan_in[9] to u_writeback.u_row_copy.buffer[1][97]$_DFFE_PP_/SI; 14 of 21834 endpoints miss
   fail slew/func/SS: 164 pins over; worst load_slew51098/A 0.2538 ns (at most 0.09), u_intake.in_valid$_DFFE_PP_/SE 0.2517 ns
   fail port_buffers: 188 ports meet logic with no buffer or pad between
   fail rule/M4.S.2: 144 of 'Min. horizontal spacing between M4 : 40nm' at (236.78, 39.42)
   fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm' at (120.65, 9.08)
   fail rule/M6.W.2: 97 of 'Max. vertical width of M6 : 640nm' at (237.06, 46.76)

The flow repaired hold in the functional mode only, where the scan inputs have no hold check, so the paths from ``scan_in`` to the first flop of a chain were never padded. A second repair session now reads the shift constraints and repairs hold there. ``scan_en`` is under case analysis in both modes, so no repair saw the slews of its tree. The repair and ECO stages now free it for one ``repair_design``. The ports had no buffers of their own, and the repair stage now puts one on every input and output. The M6 markers are the landings of the M5 to M8 via stacks, 1.6 um tall under the M8 straps, and the stacks now keep to five rows of cuts. The same run set the M5 straps 2.16 um apart, as in the platform's grid, against the drop between M8 and the rails.

r2 reran the stages from the floorplan with these changes, and the sign-off ran ``slack``, ``electrical``, ``drc`` and ``ir`` on it. Every slack item passed, shift hold included, and ``port_buffers`` passed. The M6 markers were gone. The ``scan_en`` slews fell to 146 pins over at SS (worst 187 ps at ``load_slew54214/A``), because the repair stage mended the tree but the routed wires and the ECO rounds did not see it again. The M4 markers stand at the pin edges of the field store SRAMs (x = 50.1, 120.7, 166.2 and 236.8 um) and grew to 192 and 42: the router's M4 access wires to the SRAM pins keep the technology LEF's 24 nm, while the deck asks 40 nm end to end and 44 nm of width. The clock slew at the inputs of the SRAM chains rose to 61.4 ps at SS (the project's clock check), on the trunk net that feeds six chains.

In r2 the drop fell to 4.07% on VDD but rose to 6.77% on VSS, and both worst points are now at the field reference SRAMs on the south edge::

   fail drop/VDD: 4.0683 % (at most 2), 28.5 mV at u_fref_bank1.u_macro (116.498, 23.328)
   fail drop/VSS: 6.7656 % (at most 2), 47.4 mV at u_fref_bank3.u_macro (257.708, 22.944)

The SRAMs draw 88 of the 110 mW (the budgets of the specification as estimates), and each reaches M8 only through the M5 straps of its own grid. The five-row limit on the stacks, which the M6 rule needs, also cut the cuts from those straps to M8, so the SRAM supply is now the narrow part. Closer M8 straps over the SRAMs (more stacks rather than taller ones) are the next step and have not been run.

r3: SRAM chain and scan enable after routing
--------------------------------------------

The chains now start with a ``BUFx8`` (0.8 fF of input) in place of a ``BUFx12f`` (2.3 fF), so the six chains on one trunk net load it by 5 fF rather than 14 fF, and the ECO rounds repair the ``scan_en`` tree with case analysis lifted. Sizing the trunk driver up instead (in a run between r2 and r3) had left the slew at 62.4 ps, because the loaded net was not the one whose driver grew. The ECO found 122 slew misses on the ``scan_en`` tree and left one.

.. list-table::
   :header-rows: 1

   * - figure (project's checks, extracted, slow corner)
     - r1
     - r2
     - r3
   * - largest clock slew
     - 52.5 ps
     - 61.4 ps
     - 60.3 ps
   * - core_clk skew
     - 67.5 ps
     - 68.9 ps
     - 54.4 ps
   * - core_clk insertion delay (latest)
     - 307.3 ps
     - 294.9 ps
     - 286.8 ps
   * - cfg_clk insertion delay (latest)
     - 297.8 ps
     - 271.5 ps
     - 273.1 ps
   * - SLVT share of cells
     - 2.6%
     - 2.7%
     - 2.3%
   * - hold buffers, share of cell area
     - 6.0%
     - 7.2%
     - 7.0%
   * - utilization
     - 62.5%
     - 62.7%
     - 62.8%
   * - trunk clock nets over the pin-access allowance below M6
     - 1
     - 1
     - 1

The one clock pin over 60 ps in r3 is the input of a chain's second buffer, at 60.3 ps. The trunk net over the allowance is the net from the inherited builder's clock gate to its first buffer (``clknet_0__011695_``), with 8.7 um of wire on M4 and M5 for its six pins.

The sign-off ran ``slack``, ``electrical`` and ``drc`` on r3. All 36 slack items and all 13 electrical items passed: setup +42.4 ps at SS in the functional mode, hold +10.5 ps at FF in the functional mode and +1.4 ps at FF in shift (``scan_in[0]`` to its first flop), no slew, load or port-buffer miss. The deck still finds the M4 markers at the field store SRAM pins, 166 of ``M4.S.2`` and 8 of ``M4.W.5`` in the 87 windows that it samples. ``ir`` was not run on r3, whose grid is r2's. The deck markers, the drop and the one clock pin at 60.3 ps remain open.

The routed block of run r3, signal wiring on M1 to M7 with the supply mesh hidden, drawn by flow/image_routed.tcl:

.. image:: r3_routed.png

i0 to i3: the supply grid against the SRAM currents
---------------------------------------------------

The locked limits now give each SRAM the specification's 5 or 3 mW in total, where run ``r2`` had the full budget on top of the models' own clock power. With that change the sign-off command's ``ir`` check was run on the routed database of ``r3`` with the grid rebuilt four ways and the signal wiring unchanged (``pdngen -ripup`` and the grid commands of ``flow/pdn.tcl`` with other settings, feed points again by ``scripts/bump_sources.py``). Each run took 27 to 29 minutes, most of it in the gate-level workload that gives the activity. The power was 77 mW at the typical corner, 56 mW of it in the SRAMs (an estimate, as the SRAM power is).

i0 is the ``r3`` grid at the new SRAM power::

   fail drop/VDD: 2.5561 % (at most 2), 17.9 mV at u_cp_store0.u_macro (126.785, 118.512)
   fail drop/VSS: 4.258 % (at most 2), 29.8 mV at u_fref_bank3.u_macro (257.708, 22.944)

Every one of the worst points sits at an SRAM, and the field reference SRAMs on the south edge lead on VSS. An SRAM's supply reaches M8 only through its own 0.12 um M5 straps, and each of these reached a stack to M8 only every 21.6 um, because the M8 straps of one net were 21.6 um apart and the stacks keep to five rows of cuts for the M6 landing rule. A 256x32 SRAM, 4.5 mA in 8.4 x 42 um, then had about eight stacks a rail. The three following runs each changed one element, in the order of the estimate in the specification (Physical plan, Power).

.. list-table::
   :header-rows: 1

   * - run
     - change from the run above
     - VDD
     - VSS
     - worst VSS point
   * - ``i0``
     - grid of ``r3``
     - 2.56%
     - 4.26%
     - u_fref_bank3, 29.8 mV
   * - ``i1``
     - M8 straps of each net every 10.8 um, not 21.6 um
     - 1.57%
     - 1.80%
     - u_fref_bank3, 12.6 mV
   * - ``i2``
     - SRAM M5 straps 0.216 um wide every 1.08 um, not 0.12 um every 2.16 um
     - 1.41%
     - 1.58%
     - u_fref_bank3, 11.1 mV
   * - ``i3``
     - M9 straps 2.0 um wide, not 1.6 um
     - 1.26%
     - 1.35%
     - u_fref_bank3, 9.4 mV

The M8 pitch took most of the drop, as the estimate says: the drop along an M5 strap grows with the square of the distance to the next stack. The flow now builds the grid of ``i3`` with M9 straps of 1.92 um, which keeps them clear of the 2 um width limit of M9. Drop maps of ``i0`` and ``i3``, on one scale from 0 to 30 mV, with the SRAM outlines (``scripts/ir_map.py``):

.. list-table::

   * - .. image:: i0_ir_VDD.png
     - .. image:: i0_ir_VSS.png
   * - .. image:: i3_ir_VDD.png
     - .. image:: i3_ir_VSS.png

d4: the M4 markers at the SRAM pins
-----------------------------------

The ``drc`` check of ``r3`` was run again on its own (1,057 s) to read the markers: 166 of ``M4.S.2`` and 8 of ``M4.W.5``. The windows of the deck show each ``M4.S.2`` marker between an SRAM signal pin and the SRAM's own M4 supply bar in the same row::

   M4 (166.158, 41.760; 166.182, 41.784)   signal pin of u_fmv_bank2, from the SRAM's LEF
   M4 (166.206, 41.712; 182.830, 41.808)   VDD bar of the same SRAM, from its LEF

Both shapes come from the kit's LEF abstract, which the stream had written into the GDS as the SRAM cell. In fakeram_256x128, fakeram_256x64 and fakeram7_256x32, 67, 35 and 19 signal pins stand 24 nm from a supply bar, where the deck asks 40 nm. fakeram7_64x256 has no such pin, which is why the CP stores were clean, and 6 of the 166 markers lay at a line store pin edge, so the line stores were not clean either: the sampled windows had simply covered few of their pins. The ``M4.W.5`` markers are bare 24 nm pins of the same abstracts. No floorplan or pin access can move a shape of the abstract, so these were never the router's markers.

The platform's own stream clears every cell that it takes from LEF and leaves the SRAMs empty for their layout to be merged. ``flow/stream.py`` now does the same for the four SRAM masters. The router's check still holds every wire to the abstract's pins and obstructions with the technology LEF's rules, and the sign-off treats the SRAMs as black boxes with their LEF pins. On the GDS of ``r3`` streamed this way, ``drc`` and ``lvs`` both passed (946 s and 433 s)::

   PASS  drc          3 of 3 items passed, 946 s
   PASS  lvs          7 of 7 items passed, 433 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128, fakeram_256x64

r4: the first whole sign-off on the frozen RTL
----------------------------------------------

``make signoff`` ran from a clean clone at commit bc2b2eb, with the grid of ``i3``, the empty SRAM cells in the GDS, the third buffer on long SRAM clock chains and the trunk routing stage. The flow took about 20 minutes and the sign-off run 47 minutes. 23 checks passed, among them slack (all 36 items: setup +48.9 ps at SS in ``func``, hold +8.5 ps at FF in ``shift``), clocks, lvs, routing, power (77.4 mW at the typical corner, 55.9 mW of it in the SRAMs, an estimate) and gatesim, whose workload gave 4,000 and 3,953 field pairs per 1,000 cycles and a list latency of 18 cycles on the routed netlist. The static drop was 1.28% on VDD and 1.41% on VSS, and the deck found no marker beyond the stock rules. Five checks failed::

   fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": ci_data[34], ...
   fail slew/func/SS: 1 pins over; worst _071894_/B2 0.0923 ns (at most 0.09)
   fail pending/rule/M4.S.2: nothing fails under the pending row amv:drc:rule/M4.S.2: remove the row
   fail pending/drop/VDD: nothing fails under the pending row amv:ir:drop/VDD: remove the row
   fail pending/run: nothing fails under the pending row amv:record:run: remove the row

The unread inputs are the reserved header bits 47:34 of the CU descriptor, now listed with their reason. The slew miss is one pin that the flow's own extraction had read under 90 ps; the ECO rounds now aim at 81 ps, and on the same placement they ended with no pin over 81 ps, setup +38.0 ps and hold +11.8 ps at the flow's extraction. The other three failures are pending rows of items that now pass, and the rows were removed. The project's own checks of ``make signoff`` all passed on r4:

.. list-table::
   :header-rows: 1

   * - figure (project's checks, extracted, slow corner)
     - r3
     - r4
   * - largest clock slew
     - 60.3 ps
     - 56.0 ps
   * - core_clk skew
     - 54.4 ps
     - 64.1 ps
   * - core_clk insertion delay (latest)
     - 286.8 ps
     - 292.8 ps
   * - cfg_clk insertion delay (latest)
     - 273.1 ps
     - 270.1 ps
   * - SLVT share of cells
     - 2.3%
     - 2.4%
   * - hold buffers, share of cell area
     - 7.0%
     - 5.6%
   * - trunk clock nets over the pin-access allowance below M6
     - 1
     - 0
   * - static drop VDD, VSS (sign-off)
     - 2.56%, 4.26% (``i0``)
     - 1.28%, 1.41%
   * - deck markers beyond the stock rules
     - 174
     - 0

A first form of the trunk stage, in a test route before ``r4``, destroyed the wires of all 93 trunk nets and routed them again with M6 as the lowest layer. The router then moved signal wires onto M6 and M7 around them and stood at 7,939 violations (6,306 shorts) after five passes, so the run was stopped. The stage now takes only the nets that the clock-layer check lists. The chains of the four line stores and of CP store 0 were over 80 um and took three buffers. The trunk routing stage found one net, the ``byp_clk`` port to its root buffer (1.93 um of M4 in the first route), and routed it again on M6 and M7. The largest clock slew is now at a leaf buffer's input on a gated tree, 56.0 ps, and the skew grew by 10 ps because the third buffer takes a stage off the line stores' lead; both keep margin to their limits. The scan shift through all 16 chains and the four-state reset check passed on the routed netlist.

r5: SIGNOFF PASS
----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit 3ff921a in 64 minutes, 20 of them in synthesis and the flow. The ECO rounds now aimed at 81 ps of data slew; they found 280 pins over it, took two rounds, and ended with none over, at setup +38.0 ps and hold +11.8 ps on the flow's own extraction. The sign-off command ended::

   SIGNOFF PASS amv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The data slew that failed in ``r4`` passed (all 13 electrical items), structure passed with the reserved header bits listed, and the pending list was empty. The run wrote runs/signoff.csv. Its main figures against ``r4``:

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - setup slack, SS, ``func``
     - +48.9 ps
     - +48.5 ps
   * - hold slack, worst (``shift`` at FF)
     - +8.5 ps
     - +8.6 ps
   * - hold slack, ``func`` at FF
     - +11.6 ps
     - +11.6 ps
   * - worst data slew at SS
     - 92.3 ps (one pin)
     - within 90 ps
   * - static drop VDD, VSS
     - 1.28%, 1.41%
     - 1.28%, 1.41%
   * - power, typical corner (SRAMs an estimate)
     - 77.4 mW
     - 77.5 mW
   * - cells after routing, cell area
     - 88,947, 11,722 um2
     - 90,252, 11,823 um2
   * - hold buffers, share of cell area
     - 5.6%
     - 6.4%

The project's own checks of ``make signoff`` all passed, and the two that were added after ``r4`` were run in the same build after it: the floorplan and scan rules on the routed design (utilization 62.5% with fill left out), and the worst SRAM input hold at FF, +22.1 ps at ``u_cp_store0.u_macro/wd_in[171]``, where the CP store's three-buffer clock chain arrives 15.6 ps after the launching flop's gated clock under the hold derates, so the long chains have no lead left there, and the path takes one hold buffer. The 50 ps hold time of the SRAM model dominates that check. ``make handoff`` then built every view, read each Liberty view back against the routed design (inputs within 0.8 ps, outputs within 4.9 ps, against 6 ps), checked the stand-alone SDCs port by port and wrote the reports. Excerpts: runs/r5_signoff.txt (the sign-off summary), runs/r5_timing.txt, runs/r5_transition.txt, runs/r5_ir.txt, runs/r5_clock_layers.txt, and the drop maps:

.. list-table::

   * - .. image:: r5_ir_VDD.png
     - .. image:: r5_ir_VSS.png

The hand-off timing excerpts come from the project's own sessions with the router's extraction, which reads setup 10 ps lower than the sign-off (+38.1 ps against +48.5 ps at SS); the sign-off figures are the ones signed off.

Release 1.0
-----------

``make signoff`` ran from a clean clone at commit eea010b, the commit that recorded ``r5``, in 68 minutes, alongside the ``--release`` run below. It ended in SIGNOFF PASS at ``amv`` with 29 checks passed (the record check found the 19 figures of runs/signoff.csv within 2%), and every project check of the target passed in the same run, the two added after ``r4`` included. Its figures equal those of ``r5``. ``signoff run signoff/amv.toml --release`` on the build of ``r5``, with the checkout at eea010b, also ended in SIGNOFF PASS with 29 checks passed, in 57 minutes. Summary lines: runs/release_1.0_make_signoff.txt and runs/release_1.0_signoff.txt.

b1: cell area of release 1.0 by kind and by step
------------------------------------------------

The routed block of release 1.0 has 11,823 um2 of standard cells without taps, against 7,826 um2 after synthesis. ``make area-breakdown`` (``scripts/area_breakdown.tcl`` on each saved database, ``scripts/area_table.py`` for the table) counts the area by kind and the repeaters by the step that put them in, read from the instance names that each step gives. The table below was written from the release 1.0 build at eea010b, whose sign-off figures equal those of run ``r5``:

.. list-table::
   :header-rows: 1

   * - um2 (cells)
     - 5_scan
     - 6_place
     - 7_stitch
     - 8_detail
     - 9_cts
     - 10_repair
     - 11_groute
     - 13_eco
     - final
   * - flops
     - 3,753 (10,294)
     - 3,755 (10,294)
     - 3,755 (10,294)
     - 3,821 (10,294)
     - 3,822 (10,294)
     - 3,822 (10,294)
     - 3,822 (10,294)
     - 3,822 (10,294)
     - 3,822 (10,294)
   * - logic
     - 4,101 (31,267)
     - 3,968 (31,267)
     - 3,968 (31,267)
     - 3,970 (31,611)
     - 3,970 (31,611)
     - 4,009 (31,702)
     - 4,020 (31,702)
     - 4,020 (31,702)
     - 4,020 (31,702)
   * - repeaters
     - 708 (14,283)
     - 2,861 (37,219)
     - 2,908 (37,677)
     - 3,023 (37,818)
     - 3,114 (38,153)
     - 3,502 (42,844)
     - 3,725 (44,759)
     - 3,968 (47,973)
     - 3,968 (47,973)
   * - ties
     - 0 (1)
     - 0 (1)
     - 0 (1)
     - 12 (283)
     - 12 (283)
     - 12 (283)
     - 12 (283)
     - 12 (283)
     - 12 (283)
   * - taps
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
     - 155 (5,309)
   * - repeaters by step: clock
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 91 (335)
     - 91 (335)
     - 91 (335)
     - 91 (335)
     - 91 (335)
   * - repeaters by step: hold
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 343 (4,273)
     - 514 (6,032)
     - 761 (9,229)
     - 761 (9,229)
   * - repeaters by step: limits
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 248 (2,137)
     - 248 (2,137)
     - 246 (2,123)
     - 264 (2,279)
     - 266 (2,296)
     - 266 (2,296)
   * - repeaters by step: port
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 83 (1,116)
     - 84 (1,116)
     - 85 (1,116)
     - 85 (1,116)
   * - repeaters by step: rebuilt
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 22 (497)
     - 22 (497)
     - 25 (547)
     - 25 (547)
     - 25 (547)
     - 25 (547)
   * - repeaters by step: scan_enable
     - 0 (0)
     - 0 (0)
     - 47 (458)
     - 114 (443)
     - 114 (443)
     - 107 (415)
     - 107 (415)
     - 107 (415)
     - 107 (415)
   * - repeaters by step: synthesis
     - 708 (14,283)
     - 568 (11,897)
     - 568 (11,897)
     - 533 (11,059)
     - 533 (11,059)
     - 531 (10,910)
     - 536 (10,910)
     - 536 (10,910)
     - 536 (10,910)
   * - repeaters by step: timing
     - 0 (0)
     - 2,294 (25,322)
     - 2,294 (25,322)
     - 2,106 (23,682)
     - 2,106 (23,682)
     - 2,076 (23,125)
     - 2,104 (23,125)
     - 2,099 (23,125)
     - 2,099 (23,125)
   * - hold buffers ending at: flop_data
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 84 (982)
     - 139 (1,607)
     - 203 (2,461)
     - 203 (2,461)
   * - hold buffers ending at: logic
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 25 (303)
     - 31 (351)
     - 33 (372)
     - 33 (372)
   * - hold buffers ending at: logic+scan_input
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (1)
     - 5 (65)
     - 14 (187)
     - 14 (187)
   * - hold buffers ending at: output_port
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (1)
     - 0 (1)
     - 0 (1)
     - 0 (1)
   * - hold buffers ending at: scan_input
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 221 (2,818)
     - 325 (3,813)
     - 492 (5,959)
     - 492 (5,959)
   * - hold buffers ending at: sram_input
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 13 (168)
     - 15 (195)
     - 19 (249)
     - 19 (249)
   * - cell area without taps
     - 8,562
     - 10,584
     - 10,631
     - 10,826
     - 10,918
     - 11,345
     - 11,580
     - 11,823
     - 11,823

Of the 4,000 um2 that the layout adds, 2,022 um2 come from the timing-driven global placement (``timing``: 25,322 repeaters, less 140 um2 of synthesis repeaters and logic that it sizes down), 195 um2 from the repair after placement (``limits``, 2,137 repeaters for slew), 91 um2 from the clock trees, 83 um2 from the port buffers and 761 um2 from hold repair in three stages (343 after the tree, 171 at global route, 247 in the ECO rounds). The flops are at their smallest size but for 2,600 of 10,294. The synthesis repeaters (536 um2) are the inverters behind the full adders' inverted outputs and behind the scan flops' QN.

The largest trees of repeaters by their root: the ``scan_en`` tree (654 repeaters, 164 um2, 10,289 loads), the fetch's ``phase`` bits (70 and 54 repeaters, up to 1,268 loads each), the field builder's tag and sub-block size (55 and 43), the builder's step bits and the wide CU register (up to 51 each), and the select and enable nets of the wide registers (about 40 each, 500 to 650 loads). By length, 1 to 4 loads farther than 50 um from their driver take 9,327 repeaters (934 um2). Of the ``timing`` repeaters, about 4,700 stand on the pass-through, whose four segments a bit are about 70 um long each, and 2,162 on the SRAM write data (``wd_in``). Placed without any repair in global placement, the same netlist misses setup by 359 ps (TNS -127 ns) and has 6,601 nets over the 90 ps slew at SS, 3,620 of them nets of one or two loads over 30 um long driven by x1 cells; with the extraction rules in place of the wire values, 6,969 nets and -453 ps. The repeaters are therefore what the slew limit and the long wires of this floorplan need under the flow's estimates, not a fault of the estimates.

Hold buffers by the pin at the end of their chain: 5,959 end at a scan input (``SI``), 187 at a scan input and logic, 2,461 at a flop's ``D``, 372 at logic and 249 at an SRAM input. On the scan inputs, read on the routed database of release 1.0:

.. list-table::
   :header-rows: 1

   * - shift from one flop to the next
     - hops
     - hold buffers
   * - same leaf buffer of the clock tree
     - 5,875
     - 11
   * - same clock gate, another leaf buffer
     - 2,358
     - 1,912
   * - behind another clock gate (or none)
     - 2,030
     - 4,188

The chains were stitched by place before the tree was built, so 4,388 shifts change leaf buffer, and a shift between two clock gates' branches needs two hold buffers on average. Of the hold buffers on ``D``, 700 are on the pass-through's first stage and 666 on the intake's CU register, both behind input ports whose hold budget is 0, and 692 on the builder's gated registers (``cu`` and ``stored``). The ECO rounds of release 1.0 found 27 ends between 8.8 and 10 ps of hold slack and inserted 1,899 hold buffers for them, because the repair also padded ends that already met its 10 ps margin.

t1: scan chains in leaf order and hold repair of failing ends only
------------------------------------------------------------------

Two changes, both from the breakdown above. A new flow stage after the clock tree (``flow/reorder.tcl``, ``9_reorder.odb``) stitches each chain again, in the same flops, length and ports: the flops of one leaf buffer follow each other, by nearest neighbour, and the leaves follow the order of the first stitch. On the tree of release 1.0 it took the changes of leaf along the chains from 4,388 to 420 and left 176 repeaters that fed only moved scan inputs, which it removes. Every hold repair now pads only the ends that miss its margin (``-hold_missed_only``).

Run ``t1`` is the release 1.0 flow with these two changes and with area recovery after the tree and at global route (below, ``t2``). Figures of the flow's own timer, not of the sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r5)
     - t1 global route
     - t1 after ECO
   * - cell area without taps
     - 11,580 (route), 11,823 (ECO)
     - 11,128 um2
     - 11,131 um2
   * - hold buffers
     - 6,032 (route), 9,229 (ECO)
     - 1,987
     - 2,022 (167 um2)
   * - setup at SS, flow's timer
     - +31.7 ps (route), +38.0 ps (ECO)
     - +16.1 ps
     - +22.0 ps
   * - hold at FF, func, flow's timer
     - +10.0 ps, +11.8 ps
     - +10.0 ps
     - +9.9 ps

The hold buffers fell from 9,229 to 2,022 and the cell area by 692 um2 (5.9%). The ECO rounds inserted 35 hold buffers in place of 3,197. The setup slack is lower because of the area recovery of ``t2``, which the flow does not keep; the sign-off was not run on ``t1``.

t2: area and power recovery before routing, and RVT cells
---------------------------------------------------------

``repair_timing -recover_power`` after the setup repair of the tree stage (aim +55 ps) and of the global route stage (aim +30 ps) was run in ``t1`` and, without the chain order, in ``t2a``. At global route it saved 15 um2 of logic and 10 um2 of repeaters against release 1.0, raised the SLVT area from 206 to 612 um2, and left +16 ps of setup where release 1.0 had +31.7 ps; it is not kept. In ``t2c`` the RVT libraries were read in every stage as well: recovery moved 63,031 cells to RVT, but the placement's repair then built with the slower cells and added 4,600 repeaters, the SLVT cells rose to 12,847, and the setup slack at global route fell to +8.3 ps. A third form, ``t2d``, read the RVT libraries in every stage but barred them from all repairs but hold: the placement's repair then ended 9 ps short of the clock at the detailed placement stage (release 1.0: +51.4 ps) with no RVT cell placed, so reading the libraries alone changed the placement's repair. The form under trial reads the RVT libraries only in the ECO stage, where a last recovery on extracted wires moves cells with setup slack over +36 ps to their RVT twin, which has the same outline and pins. Its sign-off has not been run.

t3: placement density, price of period and synthesis with the floorplan
-----------------------------------------------------------------------

Global placement alone was run from the same scan netlist with other settings; the area that its repair added (two passes) and its last slack:

.. list-table::
   :header-rows: 1

   * - setting
     - repair area
     - worst slack
   * - density 0.62 (release 1.0)
     - 1,976 um2
     - +31 ps
   * - density 0.55
     - 2,051 um2
     - +16 ps
   * - density 0.70
     - 1,920 um2
     - +12 ps
   * - density 0.78
     - 1,861 um2
     - -17 ps
   * - ``set_opt_config -spend_slack 1``
     - 1,949 um2
     - +7 ps
   * - ``set_opt_config -area_per_period 0.5``
     - 1,967 um2
     - +15 ps

No setting saves more than 6% of that area without giving away the slack. Synthesis was then given the floorplan as DEF, once with the die, macros and pins (``read_def``) and once with the registers at their places after the detailed placement (``read_def -placement``): the netlists had 56,239 and 55,564 cells, and after the detailed placement 10,694 and 10,716 um2 of cells, against 10,678 um2 for the netlist of release 1.0 in the same scripts (those of ``t2d``), and with +49 and +46 ps of setup where that netlist ended 9 ps short. Synthesis that sees the floorplan does not shrink the placement's repair, since global placement takes the inner buffers out and buffers again for the same long wires; whether its better slack can be turned into area by a later recovery was not run.

t4: the flow of commit c838ac4 to the routed block
--------------------------------------------------

The flow with the chain order and the hold repair of ``t1``, without any area recovery, was run from the synthesized netlist of release 1.0 to the GDS (``make route``). The stage after the tree again took the changes of leaf along the chains from 4,388 to 420. Figures of the flow's own timer and of ``make area-breakdown``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r5)
     - t4
   * - cell area without taps
     - 11,823 um2
     - 11,224 um2 (-5.1%)
   * - repeaters
     - 3,968 um2 (47,973)
     - 3,395 um2 (40,952)
   * - hold buffers
     - 9,229 (761 um2)
     - 2,022 (166 um2)
   * - hold buffers ending at a scan input
     - 6,146
     - 312
   * - setup at SS after the ECO rounds, flow's timer
     - +38.0 ps
     - +50.3 ps
   * - hold at FF, func, after the ECO rounds, flow's timer
     - +11.8 ps
     - +9.5 ps
   * - hold buffers inserted by the ECO rounds
     - 3,197
     - 35

The hold buffers that remain end at flops' ``D`` (1,296, most behind the input ports and the builder's gated registers), logic (305), scan inputs (312) and SRAM inputs (109). The ends now sit at the repair's 10 ps margin, so the flow reads 9.5 ps after the last round where release 1.0 read 11.8 ps.

In a trial of the same flow with the RVT libraries read in the ECO stage (``t2e``), the power recovery at the end of the stage swapped cells to their RVT twins without a new route, since the outlines and pins are equal; the extraction that followed then found 634 nets whose metal no longer reached all their pins and kept no parasitics (``RCX-0577``), so a swap of library on a routed cell does not keep its wires in this flow. That recovery stays out of the flow until the swap keeps the connections or the touched nets are routed again.

The sign-off command was run on ``t4`` with ``--only slack,electrical,power``:

::

    PASS  electrical   13 of 13 items passed, 718 s
    PASS  slack        36 of 36 items passed, 719 s
    figures: period_ns=1.176 setup_slack_ns=0.05976 hold_slack_ns=0.008589
    ERROR power        0 of 1 items passed, 416 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL byp edge 31:
            byp_out_data differs from the word in three cycles before

Setup at SS was +59.8 ps (release 1.0: +48.5 ps) and the worst hold +8.6 ps, at FF on an SRAM input (``u_cp_store1.u_macro/wd_in[197]``). The largest slew was 73.0 ps. The workload failed on the routed netlist because of a fault in the reorder stage. The stage found the pin to move for a chain's end by walking back from ``scan_out`` to the first repeater that the last flop drove. On the two pass-through chains that repeater was one that repair had shared between ``scan_out`` and the flop's own loads, and moving its input moved those loads to another flop. The stage now moves only the input of the repeater nearest the flop whose output reaches nothing but ``scan_out``. On the clock tree of release 1.0, the inputs that the stage changes, other than scan inputs, are then 15 repeaters, all on the way to a ``scan_out`` port. The check that ``make test`` runs on the placed netlist comes before this stage, so it could not have found the fault. The sign-off's equivalence of the final netlist (``equiv``, ``rtl``) would have found it, but it was not part of this partial run.

t5 and t6: the corrected reorder stage and the ECO hold floor
-------------------------------------------------------------

Run ``t5`` repeated ``t4`` from the clock tree with the corrected reorder stage (commit 0e43014). Its ECO rounds stopped after one round at +6.5 ps of extracted hold. They had padded only the failing ends, to 10 ps, and those ends lost 3.5 ps when their wires were routed again. Nothing asked for a second round, because a round followed only a hold below 0. The rounds now go on, up to three, while the extracted hold is under 9.5 ps (commit 99a20a7). Run ``t6`` repeated the ECO stage of ``t5`` with that rule, and its second round ended at +10.0 ps.

Partial sign-off runs (summary lines in runs/t6_signoff.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r5)
     - t5 / t6
   * - setup at SS, func (sign-off)
     - +48.5 ps
     - +50.7 ps (t6)
   * - hold, worst of both modes and three corners (sign-off)
     - +8.6 ps
     - +8.4 ps (t6, FF, ``u_cp_store1.u_macro/wd_in[197]``)
   * - slew, capacitance, port buffers (sign-off)
     - pass
     - pass, largest data slew 79.1 ps at SS (t6)
   * - workload power, typical corner (sign-off)
     - 77.5 mW
     - 77.06 mW (t5): combinational 9.00 mW against 9.37, sequential 8.55 against 8.59, clock 3.58 against 3.59, SRAMs 55.94 (estimate)
   * - leakage
     - 1.94 mW
     - 1.93 mW (t5)
   * - cell area without taps (flow)
     - 11,823 um2
     - 11,204 um2 (t6), hold buffers 1,990 (164 um2)

The workload now passes on the routed netlist. The area is 5.2% below release 1.0, against a target of 10%. The power is 0.43 mW below, against a target of 2.5 mW. The remaining power is in the SRAMs (55.9 mW, fixed by the specification's budgets), in the flops' clock pins and in the clock tree. The only large lever left that this flow can reach is leakage through RVT cells, whose recovery on the routed design broke wires (``t2e``). The other sign-off checks were not run on ``t5`` or ``t6``.

The scan shift simulation on the routed netlist of ``t6`` (``make check-scan-final``) then failed on one chain::

    FAIL chain 10 (byp_clk): data leaves inverted after 770 flops, expected true

The corrected stage of ``t5`` gave a chain a new last flop, and joined that flop's QN net to the first repeater on the way to ``scan_out`` that served the port alone. On chain 10 the way from the old last flop began with an inverter that the flop's functional loads shared, so the new end skipped it and the chain's output turned over. The stage now keeps each chain's last flop in place: that leaf's flops come last, and the way to ``scan_out`` is not touched. On the tree of release 1.0, the changed stage (commit 46e4b30) alters no input pin but the scan inputs, apart from the 176 idle repeaters that it removes. The chain order is otherwise the same, with 420 changes of leaf.

t7: the flow of commit 46e4b30
------------------------------

Run ``t7`` repeated ``t6`` from the clock tree with the stage that keeps each chain's last flop. Three checks were run on its routed design:

- ``make check-scan-final``: the scan shift simulation passed on all 16 chains.
- The floorplan and scan check on the routed DEF passed.
- ``signoff run --only slack,electrical,power``: all three passed (summary lines in runs/t7_signoff.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r5)
     - t7
   * - setup at SS, func (sign-off)
     - +48.5 ps
     - +63.7 ps
   * - hold, worst of both modes and three corners (sign-off)
     - +8.6 ps
     - +10.0 ps (FF, a scan input)
   * - largest data slew at SS (sign-off)
     - under 90 ps
     - 73.8 ps
   * - workload power, typical corner (sign-off)
     - 77.49 mW
     - 76.99 mW
   * - combinational, sequential, clock, leakage
     - 9.37, 8.59, 3.59, 1.94 mW
     - 8.93, 8.54, 3.58, 1.94 mW
   * - cell area without taps (flow)
     - 11,823 um2
     - 11,153 um2 (-5.7%)
   * - hold buffers (flow)
     - 9,229 (761 um2)
     - 2,027 (167 um2), 308 of them on scan inputs
   * - ECO rounds
     - 2, +11.8 ps hold in the flow
     - 2, +10.1 ps hold in the flow

The rest of the sign-off (clock tree, IR drop, DRC, LVS, equivalence, gate-level simulation and the others) was not run on ``t7``.

Design review
=============

The architecture was reviewed before design work began, from the requirements and the architecture alone, in two rounds. Each finding below was shown with a failing case. The fixes are part of the specification; the last column names the testbench run or flow run that covers each. Testbench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Quadtree split of CTU k+1: the top-right 64x64 CU writes unit (31, 15). The bottom-left CU at (0, 16) then reads its above-left position (-1, 15) from the same field-store word and takes the wrong motion and CP index. Binary and extended quadtree splits fail alike.
     - serious
     - Every read at x = -1 goes to the left CTU's column set, in line-store addresses 240 to 255, which swap with the CP stores at each CTU.
     - ``directed`` (that split); ``random`` runs across CTU boundaries
   * - 2
     - With every unit written, a CTU of four 64x64 CUs takes at least 264 cycles for 1,024 pairs in 4x4 mode, and 8x8 mode runs at one pair a cycle.
     - serious
     - Only right-column and bottom-row units are stored; edge quads go first, interleaved with interior quads; the intake waits for the previous CU's edge writes.
     - ``workload`` and ``workload8`` figures against the goals of 3,800 pairs per 1,000 cycles
   * - 3
     - A registered ``axi_bready`` held at 1 takes the write response at edge 2 while ``bvalid`` is still 1 at edge 3, so the response is taken twice; reads alike.
     - serious
     - ``fo_ready``, ``axi_bready`` and ``axi_rready`` feed one gate ahead of their valid flops; input channels use skid registers.
     - ``axi`` (ready held high and random, responses counted); ``random`` (random ``fo_ready``)
   * - 4
     - After a shift leaves a lane's valid flags at 1, a core reset with every clock gate closed leaves them set, and the first affine CU sends the stale stage.
     - serious
     - The clock-gate wrapper holds its gate open while its domain's reset is asserted; the minimum reset length covers it.
     - ``resets`` at the minimum length; random-start runs of the simulator; gate-level runs from random starts in sign-off
   * - 5
     - Core and register resets released together: the core takes a first CU of a picture two cycles later and latches a picture size of 0.
     - moderate
     - The intake holds a first CU of a picture while the register domain is in reset or ``CTRL.enable`` is 0.
     - ``resets`` (all resets together, a CU offered in the first cycle after release; register reset inside a picture)
   * - 6
     - An AMVP CU predicted from L0 only carries an L1 MV in every lane, and motion compensation cannot tell it from a bi-predicted one.
     - moderate
     - The quad index takes 8 bits and the two bits freed carry ``inter_dir``.
     - ``directed`` (L0-only, L1-only and bi-predicted CUs, beats checked field by field)
   * - 7
     - An affine 64x64 CU above covers columns 16k+8 to 16k+15. The first CU of CTU k+1 takes it as its above-left neighbour and needs column 16k+8, which the copy of CTU k has overwritten.
     - moderate
     - Two line-store entries are held for the first CU of the next CTU: the CTU's last column and the first column of the affine CU that covers it.
     - ``directed`` (that geometry, inherited candidate checked against the model)
   * - 8
     - Eight of the fourteen macros face the die edge, another macro or a blocked channel with their pin edge, leaving about 480 wires a side to cross neighbouring macros.
     - moderate
     - Macros stand as back-to-back pairs with each pin edge facing open logic; the pass-through columns are placed clear of macros.
     - floorplan check in CI (pin edge, orientation); congestion map of the first placement in the run records
   * - 9
     - The copy of CTU k's bottom row reads 16 units from one field-store bank. A 128x128 intra CU starting CTU k+1 writes its edge units, including row 31, before the copy has read them, so the line store takes intra entries.
     - serious
     - Field-store writes of the next CTU wait until the copy has read row 31; a CU that starts a new CTU row waits until the copy is written.
     - ``directed`` (128x128 intra CU after a CTU end); ``random`` (one-CTU-wide picture)
   * - 10
     - The descriptor has no AMVP candidate selector and no subblock size, so the block cannot tell candidate 1 from candidate 0 or 8x8 from 4x4 subblocks.
     - serious
     - Header bits 28 and 29 select the AMVP candidate of each list, and bit 30 gives the subblock size.
     - ``directed`` and ``random`` (both selectors, both sizes)
   * - 11
     - With a skid register, CU N+1 is taken one cycle after CU N and waits over 33 cycles before its list build starts, so its list completes far beyond 18 cycles after its transfer while an internal count still passes.
     - moderate
     - ``ci_ready`` is high for single cycles only, and the latency is counted from the transfer on the port.
     - ``workload`` (latency figure); the testbench's check that ``ci_ready`` is never high in two successive cycles
   * - 12
     - A 64x64 affine CU at the CTU corner reads A2 and A0 from the column set and B3 and B0 from the line store, four reads of bank 0, so its list takes 19 cycles.
     - moderate
     - Column-set unit y is stored in bank (y + 2) mod 4, so no bank takes more than three reads.
     - ``directed`` (that CU); ``workload`` latency figure
   * - 13
     - A core reset alone inside a picture clears the latched picture size; the next CU is neither a first CU nor processable.
     - moderate
     - After a core reset the intake discards CUs until a first CU of a picture, and sets ``ERROR.discarded``.
     - ``resets`` (core reset inside a picture)
   * - 14
     - ``core_clk`` and ``cfg_clk`` reach each placement through separate branches; a 30 ps offset breaks a core-to-register path signed off with 5 ps of hold slack.
     - moderate
     - The integration notes bound the port-to-port skew at 20 ps, and the constraints add it to the uncertainty between the two clocks in both directions.
     - sign-off timing in ``func`` at every corner
   * - 15
     - A CU's right column and bottom row always have an odd coordinate, so with unit (x, y) in bank (x mod 2) + 2 (y mod 2) nothing is ever written to or read from bank 0 of the field stores, and synthesis removed both macros (found at the first synthesis, 12 macros instead of 14).
     - serious
     - Units with both coordinates odd go to bank 3 or bank 0 by the parity of (x div 2 + y div 2). The change was reviewed on its own: the three positions with both coordinates odd (A1, B1, B2) of one CU of 16x16 or more still fall in one bank, so the fetch keeps its three read cycles; banks 0 and 3 use half their words.
     - the synthesis cell report (14 macros); ``random`` and ``workload`` runs; the bottom-row copy in every run that crosses a CTU

Clock gates from synthesis
--------------------------

For release 1.1, synthesis gates the clocks of register sets that load under one condition (Specification, Clock trees). This change was reviewed on its own, from the requirements and a description of the change alone. The figures of the last column come from the routed design of run ``g1`` and from the release run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - disposition
     - covered by
   * - 16
     - The requirements put clock gates behind wrappers, and about 270 gates would stand in the netlist with no line of RTL and no wrapper.
     - serious (as reported)
     - Not changed. The wrapper rule governs cells that the RTL instantiates. The inferred gates are synthesis's form of the RTL's load conditions, as its multiplexers are, and the specification describes them. The RTL is unchanged.
     - equivalence of the synthesized and placed netlists to the RTL, with the synthesis stages as hints
   * - 17
     - A gate's clock pin is ahead of its flops by the subtree behind it, so an enable path loses that time, about 50 ps at SS by estimate, and a path at the released worst slack would fail.
     - serious
     - Synthesis keeps the multiplexer for enables that it finds late. The layout repairs enable paths with propagated clocks like every other path, and sign-off times them.
     - sign-off setup at SS with the long-life derates, +49.6 ps in ``g1`` (release 1.0: +48.5 ps)
   * - 18
     - Gated flops leave the leaf buffers of their neighbours, so short paths between gated and free flops and scan hops lose shared clock path, about 1 ps at FF, and need hold buffers.
     - moderate
     - Accepted. Hold repair pads these ends, and the chains are stitched in clock-leaf order, so the flops of one gate follow each other.
     - sign-off hold +8.3 ps (at least +8 ps); hold buffers 3,202 cells, 259 um2, against 2,027 in ``t7``
   * - 19
     - The equivalence proof might rest on hints from the same tool that made the gates, so a gate enable that misses one term of a load condition could pass.
     - moderate
     - The checker proves the netlist against the RTL and accepts its own certificate; the hints only guide the matching. The sign-off's own equivalence check runs on the routed netlist.
     - ``make equiv-synth`` and ``make equiv`` pass; sign-off ``equiv``
   * - 20
     - Gating saves power only in cycles where the enable is 0, and registers with constant data may still load every cycle.
     - moderate
     - Measured rather than estimated, on the sustained workload.
     - workload power 73.60 mW in ``g1`` against 76.99 mW in ``t7``; sequential power 5.30 against 8.54 mW
   * - 21
     - The rule also gates registers on ``cfg_clk`` and port registers of the intake and the AXI4-Lite slave, whose clock arrival then differs from that of their neighbours.
     - minor
     - Accepted. Port budgets are timed against the tree as it is built, and sign-off checks them and the skew at port registers.
     - sign-off ``slack`` and ``clocks``
   * - 22
     - In capture with ``scan_en`` at 0, a gate's enable includes the reset from a synchronizer outside the chains, which a pattern generator would take as unknown.
     - minor
     - Not covered. The project has no pattern generation; shift is simulated.
     - the scan shift simulation through all 16 chains (``make check-scan-final``)

Copies of clock gates
---------------------

For release 1.1 the tree builder may copy a clock gate so that each copy drives one cluster of its registers (Specification, Clock trees). The setup repair aims at +40 ps, and the ECO rounds use the sign-off's extraction and read the constraints after it. The change was reviewed on its own, from the requirements and a description of the change alone, with runs ``k1`` to ``k4`` (runs/README.rst) as its evidence.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - disposition
     - covered by
   * - 23
     - In the ``shift`` mode ``scan_en`` holds every gate's test enable at 1, and a timer that passes no clock edge through such a gate leaves the registers behind it untimed, so the flow would miss shift hold there (``k1`` failed at ``scan_in[13]`` to ``u_axi_regs.ar_word[0]``, -7.7 ps).
     - serious (as reported)
     - Not a fault of this flow. The router's timer propagates the clock through the gates in ``shift``: on ``k3`` it timed that same end against a ``cfg_clk`` arrival of 160.1 ps at FF, with +32.7 ps. The failure of ``k1`` came from port budgets that the ECO stage took from other reference registers than the sign-off (finding 27). The ECO rounds time the ``func`` mode only, so shift hold after routing is left to the sign-off.
     - sign-off ``slack``, both modes; ``k4`` worst shift hold +8.8 ps at ``scan_in[4]``
   * - 24
     - The clock-layer check counts a clock gate as a sink, so the net into a gate counts as a leaf net and may run below M6. With copies in the place of leaf buffers, the nets that feed them are above the leaf level.
     - moderate
     - Fixed in release 1.2. The check now counts a gate as a tree cell, and fails on the routed designs of ``r9`` (97 nets, 1,466 um below M6) and ``r8`` (52 nets) and passes on ``r5``. The router took a gate's clock pin for a register clock pin and gave the nets into gates the signal layers, so the routing stages now give every clock net above the leaf buffers M6 and M7 by name before global routing. Run ``r10`` has no such net below M6 beyond pin access.
     - ``make check-clock-layers`` in ``make signoff``, and its bad case in ``make test`` (a net into a gate on M4); runs ``m1`` and ``r10``
   * - 25
     - The figures of the review come from different runs (equivalence, clocks and power from ``k2``, hold from ``k4``), and none ran the scan shift simulation or the gate-level workload.
     - moderate
     - The release run rebuilds the committed flow from a clean clone and runs the whole sign-off and every project check.
     - the release run named in the README
   * - 26
     - The equivalence check holds ``scan_en`` at 0 and the scan shift simulation holds it at 1, so a stuck enable on one copy passes every test.
     - minor
     - Accepted. The project has no capture test or pattern generation. A copy's enable is the original's net, and each copy's test enable was read on ``k2`` (all 589 gates on the ``scan_en`` tree).
     - sign-off ``equiv`` on the routed netlist; ``make check-scan-final``
   * - 27
     - The port budgets count from the register nearest each clock's mean arrival, chosen when the constraints are read, and the trunk stage reroutes clock nets after the ECO rounds, so the flow's hold on a port need not equal the sign-off's.
     - minor
     - Accepted with its measure. In ``k4`` the sign-off's worst ``func`` hold equalled the ECO stage's last figure (+10.0 ps). Two corners loaded in one session give other reference registers than one corner alone (1.7 ps on ``byp_in_data[160]`` in ``k3``).
     - sign-off ``slack``

Functional ECO 1: descriptors outside the picture
-------------------------------------------------

Release 1.3 changes the function: a CU descriptor outside the picture is taken and discarded, sets ``ERROR.outside``, and ``ID`` reads 0x414D5602 (Peppermint-AMV interface, Descriptors outside the picture). The plan of the change was reviewed before its RTL was written, from the requirements, the interface of release 1.2 and the plan alone. The decisions below are in the specification and the interface. The runs named are those that the change added to the testbench. They first ran in the sign-off of the ECO configuration of release 1.3 and are now in the bench list.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - disposition
     - covered by
   * - 28
     - An outside CU writes no store, so a later CU can read, as available, a unit that it covers inside the picture: at y = -1 in the next CTU row through the copy of row 31, and at x = -1 in the next CTU of the row through the left column set. After a core reset such a unit may never have been written.
     - serious
     - Accepted and stated. The change must write no store, so such a read returns what the store last held there, or undefined motion after a core reset, and ``ERROR.outside`` marks the picture as corrupt. The model keeps the stores across CTUs and pictures, and the directed pictures read only entries written since the reset.
     - ``+test=outside`` and ``+test=outside_random`` (reads at x = -1 and y = -1 of units that an outside CU left), checked against the model
   * - 29
     - If an outside CU could be taken sooner than a kept CU in its place, a carried CTU end could meet the write-back's own CTU end, or start a copy of row 31 before the previous CU's edge writes.
     - serious
     - Fixed. An outside CU is taken under every condition of the acceptance interlock for a kept CU, and one that carries ``last_ctu`` also waits for the previous copy. The RTL asserts that the two CTU ends never fire together.
     - ``+test=outside`` (outside CUs with ``last_ctu`` after kept CUs, back to back), RTL assertions in every run
   * - 30
     - The CTU values of a CU that starts its own CTU settle up to three cycles after the take, so a CTU end requested at the take uses the previous CTU's column, column count and last-row flag.
     - serious
     - Fixed. The carried CTU end is requested two cycles after the take, from settled values, and the next take comes at the fifth edge at the earliest.
     - ``+test=outside`` (one-CU CTUs outside, CTU rows beyond the picture, next row reading the copy)
   * - 31
     - The carried CTU start is set by an outside first CU of a picture and cleared by a first CU of a picture, without a rule for which wins.
     - moderate
     - Fixed. A first CU of a picture sets it when it is outside and clears it when it is kept.
     - ``+test=outside`` (first CU of a picture outside, followed by outside and kept CUs)
   * - 32
     - Whether an outside CU sets ``ERROR.discarded`` and ``STATUS.busy`` was left open.
     - moderate
     - Fixed. ``ERROR.discarded`` is set only by CUs discarded while waiting for a first CU, ``ERROR.outside`` only by outside CUs, and an outside CU does not raise ``STATUS.busy``.
     - ``+test=outside_control`` (``ERROR`` and ``STATUS`` after each case)
   * - 33
     - A clear of ``ERROR`` in flight at a register reset was said to be lost, which the interface's rule of one clear a write already rules out.
     - minor
     - Fixed by deleting the sentence. The released rules of Requests on one register hold.
     - ``+test=outside_control``
   * - 34
     - The interface still required every CU to lie inside the picture, and ``PIC_SIZE`` values outside 1 to 960 and 1 to 540 had no outcome.
     - minor
     - Fixed. The interface marks that rule as the released revision's. A width or height of 0 makes every CU outside, and other values outside the range stay unsupported.
     - ``+test=outside`` (``PIC_SIZE`` of 0)
   * - 35
     - The figures of release 1.2 are tighter than the specification's targets, so the ECO could fail on a bar that the specification does not set, and the frozen clock tree must admit new registers at existing leaf nets.
     - minor
     - Accepted. The ECO's configuration includes the locked limits unchanged and holds the figures of release 1.2 as its own goals, as this job asks. The frozen table lists the new registers under ``except``.
     - sign-off of the ECO configuration of release 1.3, run ``r12`` (``frozen``, ``goals``)

Release 2.0: spare cells
------------------------

The spare-cell plan (Peppermint-AMV specification, Spare cells) was reviewed from the requirements, the plan and the floorplan alone, with the cluster places of the first placement with spares (run ``sp1``). Every finding below led to a change of the plan or its placement script before the release run, or is a stated limit.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix
     - test or run
   * - The coverage pass leaves logic area beyond 30 um: 447 um2 beside the field store pin edges on the south side and the one free row above the CP stores, for example a cell at (263.5, 2.3) um is 46.6 um from the nearest cluster.
     - serious
     - The pass sampled every fourth row segment by count, and the south rows are cut into four segments by the macros, so the same segment was skipped in every row. The pass now samples every row at 0.5 um.
     - ``make check-floorplan`` (spare check on the placed design, in CI) and ``make check-spares`` on the routed design; run ``sp2``: worst reach 27.7 um
   * - The grid pitch assumes a cluster moves at most 2.7 um from its node, but nodes beside macros land up to 11 um away and seven nodes are dropped, so the grid alone does not meet the reach.
     - serious
     - The plan no longer claims the reach from the grid: the grid spreads the clusters, and the coverage pass places a cluster wherever a row point is beyond the reach.
     - as above
   * - The coverage threshold and the sampling do not add up to 30 um: a point 28.9 um from a cluster centre can be 32.2 um from its farthest cell, and four rows apart leave 1.04 um between samples.
     - moderate
     - The pass measures to the cluster's farthest cell, an upper bound for each type, samples every row at 0.5 um (at most 0.25 um from any cell centre) and keeps a 1 um margin. The check measures the exact rule, type by type, for every cell.
     - ``make check-spares``; run ``sp2``
   * - Cells placed after the spare stage (repair, clock and hold buffers, the routing ECO) are never held to the reach until sign-off, when the clusters are fixed.
     - serious
     - Every place in a row is covered, so every later cell is. The spare check runs in CI on the placed design and in ``make signoff`` on the routed one, where clock and hold buffers count as logic cells.
     - ``make check-floorplan`` in CI, ``make check-spares``
   * - About a third of the core has only one cluster in reach, so a fix that needs two registers or two cells of a single-copy type fails there.
     - moderate
     - Accepted as the plan's size of fix: one cluster anywhere, more in the control units, which take a 12 um pitch. The plan states the figures of the routed design.
     - run ``sp2``: 82% of cells with two clusters or more, control registers 2 to 11
   * - The plan does not state the size of change that it supports, and ECO 1 as synthesized (150 AO32 among 781 cells) would not fit.
     - moderate
     - The plan states it. A change of that size stays an all-layer ECO.
     - none (a limit of the plan)
   * - A spare flop used as new state cannot meet full scan and the spare check together, and the check's rules reject every ECO database.
     - moderate
     - The plan says how an ECO stitches a used spare flop into the nearest chain of its domain by the same metal edit, and that an ECO's own configuration must list the spares it uses and leave them out of the rules for unused spares.
     - none until the first metal-only ECO
   * - The control pass stacks clusters: twelve of 33 land within 12 um of an earlier one, two of them 0.27 um apart.
     - minor
     - The 12 um test is applied where the cluster would land, and a node that lands more than 6 um away is dropped. Control clusters fell from 33 to 22.
     - run ``sp2``: no two clusters closer than 10.5 um
   * - The budget of 92 clusters assumes the release lands at its area bound.
     - minor
     - The check measures the share on the final cell area.
     - ``make check-spares``; run ``sp2``: 1.15% of the routed cell area
   * - Nothing keeps the spare flops, which carry no don't-touch mark, out of the scan restitch or the clean-up after it.
     - minor
     - The restitch follows the chains from the scan inputs and cannot reach a tied scan input, and the clean-up of idle repeaters skips don't-touch cells and all flops. The floorplan and spare checks fail on a spare flop on a chain.
     - ``make check-floorplan-final``, ``make check-spares``, ``check-spares-bad``
   * - The text says the 2-input gates are taken at x1, while the table lists AND2x2, OR2x2 and OA21x2.
     - minor
     - Text corrected: NAND2 and NOR2 are taken at x1 rather than xp, and the others at their smallest size.
     - none (text)
   * - An ECO register built from a spare flop has another name and an inverted output, which equivalence by register names would reject.
     - minor
     - The equivalence check of the sign-off does not pair registers one to one, so a function-equal register passes under any name.
     - sign-off ``equiv`` of run ``sp1`` with 72 unused spare flops

Release 2.2: reset edges and CTU counts
---------------------------------------

The RTL repair of release 2.2 (Peppermint-AMV interface, Resets and Revisions) was reviewed from the requirements, the plan and a description of the change, with the changed RTL, before its first layout run. The reviewer simulated the synchronizer with the register block at each edge around a register reset, and the intake's counts at the limits of ``PIC_SIZE``.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix
     - test or run
   * - ``axi_rready`` and ``axi_bready`` held at 1. A read taken at the first edge that samples ``cfg_rst_n`` low makes its response at the second, where the gated ``axi_rvalid`` is already 0, and the third clears it, so the read is never answered. A write taken at the first edge acts (a clear of ``ERROR`` reaches the core) with no response.
     - moderate
     - None in the design: the response could first be sent at the third edge, at which the domain is in reset. The interface states that such requests get no response, and the integration notes require the master to be reset with the register domain or to have nothing outstanding at the reset.
     - none; stated limit
   * - The testbench of release 2.1 passes on the repaired RTL and on the RTL before the repair, so no test shows any of the three faults.
     - moderate
     - The bench checks every ready and valid output against a model of the synchronizer at every edge, and the outside runs gain a picture of 66 CTU rows and a picture of width 0. Each fails on the RTL of release 2.1.
     - ``+test=resets`` (the reset watch in every run, and the port edge cases at its end); ``+test=outside`` (the pictures of 66 CTU rows and of width 0)
   * - The gated outputs are now timed from the second synchronizer stage through the reset tree. ``fo_valid`` had 102 ps of setup slack from its own flop in release 1.2, and its pin lies about 287 um from ``core_rst_n``, so the new path could use most of that slack; ``byp_out_valid`` lies about 357 um from ``byp_rst_n``.
     - minor (not shown)
     - None needed: on the routed layout of run ``r15`` the worst setup slack at SS is 151.2 ps at ``fo_valid``, 177.8 ps at ``ci_ready``, 275.9 ps at ``byp_out_valid`` and over 1,100 ps at the AXI4-Lite outputs, in the router's timer on the hand-off parasitics.
     - run ``r15``; sign-off port budgets in the release run

The review found the rest of the change correct and worked these cases through it: every gated port at the edges around assertion and release in each domain, with the AXI4-Lite readies high from the second edge that samples ``cfg_rst_n`` high, ``ci_ready`` from the fourth and ``byp_in_valid`` first taken at the third; resets of one domain and of all three, at the minimum length and as pulses that the first stage samples once or twice, in which ports and logic always agree because both follow the second stage; transfers at the second edge that samples a reset low, which are made and then cleared; the first synchronizer stage still feeding only the second; scan shift and equivalence, which the gates do not change; a height of 1023 with rows 63 to 65, and widths of 0 with heights of 0 and 32, in which no carried CTU end copies a column.

Margins watched
---------------

The review also named margins that were thin in the plan and were to be watched rather than fixed. Each was measured on the routed design of run ``r5`` (release 1.0), which passed the sign-off, of run ``r9`` (release 1.1) and of run ``r10`` (release 1.2).

.. list-table::
   :header-rows: 1

   * - margin
     - limit
     - run ``r5``
     - run ``r9``
     - run ``r10``
     - measured by
   * - list schedule with no spare cycle
     - 18 cycles after the transfer
     - 18 cycles on the routed netlist; throughput 4,000 (4x4) and 3,953 (8x8) pairs per 1,000 cycles
     - the same
     - the same
     - gate-level workload of the sign-off
   * - SRAM input hold at FF with the SRAM clock lead
     - met
     - +22.1 ps worst, at a CP store input fed through one hold buffer
     - +11.0 ps worst, at a CP store 0 input (``wd_in[208]``)
     - +11.4 ps worst, at a CP store 0 input (``wd_in[207]``)
     - ``make sram-hold``
   * - SRAM clock lead inside the skew figure
     - 80 ps with the SRAM clock pins counted
     - 64.1 ps at SS (SRAM clock pins 202.1 to 251.5 ps, registers 242.3 to 266.2 ps)
     - 52.9 ps at SS (SRAM clock pins 212.0 to 263.5 ps, registers 239.6 to 265.0 ps)
     - 53.9 ps at SS (SRAM clock pins 212.6 to 264.8 ps, registers 241.6 to 266.5 ps)
     - ``make check-clock-tree``
   * - clock slew of the tree drivers at SS
     - 60 ps at every tree pin
     - 56.0 ps worst of 10,986 pins
     - 56.5 ps worst of 12,172 pins
     - 56.7 ps worst of 12,172 pins
     - ``make check-clock-tree``
   * - floorplan and scan rules on the routed design
     - the floorplan targets
     - pass (utilization 62.5% with fill left out, 16 chains)
     - pass (utilization 59.8% with fill left out, 16 chains)
     - pass (utilization 59.8% with fill left out, 16 chains)
     - ``make check-floorplan-final``

Release 2.1: metal-only ECO 2
-----------------------------

The change of release 2.1 (Peppermint-AMV interface, Output wait, and Peppermint-AMV specification, Metal-only ECO 2) was reviewed from the requirements, the interface change and the edit list alone, before the ECO stage was run on a rebuilt database. The edit list changed twice during the review, and each version was worked through: the pin edits were applied to a copy of the routed database of release 2.0 and timed at each corner, with placement estimates for the new wires, and the logic of every edited net was evaluated exhaustively from the cells' functions.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix
     - test or run
   * - The first list clocks the register from ``clknet_leaf_55_core_clk``, which drives seven clock gates and no flop. The register is then clocked one gate earlier than its scan successor ``u_field.fo_data[227]``, whose scan input misses hold at FF by 9.3 ps in both modes.
     - serious
     - The query that chooses the edit takes as leaf nets only nets of the clock tree that drive flops and no buffer, inverter or clock gate, and picks the one whose nearest flop is nearest. The register moved to ``spare_063_14`` on ``clknet_leaf_117_core_clk``. The ECO stage repeats the query on the rebuilt database and stops if it differs from the list.
     - ECO stage on every build; sign-off hold in runs ``x3`` and ``r14``
   * - In the second list the register's scan input is fed straight from ``u_writeback.reference_word[5]``, whose gated clock arrives about 31 ps ahead of the register's leaf clock at FF. Hold at that input is +0.5 to -5.7 ps, depending on how the new clock branch is modelled, and +0.6 ps on the routed ECO (run ``x2``).
     - moderate
     - The link passes the nearest BUFx2 of the register's cluster (``spare_063_12``).
     - runs ``x3`` and ``r14``
   * - Hold figures of the edit taken with the parasitics of release 2.0 are optimistic by up to 12 ps, because that file has no wire to a new pin and the timer puts the pin at its net's driver.
     - moderate
     - Every figure of release 2.1 comes from the sign-off's own extraction of the routed ECO layout. The review's estimates are used only to choose the edit.
     - runs ``x2``, ``x3`` and ``r14``

The review found the rest of the third list correct and worked these cases through it: the drivers and loads of the nine joined nets, every pin on the net that the list names, and the spares' cells, origins and orientations; the register's next state (``fo_valid`` and not ``fo_ready``, outside core reset) and the two decodes of the read multiplexer, exhaustively; read data bit 3 (``output_wait`` only on a ``STATUS`` read outside register reset, unchanged for every other register) and the full ``ID`` of 0x414D5603; the polarities of the register's inverted output, three buffers and the inverter; a read of ``STATUS`` in the cycle in which ``fo_ready`` rises, a core reset and a register reset during a stall; setup of the ``core_clk`` to ``cfg_clk`` path (716 ps at SS, estimated) and its hold (+83 ps at FF); the slew of the long wire (37.5 ps at SS, estimated); the clock slew, insertion delay and spread of the leaf net with the new pin (41.4 ps, 286.6 ps and 48 ps at SS, estimated); the tie nets, each still driven by its tie cell with loads left; and the chain order, with chain 12 at 666 flops and one more inverting stage. The review also noted that the three parasitic views of release 2.0 are identical, because the kit gives one set of wire values for every corner.

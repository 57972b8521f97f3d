x1 to x3: metal-only ECO 2, development of the stage
====================================================

Runs ``x1`` to ``x3`` developed the metal-only ECO stage of release 2.1 on the routed database of run ``r13`` (release 2.0, commit 0c1b959), with the scripts of eco/ in the work tree between commits 6752e73 and ba37345. Each applied the edit list of its time to that database and wrote its layout into a folder of its own. The stage's query chose the spares on that database, and every run's list agreed with it.

x1: the changed nets routed in the whole database
-------------------------------------------------

The first trial applied the 44 pin edits of the first list (eight spares, 21 changed nets), removed the wires of the changed nets, and routed them with an incremental global route and a detailed route of the whole database, as the routing ECO of the release flow does. The router did not stay on the changed nets. It ripped up and moved their neighbours in every region it touched, the violations rose from 689 after the first pass to 12,966, and the route stopped after 11 passes with 1,772 left::

   [WARNING DRT-9910] 1772 violations are left after 11 rounds; this call does not close the route.

Such a result would also have moved wires of many nets that the edit does not touch. The stage now routes the changed nets in a session of their own (eco/eco2_route.tcl): the patched design is read from its DEF, every other net's wiring is turned into fixed special wiring, the changed nets are routed alone, and their wiring is put back into the patched DEF (eco/splice_nets.py).

x2: held wiring, and hold at the register's scan input
------------------------------------------------------

With the wiring held, the 82,774 other nets stayed as they were and the 21 changed nets routed in 7 s with no violation. The NETS sections of the DEFs of ``r13`` and ``x2`` differed in those 21 nets alone. ``signoff run signoff/amv_eco2.toml --only frozen,slack`` passed every frozen item but one, whose ``except`` still named the register of the first list (a slip of the configuration, corrected), and passed the slack check with setup +70.8 ps at SS and hold +0.6 ps::

   Startpoint: u_writeback.reference_word[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: spare_063_14 (rising edge-triggered flip-flop clocked by core_clk)
   ...  0.1411 ^ u_writeback.reference_word[5]$_DFFE_PP_/CLK
   ...  0.1712 v spare_063_14/SI
   ...  0.1739 ^ spare_063_14/CLK
        0.0006   slack (MET)

The register's leaf clock (``clknet_leaf_117_core_clk``, whose buffer stands 50 um away) reaches it 33 ps after the gated clock of its chain predecessor, which takes the whole clock-to-output delay. That is under the +8 ps target of the release. The edit list now passes the chain link through the nearest BUFx2 of the register's cluster, ``spare_063_12``, and the query chooses that buffer too. The ``output_wait`` path itself met setup at SS by 719 ps into read data bit 3.

x3: the list of release 2.1
---------------------------

Run ``x3`` is the list of eco/edits.txt at ba37345: nine spares, 47 pin edits and 22 changed nets. The whole sign-off of the ECO configuration on it ended::

   SIGNOFF FAIL amv_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The only failure is the record check, since runs/signoff.csv had no row for ``amv_eco2`` before a run with ``--record``. The frozen check passed with no cell added, removed, moved or resized and 22 nets rerouted against the bound of 22, the equivalence check against the resynthesized patched RTL passed with the spare register matched to ``u_core_status.status_output_wait``, and the patched bench, gate-level runs, DRC and LVS passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r13`` (release 2.0)
     - ``x2``
     - ``x3``
   * - setup at SS
     - +70.8 ps
     - +70.8 ps
     - +70.8 ps
   * - hold, worst
     - +9.6 ps
     - +0.6 ps (``spare_063_14/SI``)
     - +9.7 ps (``shift`` at FF)
   * - workload power, typical corner (estimate)
     - 74.25 mW
     - not run
     - 74.25 mW
   * - static drop, worst rail (estimate)
     - 1.38%
     - not run
     - 1.38%
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 21
     - 22

The project's own checks were then run on ``x3`` in the work tree. The spare check of the ECO layout passed, with the BUFx4 hole listed in the specification. The scan shift check failed at first on the chain count, since it left every flop named as a spare out of the count, and now leaves out only spare flops whose clock is on a tie cell. With that change all 16 chains shifted with their reported length and polarity, chain 12 at 666 flops. The four-state reset check passed on the patched RTL. The mask change list against the GDS of ``r13`` gave M1 to M7 and V1 to V6 changed and every cell placement unchanged. The other project checks of the ECO layout (clock tree, cells, clock layers, floorplan, SRAM hold) were left to the release run ``r14``.

r14: release 2.1
================

Run ``r14`` is ``make signoff SIGNOFF_ARGS=--record`` in a new clone at commit 6487e3d. It builds release 2.0 from synthesis, judges it, then builds the ECO revision of release 2.1 on its routed database and judges that.

Attempts
--------

The run was started three times. The first start, at 7a1e7d8, was stopped after five minutes, because the project's checks of the ECO layout in the work tree had just found that the floorplan check refuses any spare flop on a chain, the used register included; the check now takes the edit list (d6535e0). The second start, at d6535e0, lost release 2.0's sign-off when the disk filled with the builds of earlier runs::

   ERROR drc          0 of 1 items passed, 78 s
           error run: openroad exited with 1: Error: error writing "file4": no space left on device

Old build folders were deleted, and the third start, at 6487e3d, ran through.

Release 2.0
-----------

The rebuilt release 2.0 is identical to run ``r13``: the routed DEF has the same SHA-256 and the netlist the same content. The sign-off command ended::

   SIGNOFF PASS amv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed as in ``r13`` (clock tree, cells, clock layers, floorplan and outline, spare cells with every cell within 28.0 um of a cluster, SRAM input hold +11.2 ps, the scan shift through all 16 chains, the four-state reset check and the x-site checkers).

The ECO revision
----------------

While release 2.0's sign-off ran, ``make eco-src eco-synth eco eco-views`` was run in the same clone, and then ``make eco-checks``, so that the ECO layout, its views and its project checks were ready when ``make signoff`` reached them; make took them as up to date (``Nothing to be done for 'eco'``). The ECO stage found on the rebuilt database the spares, leaf net and chain position of eco/edits.txt::

   eco: 9 spares, 9 joined nets, 47 pin edits
   eco: chosen on this database: register spare_063_14 first_repeater spare_063_13 hold_buffer spare_063_12 bit3 spare_036_5 bit0 spare_036_4 status_read spare_036_8 polarity spare_036_9 repeater {spare_014_13 spare_024_13} clock_leaf clknet_leaf_117_core_clk chain_successor {u_writeback.reference_word\[4\]$_DFFE_PP_}

The sign-off of signoff/amv_eco2.toml ended::

   SIGNOFF PASS amv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every goal passing: setup +70.8 ps, hold +9.7 ps, 74.25 mW, 10,898 um2, the bench figures, no cell added, removed, moved or resized, and 22 nets rerouted against the bound of 22. The frozen check passed against the routed DEF of release 2.0 with ports, pins, pin order, outline, base layers, placement and clock tree kept (the register excepted from the clock tree), the equivalence check against the resynthesized patched RTL passed, and the patched bench, gate-level runs, DRC and LVS passed. Every project check passed on the ECO layout (runs/r14_make_signoff.txt): the clock tree at the limits of release 2.0 (slew 57.0 ps at 12,224 pins, ``core_clk`` skew 43.5 ps, insertion 292.6 and 282.8 ps), cells (SLVT 14.9%, hold buffers 2.5%), clock layers (59.7 um of pin access below M6), the floorplan check with the used register on chain 12, the outline, the spare check with 9 of 9 listed spares in use and the BUFx4 hole listed, the SRAM input hold (+11.2 ps), the scan shift through all 16 chains (chain 12 at 666 flops) and the four-state reset check on the patched RTL.

``signoff run signoff/amv_eco2.toml --release`` on that build, with its own output folder, gave::

   SIGNOFF PASS amv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check at 19 of 19 against runs/signoff.csv as the run had written it (runs/r14_eco_release_signoff.txt).

Hand-off
--------

``make eco-handoff`` wrote every view of release 2.1 into build/eco2/views, found the pin orders of doc/pins unchanged, compared the hand-off SDCs with the block's constraints in the router's timer, read the Liberty views back, and wrote the timing, transition, IR drop, clock-layer and spare reports, the scan chain order and the mask change list. Excerpts are runs/r14_eco_timing.txt, runs/r14_eco_transition.txt, runs/r14_eco_ir.txt, runs/r14_eco_clock_layers.txt, runs/r14_eco_ir_VDD.png, runs/r14_eco_ir_VSS.png, runs/r14_eco_spares.txt and runs/r14_eco_mask_changes.txt. The mask change list gives M1 to M7 and V1 to V6 changed and every cell placement and cell layout unchanged::

   M5            50/0        295662      295766       45      149      2.284  changed
   M7            70/0         47716       47754       15       53      5.251  changed
   changed layers: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

``make signoff-timer-compare`` on release 2.0 and ``make eco-signoff-timer-compare`` on release 2.1, both with the hand-off rules of run ``t1``, passed all 19,572 port checks each: every input within 0.001 ps, and every output stricter under the hand-off SDC, by up to 38.9 ps for release 2.0 and 33.4 ps for release 2.1 at the slow corner in the functional mode (runs/r14_signoff_ports.txt, runs/r14_eco_signoff_ports.txt).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``r13``, ``r14``)
     - release 2.1 (``r14``)
   * - setup at SS
     - +70.8 ps
     - +70.8 ps
   * - hold, worst
     - +9.6 ps (``shift`` at FF)
     - +9.7 ps (``shift`` at FF)
   * - insertion ``core_clk``, ``cfg_clk``
     - 292.6, 282.8 ps
     - 292.6, 282.8 ps
   * - ``core_clk`` skew; largest clock slew, SS
     - 43.5 ps; 57.0 ps
     - 43.5 ps; 57.0 ps (12,224 pins)
   * - SRAM input hold, FF
     - +11.2 ps
     - +11.2 ps
   * - workload power, typical corner (estimate)
     - 74.25 mW
     - 74.25 mW
   * - static drop, VDD and VSS (estimate)
     - 1.26%, 1.38%
     - 1.26%, 1.38%
   * - cell area; SLVT; hold buffers
     - 10,898 um2; 14.9%; 2.5%
     - 10,898 um2; 14.9%; 2.5%
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 22

Not run
-------

``make handoff`` of release 2.0 was not run again in full on this build. Its views were written by ``make signoff`` with the hand-off rules of 6487e3d, and its timer comparison was run, but the reports of release 2.0 are those of run ``r13``, whose layout is identical. The released testbench of release 2.0 was not run on release 2.1, whose reads of ``ID`` and ``STATUS`` it must fail.

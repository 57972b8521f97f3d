sp3 to sp6: cell area with spares, and hold at the scan inputs
==============================================================

Run ``sp2`` (runs/sp1.rst) ended at 10,885.6 um2 of cells without its spares, over the 10,868 um2 that release 2.0 allows, and at +5.1 ps of hold at ``scan_in[15]`` in ``shift`` at FF, under the +8 ps target. The runs below looked for the cause of each and took one fix into the release flow. Areas are those of the project's cell check on the routed DEF; setup is the flow's own figure after its last repair.

Cause of the area
-----------------

Run ``sp3`` is ``sp2`` with the spare stage left out (its database copied through unchanged), the same netlist and flow otherwise. It ended at 10,859.1 um2 (setup +60.9 ps in the flow), so the spares cost 26.5 um2 beyond their own 127.0 um2. The area breakdown of the two runs (``make area-breakdown``) puts the difference in the hold buffers, 3,403 cells and 268.7 um2 against 2,690 cells and 217.1 um2, most of them on register-to-register paths (176.9 against 139.2 um2). The setup repair after the clock tree had left 10,839 SLVT cells in ``sp2`` against 4,316 in ``sp3``, and the faster cells gave the hold repair 1,814 ends to pad against 1,550. Even without spares the design ends only 8.9 um2 under the bound.

Attempts
--------

``sp4`` (work tree of f6e5bf1, branch not kept) placed the spares before global placement, so that the placer would spread the logic around them from the start. A global placement without timing gave the control units' registers a place for the regions, and the placement stage then placed every cell again. It placed 65 clusters (29 grid, 14 control, 22 coverage) and ended at 10,900.7 um2 without spares, 15 um2 worse than ``sp2``, with 3,235 hold buffers (256.0 um2). Not kept.

``sp5`` (work tree of f6e5bf1) sized cells down again after the setup repair of the tree stage and before its hold repair, with ``repair_timing -setup -setup_margin 40 -recover_power 100``. The setup repair there ends 30 to 50 ps above its margin, so many cells had slack to give. It ended at 10,806.2 um2 without spares (10,933.2 with them), 79 um2 under ``sp2``, with the flow's setup at +70.7 ps and hold at +10.0 ps. The SLVT share rose from 6.4% to 14.8% of the cells, within the 25% limit. Kept.

Hold at the scan inputs
-----------------------

The paths from ``scan_in`` to the first flop of each chain are repaired for hold once, in ``shift`` at the placement stage, where the wires are estimates. In ``sp1`` and ``sp2`` the sign-off read them 5 to 9 ps worse than the flow's 10 ps margin after routing, and they are the only paths in either mode under +10.4 ps. The release flow therefore lowers the minimum input delay of the scan inputs by 10 ps in that repair only (``scan_in_hold_pad`` in flow/settings.tcl), so that these 16 paths are padded for the difference. The sign-off constraints are unchanged.

Run ``sp6`` is ``sp5`` with that pad (commit 0520e7e). ``signoff run --only parasitics,corners,slack,power`` on it read setup +70.8 ps at SS, hold +9.6 ps (``shift`` at FF) and +10.2 ps (``func`` at FF), and 74.25 mW on the workload (an estimate, since the SRAM power is). The spare check passed, with 10,771.3 um2 of cells without spares, 1.17% of the cells in spares and every cell within 28.0 um of a cluster. This is the flow of the release run ``r13``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cell area, without spares
     - hold buffers
     - SLVT cells
   * - ``sp2``
     - spares after global placement
     - 11,012.6 um2, 10,885.6 um2
     - 268.7 um2
     - 6.4%
   * - ``sp3``
     - no spares
     - 10,859.1 um2
     - 217.1 um2
     - 4.1%
   * - ``sp4``
     - spares before global placement
     - 11,015.4 um2, 10,900.7 um2
     - 256.0 um2
     - 4.7%
   * - ``sp5``
     - ``sp2`` with area recovery after the tree's setup repair
     - 10,933.2 um2, 10,806.2 um2
     - 264.6 um2
     - 14.8%
   * - ``sp6``
     - ``sp5`` with the scan-input hold pad
     - 10,898.3 um2, 10,771.3 um2
     - 268.1 um2
     - 14.9%

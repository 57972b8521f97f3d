e2: functional ECO 1, the patch and its bounds
==============================================

Run ``e2`` built the ECO layout from the routed database of run ``r10`` with the patch of commit a8143e1 and judged it with signoff/amv_eco1.toml in two partial runs (the whole sign-off of the ECO ran in ``r11``). It decided the bounds of the ECO's own targets and found the last fault of the stage.

The patch's cone
----------------

The patched RTL synthesizes to 49,868 cells, 10,295 registers and 19,934.4 um2 (macros included), against 49,959 cells, 10,286 registers and 19,943.9 um2 for the released RTL in run ``r10``: synthesis of the whole block restructures logic far from the change, so the counts say little about the patch, and the 9 new registers are the change itself. The patch script compared 12,729 endpoints of the routed netlist and the new one (registers, macro inputs and outputs, the scan outputs left out) and printed, before the ECO stage ran:

::

    eco patch: 12729 endpoints compared on 8192 random patterns, 138 changed, 9 registers added, 0 removed, 563 new gates
    bounds: cells_added 1144, cells_removed 719, cells_moved 0, nets_rerouted 6978

.. list-table:: changed endpoints
   :header-rows: 1

   * - registers
     - count
     - why
   * - ``u_fetch.decoded``, ``available``, ``phase``, ``idle``; ``u_builder.cu``
     - 90
     - the carried CTU start sets ``first_ctu`` on the next kept CU
   * - ``u_intake.pic_width``, ``pic_height``, ``bipred_zero``, ``waiting_first``, ``ready``, ``hold``, ``latency_affine``
     - 26
     - the judgement, the discard, the settle wait and the latch one edge ahead of the take
   * - ``u_writeback.u_row_copy`` capture and request
     - 15
     - the carried CTU end
   * - ``u_axi_regs.axi_rdata[2:0]``
     - 3
     - ``ERROR`` bit 2 and ``ID``
   * - new: ``u_intake.outside``, ``outside_taken``, ``settle_wait[1:0]``, ``last_ctu_taken``, ``start_carried``; ``u_core_status.error_flags[2]``, ``error_clear_seen[2]``; ``u_axi_regs.error_clear[2]``
     - 9
     - 

Two clock gates of the release change too: the row copy's gate and its copy take the new CTU-end enable, and the gate of the picture-size registers and its copy are tied open, since the new synthesis leaves those 22 registers ungated.

The bounds follow from the patch alone. Each new gate or register may bring one repair cell (1,144). The cells that may be removed are those that only the changed cones use in the routed design (719). No cell of the release may move. The nets that may be routed again are those of every pin of a new cell or of a cell that may be removed, two for each repair cell, and the enables of the four clock gates (6,978).

Results
-------

The ECO stage added 781 cells (the 563 gates of the patch, one of them a tie cell, 9 registers and 209 repair cells), removed 383 and routed 1,452 nets, with no router violation. Its timer read setup +48.2 ps at SS and hold +9.6 ps after one repair round.

The sign-off of this layout, run for ``equiv`` and ``gatesim`` and then for the layout and timing checks, passed ``equiv`` (6 of 6), ``gatesim`` (24 of 24, the patched testbench's 12 runs on the resynthesized and on the ECO netlist), ``rtl`` (7 of 7), ``slack`` (36 of 36), ``electrical``, ``power``, ``ir``, ``drc`` and ``lvs``, and failed ``frozen``:

::

    FAIL  frozen       6 of 7 items passed, 535 s
            fail placement: 1 changes: _082686_ (was 188.622 127.98 R0, is 188.568 127.98 R0)

One AND2 of the release had been shifted by one site in a repair round, although every cell of the release was held during legalization. The stage now puts any such cell back before each legalization, and stops when one has moved at the end (commit ff044a7). Rebuilt so, the layout passed ``frozen`` with 7 of 7 items and these figures:

::

    cells_added 781, cells_removed 383, cells_resized 0, cells_moved 0, nets_rerouted 1899

.. list-table:: against release 1.2
   :header-rows: 1

   * - figure
     - ``r10`` (release 1.2)
     - ``e2``
     - ECO limit
   * - setup at SS, worst mode
     - +69.1 ps
     - +49.1 ps (``u_intake.pic_width``, the latch enable)
     - +40 ps
   * - hold, worst corner and mode
     - +9.8 ps (shift, FF)
     - +9.5 ps (shift, FF)
     - +8 ps
   * - workload power, TT
     - 73.82 mW (estimate)
     - 73.88 mW (estimate)
     - 75.0 mW
   * - static drop, worst rail
     - 1.38%
     - 1.38%
     - 2%
   * - cells added, removed, moved, nets routed
     - 
     - 781, 383, 0, 1,899
     - 1,144, 719, 0, 6,978

The figures of setup, hold, power and drop come from the layout with the shifted cell, which the next layout differs from by that cell and its wiring. The clock, cell and scan figures of the ECO revision are in the record of run ``r11``.

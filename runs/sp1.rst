sp1 and sp2: spare cells in the layout
======================================

Runs ``sp1`` and ``sp2`` are the first layouts of release 2.0: the RTL with functional ECO 1 in its source (commit d3a730b), synthesized again, and the spare stage between the scan stitch and the detailed placement. ``sp1`` ran the stage of commit 8449e65, ``sp2`` that of commit 4dccc72. Both were routed to the final database with the flow of release 1.2 otherwise unchanged.

sp1
---

The stage placed 72 clusters (29 grid, 33 control, 10 coverage), 127.0 um2 or 1.25% of the placed cells. The sign-off command was run on the routed design (``signoff run signoff/amv.toml`` with an output folder of its own). It ended::

   SIGNOFF FAIL amv (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

``structure``, ``equiv``, ``lvs``, ``gatesim`` (24 of 24 items), ``electrical``, ``drc``, ``placement`` and ``routing`` passed with the 1,296 spare cells, so no check of the command needed an entry for them. The goals that failed were hold (+1.3 ps in ``shift`` at FF, against +8 ps) and cell area (11,068 um2 against 11,031). The hold miss is the path from ``scan_in[13]`` to ``u_axi_regs.ar_word[5]``; it is taken up in run ``sp6`` (runs/sp3.rst). The layout files were rebuilt by run ``sp2`` 46 minutes into this sign-off, so its last four checks (``exceptions``, ``clocks``, ``constrained``, ``sdc``) read the layout of ``sp2``.

The review of the spare-cell plan (Peppermint-AMV design review, Release 2.0: spare cells) worked the cluster places of ``sp1`` against the 30 um reach and found 447 um2 of rows beyond it, beside the field store pin edges on the south side. A check of every row point at 0.25 um against the placed clusters confirmed it: 4,670 of 190,885 points were beyond 30 um, the worst 50.1 um at (263.0, 2.3) um, and 167 placed cells. The cause was the coverage pass, which took every fourth row segment by count. The south rows are cut into four segments by the macros, so the same segment was skipped in every row.

sp2
---

The coverage pass now samples every row at 0.5 um, and a control-unit cluster is tested where it would land. The stage placed 72 clusters again (29 grid, 22 control, 21 coverage). The spare check passed on the placed and the routed design, with every cell within 27.7 um of all spare types of one cluster. 82% of the cells had two clusters or more in reach, and the registers of the control units had 2 to 11. No two clusters stand closer than 10.5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sp1``
     - ``sp2``
   * - clusters (grid, control, coverage)
     - 72 (29, 33, 10)
     - 72 (29, 22, 21)
   * - row points beyond 30 um
     - 4,670 of 190,885
     - 0 of 380,493 (at 0.25 um)
   * - cell area after routing, with spares
     - 11,067.7 um2
     - 11,012.6 um2
   * - the same without spares
     - 10,940.7 um2
     - 10,885.6 um2
   * - setup, hold in ``shift`` at FF (sign-off)
     - +79.7 ps, +1.3 ps
     - +71.8 ps, +5.1 ps

The ``sp2`` timing figures come from ``signoff run --only parasitics,corners,slack``. Its worst hold paths are again scan inputs (``scan_in[15]`` +5.1 ps, ``scan_in[10]`` +8.5 ps, ``scan_in[0]`` +9.5 ps), and the next is +10.4 ps. The area without spares is over the 10,868 um2 of release 2.0; runs/sp3.rst takes it up. The whole sign-off was not run on ``sp2``.

Release 2.1: metal-only ECO 2
=============================

Release 2.1 is release 2.0 with ``STATUS.output_wait`` and the ``ID`` value 0x414D5603, made on the routed database of release 2.0 with nine of its spare cells and new metal and vias only. The function is given in the Peppermint-AMV interface (Output wait), the edit and its timing in the Peppermint-AMV specification (Metal-only ECO 2).

From release 2.2 on, the change is part of rtl/ and tb/ and the layout is built from synthesis, so neither make nor CI uses this folder. Its files run at commit 6b61232, where the Makefile includes ``eco.mk`` and the configuration stands in signoff/. They are kept as the record of how release 2.1 was made.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change, applied by make to a copy in build/eco2/src
   * - ``tb.patch``
     - the testbench change, applied to a copy of tb/ beside the RTL
   * - ``design.json``
     - the design and testbench files of the patched copies, read by the ECO's sign-off configuration
   * - ``amv_eco2.toml``
     - the ECO's sign-off configuration, with its [frozen] table against release 2.0
   * - ``edits.txt``
     - the edit list: each spare used, each existing net joined with the pin that drives it, and each pin disconnected and connected
   * - ``choose_spares.tcl``
     - the query that chooses the spares, the clock leaf net and the chain position by their distance to the logic that they join
   * - ``eco2.tcl``
     - checks the edit list against the rebuilt database and the query, and applies the pin edits
   * - ``eco2_route.tcl``
     - routes the changed nets alone, with every other wire held as fixed special wiring
   * - ``splice_nets.py``
     - puts the wiring of the changed nets back into the patched DEF
   * - ``eco2_final.tcl``
     - writes the database, netlist and scan chain report of release 2.1
   * - ``eco.mk``
     - the make rules of the ECO revision, included by the Makefile of commit 6b61232

Building
--------

At commit 6b61232, ``make signoff`` builds and judges release 2.0, then the ECO revision on its routed database (``make eco-src eco-synth eco``), the ECO's sign-off and its own checks (``make eco-checks eco-sim-checks``). With release 2.0 built, ``make eco-handoff`` writes the views and reports of release 2.1 into build/eco2/views, with the spare report, the scan chain order and the mask change list against release 2.0.

Testbench changes
-----------------

The patched testbench expects ``ID`` to read 0x414D5603. A status watch records ``fo_valid``, ``fo_ready`` and ``core_rst_n`` at every ``core_clk`` edge and passes ``core_rst_n`` through a model of the two-stage synchronizer, so that it knows before each edge whether the core domain is in reset. From these it computes ``output_wait`` as the interface states it. The AXI4-Lite master notes the ``cfg_clk`` edge at which each read is made, and every ``STATUS`` answer in every run must match bit 3 as loaded at the core edge one ``core_clk`` cycle before the read, bit 1 as it stood before the read, and 0 in bits 31:4.

The directed cases run at the end of ``+test=axi``, since the bench takes at most twelve runs and has twelve. Two threads read ``STATUS`` back to back, while ``fo_ready`` is driven low at chosen core edges only.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - checked
   * - single stalls
     - 48 single refused edges, seven edges apart, so that they fall at every phase against ``cfg_clk`` and the reads
     - a refusal between ``cfg_clk`` edges is read as 1 by the next read, a refusal at a ``cfg_clk`` edge by no read
   * - long stalls
     - 16 stalls of 24 to 27 edges from four start phases
     - reads at the first refused edge, one edge later, at the edge where ``fo_ready`` is high again and one edge after that
   * - core reset in a stall
     - a reset of minimum length, moved over eight cycles
     - a read in the first cycle of the reset, later reads in it and reads after it with ``fo_ready`` still low
   * - register reset in a stall
     - a register reset, then a read in the first cycle after its release
     - every read after the reset sees the stall
   * - ``ID``
     - reads before and after the cases
     - 0x414D5603

The random runs (``+test=random`` with seeds 1 to 3 and ``+test=outside_random``) read ``STATUS`` at random gaps of 0 to 40 ``cfg_clk`` cycles from a random source of their own, which leaves their pictures and beats unchanged, and each fails unless its reads see ``output_wait`` at both 1 and 0. In the passing bench they made 201 to 538 ``STATUS`` reads each, 44 to 88 of them with the bit at 1.

The checks were seen to fail on two wrong versions of the patched RTL, built outside the repository: a bit loaded one ``core_clk`` cycle late failed 49 checks in ``+test=axi`` and failed every random run, and a bit left out of the core reset failed 17 checks in ``+test=axi`` only. A register reset that cleared the bit would pass unseen, because the bit is loaded again at every core edge and the first read after a register reset comes three ``cfg_clk`` edges after its release. The released testbench of release 2.0 does not pass on release 2.1, because its reads of ``ID`` and ``STATUS`` must change.

Peppermint-AMV interface
========================

Peppermint-AMV takes coding-unit descriptors from the entropy decoder on the CU intake, and delivers the subblock motion field of every inter CU to motion compensation on the field output. A 512-bit sample bus passes through on its own clock, and an AXI4-Lite slave holds the configuration and status registers. This document gives what is seen at the ports and registers. The derivation rules behind the field are in the block specification (Peppermint-AMV specification).

Ports
-----

Every input is captured in a flop at the block edge, except that ``fo_ready``, ``axi_bready`` and ``axi_rready`` pass one gate level, and ``ci_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` the handshake logic of their holding register (an AND or a multiplexer), ahead of their flops. ``fo_ready`` and ``axi_wvalid`` also reach clock-gate enables. Every output is driven by a flop, except that each ready and valid output (``ci_ready``, ``fo_valid``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``byp_out_valid``) is the AND of its flop and the inverse of its domain's synchronized reset (see Resets). Scan ports are used in the ``shift`` mode only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 850 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register clock, ``core_clk`` divided by two outside the block, rising edges aligned with ``core_clk``
   * - ``byp_clk``
     - in
     - 1
     -
     - west
     - pass-through clock, 800 MHz, asynchronous to the others
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``byp_rst_n``
     - in
     - 1
     - async
     - west
     - pass-through reset, active low
   * - ``ci_valid``, ``ci_ready``, ``ci_data``
     - in, out, in
     - 1, 1, 192
     - ``core_clk``
     - north
     - CU intake
   * - ``fo_valid``, ``fo_ready``, ``fo_data``
     - out, in, out
     - 1, 1, 320
     - ``core_clk``
     - south
     - field output
   * - ``byp_in_valid``, ``byp_in_data``
     - in
     - 1, 512
     - ``byp_clk``
     - west
     - pass-through input
   * - ``byp_out_valid``, ``byp_out_data``
     - out
     - 1, 512
     - ``byp_clk``
     - east
     - pass-through output
   * - ``axi_*``
     - 
     - 
     - ``cfg_clk``
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - all clocks
     - south
     - scan enable and 16 chains

Handshakes
----------

A transfer on a valid/ready channel takes place at a rising clock edge at which both valid and ready are high. The source holds valid and data stable from the cycle in which it raises valid until the transfer. The CU intake follows these rules on its own side:

* ``ci_ready`` is high for single cycles only. After a cycle with ``ci_ready`` high it is low for at least one cycle, so a CU is never taken into a holding register ahead of its turn.
* ``ci_ready`` rises only when the block can start the CU at once. The list-build time of an affine CU is counted from its transfer.
* ``ci_ready`` may depend on the offered descriptor, because the intake samples ``ci_data`` every cycle while ``ci_valid`` is high. ``ci_ready`` does not rise for a first CU of a picture while the register domain is in reset or ``CTRL.enable`` is 0. A clear or a register reset after the rise does not stop the transfer.

The field output transfers one beat a cycle while ``fo_ready`` stays high. A beat is never repeated and never dropped, whatever the pattern of ``fo_ready``.

CU descriptor
-------------

``ci_data`` holds one CU. Positions and sizes are in luma samples unless stated. A CU is 8 to 128 samples wide and high, in powers of two, lies inside one CTU of 128x128 samples, and starts on a multiple of 8 samples. A CU that does not lie wholly inside the picture is taken and discarded (see Descriptors outside the picture). Affine CUs are at least 16x16. The descriptors of a picture arrive in decode order, CTU by CTU in raster order, and inside a CTU in the decode order of its quadtree, binary and extended quadtree splits.

.. list-table:: header, bits 47:0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 4:0
     - ``cu_x``
     - left edge in 4-sample units inside the CTU (even)
   * - 9:5
     - ``cu_y``
     - top edge in 4-sample units inside the CTU (even)
   * - 12:10
     - ``log2_w``
     - log2 of the width, 3 to 7
   * - 15:13
     - ``log2_h``
     - log2 of the height, 3 to 7
   * - 17:16
     - ``kind``
     - 0 intra, 1 translational inter, 2 affine merge, 3 affine AMVP
   * - 18
     - ``six_param``
     - AMVP: 6-parameter model when 1, 4-parameter when 0
   * - 21:19
     - ``merge_idx``
     - merge: candidate index, 0 to 4
   * - 23:22
     - ``inter_dir``
     - AMVP and translational: 1 L0, 2 L1, 3 both lists
   * - 25:24
     - ``ref_idx_l0``
     - AMVP and translational: L0 reference index
   * - 27:26
     - ``ref_idx_l1``
     - AMVP and translational: L1 reference index
   * - 28
     - ``amvp_sel_l0``
     - AMVP: L0 candidate, 0 or 1
   * - 29
     - ``amvp_sel_l1``
     - AMVP: L1 candidate, 0 or 1
   * - 30
     - ``sub8``
     - subblocks of 8x8 when 1, 4x4 when 0 (inter CUs)
   * - 31
     - ``first_pic``
     - first CU of a picture
   * - 32
     - ``first_ctu``
     - first CU of a CTU
   * - 33
     - ``last_ctu``
     - last CU of a CTU
   * - 47:34
     -
     - reserved, 0

Fields that a kind does not use are ignored. The first CU of a picture is also the first CU of its CTU.

The 144-bit union in bits 191:48 depends on ``kind``. Its MVs are signed two's complement in quarter-sample units. In the table, bit numbers count from bit 48.

.. list-table:: union, bits 191:48
   :header-rows: 1

   * - kind
     - bits (from 48)
     - content
   * - affine merge
     - 34:0, 69:35
     - collocated bottom-right motion for L0 and for L1, each: bit 0 valid, bits 2:1 reference index, bits 18:3 MV x, bits 34:19 MV y (16 bits each)
   * - affine AMVP
     - 143:0
     - MVDs, 12 bits a component, signed, quarter-sample: component c (0 x, 1 y) of control point k (0 to 2) of list X (0, 1) at bits 72X + 24k + 12c + 11 : 72X + 24k + 12c
   * - translational
     - 31:0, 63:32
     - L0 MV (x in 15:0, y in 31:16) and L1 MV (x in 47:32, y in 63:48), 16 bits a component
   * - intra
     -
     - unused

Descriptors outside the picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CU is outside the picture when any of its samples lies right of or below it. Let ``col`` and ``row`` be the column and row of the CU's CTU in the picture, counted from the ``first_pic`` and ``first_ctu`` flags as the block specification gives (Peppermint-AMV specification, Coordinates), and let ``width`` and ``height`` be the ``PIC_SIZE`` fields. With the CU's width W and height H in samples, a CU is outside when one of the following holds, in 8-sample units.

.. list-table::
   :header-rows: 1

   * - side
     - outside when
   * - right
     - 16 ``col`` + ``cu_x``/2 + W/8 > ``width``
   * - below
     - 16 ``row`` + ``cu_y``/2 + H/8 > ``height``

Every CU of a CTU row at or beyond ``(height + 15) >> 4`` is therefore outside. ``PIC_SIZE`` is taken as the core sampled it for the picture's first CU (see Registers), and that CU is judged against the same value. A CU that lies partly inside the picture is outside, and no part of it is decoded.

An outside CU is taken on the intake like any other CU, with one cycle of ``ci_ready``, and is discarded in the same way as a CU that arrives while the core waits for a first CU after a core reset. It sends no beats and writes no store. It counts in ``CU_COUNT``, leaves ``LIST_LATENCY`` unchanged, and sets ``ERROR.outside`` one ``core_clk`` cycle after its transfer. It never sets ``ERROR.discarded``, it does not raise ``STATUS.busy``, and ``STATUS.wait_first`` stays 0. The CTU position advances for it as for a CU that is kept, so the later CUs of the picture keep their places.

Because an outside CU writes no store, the later CUs of its CTU see the units that it covers as not decoded. A later CU can still read, as available, a unit that an outside CU covers inside the picture, as a left neighbour from the next CTU of the row or as an above neighbour from the next CTU row. Such a read returns what the store last held at that place, written by a CU of an earlier CTU, or undefined motion if nothing was written there since the last core reset. The CU that reads it is derived from that motion. Its beats keep their number, order rules and ``last`` flag, and only their MVs and reference indices carry what was read. The block specification gives these reads in full (Peppermint-AMV specification, Descriptors outside the picture). A picture during which ``ERROR.outside`` is set must therefore be treated as corrupt.

.. list-table:: outcomes with CUs outside the picture
   :header-rows: 1

   * - case
     - outcome
   * - first CU of a picture outside the picture
     - The picture starts as with any first CU. ``CTRL.bipred_zero`` and ``PIC_SIZE`` are sampled, ``STATUS.wait_first`` is 0, and the CTU position is (0, 0). The CU is then discarded and sets ``ERROR.outside``. It is held while ``CTRL.enable`` is 0 or the register domain is in reset, as any first CU.
   * - ``PIC_SIZE`` width or height 0
     - Every CU of the picture is outside. Other values outside 1 to 960 and 1 to 540 remain unsupported.
   * - CU while the core waits for a first CU after a core reset
     - A CU without ``first_pic`` is discarded as any CU in that wait (see Resets) and sets ``ERROR.discarded`` only, because the core has no picture size to judge it by. A CU with ``first_pic`` ends the wait and is judged against the ``PIC_SIZE`` that it samples.
   * - CU offered right after an outside CU, with ``ci_valid`` held high
     - The next transfer is made at the fifth edge after the outside CU's transfer at the earliest (the third edge after a CU discarded during the wait after a core reset). When the outside CU carries ``last_ctu``, the next transfer also waits until the end of its CTU has been captured in the write-back. The next CU is then processed as if the outside CU had not been sent, apart from the CTU start or end that the outside CU carries.
   * - core reset after the transfer of an outside CU
     - The ``ERROR.outside`` event, the carried end of the CTU and the wait before the next ``ci_ready`` follow the transfer in the next cycles. A core reset at any of these points clears them with the rest of the core, so an event in flight is lost, and the core waits for a first CU again.
   * - register reset after the transfer of an outside CU
     - The core keeps the picture size that it sampled, so CUs are still judged and outside CUs discarded. ``ERROR`` is kept, and its clears follow Requests on one register.
   * - clear of ``ERROR`` in the same core cycle as an outside event
     - ``ERROR.outside`` stays set, as the other error bits do.

Field beat
----------

A beat carries an aligned 2x2 quad of subblocks of one CU. Lane k holds subblock k of the quad: 0 top left, 1 top right, 2 bottom left, 3 bottom right. MVs are signed 18-bit values in 1/16-sample units.

.. list-table:: ``fo_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 77k + 17 : 77k
     - ``l0_x``
     - lane k, L0 MV x
   * - 77k + 35 : 77k + 18
     - ``l0_y``
     - lane k, L0 MV y
   * - 77k + 53 : 77k + 36
     - ``l1_x``
     - lane k, L1 MV x
   * - 77k + 71 : 77k + 54
     - ``l1_y``
     - lane k, L1 MV y
   * - 77k + 73 : 77k + 72
     - ``ref_l0``
     - lane k, L0 reference index
   * - 77k + 75 : 77k + 74
     - ``ref_l1``
     - lane k, L1 reference index
   * - 77k + 76
     - ``valid``
     - lane k holds a subblock of the CU (the four bits form the beat mask)
   * - 311:308
     - ``quad_x``
     - horizontal quad index inside the CTU
   * - 315:312
     - ``quad_y``
     - vertical quad index inside the CTU
   * - 317:316
     - ``inter_dir``
     - 1 L0, 2 L1, 3 both
   * - 318
     - ``sub8``
     - subblock size of the beat, 8x8 when 1
   * - 319
     - ``last``
     - last beat of the CU

A quad covers 8x8 samples in 4x4 mode and 16x16 samples in 8x8 mode, so ``quad_x`` and ``quad_y`` run from 0 to 15 and from 0 to 7 respectively. A lane whose subblock lies outside the CU has every field 0. The MV and reference index of a list that ``inter_dir`` does not name are 0.

Every inter CU (translational, affine merge or affine AMVP) sends each of its quads exactly once, and its last beat has ``last`` set. Intra CUs send no beats. Beats of different CUs never interleave and CUs leave in the order in which they arrived. Inside a CU the order of quads is free: motion compensation must place each beat by ``quad_x`` and ``quad_y``. (The present implementation sends the quads that hold edge units of the CU first, interleaved with interior quads, as the block specification describes.)

Pass-through
------------

``byp_in_valid`` and ``byp_in_data`` appear on ``byp_out_valid`` and ``byp_out_data`` three ``byp_clk`` cycles later: the input register, a middle stage, and the output register. The bus has no back-pressure. Data flops are not reset, so ``byp_out_data`` is undefined while ``byp_out_valid`` is low.

Registers
---------

The registers are on ``cfg_clk``. Offsets are byte addresses; only aligned 32-bit accesses are defined, and byte strobes select the bytes written. An address outside the map returns SLVERR, with read data 0, and a write there changes nothing. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - 0 ``enable``, 1 ``bipred_zero``
     - RW
     - 0
     - ``enable`` lets a first CU of a picture in; ``bipred_zero`` makes zero merge candidates bi-predicted (L0 only when 0)
   * - 0x004
     - ``PIC_SIZE``
     - 9:0 ``width``, 25:16 ``height``
     - RW
     - 0
     - picture size in 8-sample columns (1 to 960) and 8-sample rows (1 to 540)
   * - 0x008
     - ``STATUS``
     - 0 ``busy``, 1 ``core_reset``, 2 ``wait_first``, 3 ``output_wait``
     - RO
     - 
     - a CU is inside the block; the core domain is in reset; the core discards CUs until a first CU of a picture, 0 while the core domain is in reset; a field beat waited for ``fo_ready`` (see Output wait)
   * - 0x00C
     - ``ERROR``
     - 0 ``discarded``, 1 ``merge_index``, 2 ``outside``
     - RW1C
     - 0
     - a CU was discarded after a core reset; a merge index above 4 arrived (candidate 4 was used); a CU outside the picture was discarded
   * - 0x010
     - ``CU_COUNT``
     - 31:0
     - RO
     - 0
     - CUs taken on the intake since the core reset, wrapping
   * - 0x014
     - ``LIST_LATENCY``
     - 7:0
     - RW
     - 0
     - the longest time in ``core_clk`` cycles from the transfer of an affine CU to its complete candidate list, since the last clear; any write clears it, whatever its byte strobes
   * - 0x018
     - ``ID``
     - 31:0
     - RO
     - 0x414D5603
     - block identification

The core samples ``PIC_SIZE``, and judges ``CTRL.enable`` and the register reset, at the edge at which ``ci_ready`` rises for a first CU of a picture, and samples ``CTRL.bipred_zero`` at its transfer, one edge later. It keeps the values for the whole picture, so a change inside a picture takes effect at the next picture.

``STATUS``, ``ERROR``, ``CU_COUNT`` and ``LIST_LATENCY`` are kept in the core domain. A core reset clears them, and a register reset leaves them. ``LIST_LATENCY`` reaches 18 at most.

Output wait
~~~~~~~~~~~

``STATUS.output_wait`` tells a block that motion compensation holds up from a block that has stopped inside. It is a core-domain register that is loaded at every ``core_clk`` edge. It loads 1 at an edge at which ``fo_valid`` is high and ``fo_ready`` is low, that is, where a beat is offered and not taken, and 0 at every other edge. Like ``STATUS.busy`` it loads 0 at every edge at which the core domain is in reset (``STATUS.core_reset`` 1 before the edge), and a register reset leaves it.

The status bits reach the register domain without synchronizers, because ``cfg_clk`` is ``core_clk`` divided by two with aligned rising edges. A read made at a ``cfg_clk`` edge returns the bit as it stood before that edge, so bit 3 of the read reports the handshake at the ``core_clk`` edge one ``core_clk`` cycle before the read's edge. Which core edge a read reports is a choice of this design, and it is exact:

* The read returns 1 exactly when ``fo_valid`` was high and ``fo_ready`` low at the core edge one ``core_clk`` cycle before the read's edge, with the core domain out of reset before that core edge.
* A beat refused only at core edges that coincide with ``cfg_clk`` edges is seen by no read. A stall of one ``core_clk`` cycle is therefore seen only if its edge falls between two ``cfg_clk`` edges. Of two consecutive core edges one always falls between ``cfg_clk`` edges, so a beat refused at two consecutive core edges or more is reported by a read made at the ``cfg_clk`` edge that follows such an edge.
* In the first core cycle of a core reset, while ``STATUS.core_reset`` already reads 1, bit 3 can still report the last handshake before the reset; it reads 0 from the next read on, and after the reset until the field output refuses a beat again.

Requests on one register
~~~~~~~~~~~~~~~~~~~~~~~~

The AW, W and AR channels each have a one-entry holding register, and their ready outputs are high while it is empty and the domain is out of reset. Address and data of a write may arrive in either order. A write is made at the first edge at which its address and data are both held and ``axi_bvalid`` is low; at that edge the register changes and ``axi_bvalid`` rises. A read is made at the first edge at which its address is held and ``axi_rvalid`` is low; ``axi_rdata`` holds the registers as they stood before that edge. While a response waits, the slave takes one more request of that kind into its holding register and makes it after the response has been taken, so no response is lost or repeated.

When a write and a read of one register are made at the same edge, the read returns the value from before the write; a read made at a later edge returns the new value. Writes to ``STATUS``, ``CU_COUNT`` and ``ID`` answer OKAY and change nothing. The clear of ``ERROR`` (byte 0 of the write) and of ``LIST_LATENCY`` acts in the core domain one ``core_clk`` cycle after ``axi_bvalid`` rises, exactly once a write. An error event in the same core cycle as its clear leaves the bit set, and a list-build time that arrives in the same core cycle as a clear is loaded.

Resets
------

Each reset input is asynchronous and active low. Both edges of a reset input pass the two stages of a synchronizer in its own domain, so a domain is in reset at every edge from the third that samples its reset input low through the second that samples it high. Every other register resets synchronously. A reset of one domain clears that domain alone.

Each ready and valid output is therefore 0 before every edge at which its domain is in reset, and already after the second edge that samples the reset input low (see Ports), so no transfer is made at an edge at which the domain is in reset. A CU or AXI4-Lite request taken at the second edge that samples the input low is cleared with the rest of the domain. A response or beat that was not transferred by that edge is never sent, so an AXI4-Lite request taken at the first or second edge that samples ``cfg_rst_n`` low gets no response, although a write taken at the first can still act (a clear of ``ERROR`` reaches the core). After release the ports behave as follows, counting the edges of the domain's clock that sample the reset input high.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports after release
     - minimum length
   * - ``core_rst_n``
     - intake, derivation, field generator, write-back, status registers; the stores become undefined and nothing in them is read until it is written again, except through a CU outside the picture (see Descriptors outside the picture)
     - ``ci_ready`` rises at the fourth edge at the earliest, when the third samples ``ci_valid`` high, so the first CU is taken at the fifth or later. ``fo_valid`` rises with the first beat.
     - 4 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - ``CTRL``, ``PIC_SIZE``, the AXI4-Lite slave
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 1 from the second edge, so the first transfer can be made at the third. ``axi_bvalid`` and ``axi_rvalid`` rise with a response.
     - 4 ``cfg_clk`` cycles
   * - ``byp_rst_n``
     - the pass-through valid bits
     - ``byp_in_valid`` is first taken at the third edge.
     - 4 ``byp_clk`` cycles

A domain is in reset at as many edges as sample its reset input low, so a reset of the minimum length gives it at least three. Every synchronous reset acts at the first of them, and clock gates are held open while their domain is in reset.

A core reset inside a picture leaves the core without the picture's configuration and position. After a core reset the intake therefore takes CUs and discards them, with no beats and no store writes, until a CU with ``first_pic`` set arrives. ``STATUS.wait_first`` is 1 in that time, and each CU discarded in that wait sets ``ERROR.discarded``. A register reset inside a picture changes nothing in the picture in progress, because the core keeps the values it sampled. The next first CU of a picture waits until ``CTRL.enable`` is 1 again. A pass-through reset drops the words that its three stages hold after the second edge that samples ``byp_rst_n`` low.

Revisions
---------

Release 2.2 keeps the ``ID`` value 0x414D5603 and differs from release 2.1 in three cases only. At a reset its ready and valid outputs fall one edge earlier and its AXI4-Lite readies rise one edge earlier (see Resets). A CU in CTU row 64 or later is outside. With a ``PIC_SIZE`` width of 0 the end of a CTU copies no line store column. Release 2.1 added ``STATUS.output_wait`` and the ``ID`` value 0x414D5603, and changes nothing else at the ports and registers. Release 1.3 added the discard of CUs outside the picture, the bit ``ERROR.outside`` and the ``ID`` value 0x414D5602. Releases 1.0 to 1.2 required every CU to lie inside the picture. For a picture in which every CU does, every release behaves alike at every port and register except ``ID``, ``STATUS`` bit 3 and the reset edges, with the same pins, timing budgets, throughput and list latency.

.. list-table::
   :header-rows: 1

   * - releases
     - ``ID``
     - CU outside the picture
     - ``STATUS`` bit 3
   * - 1.0 to 1.2
     - 0x414D5601
     - not supported, ``ERROR`` bit 2 reads 0
     - reads 0
   * - 1.3 and 2.0
     - 0x414D5602
     - taken and discarded, sets ``ERROR.outside``
     - reads 0
   * - 2.1
     - 0x414D5603
     - taken and discarded, sets ``ERROR.outside``
     - ``output_wait``
   * - 2.2
     - 0x414D5603
     - as 2.1, also in CTU row 64 or later
     - ``output_wait``

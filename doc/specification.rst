Peppermint-AMV specification
============================

Peppermint-AMV derives the affine motion of AVS3 coding units and expands it into a motion field of 4x4 or 8x8 subblocks. It takes one 192-bit CU descriptor at a time from the entropy decoder, builds the affine merge list of five candidates or the affine AMVP list of two candidates for each reference list, sets up the 4- or 6-parameter model, and evaluates the model in ``LANES`` parallel lanes. The field goes to motion compensation at up to four MV pairs a cycle, and the right column and bottom row of every CU are written back into the CTU motion store, from which later CUs read their neighbours. A 512-bit sample bus from the reconstruction block to the loop filter passes through in three flop stages on its own clock. The block is hardened flat and placed twice in the decoder SoC, once in each decoder core.

The ports, the descriptor and beat layouts, the registers and the resets are given in Peppermint-AMV interface. This document gives the function behind them, the stores, the schedule, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - intake
     - ``amv_intake``
     - input register, descriptor decode, CTU and picture tracking, acceptance interlock, judgement of CUs outside the picture
   * - neighbour fetch
     - ``amv_fetch``
     - neighbour positions, availability, bank mapping, reads of the field, line and CP stores
   * - inherited builder
     - ``amv_inherit``
     - extrapolation of a neighbouring affine CU's model to the current CU's control points
   * - constructed builder and pruner
     - ``amv_construct``, ``amv_prune``
     - corner combinations, one a cycle, each compared with the whole list and inserted in the same cycle
   * - model setup
     - ``amv_setup``
     - candidate selection, MVD addition, gradients, CP store write
   * - field generator
     - ``amv_field``, ``amv_lane``
     - ``LANES`` lanes evaluating the model at subblock centres, beat assembly, output register
   * - write-back
     - ``amv_writeback``
     - per-bank queues into the field store, column-set writes, copy of each CTU's bottom row into the line store
   * - control
     - ``amv_axi_regs``, ``amv_core_status``
     - AXI4-Lite slave and registers on ``cfg_clk``, status on ``core_clk``
   * - pass-through
     - ``amv_bypass``
     - three stages of 513 flops on ``byp_clk``

Arithmetic
----------

All MVs and gradients are signed two's complement. The following operators are used throughout.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``clip18(a)``
     - ``a`` limited to -131072 .. 131071
   * - ``clip16(a)``
     - ``a`` limited to -32768 .. 32767
   * - ``round7(a)``
     - ``(a + 64) >> 7``, where ``>>`` is an arithmetic shift (rounds half up)
   * - ``up(m)``
     - ``4 * m``: a stored quarter-sample MV taken to 1/16 sample
   * - ``down(m)``
     - ``clip16((m + 2) >> 2)``: a 1/16-sample MV taken to quarter-sample storage

Control-point MVs, gradients and field MVs are 18-bit values in 1/16 sample. Stored MVs, descriptor MVs and MVDs are in quarter sample. An MVD is taken as ``4 * mvd``.

Coordinates
-----------

Units are 4x4 luma samples. A CTU holds 32x32 units, with unit (0, 0) at its top left. The current CU has its top-left unit at (``xc``, ``yc``) = (``cu_x``, ``cu_y``), a width ``W`` = 2^``log2_w`` and height ``H`` = 2^``log2_h`` in samples, and ``wu`` = W/4, ``hu`` = H/4 units.

The intake keeps the CTU position (``ctu_col``, ``ctu_row``). A CU with ``first_pic`` set starts CTU (0, 0). Any other CU with ``first_ctu`` set advances ``ctu_col`` by one, and when ``ctu_col`` reaches the picture width in CTUs, ``(PIC_SIZE.width + 15) >> 4``, it returns to 0 and ``ctu_row`` advances, up to 64, where it stops. A unit (x, y) of the CTU lies at picture unit (32 ``ctu_col`` + x, 32 ``ctu_row`` + y). The picture is 2 ``width`` units wide and 2 ``height`` units high, with the values sampled at the picture's first CU. A CU that does not lie wholly inside the picture is discarded (see Descriptors outside the picture).

Neighbour positions
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position
     - unit
     - where
   * - A0
     - (xc - 1, yc + hu)
     - below left
   * - A1
     - (xc - 1, yc + hu - 1)
     - left, bottom
   * - A2
     - (xc - 1, yc)
     - left, top
   * - B0
     - (xc + wu, yc - 1)
     - above right
   * - B1
     - (xc + wu - 1, yc - 1)
     - above, right
   * - B2
     - (xc - 1, yc - 1)
     - above left
   * - B3
     - (xc, yc - 1)
     - above, left

Availability and source
~~~~~~~~~~~~~~~~~~~~~~~

A position (x, y) whose picture unit lies left of, above, right of or below the picture is unavailable. Otherwise its availability and the store that holds its motion follow the first matching row.

.. list-table::
   :header-rows: 1

   * - position
     - available when
     - source
   * - y = -1, x = -1
     - always
     - line store column 16 ``ctu_col`` - 1, as it stood before the copy of the left CTU (see CTU boundaries)
   * - y = -1
     - always
     - line store column (32 ``ctu_col`` + x) >> 1
   * - x = -1, 0 <= y <= 31
     - always
     - left column set, unit y
   * - 0 <= x <= 31, 0 <= y <= 31
     - y < ``decoded[x]``
     - field store, unit (x, y)
   * - any other
     - never
     -

``decoded[x]``, for each unit column x of the CTU, is the number of decoded unit rows at the top of that column. It is 0 at the first CU of each CTU, and after each CU it becomes ``yc + hu`` for every column from ``xc`` to ``xc + wu - 1``. The decode order of quadtree, binary and extended quadtree splits decodes each column of a CTU from the top down, so this count marks every decoded unit. A position whose motion is inter (``inter_dir`` not 0) is called inter; an inter position whose affine flag is set is called affine.

Stores
------

Each store is a single-port SRAM macro behind a wrapper. A read returns its word in the next cycle. Every word below lists its fields from bit 0; unlisted bits are written as 0.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - address map
   * - line store
     - ``fakeram_256x128``
     - 4
     - column c (0 to 959) in bank c mod 4 at address c div 4. Addresses 240 to 255 hold two column sets of 32 units: unit y of set s in bank (y + 2) mod 4 at address 240 + 8s + (y div 4)
   * - field MV store
     - ``fakeram_256x64``
     - 4
     - unit (x, y) of the CTU at address 16 (y div 2) + (x div 2), in bank 1 when x is odd and y even, bank 2 when x is even and y odd, and, when both are odd, bank 3 if (x div 2 + y div 2) is even and bank 0 if it is odd
   * - field reference store
     - ``fakeram7_256x32``
     - 4
     - as the field MV store
   * - CP store
     - ``fakeram7_64x256``
     - 2
     - affine CU index of the CTU (0 to 63)

Every CU starts on an 8-sample boundary, so each unit of a CU's right column or bottom row has an odd coordinate, and a unit with both coordinates even is never written or read. The field-store map therefore spreads the units with both coordinates odd over banks 0 and 3. An aligned quad holds one unit of each kind, so a 4x4-mode beat writes each bank at most once, and the bottom-row copy reads banks 0 and 3 in turn. Banks 0 and 3 use half of their addresses each.

The column sets and the CP stores swap roles at the first CU of each CTU: the set and store that the previous CTU wrote become the left ones, and the others become current.

.. list-table:: field MV word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16
     - L0 MV x, y (quarter sample)
   * - 47:32, 63:48
     - L1 MV x, y

.. list-table:: field reference word (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 1:0, 3:2
     - L0 and L1 reference index
   * - 5:4
     - ``inter_dir`` (0 intra)
   * - 6
     - affine
   * - 12:7
     - affine CU index in the CTU
   * - 13
     - ``sub8``
   * - 18:14
     - ``cu_x`` of the CU
   * - 21:19
     - ``log2_w`` of the CU
   * - 22
     - 6-parameter model

.. list-table:: line store word (128 bits), also used for column-set units
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - MV pair, as the field MV word
   * - 67:64
     - L0 and L1 reference index
   * - 69:68
     - ``inter_dir``
   * - 70
     - affine
   * - 71
     - 6-parameter model
   * - 74:72
     - ``log2_w`` of the CU
   * - 84:75
     - first 8-sample column of the CU in the picture
   * - 90:85
     - affine CU index in its CTU

.. list-table:: CP store word (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 108X + 36k + 17 : 108X + 36k
     - list X, control point k, x (1/16 sample)
   * - 108X + 36k + 35 : 108X + 36k + 18
     - list X, control point k, y
   * - 220:216, 225:221
     - ``cu_x``, ``cu_y``
   * - 228:226, 231:229
     - ``log2_w``, ``log2_h``
   * - 232
     - 6-parameter model
   * - 234:233
     - ``inter_dir``
   * - 236:235, 238:237
     - L0 and L1 reference index

After a core reset every store is undefined. The availability rules read only what the current picture has written: the field store only for decoded units of the current CTU, the column set only of the left CTU of the same row, the line store only below the first CTU row, and a CP store only at an index that an affine unit of its CTU names. A CU outside the picture is the exception (see Descriptors outside the picture, Stores after an outside CU).

Candidate lists
---------------

Neighbour motion
~~~~~~~~~~~~~~~~

A position's motion is its ``inter_dir``, its reference index for each list, and its MV for each list taken as ``up`` of the stored value. List X of a position is valid when bit X of its ``inter_dir`` is set.

An affine position also gives a model, from the CU that covers it:

* From the field store or a column set, the affine CU index selects the entry of the current CP store (field store) or of the left CP store (column set). The model has the entry's control points, its 6-parameter flag, width 2^``log2_w``, height 2^``log2_h``, and its origin at sample (4 ``cu_x``, 4 ``cu_y``) of the current CTU, less 128 in x for the left CTU.
* From the line store (y = -1), the entry gives the CU's first column ``c0`` and ``log2_w``, and the last column is ``c1 = c0 + 2^(log2_w - 3) - 1``. The model is a 4-parameter one of width 2^``log2_w`` with control point 0 = ``up`` of the MV of column ``c0`` and control point 1 = ``up`` of the MV of column ``c1``, and its origin at sample (8 ``c0`` - 128 ``ctu_col``, 0) of the current CTU. (The two MVs come from the CU's bottom row and are taken as the bottom corners of the CU, so the origin lies on the CTU's top edge.)

Extrapolation
~~~~~~~~~~~~~

A model with control points v0, v1, v2, width 2^wn, height 2^hn and origin (xn, yn) gives, for list X:

.. code-block:: text

   dhx = clip18((v1.x - v0.x) << (7 - wn))
   dhy = clip18((v1.y - v0.y) << (7 - wn))
   6-parameter:  dvx = clip18((v2.x - v0.x) << (7 - hn))
                 dvy = clip18((v2.y - v0.y) << (7 - hn))
   4-parameter:  dvx = clip18(-dhy)
                 dvy = dhx

   mv(px, py).x = clip18(round7((v0.x << 7) + dhx * (px - xn) + dvx * (py - yn)))
   mv(px, py).y = clip18(round7((v0.y << 7) + dhy * (px - xn) + dvy * (py - yn)))

The current CU's control points lie at P0 = (4 xc, 4 yc), P1 = (4 xc + W, 4 yc) and P2 = (4 xc, 4 yc + H).

Candidates
~~~~~~~~~~

A candidate holds a 6-parameter flag, ``inter_dir``, a reference index for each list and three control points for each list. A list that ``inter_dir`` does not name has reference index 0 and control points 0, and control point 2 of a 4-parameter candidate is 0. Two candidates are equal when all these fields are equal.

Affine merge list
~~~~~~~~~~~~~~~~~

The merge list is built from an empty list by offering candidates in the order below. An offered candidate is appended when the list holds fewer than five entries and no entry equals it. Once all are offered, zero candidates fill the list to five entries without comparison: 4-parameter, reference indices 0, control points 0, and ``inter_dir`` 3 when ``CTRL.bipred_zero`` (sampled at the picture's first CU) is 1, else 1.

1. Inherited left: the first affine position of A0, A1. The candidate takes that position's ``inter_dir``, reference indices, and the 6-parameter flag of its model (the CP store entry's, 0 for a model from the line store), and for each valid list the control points mv(P0), mv(P1) and, if 6-parameter, mv(P2) of that list's model.
2. Inherited above: the first affine position of B0, B1, B2, in the same way.
3. Constructed combinations 1 to 6, from the corners below.

The corners are C0, the first inter position of B2, B3, A2; C1, the first inter position of B1, B0; C2, the first inter position of A1, A0; and C3, the collocated motion of the descriptor (list X valid when its valid bit is set, MV ``up`` of the given one). A corner that has no such position is missing.

.. list-table::
   :header-rows: 1

   * - combination
     - corners
     - control points (each clipped with ``clip18``)
     - model
   * - 1
     - C0, C1, C2
     - v0 = C0, v1 = C1, v2 = C2
     - 6-parameter
   * - 2
     - C0, C1, C3
     - v0 = C0, v1 = C1, v2 = C3 + C0 - C1
     - 6-parameter
   * - 3
     - C0, C2, C3
     - v0 = C0, v1 = C3 + C0 - C2, v2 = C2
     - 6-parameter
   * - 4
     - C1, C2, C3
     - v0 = C1 + C2 - C3, v1 = C1, v2 = C2
     - 6-parameter
   * - 5
     - C0, C1
     - v0 = C0, v1 = C1
     - 4-parameter
   * - 6
     - C0, C2
     - v0 = C0, v1 as below
     - 4-parameter

For combination 6, with s = 7 + log2_w - log2_h:

.. code-block:: text

   v1.x = clip18(round7((v0.x << 7) + ((C2.y - v0.y) << s)))
   v1.y = clip18(round7((v0.y << 7) - ((C2.x - v0.x) << s)))

List X is usable in a combination when no corner of it is missing, each has list X valid, and all have the same list X reference index. The candidate's ``inter_dir`` names the usable lists, with their common reference indices; a combination with no usable list offers nothing.

Affine AMVP lists
~~~~~~~~~~~~~~~~~

For each list X that the CU's ``inter_dir`` names, a list of two entries is built for the target reference index r = ``ref_idx_lX`` and the CU's own 6-parameter flag. An entry is three control points of list X, control point 2 being 0 for a 4-parameter CU. An offered entry is appended when the list holds fewer than two entries and no entry equals it; zero entries fill the rest. A position qualifies for list X when it is inter, has list X valid, and its list X reference index is r.

1. Inherited left: the first affine position of A0, A1, the same one as for the merge list, when it qualifies; its list X model gives the control points at P0, P1 and P2.
2. Inherited above: the first affine position of B0, B1, B2, when it qualifies.

Both list types thus read at most two models, one on each side, which keeps the CP store reads within two cycles.
3. Constructed: D0, the first qualifying position of B2, B3, A2; D1 of B1, B0; D2 of A1, A0. When D0 and D1 are found, and D2 too for a 6-parameter CU, the entry is (D0, D1, D2).
4. Translational: (D0, D0, D0) when D0 is found, then (D1, D1, D1), then (D2, D2, D2).

Model setup
-----------

Merge CUs take the candidate at ``merge_idx`` (4 when the index is above 4, which also sets ``ERROR.merge_index``). AMVP CUs take, for each list X that ``inter_dir`` names, the entry at ``amvp_sel_lX`` and add the MVDs: vk = ``clip18(entry_k + 4 * mvd_X_k)`` for control points 0 and 1, and 2 for a 6-parameter CU. The AMVP CU's ``inter_dir`` and reference indices are those of the descriptor.

The model of each valid list is then, with w = ``log2_w`` and h = ``log2_h`` of the current CU:

.. code-block:: text

   dhx = clip18((v1.x - v0.x) << (7 - w))
   dhy = clip18((v1.y - v0.y) << (7 - w))
   6-parameter:  dvx = clip18((v2.x - v0.x) << (7 - h))
                 dvy = clip18((v2.y - v0.y) << (7 - h))
   4-parameter:  dvx = clip18(-dhy)
                 dvy = dhx

Every affine CU takes the next affine CU index of its CTU (0 for the first) and writes its CP store entry: the selected control points of each valid list, its position, size, 6-parameter flag, ``inter_dir`` and reference indices.

Field
-----

The subblock size S is 8 when ``sub8`` is 1, else 4. Subblock (i, j) of the CU has its centre at (xs, ys) = (S i + S/2, S j + S/2) samples from the CU's top left, and for each valid list of an affine CU:

.. code-block:: text

   mv.x = clip18(round7((v0.x << 7) + dhx * xs + dvx * ys))
   mv.y = clip18(round7((v0.y << 7) + dhy * xs + dvy * ys))

A translational CU gives every subblock ``up`` of its descriptor MVs. Quads are the aligned 2x2 groups of subblocks of the CTU's subblock grid; a CU sends every quad that it overlaps, with the lanes outside it invalid. A CU's quad (``quad_x``, ``quad_y``) holds in lane k the subblock at CTU subblock column 2 ``quad_x`` + (k mod 2) and row 2 ``quad_y`` + (k div 2).

Write-back
----------

Every CU that the intake does not discard writes its edge units, the units of its right column (x = xc + wu - 1) and of its bottom row (y = yc + hu - 1), into the field store. Interior units are never stored, because every neighbour position of a later CU lies on the right column or bottom row of an earlier one. An edge unit takes ``down`` of the MVs of the subblock that covers it, and the CU's reference indices, ``inter_dir`` (0 for intra), affine flag, affine CU index, ``sub8``, ``cu_x``, ``log2_w`` and 6-parameter flag; a non-affine CU writes 0 for the affine flag, index and 6-parameter flag, and an intra CU writes MVs and reference indices of 0.

A CU whose right column is unit column 31 also writes those units into the current column set, in the line store word layout, with its first column 16 ``ctu_col`` + (xc div 2).

CTU boundaries
~~~~~~~~~~~~~~

After the last CU of a CTU, the bottom row is copied into the line store, except in the last CTU row of the picture, which nothing reads. Column 16 ``ctu_col`` + i, for each i from 0 to 15 inside the picture, takes unit (2i + 1, 31) of the field store: its MV pair, reference indices, ``inter_dir``, affine flag, 6-parameter flag, ``log2_w``, affine CU index, and first column 16 ``ctu_col`` + (``cu_x`` div 2).

The first CU of the next CTU of the same row, at unit (0, 0), reads position B2 at column 16 ``ctu_col`` - 1, which the copy has just written. It sees that column, and the first column of the affine CU that covers it, as they stood before the copy. The fetch unit holds these two entries in registers, taken from the line store before the copy writes them. No other position of the next CTU reads a column of the previous CTU.

An outside CU that carries ``last_ctu`` also ends its CTU. The intake requests the CTU end from the write-back with the CTU's column, its column count inside the picture and its last-row flag. It makes the request once these values and the picture's rows have settled for the outside CU's CTU, and before the next take is possible, so the next CU sees the capture busy in the acceptance interlock. The write-back then captures the two held entries and, except in the picture's last CTU row, copies row 31 into the line store for the CTU's columns inside the picture, as at the end of any CTU. A CTU beyond the picture's right edge, which only a ``PIC_SIZE`` width of 0 gives, has a column count of 0, so nothing is copied for it. The request is made only for a CTU row inside the picture (``ctu_row`` < ``(height + 15) >> 4``). For a CTU row beyond the picture nothing is captured or copied.

The write-back's CTU end is the OR of this request and the field generator's, which comes with the first quad of a last CU, and takes the column, column count and last-row flag of the one that fires. The two never fire in the same cycle, because the intake takes the outside CU only after the previous CU's edge writes and the copy are done.

Ordering
~~~~~~~~

The intake takes CU N+1 only after every store write of CU N has been made: its edge units in the field store and column set, and its CP store entry. After the last CU of a CTU it also waits until the two entries above are held, and before the first CU of a new CTU row until the copy has been written. Field store writes of the next CTU wait until the copy has read row 31. Neighbour reads take priority over queued writes and over the copy.

An outside CU is taken only under every condition that a kept CU in its place would meet: the input register holds no kept CU, the builders are idle, the previous CU's edge writes and held-entry capture are done, and for the first CU of a CTU row the previous copy is done. An outside CU that carries ``last_ctu`` also waits until the previous copy is done.

After an outside take the intake's derived CTU values (column count, next column, wrap and last-row flag) take up to three cycles to settle. The intake raises ``ci_ready`` again only after they have settled and any carried CTU end has been requested, so the next CU is taken at the fifth edge after the outside take at the earliest.

Descriptors outside the picture
-------------------------------

Peppermint-AMV interface, CU descriptor, gives the outcome of a CU outside the picture at the ports and registers. The intake discards such a CU after its transfer, with no list build, no beats and no write to the field, line or CP stores. The discard was added in release 1.3, and releases 1.0 to 1.2 required every CU to lie inside the picture (Peppermint-AMV interface, Revisions).

Judgement
~~~~~~~~~

The intake judges the held descriptor with the CTU position that the CU takes (see Coordinates) and the picture's ``width`` and ``height`` in 8-sample units. The CU is outside when one of the following holds.

.. list-table::
   :header-rows: 1

   * - condition
     - outside when
   * - right
     - 16 ``ctu_col`` + ``xc``/2 + W/8 > ``width``
   * - below
     - 16 ``ctu_row`` + ``yc``/2 + H/8 > ``height``

Every CU of a CTU row at or beyond ``(height + 15) >> 4`` fails the below test. So do the CUs of the CTU rows from 64 on, because ``ctu_row`` stops at 64, below the tallest picture. The judgement is registered from the held descriptor and the settled CTU values, alongside ``ci_ready``. For a first CU of a picture it uses the same ``PIC_SIZE`` value that is latched for the picture, at the edge at which ``ci_ready`` rises for that CU. A CU that arrives while the core waits for a first CU after a core reset is discarded without a judgement, since the core has no picture size.

CTU position and carried CTU start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctu_col``, ``ctu_row`` and the CTU parity advance at an outside take exactly as at a kept one, so later CUs keep their places. An outside first CU of a picture still starts the picture: it latches ``CTRL.bipred_zero`` and ``PIC_SIZE`` and ends the wait for a first CU.

An outside CU that carries ``first_ctu`` or ``first_pic`` sets a carried-start flag. The next CU that the intake keeps is passed to the core with ``first_ctu`` set, so the neighbour fetch starts an empty CTU (``decoded[x]`` = 0 for every x) and the affine CU index restarts at 0. The column-set and CP-store roles follow the CTU parity, which has already advanced at the outside take. Every kept CU clears the flag, a first CU of a picture included, and a core reset clears it.

Stores after an outside CU
~~~~~~~~~~~~~~~~~~~~~~~~~~

An outside CU writes no store, so the stores keep what they held before it. A later CU reads the units that the outside CU covers inside the picture as follows.

.. list-table::
   :header-rows: 1

   * - later CU
     - source
     - content
   * - same CTU
     - field store
     - unavailable, since ``decoded[x]`` does not advance for the outside CU
   * - next CTU of the row, x = -1
     - left column set
     - the units as the set last held them, written by a CU of the CTU two before in the row (the sets alternate), undefined if none since the last core reset
   * - next CTU row, y = -1
     - line store, from the copy of row 31 at the carried CTU end
     - the row-31 units of the field store as a CU of an earlier CTU left them, undefined if none since the last core reset
   * - model of an affine entry read there
     - left CP store for a column-set entry, line store columns ``c0`` and ``c1`` for a line entry (see Neighbour motion)
     - the CP store entry that the affine CU index names, or the two columns, as they stand

The column-set case arises only when the outside CU lies at the right edge of its CTU and only partly below the picture. When it lies right of the picture, the next CTU starts a new row, where x = -1 is outside the picture. The line-store case arises only for an outside CU that crosses the picture's right edge in a CTU row that is not the last. These reads are available, with the motion, affine flag, geometry and CP index that the entry holds, and the reading CU is derived from them as from any other entry.

The reference model therefore keeps the field store's row 31, the column sets and the CP stores as the store map holds them across CTUs, and marks an entry undefined only after a core reset. The directed tests read only entries written since the last core reset.

Schedule
--------

An affine CU's candidate list is complete at most 18 ``core_clk`` cycles after its transfer on the intake. Cycle 0 is the cycle in which ``ci_ready`` is high; it ends with the transfer edge (edge 0), and cycle n ends with edge n.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 0
     - decode, neighbour positions, availability, sources, bank mapping, from the input register that holds the offered descriptor
   * - 1 to 3
     - field store and line store reads in three fixed slots (A0 and A1; B0 and B1; A2, B2 and B3), at most three reads to a bank
   * - 3 and 5
     - CP store read for the inherited-left model (cycle 3); CP store or line store read for the inherited-above model (cycle 5)
   * - 6
     - hand-over to the builders at edge 6
   * - 7 to 10
     - extrapolation of the two inherited candidates in one pipelined datapath, left in cycles 7 to 9 and above in cycles 8 to 10
   * - 10 to 11
     - insertion of the inherited candidates, each in the cycle after its extrapolation ends
   * - 12 to 17
     - constructed combinations, one a cycle, compared and inserted
   * - 18
     - zero fill; the list is complete at edge 18

The fetch and the builders split this budget at cycle 6: the fetch hands the neighbour motion and the two neighbour models to the builders no later than edge 6, and the builders complete the list no later than edge 18.

Throughput
----------

The lanes deliver ``LANES`` MV pairs a cycle while ``fo_ready`` is high and the next CU's model is ready when the current CU's last quad leaves. The next CU's model needs its transfer, which waits for the current CU's edge writes, then 18 cycles of list build and a few cycles of setup. The field generator therefore sends a CU's edge quads first, interleaved with interior quads, and holds one model of look-ahead.

.. list-table:: sustained rate with four lanes (derived from the schedule)
   :header-rows: 1

   * - CUs
     - beats a CU
     - cycles from a CU's first beat until the next model is ready
     - sustained rate
   * - 64x64 affine, 4x4 subblocks
     - 64
     - about 45 (15 edge beats, list build, setup)
     - 4 pairs a cycle
   * - 128x128 affine, 4x4 subblocks
     - 256
     - about 60
     - 4 pairs a cycle
   * - 128x128 affine, 8x8 subblocks
     - 64
     - about 57 (16 writes into the busiest bank, held-entry capture, list build, setup)
     - 4 pairs a cycle
   * - 64x64 affine, 8x8 subblocks
     - 16
     - about 40
     - about 1.6 pairs a cycle

Smaller CUs are bound by the list build of their successor in the same way. The workload runs of the testbench measure the first three rows; their figures stand in the project's run records.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty (setup, hold)
     - registers
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - port
     - 35 ps, 8 ps
     - every unit but the registers and the pass-through
   * - ``cfg_clk``
     - 2352 ps
     - port, generated from ``core_clk`` divided by two
     - 35 ps, 8 ps, each raised by 20 ps on paths between ``cfg_clk`` and ``core_clk``
     - AXI4-Lite slave and configuration registers
   * - ``byp_clk``
     - 1250 ps (800 MHz)
     - port, asynchronous
     - 38 ps, 8 ps
     - pass-through

The core and register domains exchange data directly, without synchronizers: the core reads ``CTRL`` and ``PIC_SIZE``, and the registers read the status. These paths are timed as one clock with its half-rate copy. The two clock ports reach each placement of the block through separate branches of the SoC tree, so the integration notes bound their skew at 20 ps and the constraints add that skew to the uncertainty between the two clocks in both directions. The pass-through has no path to or from the other domains. The reset inputs are asynchronous and are bounded by a maximum delay to their synchronizers.

Each ready and valid output is the AND of its flop and the inverse of its domain's synchronized reset, so that it is 0 at every edge at which the domain is in reset (Peppermint-AMV interface, Resets). The port flops are not cleared from the first synchronizer stage instead, because that stage can be metastable and must feed only the second. The output budgets of the interface hold from both flops.

The modes are ``func``, with every clock at its period and ``scan_en`` at 0, and ``shift``, with all three clocks at 10 ns and ``scan_en`` at 1.

Scan
----

Every register but the six reset-synchronizer flops is a scan flop. The 16 chains run from ``scan_in`` to ``scan_out`` on the south edge and never mix clock domains. The clock gates of the lanes and builders, and the gates that synthesis adds (see Clock trees), take ``scan_en`` as their test enable, so every register is clocked while shifting.

Physical plan
-------------

Outline
~~~~~~~

The block is a rectangle twice as wide as it is high, its long side running west to east. The core area is the synthesized cell area plus the macro area, divided by the starting utilization of 52%; the core is then 2:1 and the die adds a 2.16 um margin on every side. The outline was computed this way from the netlist at the RTL freeze and is now fixed in the flow's settings as 523 rows of 5,230 sites, so a smaller netlist starts below 52%: the clock-gated netlist of release 1.1 starts at 50.7%.

.. list-table:: outline at the first placement of the full netlist (run ``p1`` in the run records)
   :header-rows: 1

   * - item
     - value
   * - synthesized cell area
     - 7,826 um2 (56,091 cells)
   * - macro area
     - 12,944 um2 (14 macros)
   * - core
     - 282.42 x 141.21 um
   * - die
     - 286.74 x 145.53 um

Macros
~~~~~~

Every macro has its pins on one vertical edge, on M4, so the macros stand as back-to-back pairs, the left one unmirrored with its pins west and the right one mirrored (MY) with its pins east. Each pin edge faces open logic that joins the rest of the core without crossing a macro.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - reason
   * - line store banks 0 and 1, banks 2 and 3
     - north-west and north-east corners, one logic strip at the die edge and one inside
     - read by the neighbour fetch and written by the copy and the column sets
   * - CP stores 0 and 1
     - north centre
     - between the intake and the builders that read them
   * - field MV and reference banks 0 to 3, one pair each
     - along the south edge, the field output pins between them
     - beside the lanes and the write-back that write them

Halos keep cells off the macro edges, and soft blockages at the inner ends of the pairs keep the placer from crowding the channel mouths.

Pins and pass-through
~~~~~~~~~~~~~~~~~~~~~

The pins follow Peppermint-AMV interface, in bit order. The pass-through enters on the west edge and leaves on the east edge on M6, and its three register stages are held in placement regions near a quarter, a half and three quarters of the width, so that each of the four wire segments is about 70 um.

Power
~~~~~

M1 and M2 carry the cell rails. Narrow M5 straps take the rails up to a mesh of M8 (horizontal) and M9 (vertical) straps, which also joins the macros' supply pins by via stacks. Signals use M1 to M7. The static drop is judged with the supply fed at the bumps that the integration notes give, and must stay within 2% of the 0.70 V typical supply (14 mV) on each rail.

The grid is sized from the current of each region at the sign-off power of the workload, with the SRAMs at the specification's estimates (5 mW for 256x128 and 64x256, 3 mW for 256x64 and 256x32, every cycle). The logic draws about 21.5 mW and the SRAMs about 56 mW, so each rail carries about 110 mA, or 10 to 11 mA for each of its bumps. These figures are estimates, since the SRAM power is.

.. list-table:: current by region at 0.70 V
   :header-rows: 1

   * - region
     - current
     - path to M8
   * - logic, 27,000 um2 outside the macros
     - 31 mA, 1.1 mA per 1,000 um2
     - rails, then an M5 strap every 2.16 um of each net
   * - 256x128 SRAM (16.7 x 84 um), 64x256 SRAM (33.3 x 46.8 um)
     - 7.4 mA each
     - M4 supply bars, then the SRAM's own M5 straps
   * - 256x64 SRAM (16.7 x 42 um), 256x32 SRAM (8.4 x 42 um)
     - 4.5 mA each
     - as above

Three elements set the drop, and each is sized from the currents above.

* M5 to M8. A stack from an M5 strap to M8 keeps to five rows of cuts, because its M6 landing may be at most 0.64 um tall, so the number of stacks, not their size, sets this part of the drop. An M8 strap of each net every 10.8 um gives a stack every 10.8 um along each M5 strap, and no point of an M5 strap lies more than 5.4 um from one. The drop along a uniformly loaded strap grows with the square of that distance, so this pitch has a quarter of the drop of a 21.6 um pitch.
* SRAMs. A 256x32 SRAM draws 4.5 mA through an area of 8.4 x 42 um, about seven times the logic's density. Its own M5 straps are 0.216 um wide every 1.08 um of each net, which with the M8 pitch gives it about 28 stacks a rail, or 0.16 mA each; the logic's stacks carry about 0.03 mA. The other SRAMs have the same straps and a lower density.
* Spread from the bumps. M9 is thin, and a bump feeds only the M9 straps under it, so the M9 straps are 1.92 um wide every 10.8 um of each net (the M9 rules allow 2 um at most), which puts at least one whole strap of each net under every 16 um bump. M8 straps are 1.6 um wide.

The drop was measured by the sign-off command on the routed database of run ``r3`` with each grid rebuilt in turn (signal wiring unchanged), with the supply at the bumps and the SRAM power of the locked limits.

.. list-table:: static drop by grid (run records ``i0`` to ``i3``)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M8 every 21.6 um, SRAM M5 straps 0.12 um every 2.16 um, M9 1.6 um (run ``r3``)
     - 2.56%
     - 4.26%
   * - M8 every 10.8 um
     - 1.57%
     - 1.80%
   * - and SRAM M5 straps 0.216 um every 1.08 um
     - 1.41%
     - 1.58%
   * - and M9 2.0 um wide
     - 1.26%
     - 1.35%

The flow builds the last grid with M9 straps of 1.92 um, inside the 2 um width limit of M9. On the routed design of run ``r5`` it gave 1.28% on VDD and 1.41% on VSS, worst at CP store 0 and at field reference bank 3.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north centre and is built as a trunk from the die centre on M6 and M7, above the leaf buffers; leaf nets run below M6. A leaf net is a clock net with no buffer, inverter or clock gate among its loads, and every other clock net, from each clock port down, is above the leaf buffers. Such a net leaves M6 and M7 only to reach its pins, with at most 1 um of wire a pin below M6. A clock gate or a copy of one counts as part of the tree, not as a sink, because the net into it carries the clock of a whole branch of registers, as a net into a buffer does. The SRAM clock pins are taken from the tree ahead of the register leaves, so the SRAMs are clocked before the flops that drive them, which gives their inputs hold margin without hold buffers. The skew figure counts the SRAM clock pins, so their lead and the spread of the flops together stay within 80 ps. ``cfg_clk`` has a small tree in the control region, balanced to ``core_clk``; ``byp_clk`` enters on the west edge and is balanced across the three stage columns.

Besides the gates of the lanes and builders, which the RTL instantiates, synthesis gates the clock of every set of at least 16 register bits that load under one condition, in place of their feedback multiplexers. The gate's enable is that load condition, synchronous reset included, so gated registers see the reset as they do in the RTL. These gates sit in the write-back, neighbour fetch, field generator, intake and register units, on ``core_clk`` and ``cfg_clk``; the pass-through stages load every cycle and have none. In the sustained workload most of these registers hold their value, and the gates cut the block's power by about 3.4 mW (run ``g1``). The tree builder may copy a gate, so that each copy drives one cluster of its registers in the place of a leaf buffer. A gated branch is then no deeper than a free one. Without the copies, each gate drove a small tree of its own, two or three buffers deep, and the whole tree was delayed to match it (``core_clk`` insertion 310.2 ps in run ``r8``). Every copy takes the same enable and ``scan_en``. The skew and insertion targets count every register behind the gates.

Spare cells
~~~~~~~~~~~

From release 2.0 the block carries spare cells, so that a late function change of a taped-out block can be made by an edit of the metal and via masks alone. The spares stand in clusters of 17 cells, placed over the logic region before any timing repair and never touched afterwards. Each cluster holds the mix below and one tie-low cell that ties every input of its spares.

The mix follows the cells that functional ECO 1 (release 1.3) added, by function. Its 781 cells were 211 buffers, 91 inverters, 150 AO32, 54 OA332, 38 OR2, 33 AND2, 21 AO21, 12 OA21, 10 NOR2, 7 NAND2, 9 scan flip-flops and one tie-high cell, with 144 cells of 26 other functions (OA222, MAJ, AND3 to AND5, OR3 to OR5 and others). A patch written by hand needs few of those, because an AO32 with its second group tied low is an AND3, and an OA332 with its second and third groups tied high is an OR3; the spare tie cells of the cluster provide those constants. NAND2 and NOR2 are taken at x1 rather than xp, since the flow keeps its other steps off the xp cells; AND2, OR2 and OA21 are the smallest of their kind.

.. list-table:: one spare cluster
   :header-rows: 1

   * - cell
     - count
     - use in ECO 1
   * - ``AO32x1``
     - 2
     - 150
   * - ``OA332x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 54, 33, 38, 21, 12, 7, 10
   * - ``INVx1``
     - 2
     - 91 inverters
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - 211 buffers, mostly for timing repair
   * - ``SDFHx1``
     - 1
     - 9 new registers
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants of the patch
   * - ``TIELOx1`` (input tie, not a spare)
     - 1
     - ties the 41 spare inputs of the cluster

A cluster stands in one row, 6.53 um wide, and takes 1.764 um2 with its tie. The 41 inputs present 22.8 fF at SS, within the tie cell's 46 fF limit. Every spare input, the flop's clock, scan input and scan enable included, is on the cluster's own tie net ``spare_NNN_tie_lo``; no tie net is shared between clusters. Outputs are left unconnected. A spare flop is therefore off the clock tree and off the scan chains; it is not a scan flop of the design, and the scan checks require that it is on no chain. Names are ``spare_NNN_K`` for the spares, in the order of the table, and ``spare_NNN_tie`` for the tie cell.

Every placed logic cell must have a cluster within 30 um that holds every spare type, measured Manhattan from the cell's centre to that cluster's nearest cell of that type. Clock buffers, hold buffers and every other cell that a later step places count as logic cells. The clusters are placed in three passes:

* Grid. A checkerboard of pitch p leaves no point farther than p from its nearest node. The farthest cell of a cluster lies up to 3.3 um from the cluster's centre, and finding a free place in a row moves a cluster by a few tenths of a micron where the row is open, so a pitch of 24 um leaves about 2.7 um for the rest. A node whose nearest free place lies more than half a pitch away (inside a macro) is dropped, and nodes beside macros land farther from their place, so the grid alone does not meet the reach. It only spreads the clusters evenly.
* Control units. The intake, the AXI registers, the core status, the builder's control and the write-back's control get a checkerboard of half the pitch (12 um), because function changes are most likely there. Each unit's region is the middle half of its registers in x and in y, at least one pitch square around their median, with the wide data registers left out (the intake's descriptor skid register, the builder's CU copy, the write-back's MV and field queues). A node is dropped where its cluster would land more than 6 um from it, or within 12 um of a cluster already placed.
* Coverage. Points every 0.5 um along every row are tested against the farthest cell of their nearest cluster, and a point beyond 29 um gets a cluster of its own. The sampling leaves at most 0.25 um between a cell centre and a tested point, so every place in a row, and therefore every cell that any later step places, is within the reach. This pass, not the grid, guarantees the rule.

Spares may take at most 1.5% of the cell area. The check measures the share on the final cell area, so at the 10,868 um2 bound of the design without spares that is 163 um2 or 92 clusters, and fewer if the design ends smaller. A cluster is placed at the free place of a row nearest to its point, off tap cells, blockages of either kind, the pass-through columns and other clusters, and is fixed. The spare gates, buffers, inverters and tie cells and the tie nets are marked don't-touch, so no repair resizes, buffers or removes them. The spare flops are left without that mark, because the tree builder refuses a don't-touch flop. Their fixed place and tied clock keep every later step off them: no timing path ends or starts at them, the scan restitch follows the chains from the scan inputs and cannot reach them, and the clean-up of idle repeaters after it skips don't-touch cells and every flop. The stage runs after the scan stitch and before the detailed placement, ahead of the first timing repair.

The spares stand only in the layout, not in the synthesized netlist. Synthesis would remove unloaded cells, and the cluster places come from the placed logic, which does not exist until global placement. The layout's netlist, which the sign-off's equivalence, gate-level and layout-versus-schematic checks read, contains them.

A project check holds the placed and routed design to this plan: the count of each type in each cluster, the 30 um reach for every logic cell, the tie nets, unloaded outputs, no spare on a chain or the clock tree, the area share, and spares unchanged from placement to the final database. The hand-off includes a report of every spare with its instance, cell, place and tie net.

The spares serve the small fixes that metal-only ECOs are for. Anywhere in the core at least one cluster is in reach, which gives one register and 14 gates, buffers and inverters. In the routed design of run ``sp2``, 82% of the cells had two clusters or more in reach (three at the median), and the registers of the control units had 2 to 11 (4 to 8 at the median of each unit). A change of the size of functional ECO 1 as synthesized (781 cells, 150 of them AO32) does not fit and remains an all-layer ECO.

A metal-only ECO uses spares in place. It disconnects the inputs that it needs from the cluster's tie net and leaves every unused input tied. A spare flop that takes new state joins the nearest clock leaf net of its domain, takes ``scan_en`` as its scan enable, and is stitched into the nearest chain of its domain by the same metal edit, so that full scan holds. The ECO's own sign-off configuration must list the spares that it uses, and its spare check must leave those out of the rules for unused spares.

Physical targets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup and hold, ``func`` and ``shift``, SS and FF, long-life set-up
     - met
   * - ``core_clk`` skew, SRAM clock pins counted
     - 80 ps
   * - insertion delay
     - 350 ps ``core_clk``, 420 ps ``cfg_clk``
   * - clock slew at every tree pin, SS
     - 60 ps
   * - data slew, SS
     - 90 ps
   * - SLVT cells
     - 25% of cells
   * - hold buffers
     - 10% of cell area
   * - static IR drop
     - 2% of the supply on each rail
   * - clock wire above the leaf buffers
     - M6 and M7 only
   * - spare cells
     - 1.5% of the cell area at most, every logic cell within 30 um of a cluster holding every spare type

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fe29656. Its synthesis measures 7,813 um2 of cells (55,859 cells, 10,286 registers), which with 12,944 um2 of macros at 52% gives the fixed outline: a core of 282.42 x 141.21 um (39,880 um2) and a die of 286.74 x 145.53 um (41,729 um2). Later RTL changes need a reason from a report, a review or a failing test. Release 1.1 changes no RTL; its synthesis measures 7,277 um2 of cells (49,945 cells), since the clock gates replace the enable multiplexers, on the same outline.

Release 2.0 changes the RTL after the freeze for the function change of release 1.3 (Functional ECO 1 below, its design review and run ``r12``). Its synthesis measures 7,268 um2 of cells (49,854 cells, 10,295 registers) on the same outline, die, macro places and pins, which the floorplan check holds to those of release 1.3. Release 2.2 changes the RTL again, with ``STATUS.output_wait`` (Metal-only ECO 2 below) and the repairs that Peppermint-AMV interface, Revisions, gives, and is built from synthesis on the same outline. Its synthesis gives 50,091 cells, 10,297 of them registers, and 19,950.8 um2 with the macros (runs ``r16`` and ``r18``).

Functional ECO 1
~~~~~~~~~~~~~~~~

Release 2.0 is synthesized and laid out from RTL that contains the discard of CUs outside the picture. Release 1.3 had added that change as functional ECO 1 on the routed database of release 1.2 (commit ed74e9c), with the RTL of release 1.2 left as it was. The changed RTL was synthesized and compared with the netlist of release 1.2 register by register, and the fan-in cones of the changed registers were copied into the routed database. That layout had no spare cells, so the new cells were placed in free sites near their loads and their nets were routed on every layer, base layers included (an all-layer ECO), with every existing cell held in place. New flops were scan flops on the nearest chain of their clock domain and joined the clock tree at existing leaf nets. The ECO had its own sign-off configuration, with the limits of Physical targets unchanged.

Metal-only ECO 2
~~~~~~~~~~~~~~~~

This section is the record of how release 2.1 was made (commit 6b61232). Release 2.2 carries its function in the RTL (see RTL freeze). Release 2.1 added ``STATUS.output_wait`` and the ``ID`` value 0x414D5603 (Peppermint-AMV interface, Output wait) to the routed database of release 2.0 by an edit of the metal and via layers alone, with the RTL, testbench and flow of release 2.0 left as they were. The RTL change was a patch that make applied to a copy, and the layout change the edit list eco/edits.txt, which a scripted stage applied to the rebuilt database of release 2.0. Every cell, with its place and orientation, fill and taps, stayed where it was. Nine spares are used, and 22 nets are changed or new.

The new logic needs no gate at the field output. The field already computes ``fo_valid`` high, ``fo_ready`` low and the core out of reset, which is exactly the register's next state, for the load enable of its output flops. That net (``_019657_``) lies at the field's output control near (209.6, 26.9) um, where ``fo_ready`` arrives after some 200 um of buffered wire from its pin at the south-west corner. The read side needs no new decode either. The read multiplexer of release 2.0 already has a net for "the read address is not ``STATUS``" (``_032785_``) and one for "the read address is ``ID`` and the register domain is out of reset" (``_032824_``). The nets were found by simulating the routed netlist on random register states and comparing each net with the wanted functions.

.. list-table:: spares of the edit
   :header-rows: 1

   * - spare
     - cell, origin (um)
     - function
     - why this spare
   * - ``spare_063_14``
     - SDFHx1, (197.37, 27.54)
     - the ``output_wait`` register
     - the spare flop nearest to the pins of the net that it samples, 12 um away, so the input path from ``fo_ready`` keeps its margin
   * - ``spare_063_12``
     - BUFx2, (196.72, 27.54)
     - delay on the register's scan input
     - the register's leaf clock arrives about 33 ps after the gated clock of its chain predecessor at FF, which left +0.6 ps of hold (run ``x2``); the nearest BUFx2 adds the delay
   * - ``spare_063_13``
     - BUFx4, (196.99, 27.54)
     - drives the wire to the register block
     - in the register's own cluster, so the register's x1 output drives only a short stub and the scan successor
   * - ``spare_014_13``, ``spare_024_13``
     - BUFx4, (204.61, 60.75) and (204.61, 108.81)
     - repeaters of that wire
     - the BUFx4 nearest to each point that splits the 116 um from the first repeater to the inverter into segments of at most 50 um
   * - ``spare_036_9``
     - INVx1, (206.66, 139.86)
     - ``output_wait`` in true polarity at the read multiplexer
     - the register drives its inverted output, and this is the inverter nearest to the gate that it feeds
   * - ``spare_036_8``
     - NOR2x1, (206.33, 139.86)
     - a ``STATUS`` read outside register reset
     - nearest to the bit 3 gate, its only load
   * - ``spare_036_5``
     - AO21x1, (205.31, 139.86)
     - read data bit 3 of release 2.0, or ``output_wait`` on a ``STATUS`` read
     - nearest to the pins of the bit 3 net that it extends, ahead of that bit's two hold buffers, so the new paths keep their delay
   * - ``spare_036_4``
     - OR2x2, (204.98, 139.86)
     - read data bit 0 of release 2.0, or 1 on an ``ID`` read
     - nearest to the pins of the bit 0 net that it extends, also ahead of the hold buffers

The register joins the nearest ``core_clk`` leaf net that drives flops and no clock gate, ``clknet_leaf_117_core_clk``, whose nearest flop is 11 um away. The leaf nets around the register drive clock gates only, and a register hung on such a net would be clocked ahead of every flop around it. The register takes the ``scan_en`` net of its chain successor and enters chain 12 ahead of ``u_writeback.reference_word[4]``, the nearest chain flop, so that chain grows from 665 to 666 flops. The byp_clk chains of 769 and 770 flops remain the longest. The register's inverted output inverts the rest of chain 12, which the scan shift check follows through the netlist.

The register is launched by ``core_clk`` and read by ``cfg_clk``, which has its rising edges aligned, so the path has one ``core_clk`` period less 55 ps of uncertainty, crossing the block from the field output to the register block at the north edge. Its wire runs about 130 um, repeated every 50 um or less. The design review estimated its slew at 37.5 ps at most at SS, and on the routed layout of run ``r14`` the largest slew along it is 40.3 ps, at the input of the third repeater, against the 90 ps data limit. The path meets setup at SS by 719 ps in the sign-off and by 721 ps in the router's timer on the hand-off SPEF. The register's clock pin, 11 um from the nearest flop of its leaf net, sees a clock slew of 42.1 ps at SS, within the 58.8 ps of release 2.0. Its capture flop, read data bit 3, is clock-gated, and the new gate sits ahead of that bit's hold buffers.

The changed nets are routed in a session of their own, with every other wire held as fixed special wiring, and their wiring is put back into the patched DEF. Routing them in the full database let the router rip up and move neighbours, and the first trial ended with 1,772 violations (run ``x1``). The spare check holds every spare to its place and cell of release 2.0, the used spares to the edit list and the unused ones to their ties. The three BUFx4 used leave one hole in the BUFx4 reach: 1,108 cells between (193.7, 49.0) and (211.2, 77.6) um are now up to 37.1 um from an unused BUFx4, against the 30 um of the spare plan.

Timing budget
~~~~~~~~~~~~~

The slow corner is SS at 0.63 V and 100 C. Cell delays there carry a late derate of 1.05 x 1.06 (on-chip variation and ageing) and 0.95 early; nets carry 5% both ways. Hold is also checked at FF with capture-clock cells derated 1.05 x 1.04 late. The SRAM macros have only a typical timing view, so they carry 10% each way on top. A ``core_clk`` path has 1,176 ps less 35 ps of uncertainty, the capture flop's set-up time and the derated clock-to-output, which leaves about 1,000 ps of derated logic, or about 25 to 30 cells. The two critical datapaths are the compare-and-insert cycle of the pruner (a registered candidate of 223 bits compared with all five entries, then the insertion) and the lane multiplies, which take two pipeline stages. Maximum transition is 90 ps on data and 60 ps on clocks.

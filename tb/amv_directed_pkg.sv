package amv_directed_pkg;

  import amv_tb_pkg::*;

  class amv_directed;
    amv_random random;
    amv_stimulus stimulus;

    function new(amv_random source);
      random = source;
      stimulus = new(source);
      stimulus.noisy = 0;
      stimulus.merge_error_percent = 0;
      stimulus.extreme_percent = 0;
    endfunction

    function amv_picture start(int index, int width, int height, bit bipred_zero);
      amv_picture picture = new();
      picture.index = index;
      picture.width = width;
      picture.height = height;
      picture.bipred_zero = bipred_zero;
      stimulus.new_palette();
      return picture;
    endfunction

    function amv_cu add(amv_picture picture, int col, int row, int x, int y, int log2_w, int log2_h, int kind);
      amv_cu cu = new();
      cu.picture = picture.index;
      cu.ctu_col = col;
      cu.ctu_row = row;
      cu.x = x;
      cu.y = y;
      cu.log2_w = log2_w;
      cu.log2_h = log2_h;
      stimulus.fill(cu);
      cu.kind = kind;
      cu.sub8 = 0;
      picture.cus.push_back(cu);
      return cu;
    endfunction

    // quadtree split into four 64x64 cus
    function void quad(amv_picture picture, int col, int row, int kind0, int kind1, int kind2, int kind3);
      void'(add(picture, col, row, 0, 0, 6, 6, kind0));
      void'(add(picture, col, row, 64, 0, 6, 6, kind1));
      void'(add(picture, col, row, 0, 64, 6, 6, kind2));
      void'(add(picture, col, row, 64, 64, 6, 6, kind3));
    endfunction

    function amv_cu find(amv_picture picture, int col, int row, int x, int y);
      foreach (picture.cus[i])
        if (picture.cus[i].ctu_col == col && picture.cus[i].ctu_row == row && picture.cus[i].x == x
            && picture.cus[i].y == y)
          return picture.cus[i];
      return null;
    endfunction

    function void same_lists(amv_cu target, amv_cu source);
      target.inter_dir = source.inter_dir;
      target.ref_idx[0] = source.ref_idx[0];
      target.ref_idx[1] = source.ref_idx[1];
    endfunction

    // Neighbours across CTU edges. Variant 0 merges at index 0, variant 1 predicts with AMVP from the
    // same neighbour, variant 2 draws merge indices and 8x8 subblocks.
    function amv_picture boundaries(int index, int variant);
      amv_picture picture = start(index, 48, 48, variant == 1);
      amv_cu left_affine;
      amv_cu above_affine;
      amv_cu cu;

      // row 0
      void'(add(picture, 0, 0, 0, 0, 6, 7, KIND_TRANS));
      left_affine = add(picture, 0, 0, 64, 0, 6, 6, KIND_AMVP);
      left_affine.six_param = 1;
      void'(add(picture, 0, 0, 64, 64, 6, 6, KIND_TRANS));

      quad(picture, 1, 0, KIND_TRANS, KIND_TRANS, KIND_MERGE, KIND_AMVP);
      above_affine = find(picture, 1, 0, 64, 64);
      above_affine.six_param = 0;
      quad(picture, 2, 0, KIND_TRANS, KIND_MERGE, KIND_TRANS, KIND_INTRA);

      // row 1: the second ctu is one intra cu while the first one's bottom row is copied
      quad(picture, 0, 1, KIND_MERGE, KIND_AMVP, KIND_AMVP, KIND_MERGE);
      void'(add(picture, 1, 1, 0, 0, 7, 7, KIND_INTRA));
      quad(picture, 2, 1, KIND_MERGE, KIND_AMVP, KIND_AMVP, KIND_MERGE);

      // row 2: affine cus at every corner of the last ctu, with affine neighbours left and above
      quad(picture, 0, 2, KIND_MERGE, KIND_MERGE, KIND_TRANS, KIND_AMVP);
      quad(picture, 1, 2, KIND_MERGE, KIND_AMVP, KIND_MERGE, KIND_AMVP);
      quad(picture, 2, 2, KIND_AMVP, KIND_MERGE, KIND_MERGE, KIND_AMVP);
      cu = find(picture, 2, 2, 0, 0);
      cu.six_param = 1;

      // unit (0,16) of ctu (1,0) takes its above-left neighbour (-1,15) from the left ctu, and the first
      // cu of ctu (2,1) takes the affine cu above ctu (1,1) as its above-left neighbour
      cu = find(picture, 1, 0, 0, 64);
      cu.probe(POSITION_B2, FROM_COLUMN_SET, 1'b1);
      cu = find(picture, 2, 1, 0, 0);
      cu.probe(POSITION_B2, FROM_HELD, 1'b1);
      cu = find(picture, 0, 2, 0, 0);
      cu.probe(POSITION_B3, FROM_LINE, 1'b1);
      cu = find(picture, 2, 2, 0, 0);
      cu.probe(POSITION_A1, FROM_COLUMN_SET, 1'b1);
      cu.probe(POSITION_B1, FROM_LINE, 1'b1);
      if (variant == 1) begin
        cu = find(picture, 1, 0, 0, 64);
        cu.kind = KIND_AMVP;
        same_lists(cu, left_affine);
        cu.six_param = 1;
        cu = find(picture, 2, 1, 0, 0);
        cu.kind = KIND_AMVP;
        same_lists(cu, above_affine);
        cu.six_param = 0;
      end
      else if (variant == 0) begin
        cu = find(picture, 1, 0, 0, 64);
        cu.merge_idx = 0;
        cu = find(picture, 2, 1, 0, 0);
        cu.merge_idx = 0;
      end
      else begin
        foreach (picture.cus[i])
          picture.cus[i].sub8 = 1;
      end
      return picture;
    endfunction

    // merge and AMVP cus predicted from L0 only, L1 only and both lists
    function amv_picture directions(int index, bit bipred_zero);
      amv_picture picture = start(index, 32, 32, bipred_zero);
      amv_cu cu;

      // first ctu: zero merge candidates, then AMVP in each direction
      cu = add(picture, 0, 0, 0, 0, 6, 6, KIND_MERGE);
      cu.merge_idx = 2;
      cu.col_valid[0] = 0;
      cu.col_valid[1] = 0;
      cu = add(picture, 0, 0, 64, 0, 6, 6, KIND_AMVP);
      cu.inter_dir = 1;
      cu = add(picture, 0, 0, 0, 64, 6, 6, KIND_AMVP);
      cu.inter_dir = 2;
      cu = add(picture, 0, 0, 64, 64, 6, 6, KIND_AMVP);
      cu.inter_dir = 3;

      // second ctu inherits from the first one's right column
      for (int i = 0; i < 4; i++) begin
        cu = add(picture, 1, 0, 64 * (i % 2), 64 * (i / 2), 6, 6, KIND_MERGE);
        cu.merge_idx = i % 2;
      end

      // third ctu: translational neighbours in each direction, then constructed candidates
      cu = add(picture, 0, 1, 0, 0, 5, 5, KIND_TRANS);
      cu.inter_dir = 1;
      cu = add(picture, 0, 1, 32, 0, 5, 5, KIND_TRANS);
      cu.inter_dir = 2;
      cu = add(picture, 0, 1, 0, 32, 5, 5, KIND_TRANS);
      cu.inter_dir = 3;
      cu = add(picture, 0, 1, 32, 32, 5, 5, KIND_MERGE);
      cu.merge_idx = 0;
      for (int i = 1; i < 4; i++) begin
        cu = add(picture, 0, 1, 64 * (i % 2), 64 * (i / 2), 6, 6, i == 2 ? KIND_AMVP : KIND_MERGE);
        cu.merge_idx = i - 1;
        cu.inter_dir = i;
      end

      // fourth ctu: merge indices across the whole list
      for (int i = 0; i < 4; i++) begin
        cu = add(picture, 1, 1, 64 * (i % 2), 64 * (i / 2), 6, 6, KIND_MERGE);
        cu.merge_idx = i + 1;
      end
      return picture;
    endfunction

    // MVs at the 16-bit descriptor limits and MVDs at the 12-bit limits, so that candidates, control
    // points and field MVs reach the 18-bit clip and the write-back reaches the 16-bit clip
    function amv_picture limits(int index);
      amv_picture picture = start(index, 32, 16, 1);
      amv_cu cu;
      int top = 32767;
      int bottom = -32768;

      cu = add(picture, 0, 0, 0, 0, 6, 6, KIND_TRANS);
      cu.inter_dir = 3;
      cu.ref_idx[0] = 0;
      cu.ref_idx[1] = 0;
      cu.mv[0][0] = top;
      cu.mv[0][1] = bottom;
      cu.mv[1][0] = bottom;
      cu.mv[1][1] = top;

      cu = add(picture, 0, 0, 64, 0, 6, 6, KIND_TRANS);
      cu.inter_dir = 3;
      cu.ref_idx[0] = 0;
      cu.ref_idx[1] = 0;
      cu.mv[0][0] = bottom;
      cu.mv[0][1] = top;
      cu.mv[1][0] = top;
      cu.mv[1][1] = bottom;

      cu = add(picture, 0, 0, 0, 64, 6, 6, KIND_AMVP);
      cu.inter_dir = 3;
      cu.ref_idx[0] = 0;
      cu.ref_idx[1] = 0;
      cu.six_param = 1;
      for (int list = 0; list < 2; list++)
        for (int k = 0; k < 3; k++) begin
          cu.mvd[list][k][0] = (k == 1) ? 2047 : -2048;
          cu.mvd[list][k][1] = (k == 2) ? 2047 : -2048;
        end

      cu = add(picture, 0, 0, 64, 64, 6, 6, KIND_MERGE);
      cu.merge_idx = 1;
      cu.col_valid[0] = 1;
      cu.col_valid[1] = 1;
      cu.col_ref[0] = 0;
      cu.col_ref[1] = 0;
      cu.col_mv[0][0] = top;
      cu.col_mv[0][1] = top;
      cu.col_mv[1][0] = bottom;
      cu.col_mv[1][1] = bottom;

      for (int i = 0; i < 4; i++) begin
        cu = add(picture, 1, 0, 64 * (i % 2), 64 * (i / 2), 6, 6, (i % 2 == 1) ? KIND_AMVP : KIND_MERGE);
        cu.merge_idx = i;
        cu.inter_dir = 3;
        cu.ref_idx[0] = 0;
        cu.ref_idx[1] = 0;
        cu.six_param = i == 3;
        cu.amvp_sel[0] = (i == 3) ? 1 : 0;
        cu.col_valid[0] = 1;
        cu.col_ref[0] = 0;
        cu.col_mv[0][0] = (i == 0) ? bottom : top;
        cu.col_mv[0][1] = (i == 2) ? bottom : top;
        for (int list = 0; list < 2; list++)
          for (int k = 0; k < 3; k++)
            for (int c = 0; c < 2; c++)
              cu.mvd[list][k][c] = ((k + c + i) % 2 == 1) ? 2047 : -2048;
      end

      // a merge index above 4 takes candidate 4 and sets ERROR.merge_index
      cu = find(picture, 1, 0, 64, 64);
      cu.kind = KIND_MERGE;
      cu.merge_idx = 6;
      return picture;
    endfunction

    // AMVP cu of both lists with MVDs of its own, so that its motion differs from every other one's
    function amv_cu distinct(amv_picture picture, int col, int row, int x, int y, int log2_w, int log2_h, int tag);
      amv_cu cu = add(picture, col, row, x, y, log2_w, log2_h, KIND_AMVP);
      cu.inter_dir = 3;
      cu.ref_idx[0] = 0;
      cu.ref_idx[1] = 0;
      cu.amvp_sel[0] = 0;
      cu.amvp_sel[1] = 0;
      cu.six_param = tag % 2;
      for (int list = 0; list < 2; list++)
        for (int k = 0; k < 3; k++)
          for (int c = 0; c < 2; c++)
            cu.mvd[list][k][c] = (list == c ? 1 : -1) * (37 * tag + 11 * k + 5 * c + 3 * list + 20);
      return cu;
    endfunction

    // One ctu column, so that every ctu starts a row and waits for the copy of the one above. The
    // first cu of each row is taken as soon as the copy allows and reads its above neighbours from
    // the copied columns, column 15 (the last one written) whenever it is 128 wide. The bottom cu of
    // each row has motion of its own, so that a column read before the copy gives other motion.
    function amv_picture single_column(int index);
      int widths [8] = '{7, 6, 7, 5, 4, 7, 6, 7};
      amv_picture picture = start(index, 16, 128, 1'b0);
      amv_cu cu;

      for (int row = 0; row < 8; row++) begin
        int log2_w = widths[row];

        // top half: the first cu, then binary splits to its right, or one cu for the whole ctu
        if (row == 5 || row == 7) begin
          cu = distinct(picture, 0, row, 0, 0, 7, 7, row);
        end
        else begin
          cu = add(picture, 0, row, 0, 0, log2_w, 6, row % 2 == 0 ? KIND_MERGE : KIND_AMVP);
          for (int x = 1 << log2_w; x < 128; x *= 2)
            void'(add(picture, 0, row, x, 0, $clog2(x), 6, KIND_TRANS));
          void'(distinct(picture, 0, row, 0, 64, 7, 6, row));
        end
        if (row == 0)
          continue;

        // the inherited above candidate comes from the line store
        cu.probe(POSITION_B1, FROM_LINE, 1'b1);
        if (cu.kind == KIND_MERGE) begin
          cu.merge_idx = 0;
        end
        else begin
          cu.inter_dir = 3;
          cu.ref_idx[0] = 0;
          cu.ref_idx[1] = 0;
          cu.amvp_sel[0] = 0;
          cu.amvp_sel[1] = 0;
        end
      end
      return picture;
    endfunction

    // One ctu column 16 samples wide, so that each copy has two columns, one from each field bank.
    // Every ctu ends with two 16x16 translational cus of the same shape, so that the wait after the
    // last one can be set against the wait after the one before it.
    function amv_picture narrow_column(int index);
      amv_picture picture = start(index, 2, 64, 1'b1);
      amv_cu cu;

      for (int row = 0; row < 4; row++) begin
        cu = distinct(picture, 0, row, 0, 0, 4, 6, row);
        if (row > 0)
          cu.probe(POSITION_B1, FROM_LINE, 1'b0);
        void'(distinct(picture, 0, row, 0, 64, 4, 5, row + 4));
        void'(add(picture, 0, row, 0, 96, 4, 4, KIND_TRANS));
        void'(add(picture, 0, row, 0, 112, 4, 4, KIND_TRANS));
      end
      return picture;
    endfunction

    // Pictures with cus outside PIC_SIZE. The cus tile the coded size, and every cu is marked inside
    // or outside from its place, so that the model's judgement is checked as well.
    function void mark_outside(amv_picture picture);
      foreach (picture.cus[i]) begin
        amv_cu cu = picture.cus[i];
        bit right = 16 * cu.ctu_col + cu.x / 8 + (1 << cu.log2_w) / 8 > picture.width;
        bit below = 16 * cu.ctu_row + cu.y / 8 + (1 << cu.log2_h) / 8 > picture.height;
        cu.expect_outside = (right || below) ? 1 : 0;
      end
    endfunction

    function amv_cu affine_merge(amv_picture picture, int col, int row, int x, int y, int log2_size, int index);
      amv_cu cu = add(picture, col, row, x, y, log2_size, log2_size, KIND_MERGE);
      cu.merge_idx = index;
      return cu;
    endfunction

    // A picture of 352x160 samples coded as 3x3 ctus. Variant 0 reads the stale entries with merge
    // cus, variant 1 with AMVP cus.
    //   ctu (2,0): a cu across the right edge ends the ctu, so row 31 of the field store, last written
    //     by ctu (1,0), is copied into line columns 32 to 43 and read at y = -1 from ctu (2,1)
    //   ctu (0,1): the first cu lies partly below and carries first_ctu; the cu right of it finds
    //     its left neighbours unavailable; the cu at the right edge lies partly below, so ctu (1,1)
    //     reads rows 0 to 7 of the column set as ctu (1,0) left them
    //   ctu (2,1): a cu across both edges; ctu row 2 lies beyond the picture
    // In variant 0 the only affine cu that ctu (0,1) keeps takes index 0 of the CP store that ctu
    // (1,0) wrote, so the stale column-set entry of ctu (1,0) leads to that new entry.
    function amv_picture outside_edges(int index, int variant);
      amv_picture picture = start(index, 44, 20, variant == 1);
      amv_cu left_affine;
      amv_cu above_affine;
      amv_cu cu;

      picture.coded_width = 48;
      picture.coded_height = 48;

      // row 0
      quad(picture, 0, 0, KIND_TRANS, KIND_AMVP, KIND_MERGE, KIND_AMVP);
      void'(add(picture, 1, 0, 0, 0, 6, 6, KIND_TRANS));
      left_affine = add(picture, 1, 0, 64, 0, 6, 6, KIND_AMVP);
      left_affine.six_param = 1;
      above_affine = add(picture, 1, 0, 0, 64, 6, 6, KIND_AMVP);
      above_affine.six_param = 0;
      void'(add(picture, 1, 0, 64, 64, 6, 6, KIND_TRANS));
      void'(affine_merge(picture, 2, 0, 0, 0, 6, 0));
      void'(add(picture, 2, 0, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 2, 0, 0, 64, 7, 6, KIND_MERGE));

      // row 1
      void'(add(picture, 0, 1, 0, 0, 5, 6, KIND_AMVP));
      if (variant == 0)
        cu = affine_merge(picture, 0, 1, 32, 0, 5, 0);
      else
        cu = add(picture, 0, 1, 32, 0, 5, 5, KIND_TRANS);
      cu.probe(POSITION_A1, FROM_NONE, 1'b0);
      void'(add(picture, 0, 1, 32, 32, 5, 5, KIND_TRANS));
      void'(add(picture, 0, 1, 64, 0, 6, 6, KIND_MERGE));
      void'(add(picture, 0, 1, 0, 64, 6, 6, KIND_TRANS));
      void'(add(picture, 0, 1, 64, 64, 6, 6, KIND_AMVP));

      cu = add(picture, 1, 1, 0, 0, 5, 5, variant == 0 ? KIND_MERGE : KIND_AMVP);
      cu.merge_idx = 0;
      cu.probe(POSITION_A1, FROM_COLUMN_SET, 1'b1);
      cu.probe(POSITION_B2, FROM_HELD, 1'b0);
      if (variant == 1) begin
        same_lists(cu, left_affine);
        cu.six_param = 1;
      end
      void'(add(picture, 1, 1, 32, 0, 5, 5, KIND_TRANS));
      void'(add(picture, 1, 1, 0, 32, 5, 5, KIND_INTRA));
      void'(add(picture, 1, 1, 32, 32, 5, 5, KIND_TRANS));
      void'(add(picture, 1, 1, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 1, 1, 0, 64, 6, 6, KIND_MERGE));
      void'(add(picture, 1, 1, 64, 64, 6, 6, KIND_TRANS));

      cu = add(picture, 2, 1, 0, 0, 5, 5, variant == 0 ? KIND_MERGE : KIND_AMVP);
      cu.merge_idx = 1;
      cu.probe(POSITION_B1, FROM_LINE, 1'b1);
      cu.probe(POSITION_B2, FROM_HELD, 1'b0);
      cu.probe(POSITION_A1, FROM_COLUMN_SET, 1'b1);
      if (variant == 1) begin
        same_lists(cu, above_affine);
        cu.six_param = 0;
      end
      cu = add(picture, 2, 1, 32, 0, 5, 5, variant == 0 ? KIND_AMVP : KIND_MERGE);
      cu.merge_idx = 0;
      cu.probe(POSITION_B1, FROM_LINE, 1'b1);
      if (variant == 0)
        same_lists(cu, above_affine);
      void'(add(picture, 2, 1, 0, 32, 5, 5, KIND_MERGE));
      void'(add(picture, 2, 1, 32, 32, 5, 5, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 2, 1, 0, 64, 6, 6, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 64, 6, 6, KIND_MERGE));

      // row 2, beyond the picture; a merge index above 4 sets no error in a cu that is not kept
      void'(add(picture, 0, 2, 0, 0, 7, 7, KIND_TRANS));
      quad(picture, 1, 2, KIND_MERGE, KIND_AMVP, KIND_TRANS, KIND_INTRA);
      void'(affine_merge(picture, 2, 2, 0, 0, 7, 7));

      mark_outside(picture);
      return picture;
    endfunction

    // One ctu of a picture 64x32 samples whose first cu lies partly below it. The one cu kept is an
    // affine merge cu with no neighbour, so its list is zero candidates, bi-predicted when the
    // bipred_zero sampled at the outside first cu is 1.
    function amv_picture outside_first(int index);
      amv_picture picture = start(index, 8, 4, 1'b1);
      amv_cu cu;

      picture.coded_width = 16;
      picture.coded_height = 16;
      void'(add(picture, 0, 0, 0, 0, 5, 6, KIND_TRANS));
      cu = affine_merge(picture, 0, 0, 32, 0, 5, 3);
      cu.col_valid[0] = 0;
      cu.col_valid[1] = 0;
      cu.probe(POSITION_A1, FROM_NONE, 1'b0);
      void'(add(picture, 0, 0, 32, 32, 5, 5, KIND_MERGE));
      void'(add(picture, 0, 0, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 0, 0, 0, 64, 6, 6, KIND_MERGE));
      void'(add(picture, 0, 0, 64, 64, 6, 6, KIND_TRANS));
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 352x256 samples, coded as 3x2 ctus. Ctu (2,0) is one outside cu, whose carried ctu
    // end copies 12 columns, after a last cu of ctu (1,0) that had 16. The first cu of ctu (2,1) takes
    // the affine cu above it from line column 40, as ctu (1,0) left it, so its model reads column 47,
    // which lies right of the picture and must still hold what an earlier picture wrote there.
    function amv_picture outside_columns(int index);
      amv_picture picture = start(index, 44, 32, 1'b0);
      amv_cu cu;

      picture.coded_width = 48;
      picture.coded_height = 32;
      quad(picture, 0, 0, KIND_TRANS, KIND_AMVP, KIND_MERGE, KIND_TRANS);
      quad(picture, 1, 0, KIND_TRANS, KIND_TRANS, KIND_AMVP, KIND_AMVP);
      void'(affine_merge(picture, 2, 0, 0, 0, 7, 0));
      quad(picture, 0, 1, KIND_TRANS, KIND_MERGE, KIND_AMVP, KIND_TRANS);
      quad(picture, 1, 1, KIND_TRANS, KIND_INTRA, KIND_TRANS, KIND_INTRA);
      cu = add(picture, 2, 1, 0, 0, 6, 5, KIND_MERGE);
      cu.merge_idx = 0;
      cu.probe(POSITION_B0, FROM_LINE, 1'b1);
      void'(add(picture, 2, 1, 0, 32, 6, 5, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 2, 1, 0, 64, 6, 6, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 64, 6, 6, KIND_MERGE));
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 384x256 samples with a third ctu row coded beyond it. Every cu of that row is a whole
    // ctu with first_ctu and last_ctu, whose ctu end copies nothing, so line columns 32 to 47 keep what
    // ctu (2,0) left there and not what row 1 leaves in row 31 of the field store.
    function amv_picture outside_rows(int index);
      amv_picture picture = start(index, 48, 32, 1'b0);

      picture.coded_width = 48;
      picture.coded_height = 48;
      quad(picture, 0, 0, KIND_TRANS, KIND_MERGE, KIND_AMVP, KIND_TRANS);
      quad(picture, 1, 0, KIND_AMVP, KIND_TRANS, KIND_MERGE, KIND_AMVP);
      quad(picture, 2, 0, KIND_TRANS, KIND_AMVP, KIND_TRANS, KIND_MERGE);
      quad(picture, 0, 1, KIND_MERGE, KIND_TRANS, KIND_TRANS, KIND_AMVP);
      quad(picture, 1, 1, KIND_TRANS, KIND_AMVP, KIND_MERGE, KIND_TRANS);
      quad(picture, 2, 1, KIND_AMVP, KIND_TRANS, KIND_TRANS, KIND_AMVP);
      for (int col = 0; col < 3; col++)
        void'(add(picture, col, 2, 0, 0, 7, 7, col == 1 ? KIND_MERGE : KIND_TRANS));
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 288x256 samples, to follow outside_rows. Ctu (2,0) is one outside cu, whose
    // carried ctu end copies the affine cu of ctu (1,0) into line columns 32 to 35. The first cu of
    // ctu (2,1) takes that cu above it, so its model reads line column 39, right of this picture.
    function amv_picture outside_narrow(int index);
      amv_picture picture = start(index, 36, 32, 1'b0);
      amv_cu cu;

      picture.coded_width = 48;
      picture.coded_height = 32;
      quad(picture, 0, 0, KIND_TRANS, KIND_TRANS, KIND_MERGE, KIND_TRANS);
      quad(picture, 1, 0, KIND_TRANS, KIND_TRANS, KIND_AMVP, KIND_TRANS);
      void'(add(picture, 2, 0, 0, 0, 7, 7, KIND_AMVP));
      quad(picture, 0, 1, KIND_TRANS, KIND_MERGE, KIND_TRANS, KIND_TRANS);
      quad(picture, 1, 1, KIND_TRANS, KIND_INTRA, KIND_TRANS, KIND_INTRA);
      cu = affine_merge(picture, 2, 1, 0, 0, 5, 0);
      cu.probe(POSITION_B1, FROM_LINE, 1'b1);
      void'(add(picture, 2, 1, 32, 0, 5, 5, KIND_TRANS));
      void'(add(picture, 2, 1, 0, 32, 5, 5, KIND_MERGE));
      void'(add(picture, 2, 1, 32, 32, 5, 5, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 0, 6, 6, KIND_AMVP));
      void'(add(picture, 2, 1, 0, 64, 6, 6, KIND_TRANS));
      void'(add(picture, 2, 1, 64, 64, 6, 6, KIND_MERGE));
      mark_outside(picture);
      return picture;
    endfunction

    // PIC_SIZE 128x64 samples, one ctu column, coded as 66 ctu rows of four 64x64 cus of mixed kinds.
    // Only the two top cus of ctu row 0 lie inside. Rows 64 and 65 need a ctu row count past 63.
    function amv_picture deep_rows(int index);
      amv_picture picture = start(index, 16, 8, 1'b0);
      int kinds [4] = '{KIND_TRANS, KIND_AMVP, KIND_MERGE, KIND_INTRA};

      picture.coded_width = 16;
      picture.coded_height = 16 * 66;
      for (int row = 0; row < 66; row++)
        quad(picture, 0, row, kinds[row % 4], kinds[(row + 1) % 4], kinds[(row + 2) % 4], kinds[(row + 3) % 4]);
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 256x32 samples, to follow deep_rows. The cu at the right edge of ctu (0,0) lies
    // partly below, so the first cu of ctu (1,0) reads the column set of that parity as the AMVP cu
    // of row 0 of deep_rows wrote it, and not as the cu of row 64 at the same place would have.
    // Ctu (0,0) keeps no affine cu, which leaves that cu's CP store entry in place.
    function amv_picture after_deep_rows(int index);
      amv_picture picture = start(index, 32, 4, 1'b0);
      amv_cu cu;

      picture.coded_width = 32;
      picture.coded_height = 16;
      void'(add(picture, 0, 0, 0, 0, 6, 5, KIND_TRANS));
      void'(add(picture, 0, 0, 0, 32, 6, 5, KIND_AMVP));
      void'(add(picture, 0, 0, 64, 0, 6, 6, KIND_MERGE));
      void'(add(picture, 0, 0, 0, 64, 7, 6, KIND_TRANS));
      cu = affine_merge(picture, 1, 0, 0, 0, 5, 0);
      cu.probe(POSITION_A1, FROM_COLUMN_SET, 1'b1);
      void'(add(picture, 1, 0, 32, 0, 5, 5, KIND_TRANS));
      void'(add(picture, 1, 0, 0, 32, 6, 5, KIND_AMVP));
      void'(add(picture, 1, 0, 64, 0, 6, 6, KIND_MERGE));
      void'(add(picture, 1, 0, 0, 64, 7, 6, KIND_INTRA));
      mark_outside(picture);
      return picture;
    endfunction

    function amv_cu translational(amv_picture picture, int col, int row, int x, int y, int log2_w, int log2_h,
                                  int mv_x, int mv_y);
      amv_cu cu = add(picture, col, row, x, y, log2_w, log2_h, KIND_TRANS);
      cu.inter_dir = 1;
      cu.ref_idx[0] = 0;
      cu.mv[0][0] = mv_x;
      cu.mv[0][1] = mv_y;
      return cu;
    endfunction

    // Three pictures around a picture of width 0. The first, 256x256 samples of one 128x128 L0 cu a
    // ctu, leaves (1000, -1000) in line columns 16 to 31 and (-3000, 2500) in row 31 of the field store.
    function amv_picture line_source(int index);
      amv_picture picture = start(index, 32, 32, 1'b0);
      void'(translational(picture, 0, 0, 0, 0, 7, 7, 400, 400));
      void'(translational(picture, 1, 0, 0, 0, 7, 7, 1000, -1000));
      void'(translational(picture, 0, 1, 0, 0, 7, 7, 500, 500));
      void'(translational(picture, 1, 1, 0, 0, 7, 7, -3000, 2500));
      mark_outside(picture);
      return picture;
    endfunction

    // PIC_SIZE width 0 and height 256 samples, two ctus of one intra cu each, both outside. Neither
    // ctu end may copy a column.
    function amv_picture zero_width(int index);
      amv_picture picture = start(index, 0, 32, 1'b0);

      picture.coded_width = 32;
      picture.coded_height = 16;
      void'(add(picture, 0, 0, 0, 0, 7, 7, KIND_INTRA));
      void'(add(picture, 1, 0, 0, 0, 7, 7, KIND_INTRA));
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 160x256 samples. The carried end of the outside ctu (1,0) copies columns 16 to 19
    // from the affine AMVP cu at the bottom of ctu (0,0), whose first column is 16 and last 31. The
    // merge cu that starts ctu (1,1) inherits that model from B1 at column 19, so it reads column 31
    // as line_source left it.
    function amv_picture stale_column(int index);
      amv_picture picture = start(index, 20, 32, 1'b0);
      amv_cu cu;

      picture.coded_width = 32;
      picture.coded_height = 32;
      void'(translational(picture, 0, 0, 0, 0, 7, 6, 200, 100));
      cu = add(picture, 0, 0, 0, 64, 7, 6, KIND_AMVP);
      cu.six_param = 0;
      cu.inter_dir = 1;
      cu.ref_idx[0] = 0;
      cu.amvp_sel[0] = 0;
      cu.mvd[0][0][0] = 40;
      cu.mvd[0][0][1] = -20;
      cu.mvd[0][1][0] = -300;
      cu.mvd[0][1][1] = 250;
      void'(add(picture, 1, 0, 0, 0, 7, 7, KIND_TRANS));
      void'(translational(picture, 0, 1, 0, 0, 7, 7, -100, 50));
      cu = affine_merge(picture, 1, 1, 0, 0, 5, 0);
      cu.probe(POSITION_B1, FROM_LINE, 1'b1);
      void'(add(picture, 1, 1, 0, 32, 5, 5, KIND_TRANS));
      void'(add(picture, 1, 1, 0, 64, 5, 6, KIND_AMVP));
      void'(add(picture, 1, 1, 32, 0, 5, 7, KIND_TRANS));
      void'(add(picture, 1, 1, 64, 0, 6, 7, KIND_MERGE));
      mark_outside(picture);
      return picture;
    endfunction

    // four kept affine cus, then a ctu of sixteen cus that wraps into a ctu row beyond the picture
    function amv_picture outside_busy(int index);
      amv_picture picture = start(index, 16, 16, 1'b0);
      int kinds [3] = '{KIND_TRANS, KIND_MERGE, KIND_AMVP};

      picture.coded_width = 32;
      picture.coded_height = 16;
      quad(picture, 0, 0, KIND_AMVP, KIND_MERGE, KIND_AMVP, KIND_MERGE);
      for (int i = 0; i < 16; i++)
        void'(add(picture, 1, 0, 64 * (i / 4 % 2) + 32 * (i % 2), 64 * (i / 8) + 32 * (i / 2 % 2), 5, 5, kinds[i % 3]));
      mark_outside(picture);
      return picture;
    endfunction

    // one 128x128 cu filling a picture of one ctu, inside only when it is judged at ctu column 0
    function amv_picture whole_ctu(int index);
      amv_picture picture = start(index, 16, 16, 1'b0);
      void'(add(picture, 0, 0, 0, 0, 7, 7, KIND_AMVP));
      mark_outside(picture);
      return picture;
    endfunction

    // four ctus of affine cus, merge indices above 4 among them, for a PIC_SIZE with a zero field
    function amv_picture outside_empty(int index, int width, int height);
      amv_picture picture = start(index, width, height, 1'b0);
      amv_cu cu;

      picture.coded_width = 64;
      picture.coded_height = 16;
      for (int col = 0; col < 4; col++) begin
        quad(picture, col, 0, KIND_MERGE, KIND_AMVP, KIND_MERGE, KIND_AMVP);
        cu = find(picture, col, 0, 0, 0);
        cu.merge_idx = 7;
      end
      mark_outside(picture);
      return picture;
    endfunction

    // A picture of 224x256 samples, coded as 2x2 ctus. Ctu (1,0) ends with a cu across the right edge,
    // whose carried ctu end copies row 31 into the line store, and ctu (1,1) reads it.
    function amv_picture outside_reset(int index);
      amv_picture picture = start(index, 28, 32, 1'b0);
      amv_cu cu;

      picture.coded_width = 32;
      picture.coded_height = 32;
      quad(picture, 0, 0, KIND_AMVP, KIND_MERGE, KIND_TRANS, KIND_TRANS);
      quad(picture, 1, 0, KIND_MERGE, KIND_AMVP, KIND_AMVP, KIND_TRANS);
      quad(picture, 0, 1, KIND_AMVP, KIND_MERGE, KIND_TRANS, KIND_MERGE);
      quad(picture, 1, 1, KIND_MERGE, KIND_AMVP, KIND_MERGE, KIND_TRANS);
      cu = find(picture, 1, 1, 0, 0);
      cu.merge_idx = 0;
      cu.probe(POSITION_B1, FROM_LINE, 1'b0);
      mark_outside(picture);
      return picture;
    endfunction
  endclass

endpackage

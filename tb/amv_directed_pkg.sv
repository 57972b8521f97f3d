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
  endclass

endpackage

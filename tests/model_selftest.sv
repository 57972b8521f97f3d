module model_selftest;

  import amv_model_pkg::*;

  localparam int KIND_INTRA = 0;
  localparam int KIND_TRANSLATIONAL = 1;
  localparam int KIND_MERGE = 2;
  localparam int KIND_AMVP = 3;

  localparam int FIRST_PIC = 1;
  localparam int FIRST_CTU = 2;
  localparam int LAST_CTU = 4;
  localparam int SUB8 = 8;
  localparam int SIX_PARAM = 16;

  amv_model model;
  int failures;
  int checks;

  // descriptor fields
  function automatic logic [191:0] cu(int x, int y, int log2_w, int log2_h, int kind, int flags);
    logic [191:0] data;
    data = '0;
    data[4:0] = 5'(x);
    data[9:5] = 5'(y);
    data[12:10] = 3'(log2_w);
    data[15:13] = 3'(log2_h);
    data[17:16] = 2'(kind);
    data[18] = (flags & SIX_PARAM) != 0;
    data[30] = (flags & SUB8) != 0;
    data[31] = (flags & FIRST_PIC) != 0;
    data[32] = (flags & (FIRST_CTU | FIRST_PIC)) != 0;
    data[33] = (flags & LAST_CTU) != 0;
    return data;
  endfunction

  function automatic logic [191:0] with_motion(logic [191:0] data, int inter_dir, int ref_l0, int ref_l1);
    data[23:22] = 2'(inter_dir);
    data[25:24] = 2'(ref_l0);
    data[27:26] = 2'(ref_l1);
    return data;
  endfunction

  function automatic logic [191:0] with_merge_index(logic [191:0] data, int index);
    data[21:19] = 3'(index);
    return data;
  endfunction

  function automatic logic [191:0] with_select(logic [191:0] data, int select_l0, int select_l1);
    data[28] = select_l0[0];
    data[29] = select_l1[0];
    return data;
  endfunction

  function automatic logic [191:0] with_mvd(logic [191:0] data, int list, int point, int x, int y);
    data[48 + 72 * list + 24 * point +: 12] = 12'(x);
    data[60 + 72 * list + 24 * point +: 12] = 12'(y);
    return data;
  endfunction

  function automatic logic [191:0] with_collocated(logic [191:0] data, int list, int reference, int x, int y);
    data[48 + 35 * list] = 1'b1;
    data[49 + 35 * list +: 2] = 2'(reference);
    data[51 + 35 * list +: 16] = 16'(x);
    data[67 + 35 * list +: 16] = 16'(y);
    return data;
  endfunction

  function automatic logic [191:0] with_mv(logic [191:0] data, int list, int x, int y);
    data[48 + 32 * list +: 16] = 16'(x);
    data[64 + 32 * list +: 16] = 16'(y);
    return data;
  endfunction

  // checks
  function automatic void check(string name, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_mv(string name, motion_vector_t got, longint x, longint y);
    check({name, ".x"}, from18(got.x), x);
    check({name, ".y"}, from18(got.y), y);
  endfunction

  function automatic void check_cp(string name, motion_vector_t [2:0] got,
                                   longint x0, longint y0, longint x1, longint y1, longint x2, longint y2);
    check_mv({name, " cp0"}, got[0], x0, y0);
    check_mv({name, " cp1"}, got[1], x1, y1);
    check_mv({name, " cp2"}, got[2], x2, y2);
  endfunction

  function automatic void check_candidate(string name, candidate_t got, int six_param, int inter_dir,
                                          int ref_l0, int ref_l1);
    check({name, " six_param"}, got.six_param, six_param);
    check({name, " inter_dir"}, got.inter_dir, inter_dir);
    check({name, " ref_l0"}, got.ref_idx[0], ref_l0);
    check({name, " ref_l1"}, got.ref_idx[1], ref_l1);
  endfunction

  function automatic logic [319:0] find_beat(int quad_x, int quad_y);
    for (int index = 0; index < model.beat_count(); index++)
      if (model.beat(index)[311:308] == 4'(quad_x) && model.beat(index)[315:312] == 4'(quad_y))
        return model.beat(index);
    failures++;
    $display("FAIL no beat for quad (%0d, %0d)", quad_x, quad_y);
    return '0;
  endfunction

  function automatic motion_vector_t lane_mv(logic [319:0] word, int lane, int list);
    motion_vector_t mv;
    mv.x = word[77 * lane + 36 * list +: 18];
    mv.y = word[77 * lane + 36 * list + 18 +: 18];
    return mv;
  endfunction

  function automatic void check_no_last();
    for (int index = 0; index < model.beat_count(); index++)
      check("last flag", model.beat(index)[LAST_BIT], 0);
  endfunction

  function automatic void take(logic [191:0] data);
    check("discarded", model.take(data), 0);
  endfunction

  // operators
  task automatic operators();
    check("clip18 high", clip18(131072), 131071);
    check("clip18 low", clip18(-131073), -131072);
    check("clip18 inside", clip18(-131072), -131072);
    check("clip16 high", clip16(40000), 32767);
    check("clip16 low", clip16(-40000), -32768);
    check("round7 half", round7(64), 1);
    check("round7 below half", round7(63), 0);
    check("round7 negative half", round7(-64), 0);
    check("round7 negative", round7(-65), -1);
    check("round7 negative one and a half", round7(-192), -1);
    check("up", up(-5), -20);
    check("down negative", down(-18), -4);
    check("down negative floor", down(-19), -5);
    check("down saturates", down(131070), 32767);
    check("down lowest", down(-131072), -32768);
  endtask

  // four affine 64x64 CUs in one CTU: AMVP 4-parameter, AMVP 6-parameter, merge, merge
  task automatic affine_quadrants();
    logic [191:0] data;
    logic [319:0] word;

    model.set_config(1, 0, 16, 16);

    data = with_motion(cu(0, 0, 6, 6, KIND_AMVP, FIRST_PIC), 1, 0, 0);
    data = with_mvd(with_mvd(data, 0, 0, 10, -6), 0, 1, 13, -5);
    take(data);
    check_cp("Q0 amvp 0", model.amvp_list[0][0], 0, 0, 0, 0, 0, 0);
    check_cp("Q0 amvp 1", model.amvp_list[0][1], 0, 0, 0, 0, 0, 0);
    check_cp("Q0 selected", model.selected.cp[0], 40, -24, 52, -20, 0, 0);
    check_mv("Q0 gradient h", model.gradient_h[0], 24, 8);
    check_mv("Q0 gradient v", model.gradient_v[0], -8, 24);
    check("Q0 beats", model.beat_count(), 64);
    word = find_beat(0, 0);
    check_mv("Q0 subblock 0 0", lane_mv(word, 0, 0), 40, -23);
    check_mv("Q0 subblock 0 0 L1", lane_mv(word, 0, 1), 0, 0);
    check("Q0 beat mask", {word[307], word[230], word[153], word[76]}, 4'b1111);
    check("Q0 beat inter_dir", word[317:316], 1);
    check("Q0 beat sub8", word[318], 0);
    check_no_last();

    data = with_motion(cu(16, 0, 6, 6, KIND_AMVP, SIX_PARAM), 1, 0, 0);
    data = with_mvd(with_mvd(with_mvd(data, 0, 0, 1, 2), 0, 1, -3, 4), 0, 2, 5, -6);
    take(data);
    check_cp("Q1 amvp 0 inherited left", model.amvp_list[0][0], 52, -20, 64, -16, 48, -8);
    check_cp("Q1 amvp 1 translational D0", model.amvp_list[0][1], 52, -20, 52, -20, 52, -20);
    check_cp("Q1 selected", model.selected.cp[0], 56, -12, 52, 0, 68, -32);
    check_mv("Q1 gradient h", model.gradient_h[0], -8, 24);
    check_mv("Q1 gradient v", model.gradient_v[0], 24, -40);

    data = with_merge_index(cu(0, 16, 6, 6, KIND_MERGE, 0), 1);
    data = with_collocated(data, 0, 0, 7, -3);
    take(data);
    check_candidate("Q2 merge 0", model.merge_list[0], 1, 1, 0, 0);
    check_cp("Q2 merge 0 inherited above", model.merge_list[0].cp[0], 72, -44, 68, -32, 84, -64);
    check_candidate("Q2 merge 1", model.merge_list[1], 1, 1, 0, 0);
    check_cp("Q2 merge 1 combination 2", model.merge_list[1].cp[0], 36, -12, 48, -8, 16, -16);
    check_candidate("Q2 merge 2", model.merge_list[2], 0, 1, 0, 0);
    check_cp("Q2 merge 2 combination 5", model.merge_list[2].cp[0], 36, -12, 48, -8, 0, 0);
    check_candidate("Q2 merge 3 zero", model.merge_list[3], 0, 1, 0, 0);
    check_cp("Q2 merge 3 zero", model.merge_list[3].cp[0], 0, 0, 0, 0, 0, 0);
    check_candidate("Q2 merge 4 zero", model.merge_list[4], 0, 1, 0, 0);
    check_candidate("Q2 selected", model.selected, 1, 1, 0, 0);
    check_mv("Q2 gradient h", model.gradient_h[0], 24, 8);
    check_mv("Q2 gradient v", model.gradient_v[0], -40, -8);
    check("Q2 merge index error", model.merge_index_error, 0);
    word = find_beat(1, 10);
    check_mv("Q2 subblock 3 5", lane_mv(word, 3, 0), 32, -12);

    data = with_merge_index(cu(16, 16, 6, 6, KIND_MERGE, LAST_CTU), 7);
    data = with_collocated(data, 0, 0, 0, 0);
    take(data);
    check_cp("Q3 merge 0 inherited left", model.merge_list[0].cp[0], 48, -8, 60, -4, 28, -12);
    check_cp("Q3 merge 1 inherited above", model.merge_list[1].cp[0], 68, -32, 64, -20, 80, -52);
    check_cp("Q3 merge 2 combination 1", model.merge_list[2].cp[0], 48, -8, 64, -20, 28, -12);
    check_cp("Q3 merge 3 combination 2", model.merge_list[3].cp[0], 48, -8, 64, -20, -16, 12);
    check_cp("Q3 merge 4 combination 3", model.merge_list[4].cp[0], 48, -8, 20, 4, 28, -12);
    check("Q3 merge index error", model.merge_index_error, 1);
    check("Q3 error register", model.error_merge_index, 1);
    check_cp("Q3 selected", model.selected.cp[0], 48, -8, 20, 4, 28, -12);
    word = find_beat(8, 8);
    check_mv("Q3 subblock 0 0", lane_mv(word, 0, 0), 47, -8);
    check("faults", model.fault_count(), 0);
  endtask

  // translational neighbours: usable lists, full list, pruning, zero fill, 8x8 subblocks
  task automatic constructed(bit pruned);
    logic [191:0] data;
    logic [319:0] word;

    model.set_config(1, 1, 16, 16);
    take(with_mv(with_mv(with_motion(cu(0, 0, 6, 6, KIND_TRANSLATIONAL, FIRST_PIC), 3, 0, 1), 0, 4, 8), 1, -4, 12));
    take(with_mv(with_mv(with_motion(cu(16, 0, 6, 6, KIND_TRANSLATIONAL, 0), 3, 0, 1), 0, 10, 2), 1, 6, -2));
    take(with_mv(with_motion(cu(0, 16, 6, 6, KIND_TRANSLATIONAL, 0), 1, 0, 0), 0, -6, 5));

    if (!pruned) begin
      data = with_merge_index(cu(16, 16, 6, 6, KIND_MERGE, LAST_CTU), 1);
      data = with_collocated(with_collocated(data, 0, 0, 3, 3), 1, 1, -1, -1);
      take(data);
      check_candidate("B merge 0", model.merge_list[0], 1, 1, 0, 0);
      check_cp("B merge 0 combination 1", model.merge_list[0].cp[0], 16, 32, 40, 8, -24, 20);
      check_cp("B merge 0 combination 1 L1", model.merge_list[0].cp[1], 0, 0, 0, 0, 0, 0);
      check_candidate("B merge 1", model.merge_list[1], 1, 3, 0, 1);
      check_cp("B merge 1 combination 2", model.merge_list[1].cp[0], 16, 32, 40, 8, -12, 36);
      check_cp("B merge 1 combination 2 L1", model.merge_list[1].cp[1], -16, 48, 24, -8, -44, 52);
      check_candidate("B merge 2", model.merge_list[2], 1, 1, 0, 0);
      check_cp("B merge 2 combination 3", model.merge_list[2].cp[0], 16, 32, 52, 24, -24, 20);
      check_candidate("B merge 3", model.merge_list[3], 1, 1, 0, 0);
      check_cp("B merge 3 combination 4", model.merge_list[3].cp[0], 4, 16, 40, 8, -24, 20);
      check_candidate("B merge 4", model.merge_list[4], 0, 3, 0, 1);
      check_cp("B merge 4 combination 5", model.merge_list[4].cp[0], 16, 32, 40, 8, 0, 0);
      check_cp("B merge 4 combination 5 L1", model.merge_list[4].cp[1], -16, 48, 24, -8, 0, 0);
      word = find_beat(8, 8);
      check_mv("B subblock 0 0 L0", lane_mv(word, 0, 0), 16, 31);
      check_mv("B subblock 0 0 L1", lane_mv(word, 0, 1), -16, 46);
      check("B beat ref_l1", word[75:74], 1);
      check("B beat inter_dir", word[317:316], 3);
      word = find_beat(15, 15);
      check_mv("B subblock 15 15 L0", lane_mv(word, 3, 0), 12, 13);
      check_mv("B subblock 15 15 L1", lane_mv(word, 3, 1), -4, -2);
    end
    else begin
      data = with_merge_index(cu(16, 16, 6, 6, KIND_MERGE, LAST_CTU | SUB8), 2);
      data = with_collocated(data, 0, 0, 0, -1);
      take(data);
      check_candidate("B2 merge 0", model.merge_list[0], 1, 1, 0, 0);
      check_cp("B2 merge 0 combination 1", model.merge_list[0].cp[0], 16, 32, 40, 8, -24, 20);
      check_candidate("B2 merge 1", model.merge_list[1], 0, 3, 0, 1);
      check_cp("B2 merge 1 combination 5", model.merge_list[1].cp[0], 16, 32, 40, 8, 0, 0);
      check_candidate("B2 merge 2", model.merge_list[2], 0, 1, 0, 0);
      check_cp("B2 merge 2 combination 6", model.merge_list[2].cp[0], 16, 32, 4, 72, 0, 0);
      check_candidate("B2 merge 3 zero", model.merge_list[3], 0, 3, 0, 0);
      check_cp("B2 merge 3 zero L0", model.merge_list[3].cp[0], 0, 0, 0, 0, 0, 0);
      check_cp("B2 merge 3 zero L1", model.merge_list[3].cp[1], 0, 0, 0, 0, 0, 0);
      check_candidate("B2 merge 4 zero", model.merge_list[4], 0, 3, 0, 0);
      check_mv("B2 gradient h", model.gradient_h[0], -24, 80);
      check_mv("B2 gradient v", model.gradient_v[0], -80, -24);
      check("B2 beats", model.beat_count(), 16);
      word = find_beat(4, 4);
      check_mv("B2 subblock 0 0", lane_mv(word, 0, 0), 13, 34);
      check("B2 beat sub8", word[318], 1);
      word = find_beat(7, 7);
      check_mv("B2 subblock 7 7", lane_mv(word, 3, 0), -33, 58);
    end
    check_no_last();
    check("faults", model.fault_count(), 0);
  endtask

  // single-lane beat, discard after a core reset
  task automatic partial_quad_and_discard();
    logic [319:0] word;

    model.set_config(1, 0, 16, 16);
    take(cu(0, 0, 3, 3, KIND_INTRA, FIRST_PIC));
    check("intra beats", model.beat_count(), 0);
    take(with_mv(with_motion(cu(2, 0, 3, 3, KIND_TRANSLATIONAL, SUB8), 2, 0, 3), 1, -7, 9));
    check("single subblock beats", model.beat_count(), 1);
    word = model.beat(0);
    check("single subblock mask", {word[307], word[230], word[153], word[76]}, 4'b0010);
    check_mv("single subblock L1", lane_mv(word, 1, 1), -28, 36);
    check_mv("single subblock L0", lane_mv(word, 1, 0), 0, 0);
    check("single subblock ref_l0", word[77 + 73 -: 2], 0);
    check("single subblock ref_l1", word[77 + 75 -: 2], 3);
    check("empty lane", word[76:0], 0);

    model.core_reset();
    check("discard after reset", model.take(cu(4, 0, 3, 3, KIND_TRANSLATIONAL, 0)), 1);
    check("discarded beats", model.beat_count(), 0);
    check("discard error", model.error_discarded, 1);
    check("wait first", model.wait_first, 1);
    model.set_config(0, 0, 16, 16);
    check("first CU held while disabled", model.may_take(cu(0, 0, 3, 3, KIND_INTRA, FIRST_PIC)), 0);
    model.set_config(1, 0, 16, 16);
    take(cu(0, 0, 3, 3, KIND_INTRA, FIRST_PIC));
    check("CU count", model.cu_count, 2);
    check("wait first cleared", model.wait_first, 0);
  endtask

  // left CTU through the column set and left CP store, clipping at 18 and 16 bits
  task automatic ctu_boundary();
    logic [191:0] data;
    logic [319:0] word;

    model.set_config(1, 0, 48, 16);
    take(cu(0, 0, 6, 6, KIND_INTRA, FIRST_PIC));
    take(cu(16, 0, 6, 6, KIND_INTRA, 0));
    take(cu(0, 16, 6, 6, KIND_INTRA, 0));
    take(cu(16, 16, 5, 5, KIND_INTRA, 0));
    take(cu(24, 16, 5, 5, KIND_INTRA, 0));
    take(cu(16, 24, 5, 5, KIND_INTRA, 0));
    take(cu(24, 24, 4, 4, KIND_INTRA, 0));
    take(cu(28, 24, 4, 4, KIND_INTRA, 0));
    take(cu(24, 28, 4, 4, KIND_INTRA, 0));
    data = with_motion(cu(28, 28, 4, 4, KIND_AMVP, SIX_PARAM | LAST_CTU), 1, 0, 0);
    data = with_mvd(with_mvd(with_mvd(data, 0, 0, -2047, 0), 0, 1, 2047, 0), 0, 2, -2047, 0);
    take(data);
    check_cp("C left selected", model.selected.cp[0], -8188, 0, 8188, 0, -8188, 0);
    check_mv("C left gradient h", model.gradient_h[0], 131008, 0);
    check("C left beats", model.beat_count(), 4);
    word = find_beat(15, 15);
    check_mv("C left subblock 3 3", lane_mv(word, 3, 0), 6141, 0);

    data = with_motion(cu(0, 0, 7, 7, KIND_AMVP, FIRST_CTU | SIX_PARAM | LAST_CTU), 1, 0, 0);
    data = with_mvd(with_mvd(data, 0, 1, 2047, 0), 0, 2, 2047, 0);
    take(data);
    check_cp("C1 amvp 0 inherited left", model.amvp_list[0][0], 8188, 0, 131071, 0, 8188, 0);
    check_cp("C1 amvp 1 translational D2", model.amvp_list[0][1], 6140, 0, 6140, 0, 6140, 0);
    check_cp("C1 selected", model.selected.cp[0], 8188, 0, 131071, 0, 16376, 0);
    check_mv("C1 gradient h", model.gradient_h[0], 122883, 0);
    check_mv("C1 gradient v", model.gradient_v[0], 8188, 0);
    check("C1 beats", model.beat_count(), 256);
    word = find_beat(0, 0);
    check_mv("C1 subblock 0 0", lane_mv(word, 0, 0), 10236, 0);
    word = find_beat(15, 0);
    check_mv("C1 subblock 31 0", lane_mv(word, 1, 0), 129279, 0);
    word = find_beat(15, 15);
    check_mv("C1 subblock 31 31", lane_mv(word, 3, 0), 131071, 0);

    data = with_merge_index(cu(0, 0, 7, 7, KIND_MERGE, FIRST_CTU | LAST_CTU), 1);
    take(data);
    check_candidate("C2 merge 0", model.merge_list[0], 1, 1, 0, 0);
    check_cp("C2 merge 0 inherited left", model.merge_list[0].cp[0], 131071, 0, 131071, 0, 131071, 0);
    check_candidate("C2 merge 1", model.merge_list[1], 0, 1, 0, 0);
    check_cp("C2 merge 1 combination 6", model.merge_list[1].cp[0], 129280, 0, 129280, -1788, 0, 0);
    check_candidate("C2 merge 2 zero", model.merge_list[2], 0, 1, 0, 0);
    check_cp("C2 selected", model.selected.cp[0], 129280, 0, 129280, -1788, 0, 0);
    check("faults", model.fault_count(), 0);
  endtask

  // the first CU of a CTU sees the above-left column from before the left CTU's bottom-row copy
  task automatic held_corner();
    logic [191:0] data;

    model.set_config(1, 0, 32, 48);
    take(cu(0, 0, 6, 6, KIND_INTRA, FIRST_PIC));
    take(cu(16, 0, 6, 6, KIND_INTRA, 0));
    take(cu(0, 16, 6, 6, KIND_INTRA, 0));
    data = with_motion(cu(16, 16, 6, 6, KIND_AMVP, LAST_CTU), 1, 0, 0);
    data = with_mvd(with_mvd(data, 0, 0, 20, 8), 0, 1, 28, 0);
    take(data);
    check_cp("D affine selected", model.selected.cp[0], 80, 32, 112, 0, 0, 0);
    take(cu(0, 0, 7, 7, KIND_INTRA, FIRST_CTU | LAST_CTU));
    take(cu(0, 0, 7, 7, KIND_INTRA, FIRST_CTU | LAST_CTU));

    data = with_merge_index(cu(0, 0, 7, 7, KIND_MERGE, FIRST_CTU), 0);
    take(data);
    check_candidate("D merge 0", model.merge_list[0], 0, 1, 0, 0);
    check_cp("D merge 0 inherited above from held column", model.merge_list[0].cp[0], 144, 32, 200, -24, 0, 0);
    check_candidate("D merge 1 zero", model.merge_list[1], 0, 1, 0, 0);
    check_cp("D merge 1 zero", model.merge_list[1].cp[0], 0, 0, 0, 0, 0, 0);
    check("faults", model.fault_count(), 0);
  endtask

  initial begin
    failures = 0;
    checks = 0;
    model = new();
    operators();
    affine_quadrants();
    constructed(0);
    constructed(1);
    partial_quad_and_discard();
    ctu_boundary();
    held_corner();
    for (int index = 0; index < model.fault_count(); index++)
      $display("model fault at CU %0d: %s", model.faults[index].cu_number, fault_name(model.faults[index].code));
    if (failures != 0) $fatal(1, "model_selftest: %0d of %0d checks failed", failures, checks);
    $display("model_selftest: all %0d checks passed", checks);
    $finish;
  end

endmodule

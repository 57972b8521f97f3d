package amv_tb_pkg;

  localparam int KIND_INTRA = 0;
  localparam int KIND_TRANS = 1;
  localparam int KIND_MERGE = 2;
  localparam int KIND_AMVP = 3;

  // neighbour positions and the stores they are read from
  localparam int POSITION_A1 = 1;
  localparam int POSITION_B0 = 3;
  localparam int POSITION_B1 = 4;
  localparam int POSITION_B2 = 5;
  localparam int POSITION_B3 = 6;
  localparam int FROM_FIELD = 0;
  localparam int FROM_COLUMN_SET = 1;
  localparam int FROM_LINE = 2;
  localparam int FROM_HELD = 3;
  localparam int FROM_NONE = 4;

  localparam int ADDR_CTRL = 'h000;
  localparam int ADDR_PIC_SIZE = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_ERROR = 'h00C;
  localparam int ADDR_CU_COUNT = 'h010;
  localparam int ADDR_LIST_LATENCY = 'h014;
  localparam int ADDR_ID = 'h018;

  localparam logic [31:0] ID_VALUE = 32'h414D_5603;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  int failures = 0;
  int failure_limit = 25;

  function automatic void fail(string text);
    failures++;
    if (failures <= failure_limit)
      $display("BENCH FAIL %s", text);
  endfunction

  // xorshift source, so that every simulator draws the same stimulus
  class amv_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1234_5679;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  class amv_cu;
    int picture;
    int ctu_col;
    int ctu_row;
    int x;
    int y;
    int log2_w;
    int log2_h;
    int kind;
    bit six_param;
    bit sub8;
    bit first_pic;
    bit first_ctu;
    bit last_ctu;
    int merge_idx;
    int inter_dir;
    int ref_idx [2];
    int amvp_sel [2];
    int mv [2][2];
    int mvd [2][3][2];
    bit col_valid [2];
    int col_ref [2];
    int col_mv [2][2];
    bit noisy;
    logic [191:0] noise;

    // whether the model must find the cu outside the picture: -1 either, 0 inside, 1 outside
    int expect_outside;

    // neighbours that a directed case must reach: position, store, and whether it is affine
    int probe_position [$];
    int probe_source [$];
    bit probe_affine [$];

    function new();
      noisy = 0;
      noise = '0;
      expect_outside = -1;
      six_param = 0;
      sub8 = 0;
      first_pic = 0;
      first_ctu = 0;
      last_ctu = 0;
      merge_idx = 0;
      inter_dir = 1;
      for (int list = 0; list < 2; list++) begin
        ref_idx[list] = 0;
        amvp_sel[list] = 0;
        col_valid[list] = 0;
        col_ref[list] = 0;
        for (int c = 0; c < 2; c++) begin
          mv[list][c] = 0;
          col_mv[list][c] = 0;
          for (int k = 0; k < 3; k++)
            mvd[list][k][c] = 0;
        end
      end
    endfunction

    function void probe(int position, int source, bit affine);
      probe_position.push_back(position);
      probe_source.push_back(source);
      probe_affine.push_back(affine);
    endfunction

    function bit is_affine();
      return kind == KIND_MERGE || kind == KIND_AMVP;
    endfunction

    function bit is_inter();
      return kind != KIND_INTRA;
    endfunction

    function bit uses_list(int list);
      return kind != KIND_MERGE && inter_dir[list];
    endfunction

    // fields that the kind ignores carry noise when noisy is set
    function logic [191:0] encode();
      logic [191:0] data;
      logic [143:0] payload;

      data = noisy ? noise : '0;
      data[47:34] = '0;
      data[4:0] = 5'(x / 4);
      data[9:5] = 5'(y / 4);
      data[12:10] = 3'(log2_w);
      data[15:13] = 3'(log2_h);
      data[17:16] = 2'(kind);
      data[31] = first_pic;
      data[32] = first_ctu;
      data[33] = last_ctu;
      if (kind != KIND_INTRA)
        data[30] = sub8;
      if (kind == KIND_AMVP) begin
        data[18] = six_param;
        data[28] = amvp_sel[0][0];
        data[29] = amvp_sel[1][0];
      end
      if (kind == KIND_MERGE)
        data[21:19] = 3'(merge_idx);
      if (kind == KIND_TRANS || kind == KIND_AMVP) begin
        data[23:22] = 2'(inter_dir);
        if (inter_dir[0])
          data[25:24] = 2'(ref_idx[0]);
        if (inter_dir[1])
          data[27:26] = 2'(ref_idx[1]);
      end

      payload = data[191:48];
      case (kind)
        KIND_MERGE: begin
          for (int list = 0; list < 2; list++) begin
            payload[35 * list] = col_valid[list];
            if (col_valid[list]) begin
              payload[35 * list + 1 +: 2] = 2'(col_ref[list]);
              payload[35 * list + 3 +: 16] = 16'(col_mv[list][0]);
              payload[35 * list + 19 +: 16] = 16'(col_mv[list][1]);
            end
          end
        end
        KIND_AMVP: begin
          for (int list = 0; list < 2; list++)
            if (inter_dir[list])
              for (int k = 0; k < (six_param ? 3 : 2); k++)
                for (int c = 0; c < 2; c++)
                  payload[72 * list + 24 * k + 12 * c +: 12] = 12'(mvd[list][k][c]);
        end
        KIND_TRANS: begin
          for (int list = 0; list < 2; list++)
            if (inter_dir[list]) begin
              payload[32 * list +: 16] = 16'(mv[list][0]);
              payload[32 * list + 16 +: 16] = 16'(mv[list][1]);
            end
        end
        default: ;
      endcase
      data[191:48] = payload;
      return data;
    endfunction

    function string kind_name();
      case (kind)
        KIND_INTRA: return "intra";
        KIND_TRANS: return "trans";
        KIND_MERGE: return "merge";
        default: return "amvp";
      endcase
    endfunction

    function string describe();
      string text;
      text = $sformatf("pic %0d ctu (%0d,%0d) at (%0d,%0d) %0dx%0d %s", picture, ctu_col, ctu_row, x, y,
                       1 << log2_w, 1 << log2_h, kind_name());
      if (sub8 && kind != KIND_INTRA)
        text = {text, " sub8"};
      return text;
    endfunction
  endclass

  // width and height are PIC_SIZE; the cus tile the coded size, which is larger for a picture with cus outside it
  class amv_picture;
    int index;
    int width;
    int height;
    int coded_width;
    int coded_height;
    bit bipred_zero;
    amv_cu cus [$];

    function int ctu_columns();
      return (width + 15) >> 4;
    endfunction

    function int ctu_rows();
      return (height + 15) >> 4;
    endfunction

    function int tiled_width();
      return coded_width > 0 ? coded_width : width;
    endfunction

    function int tiled_height();
      return coded_height > 0 ? coded_height : height;
    endfunction

    function int count_kind(int kind);
      int count = 0;
      foreach (cus[i])
        if (cus[i].kind == kind)
          count++;
      return count;
    endfunction
  endclass

  // knobs of the random stimulus
  class amv_stimulus;
    amv_random random;
    int stop_percent [8];
    int affine_percent;
    int intra_percent;
    int sub8_percent;
    int mvd_large_percent;
    int extreme_percent;
    int merge_error_percent;
    bit noisy;
    int palette [8][2];

    function new(amv_random source);
      random = source;
      stop_percent[3] = 100;
      stop_percent[4] = 70;
      stop_percent[5] = 45;
      stop_percent[6] = 30;
      stop_percent[7] = 8;
      affine_percent = 60;
      intra_percent = 15;
      sub8_percent = 40;
      mvd_large_percent = 10;
      extreme_percent = 3;
      merge_error_percent = 3;
      noisy = 1;
      new_palette();
    endfunction

    function void new_palette();
      foreach (palette[i]) begin
        palette[i][0] = random.range(-96, 96);
        palette[i][1] = random.range(-96, 96);
      end
    endfunction

    function int draw_mv_component(int c);
      int pick;
      if (random.chance(extreme_percent))
        return random.chance(50) ? 32767 : -32768;
      if (random.chance(15))
        return random.range(-4096, 4095);
      pick = random.range(0, 7);
      return palette[pick][c];
    endfunction

    function int draw_ref();
      int pick = random.range(0, 99);
      if (pick < 60)
        return 0;
      if (pick < 90)
        return 1;
      return random.range(2, 3);
    endfunction

    function int draw_inter_dir();
      int pick = random.range(0, 99);
      if (pick < 40)
        return 1;
      if (pick < 60)
        return 2;
      return 3;
    endfunction

    function int draw_mvd();
      if (random.chance(mvd_large_percent))
        return random.chance(30) ? (random.chance(50) ? 2047 : -2048) : random.range(-2048, 2047);
      if (random.chance(50))
        return 0;
      return random.range(-8, 8);
    endfunction

    // motion content of a cu whose geometry and kind are set
    function void fill(amv_cu cu);
      logic [511:0] bits = random.wide();
      cu.noisy = noisy;
      cu.noise = bits[191:0];
      cu.sub8 = random.chance(sub8_percent);
      cu.inter_dir = draw_inter_dir();
      cu.six_param = random.chance(50);
      if (random.chance(merge_error_percent))
        cu.merge_idx = random.range(5, 7);
      else
        cu.merge_idx = random.range(0, 4);
      for (int list = 0; list < 2; list++) begin
        cu.ref_idx[list] = draw_ref();
        cu.amvp_sel[list] = random.range(0, 1);
        cu.col_valid[list] = random.chance(60);
        cu.col_ref[list] = draw_ref();
        for (int c = 0; c < 2; c++) begin
          cu.mv[list][c] = draw_mv_component(c);
          cu.col_mv[list][c] = draw_mv_component(c);
          for (int k = 0; k < 3; k++)
            cu.mvd[list][k][c] = draw_mvd();
        end
      end
    endfunction

    function int draw_kind(int log2_w, int log2_h);
      if (log2_w >= 4 && log2_h >= 4 && random.chance(affine_percent))
        return random.chance(50) ? KIND_MERGE : KIND_AMVP;
      if (random.chance(intra_percent))
        return KIND_INTRA;
      return random.chance(80) ? KIND_TRANS : KIND_INTRA;
    endfunction

    function amv_cu leaf(amv_picture picture, int ctu_col, int ctu_row, int x, int y, int log2_w, int log2_h);
      amv_cu cu = new();
      cu.picture = picture.index;
      cu.ctu_col = ctu_col;
      cu.ctu_row = ctu_row;
      cu.x = x;
      cu.y = y;
      cu.log2_w = log2_w;
      cu.log2_h = log2_h;
      cu.kind = draw_kind(log2_w, log2_h);
      fill(cu);
      picture.cus.push_back(cu);
      return cu;
    endfunction

    // one node of the split tree in decode order, where blocks across the picture edge split by force
    function void split(amv_picture picture, int ctu_col, int ctu_row, int x, int y, int log2_w, int log2_h);
      int w = 1 << log2_w;
      int h = 1 << log2_h;
      int left = 128 * ctu_col + x;
      int top = 128 * ctu_row + y;
      int picture_w = 8 * picture.width;
      int picture_h = 8 * picture.height;
      bit cut_x;
      bit cut_y;
      int options [$];
      int choice;

      if (left >= picture_w || top >= picture_h)
        return;

      cut_x = left + w > picture_w;
      cut_y = top + h > picture_h;
      if (cut_x && cut_y && log2_w == log2_h)
        choice = 0;
      else if (cut_x && (!cut_y || log2_w > log2_h))
        choice = 1;
      else if (cut_y)
        choice = 2;
      else begin
        int size = log2_w > log2_h ? log2_w : log2_h;
        if (random.chance(stop_percent[size]) || (log2_w == 3 && log2_h == 3)) begin
          void'(leaf(picture, ctu_col, ctu_row, x, y, log2_w, log2_h));
          return;
        end
        if (log2_w == log2_h)
          options.push_back(0);
        if (log2_w >= 4 && log2_w >= log2_h - 2)
          options.push_back(1);
        if (log2_h >= 4 && log2_h >= log2_w - 2)
          options.push_back(2);
        if (log2_h >= 5 && log2_w >= 4)
          options.push_back(3);
        if (log2_w >= 5 && log2_h >= 4)
          options.push_back(4);
        if (options.size() == 0) begin
          void'(leaf(picture, ctu_col, ctu_row, x, y, log2_w, log2_h));
          return;
        end
        choice = options[random.range(0, options.size() - 1)];
      end

      case (choice)
        0: begin
          split(picture, ctu_col, ctu_row, x, y, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x + w / 2, y, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x, y + h / 2, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x + w / 2, y + h / 2, log2_w - 1, log2_h - 1);
        end
        1: begin
          split(picture, ctu_col, ctu_row, x, y, log2_w - 1, log2_h);
          split(picture, ctu_col, ctu_row, x + w / 2, y, log2_w - 1, log2_h);
        end
        2: begin
          split(picture, ctu_col, ctu_row, x, y, log2_w, log2_h - 1);
          split(picture, ctu_col, ctu_row, x, y + h / 2, log2_w, log2_h - 1);
        end
        3: begin
          split(picture, ctu_col, ctu_row, x, y, log2_w, log2_h - 2);
          split(picture, ctu_col, ctu_row, x, y + h / 4, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x + w / 2, y + h / 4, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x, y + 3 * h / 4, log2_w, log2_h - 2);
        end
        default: begin
          split(picture, ctu_col, ctu_row, x, y, log2_w - 2, log2_h);
          split(picture, ctu_col, ctu_row, x + w / 4, y, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x + w / 4, y + h / 2, log2_w - 1, log2_h - 1);
          split(picture, ctu_col, ctu_row, x + 3 * w / 4, y, log2_w - 2, log2_h);
        end
      endcase
    endfunction

    function amv_picture random_picture(int index, int width, int height);
      amv_picture picture = new();
      picture.index = index;
      picture.width = width;
      picture.height = height;
      picture.bipred_zero = random.chance(50);
      new_palette();
      for (int row = 0; row < picture.ctu_rows(); row++)
        for (int col = 0; col < picture.ctu_columns(); col++)
          split(picture, col, row, 0, 0, 7, 7);
      return picture;
    endfunction

    // sustained stream: every ctu is one 128x128 affine cu or four 64x64 ones
    function amv_picture workload_picture(int index, int width, int height, bit sub8, bit only_large);
      amv_picture picture = new();
      picture.index = index;
      picture.width = width;
      picture.height = height;
      picture.bipred_zero = random.chance(50);
      new_palette();
      for (int row = 0; row < picture.ctu_rows(); row++)
        for (int col = 0; col < picture.ctu_columns(); col++) begin
          if (only_large || random.chance(50))
            workload_cu(picture, col, row, 0, 0, 7, sub8);
          else
            for (int quadrant = 0; quadrant < 4; quadrant++)
              workload_cu(picture, col, row, 64 * (quadrant % 2), 64 * (quadrant / 2), 6, sub8);
        end
      return picture;
    endfunction

    function void workload_cu(amv_picture picture, int col, int row, int x, int y, int log2_size, bit sub8);
      amv_cu cu = new();
      cu.picture = picture.index;
      cu.ctu_col = col;
      cu.ctu_row = row;
      cu.x = x;
      cu.y = y;
      cu.log2_w = log2_size;
      cu.log2_h = log2_size;
      cu.kind = random.chance(50) ? KIND_MERGE : KIND_AMVP;
      fill(cu);
      cu.noisy = 0;
      cu.sub8 = sub8;
      if (cu.merge_idx > 4)
        cu.merge_idx = 0;
      picture.cus.push_back(cu);
    endfunction
  endclass

  // cu flags from the order of the list, and a check that each ctu is tiled exactly
  function automatic string finish_picture(amv_picture picture);
    int tiled [16][16];
    int ctu_index = -1;
    int expected_col = 0;
    int expected_row = 0;
    int width = picture.tiled_width();
    int height = picture.tiled_height();
    int columns = (width + 15) >> 4;
    int rows = (height + 15) >> 4;
    string problem = "";

    foreach (picture.cus[i]) begin
      amv_cu cu = picture.cus[i];
      cu.picture = picture.index;
      cu.first_pic = i == 0;
      cu.first_ctu = i == 0 || cu.ctu_col != picture.cus[i - 1].ctu_col || cu.ctu_row != picture.cus[i - 1].ctu_row;
      cu.last_ctu = i == picture.cus.size() - 1 || cu.ctu_col != picture.cus[i + 1].ctu_col
                    || cu.ctu_row != picture.cus[i + 1].ctu_row;
    end

    for (int i = 0; i < picture.cus.size(); i++) begin
      amv_cu cu = picture.cus[i];
      int w8 = (1 << cu.log2_w) / 8;
      int h8 = (1 << cu.log2_h) / 8;

      if (cu.first_ctu) begin
        if (cu.ctu_col != expected_col || cu.ctu_row != expected_row)
          return $sformatf("ctu (%0d,%0d) out of raster order", cu.ctu_col, cu.ctu_row);
        for (int a = 0; a < 16; a++)
          for (int b = 0; b < 16; b++)
            tiled[a][b] = 0;
      end
      if (cu.x % 8 != 0 || cu.y % 8 != 0 || cu.log2_w < 3 || cu.log2_w > 7 || cu.log2_h < 3 || cu.log2_h > 7)
        return $sformatf("cu %s has a bad geometry", cu.describe());
      if (cu.x + 8 * w8 > 128 || cu.y + 8 * h8 > 128)
        return $sformatf("cu %s leaves its ctu", cu.describe());
      if (128 * cu.ctu_col + cu.x + 8 * w8 > 8 * width || 128 * cu.ctu_row + cu.y + 8 * h8 > 8 * height)
        return $sformatf("cu %s leaves the coded picture", cu.describe());
      if (cu.is_affine() && (cu.log2_w < 4 || cu.log2_h < 4))
        return $sformatf("affine cu %s is below 16x16", cu.describe());
      for (int a = 0; a < w8; a++)
        for (int b = 0; b < h8; b++) begin
          if (tiled[cu.x / 8 + a][cu.y / 8 + b] != 0)
            return $sformatf("cu %s overlaps an earlier one", cu.describe());
          tiled[cu.x / 8 + a][cu.y / 8 + b] = 1;
        end
      // every column decoded top down
      for (int a = 0; a < w8; a++)
        for (int b = 0; b < cu.y / 8; b++)
          if (tiled[cu.x / 8 + a][b] == 0)
            return $sformatf("cu %s is decoded before the block above it", cu.describe());

      if (cu.last_ctu) begin
        for (int a = 0; a < 16; a++)
          for (int b = 0; b < 16; b++)
            if (tiled[a][b] == 0 && 128 * cu.ctu_col + 8 * a < 8 * width && 128 * cu.ctu_row + 8 * b < 8 * height)
              return $sformatf("ctu (%0d,%0d) leaves block (%0d,%0d) uncovered", cu.ctu_col, cu.ctu_row, a, b);
        expected_col = cu.ctu_col + 1;
        expected_row = cu.ctu_row;
        if (expected_col == columns) begin
          expected_col = 0;
          expected_row++;
        end
      end
    end
    if (expected_row != rows || expected_col != 0)
      return "picture ends before its last ctu";
    return problem;
  endfunction

  // beat fields, for messages
  function automatic int beat_field(logic [319:0] beat, int lane, int field);
    logic [76:0] slice = beat[77 * lane +: 77];
    case (field)
      0: return int'($signed(slice[17:0]));
      1: return int'($signed(slice[35:18]));
      2: return int'($signed(slice[53:36]));
      3: return int'($signed(slice[71:54]));
      4: return int'(slice[73:72]);
      5: return int'(slice[75:74]);
      default: return int'(slice[76]);
    endcase
  endfunction

  function automatic string field_name(int field);
    case (field)
      0: return "l0_x";
      1: return "l0_y";
      2: return "l1_x";
      3: return "l1_y";
      4: return "ref_l0";
      5: return "ref_l1";
      default: return "valid";
    endcase
  endfunction

  function automatic string beat_difference(logic [319:0] got, logic [319:0] expected);
    string text = "";
    for (int lane = 0; lane < 4; lane++)
      for (int field = 0; field < 7; field++)
        if (beat_field(got, lane, field) != beat_field(expected, lane, field) || $isunknown(got[77 * lane +: 77]))
          text = {text, $sformatf(" lane %0d %s got %0d expected %0d", lane, field_name(field),
                                  beat_field(got, lane, field), beat_field(expected, lane, field))};
    if (got[317:316] !== expected[317:316])
      text = {text, $sformatf(" inter_dir got %0d expected %0d", got[317:316], expected[317:316])};
    if (got[318] !== expected[318])
      text = {text, $sformatf(" sub8 got %0d expected %0d", got[318], expected[318])};
    if (got[307:0] !== expected[307:0] && text == "")
      text = " unknown bits";
    return text;
  endfunction

endpackage

package amv_model_pkg;

  // transaction types
  typedef struct packed {
    logic signed [17:0] y;
    logic signed [17:0] x;
  } motion_vector_t;

  typedef struct packed {
    logic                      six_param;
    logic [1:0]                inter_dir;
    logic [1:0][1:0]           ref_idx;
    motion_vector_t [1:0][2:0] cp;
  } candidate_t;

  typedef motion_vector_t [2:0] amvp_entry_t;

  // store contents
  typedef struct packed {
    logic                  written;
    logic [1:0]            inter_dir;
    logic [1:0][1:0]       ref_idx;
    logic                  affine;
    logic                  six_param;
    logic [5:0]            cp_index;
    logic                  sub8;
    logic [4:0]            cu_x;
    logic [2:0]            log2_w;
    logic [9:0]            first_column;
    logic [1:0][1:0][15:0] mv;
  } unit_t;

  typedef struct packed {
    logic                      written;
    motion_vector_t [1:0][2:0] cp;
    logic [4:0]                cu_x;
    logic [4:0]                cu_y;
    logic [2:0]                log2_w;
    logic [2:0]                log2_h;
    logic                      six_param;
    logic [1:0]                inter_dir;
    logic [1:0][1:0]           ref_idx;
  } cp_entry_t;

  typedef struct packed {
    logic                      six_param;
    logic [2:0]                log2_w;
    logic [2:0]                log2_h;
    logic signed [11:0]        origin_x;
    logic signed [11:0]        origin_y;
    motion_vector_t [1:0][2:0] cp;
  } affine_model_t;

  // neighbour positions
  localparam int POSITION_A0 = 0;
  localparam int POSITION_A1 = 1;
  localparam int POSITION_A2 = 2;
  localparam int POSITION_B0 = 3;
  localparam int POSITION_B1 = 4;
  localparam int POSITION_B2 = 5;
  localparam int POSITION_B3 = 6;

  localparam logic [1:0] SOURCE_FIELD = 2'd0;
  localparam logic [1:0] SOURCE_COLUMN_SET = 2'd1;
  localparam logic [1:0] SOURCE_LINE = 2'd2;
  localparam logic [1:0] SOURCE_HELD = 2'd3;

  typedef struct packed {
    logic       available;
    logic [1:0] source;
    unit_t      unit;
  } position_t;

  typedef struct packed {
    logic                 present;
    logic [1:0]           inter_dir;
    logic [1:0][1:0]      ref_idx;
    motion_vector_t [1:0] mv;
  } corner_t;

  // stimulus and consistency faults
  localparam int FAULT_ENABLE = 1;
  localparam int FAULT_PICTURE_SIZE = 2;
  localparam int FAULT_DESCRIPTOR = 3;
  localparam int FAULT_OUTSIDE = 4;
  localparam int FAULT_CTU_ORDER = 5;
  localparam int FAULT_UNWRITTEN = 6;
  localparam int FAULT_HELD = 7;

  typedef struct packed {
    int code;
    int cu_number;
  } fault_t;

  function automatic string fault_name(int code);
    case (code)
      FAULT_ENABLE: return "first CU of a picture taken while CTRL.enable is 0";
      FAULT_PICTURE_SIZE: return "picture size above 960 by 540";
      FAULT_DESCRIPTOR: return "descriptor field out of its legal range";
      FAULT_OUTSIDE: return "CU outside its CTU";
      FAULT_CTU_ORDER: return "first_ctu and last_ctu out of sequence";
      FAULT_UNWRITTEN: return "available position reads a store entry not written since the core reset";
      FAULT_HELD: return "B2 of a CTU corner without held entries of the left CTU";
      default: return "unknown fault";
    endcase
  endfunction

  // beat layout
  localparam int LANE_BITS = 77;
  localparam int LAST_BIT = 319;

  // arithmetic operators
  function automatic longint clip18(longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return value;
  endfunction

  function automatic longint clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint round7(longint value);
    return (value + 64) >>> 7;
  endfunction

  function automatic longint up(longint value);
    return 4 * value;
  endfunction

  function automatic longint down(longint value);
    return clip16((value + 2) >>> 2);
  endfunction

  function automatic longint from18(logic [17:0] value);
    longint result;
    result = {{46{value[17]}}, value};
    return result;
  endfunction

  function automatic longint from16(logic [15:0] value);
    longint result;
    result = {{48{value[15]}}, value};
    return result;
  endfunction

  function automatic longint from12(logic [11:0] value);
    longint result;
    result = {{52{value[11]}}, value};
    return result;
  endfunction

  function automatic motion_vector_t make_mv(longint x, longint y);
    motion_vector_t mv;
    mv.x = x[17:0];
    mv.y = y[17:0];
    return mv;
  endfunction

  // gradients of a neighbour's model or of the current CU
  function automatic void gradients(input motion_vector_t v0, input motion_vector_t v1, input motion_vector_t v2,
                                    input bit six_param, input int log2_w, input int log2_h,
                                    output longint dhx, output longint dhy, output longint dvx, output longint dvy);
    dhx = clip18((from18(v1.x) - from18(v0.x)) <<< (7 - log2_w));
    dhy = clip18((from18(v1.y) - from18(v0.y)) <<< (7 - log2_w));
    if (six_param) begin
      dvx = clip18((from18(v2.x) - from18(v0.x)) <<< (7 - log2_h));
      dvy = clip18((from18(v2.y) - from18(v0.y)) <<< (7 - log2_h));
    end
    else begin
      dvx = clip18(-dhy);
      dvy = dhx;
    end
  endfunction

  function automatic motion_vector_t evaluate(motion_vector_t v0, longint dhx, longint dhy, longint dvx, longint dvy,
                                              int dx, int dy);
    longint x;
    longint y;
    x = clip18(round7((from18(v0.x) <<< 7) + dhx * dx + dvx * dy));
    y = clip18(round7((from18(v0.y) <<< 7) + dhy * dx + dvy * dy));
    return make_mv(x, y);
  endfunction

  function automatic motion_vector_t extrapolate(affine_model_t model, int list, int px, int py);
    longint dhx;
    longint dhy;
    longint dvx;
    longint dvy;
    int origin_x;
    int origin_y;
    origin_x = {{20{model.origin_x[11]}}, model.origin_x};
    origin_y = {{20{model.origin_y[11]}}, model.origin_y};
    gradients(model.cp[list][0], model.cp[list][1], model.cp[list][2], model.six_param,
              int'(model.log2_w), int'(model.log2_h), dhx, dhy, dvx, dvy);
    return evaluate(model.cp[list][0], dhx, dhy, dvx, dvy, px - origin_x, py - origin_y);
  endfunction

  class amv_model;

    // register values as last written by the bench
    bit register_enable;
    bit register_bipred_zero;
    int register_width;
    int register_height;

    // configuration latched at the first CU of a picture
    bit bipred_zero;
    int picture_width;
    int picture_height;

    // core status
    bit wait_first;
    bit [31:0] cu_count;
    bit error_discarded;
    bit error_merge_index;
    bit error_outside;

    // results of the last take()
    // The beats form a set with last always 0, because the quad order inside a CU is free.
    logic [319:0] beats[$];
    bit discarded;
    bit outside;
    bit merge_index_error;
    bit list_built;
    candidate_t merge_list[5];
    amvp_entry_t amvp_list[2][2];
    candidate_t selected;
    motion_vector_t gradient_h[2];
    motion_vector_t gradient_v[2];
    position_t positions[7];
    corner_t corners[4];
    int cp_index;

    // faults found in the stimulus or the stores
    fault_t faults[$];

    // stores
    unit_t field_store[32][32];
    unit_t column_set[2][32];
    unit_t line_store[960];
    unit_t held_columns[16];
    int held_first_column;
    bit held_valid;
    cp_entry_t cp_store[2][64];
    int current_set;

    // picture and CTU tracking
    int ctu_col;
    int ctu_row;
    int decoded[32];
    int affine_count;
    bit ctu_open;
    bit ctu_has_outside;

    // current CU
    logic [191:0] descriptor;
    int cu_x;
    int cu_y;
    int log2_w;
    int log2_h;
    int width_units;
    int height_units;
    logic [1:0] kind;
    bit sub8;
    bit six_param;
    logic [1:0] inter_dir;
    logic [1:0][1:0] ref_idx;
    motion_vector_t v0[2];
    motion_vector_t v1[2];
    motion_vector_t v2[2];
    longint dhx[2];
    longint dhy[2];
    longint dvx[2];
    longint dvy[2];

    function new();
      register_enable = 0;
      register_bipred_zero = 0;
      register_width = 0;
      register_height = 0;
      core_reset();
    endfunction

    function void set_config(bit enable, bit bipred_zero_value, int width, int height);
      register_enable = enable;
      register_bipred_zero = bipred_zero_value;
      register_width = width;
      register_height = height;
    endfunction

    function void core_reset();
      wait_first = 1;
      cu_count = 0;
      error_discarded = 0;
      error_merge_index = 0;
      error_outside = 0;
      bipred_zero = 0;
      picture_width = 0;
      picture_height = 0;
      ctu_col = 0;
      ctu_row = 0;
      ctu_open = 0;
      ctu_has_outside = 0;
      held_valid = 0;
      held_first_column = -1;
      affine_count = 0;
      current_set = 0;
      forget_stores();
      clear_results();
    endfunction

    function void clear_errors(logic [2:0] mask);
      if (mask[0]) error_discarded = 0;
      if (mask[1]) error_merge_index = 0;
      if (mask[2]) error_outside = 0;
    endfunction

    // whether the intake may take this descriptor now
    function bit may_take(logic [191:0] data);
      return !(data[31] && !register_enable);
    endfunction

    function int beat_count();
      return beats.size();
    endfunction

    function logic [319:0] beat(int index);
      return beats[index];
    endfunction

    function int fault_count();
      return faults.size();
    endfunction

    // one descriptor taken on the intake, 1 when discarded
    function bit take(logic [191:0] data);
      logic first_pic;
      logic first_ctu;
      logic last_ctu;

      clear_results();
      cu_count = cu_count + 1;
      descriptor = data;
      first_pic = data[31];
      first_ctu = data[32];
      last_ctu = data[33];

      // discard until a first CU of a picture
      if (wait_first && !first_pic) begin
        discarded = 1;
        error_discarded = 1;
        return 1;
      end

      // picture and CTU position
      if (first_pic) begin
        if (!register_enable) add_fault(FAULT_ENABLE);
        if (!first_ctu) add_fault(FAULT_CTU_ORDER);
        wait_first = 0;
        bipred_zero = register_bipred_zero;
        picture_width = register_width;
        picture_height = register_height;
        if (picture_width > 960 || picture_height > 540)
          add_fault(FAULT_PICTURE_SIZE);
        ctu_col = 0;
        ctu_row = 0;
        held_valid = 0;
        start_ctu();
      end
      else if (first_ctu) begin
        if (ctu_open) add_fault(FAULT_CTU_ORDER);
        ctu_col = ctu_col + 1;
        if (ctu_col == ctu_columns()) begin
          ctu_col = 0;
          ctu_row = ctu_row + 1;
          held_valid = 0;
        end
        start_ctu();
      end
      else if (!ctu_open) begin
        add_fault(FAULT_CTU_ORDER);
      end
      ctu_open = 1;

      decode(data);

      // A CU outside the picture is discarded after its CTU position is taken. The stores keep what
      // they hold, and a last_ctu that it carries still ends the CTU.
      if (outside_picture()) begin
        discarded = 1;
        outside = 1;
        error_outside = 1;
        ctu_has_outside = 1;
        if (last_ctu) begin
          if (ctu_row < ctu_rows()) end_ctu();
          ctu_open = 0;
        end
        return 1;
      end

      // neighbours as they stand before this CU writes
      positions[POSITION_A0] = read_position(cu_x - 1, cu_y + height_units);
      positions[POSITION_A1] = read_position(cu_x - 1, cu_y + height_units - 1);
      positions[POSITION_A2] = read_position(cu_x - 1, cu_y);
      positions[POSITION_B0] = read_position(cu_x + width_units, cu_y - 1);
      positions[POSITION_B1] = read_position(cu_x + width_units - 1, cu_y - 1);
      positions[POSITION_B2] = read_position(cu_x - 1, cu_y - 1);
      positions[POSITION_B3] = read_position(cu_x, cu_y - 1);

      case (kind)
        2'd0: begin
          inter_dir = 0;
          ref_idx = '0;
        end
        2'd1: setup_translational();
        2'd2: setup_merge();
        2'd3: setup_amvp();
      endcase

      if (kind[1]) begin
        setup_model();
        write_cp_store();
      end

      if (kind != 2'd0) make_beats();
      write_back();

      for (int x = cu_x; x < cu_x + width_units; x++) decoded[x] = cu_y + height_units;

      if (last_ctu) begin
        end_ctu();
        ctu_open = 0;
      end
      return 0;
    endfunction

    // bookkeeping
    function void add_fault(int code);
      fault_t fault;
      fault.code = code;
      fault.cu_number = int'(cu_count);
      faults.push_back(fault);
    endfunction

    function void clear_results();
      beats.delete();
      discarded = 0;
      outside = 0;
      merge_index_error = 0;
      list_built = 0;
      for (int index = 0; index < 5; index++) merge_list[index] = '0;
      amvp_list[0][0] = '0;
      amvp_list[0][1] = '0;
      amvp_list[1][0] = '0;
      amvp_list[1][1] = '0;
      selected = '0;
      gradient_h[0] = '0;
      gradient_h[1] = '0;
      gradient_v[0] = '0;
      gradient_v[1] = '0;
      for (int index = 0; index < 7; index++) positions[index] = '0;
      for (int index = 0; index < 4; index++) corners[index] = '0;
      cp_index = 0;
      for (int list = 0; list < 2; list++) begin
        v0[list] = '0;
        v1[list] = '0;
        v2[list] = '0;
        dhx[list] = 0;
        dhy[list] = 0;
        dvx[list] = 0;
        dvy[list] = 0;
      end
    endfunction

    function void forget_stores();
      for (int x = 0; x < 32; x++)
        for (int y = 0; y < 32; y++) field_store[x][y] = '0;
      for (int set = 0; set < 2; set++) begin
        for (int y = 0; y < 32; y++) column_set[set][y] = '0;
        for (int index = 0; index < 64; index++) cp_store[set][index] = '0;
      end
      for (int column = 0; column < 960; column++) line_store[column] = '0;
      for (int column = 0; column < 16; column++) held_columns[column] = '0;
      for (int x = 0; x < 32; x++) decoded[x] = 0;
    endfunction

    function int ctu_columns();
      return (picture_width + 15) >> 4;
    endfunction

    function int ctu_rows();
      return (picture_height + 15) >> 4;
    endfunction

    // A new CTU swaps the column sets and CP stores and starts with no unit decoded. The stores keep
    // their contents, which a CU next to an outside CU can read.
    function void start_ctu();
      current_set = 1 - current_set;
      for (int x = 0; x < 32; x++) decoded[x] = 0;
      affine_count = 0;
      ctu_has_outside = 0;
    endfunction

    function bit outside_picture();
      return 32 * ctu_col + cu_x + width_units > 2 * picture_width ||
             32 * ctu_row + cu_y + height_units > 2 * picture_height ||
             ctu_row >= ctu_rows();
    endfunction

    // The columns are held before the bottom-row copy, because the next CTU's first CU reads B2 as it stood before.
    function void end_ctu();
      int column;

      // a picture width of 0 has no CTU column
      if (ctu_col >= ctu_columns()) return;
      for (int index = 0; index < 16; index++) held_columns[index] = line_store[16 * ctu_col + index];
      held_first_column = 16 * ctu_col;
      held_valid = 1;
      if (ctu_row == ctu_rows() - 1) return;
      for (int index = 0; index < 16; index++) begin
        column = 16 * ctu_col + index;
        if (column < picture_width) begin
          unit_t unit;
          unit = field_store[2 * index + 1][31];
          if (!unit.written && !ctu_has_outside) add_fault(FAULT_UNWRITTEN);
          unit.first_column = 10'(16 * ctu_col + (int'(unit.cu_x) >> 1));
          unit.sub8 = 0;
          unit.cu_x = 0;
          line_store[column] = unit;
        end
      end
    endfunction

    function void decode(logic [191:0] data);
      cu_x = int'(data[4:0]);
      cu_y = int'(data[9:5]);
      log2_w = int'(data[12:10]);
      log2_h = int'(data[15:13]);
      kind = data[17:16];
      sub8 = data[30];
      width_units = (1 << log2_w) >> 2;
      height_units = (1 << log2_h) >> 2;
      six_param = 0;
      inter_dir = 0;
      ref_idx = '0;

      if (log2_w < 3 || log2_w > 7 || log2_h < 3 || log2_h > 7 || cu_x[0] || cu_y[0]) begin
        add_fault(FAULT_DESCRIPTOR);
        if (log2_w < 3) log2_w = 3;
        if (log2_h < 3) log2_h = 3;
        width_units = (1 << log2_w) >> 2;
        height_units = (1 << log2_h) >> 2;
      end
      if (kind[1] && (log2_w < 4 || log2_h < 4)) add_fault(FAULT_DESCRIPTOR);
      if ((kind == 2'd1 || kind == 2'd3) && data[23:22] == 2'd0) add_fault(FAULT_DESCRIPTOR);
      if (cu_x + width_units > 32 || cu_y + height_units > 32) add_fault(FAULT_OUTSIDE);
    endfunction

    // neighbour reads
    function unit_t read_line(int column, bit held);
      unit_t unit;
      if (held) begin
        if (!held_valid || column < held_first_column || column >= held_first_column + 16) begin
          add_fault(FAULT_HELD);
          return '0;
        end
        unit = held_columns[column - held_first_column];
      end
      else begin
        unit = line_store[column];
      end
      if (!unit.written) add_fault(FAULT_UNWRITTEN);
      return unit;
    endfunction

    function position_t read_position(int x, int y);
      position_t position;
      int picture_x;
      int picture_y;
      position = '0;
      picture_x = 32 * ctu_col + x;
      picture_y = 32 * ctu_row + y;
      if (picture_x < 0 || picture_y < 0 || picture_x >= 2 * picture_width || picture_y >= 2 * picture_height)
        return position;

      if (y == -1 && x == -1) begin
        position.available = 1;
        position.source = SOURCE_HELD;
        position.unit = read_line(16 * ctu_col - 1, 1);
      end
      else if (y == -1) begin
        position.available = 1;
        position.source = SOURCE_LINE;
        position.unit = read_line((32 * ctu_col + x) >> 1, 0);
      end
      else if (x == -1 && y >= 0 && y <= 31) begin
        position.available = 1;
        position.source = SOURCE_COLUMN_SET;
        position.unit = column_set[1 - current_set][y];
        if (!position.unit.written) add_fault(FAULT_UNWRITTEN);
      end
      else if (x >= 0 && x <= 31 && y >= 0 && y <= 31) begin
        if (y < decoded[x]) begin
          position.available = 1;
          position.source = SOURCE_FIELD;
          position.unit = field_store[x][y];
          if (!position.unit.written) add_fault(FAULT_UNWRITTEN);
        end
      end
      return position;
    endfunction

    function bit is_inter(position_t position);
      return position.available && position.unit.inter_dir != 2'd0;
    endfunction

    function bit is_affine(position_t position);
      return is_inter(position) && position.unit.affine;
    endfunction

    function bit qualifies(position_t position, int list, logic [1:0] target);
      return is_inter(position) && position.unit.inter_dir[list] && position.unit.ref_idx[list] == target;
    endfunction

    function motion_vector_t position_mv(position_t position, int list);
      return make_mv(up(from16(position.unit.mv[list][0])), up(from16(position.unit.mv[list][1])));
    endfunction

    function int first_affine(int first, int second, int third);
      if (first >= 0 && is_affine(positions[first])) return first;
      if (second >= 0 && is_affine(positions[second])) return second;
      if (third >= 0 && is_affine(positions[third])) return third;
      return -1;
    endfunction

    // model of the affine CU that covers a position
    function affine_model_t neighbour_model(position_t position);
      affine_model_t model;
      cp_entry_t entry;
      unit_t first;
      unit_t last;
      int c0;
      int c1;
      model = '0;
      if (position.source == SOURCE_FIELD || position.source == SOURCE_COLUMN_SET) begin
        if (position.source == SOURCE_FIELD) entry = cp_store[current_set][position.unit.cp_index];
        else entry = cp_store[1 - current_set][position.unit.cp_index];
        if (!entry.written) add_fault(FAULT_UNWRITTEN);
        model.six_param = entry.six_param;
        model.log2_w = entry.log2_w;
        model.log2_h = entry.log2_h;
        model.origin_x = 12'(4 * int'(entry.cu_x) - (position.source == SOURCE_COLUMN_SET ? 128 : 0));
        model.origin_y = 12'(4 * int'(entry.cu_y));
        model.cp = entry.cp;
      end
      else begin
        c0 = int'(position.unit.first_column);
        c1 = c0 + (1 << (int'(position.unit.log2_w) - 3)) - 1;
        if (position.unit.log2_w < 3 || c1 > 959) begin
          add_fault(FAULT_UNWRITTEN);
          return model;
        end
        first = read_line(c0, position.source == SOURCE_HELD);
        last = read_line(c1, position.source == SOURCE_HELD);
        model.six_param = 0;
        model.log2_w = position.unit.log2_w;
        model.log2_h = 0;
        model.origin_x = 12'(8 * c0 - 128 * ctu_col);
        model.origin_y = 0;
        for (int list = 0; list < 2; list++) begin
          model.cp[list][0] = make_mv(up(from16(first.mv[list][0])), up(from16(first.mv[list][1])));
          model.cp[list][1] = make_mv(up(from16(last.mv[list][0])), up(from16(last.mv[list][1])));
          model.cp[list][2] = '0;
        end
      end
      return model;
    endfunction

    // control points of the current CU from a neighbour's model
    function motion_vector_t at_corner(affine_model_t model, int list, int corner);
      int px;
      int py;
      px = 4 * cu_x + (corner == 1 ? (1 << log2_w) : 0);
      py = 4 * cu_y + (corner == 2 ? (1 << log2_h) : 0);
      return extrapolate(model, list, px, py);
    endfunction

    function candidate_t inherited_candidate(position_t position);
      candidate_t candidate;
      affine_model_t model;
      candidate = '0;
      model = neighbour_model(position);
      candidate.inter_dir = position.unit.inter_dir;
      candidate.six_param = (position.source == SOURCE_FIELD || position.source == SOURCE_COLUMN_SET) ?
                            position.unit.six_param : 1'b0;
      for (int list = 0; list < 2; list++) begin
        if (candidate.inter_dir[list]) begin
          candidate.ref_idx[list] = position.unit.ref_idx[list];
          candidate.cp[list][0] = at_corner(model, list, 0);
          candidate.cp[list][1] = at_corner(model, list, 1);
          if (candidate.six_param) candidate.cp[list][2] = at_corner(model, list, 2);
        end
      end
      return candidate;
    endfunction

    // merge list
    function corner_t corner_from(int first, int second, int third);
      corner_t corner;
      int found;
      corner = '0;
      found = -1;
      if (first >= 0 && is_inter(positions[first])) found = first;
      else if (second >= 0 && is_inter(positions[second])) found = second;
      else if (third >= 0 && is_inter(positions[third])) found = third;
      if (found < 0) return corner;
      corner.present = 1;
      corner.inter_dir = positions[found].unit.inter_dir;
      for (int list = 0; list < 2; list++) begin
        if (corner.inter_dir[list]) begin
          corner.ref_idx[list] = positions[found].unit.ref_idx[list];
          corner.mv[list] = position_mv(positions[found], list);
        end
      end
      return corner;
    endfunction

    function corner_t collocated_corner();
      corner_t corner;
      logic [34:0] motion;
      corner = '0;
      corner.present = 1;
      for (int list = 0; list < 2; list++) begin
        motion = descriptor[48 + 35 * list +: 35];
        if (motion[0]) begin
          corner.inter_dir[list] = 1;
          corner.ref_idx[list] = motion[2:1];
          corner.mv[list] = make_mv(up(from16(motion[18:3])), up(from16(motion[34:19])));
        end
      end
      return corner;
    endfunction

    function motion_vector_t mv_sum(motion_vector_t a, motion_vector_t b, motion_vector_t c);
      return make_mv(clip18(from18(a.x) + from18(b.x) - from18(c.x)),
                     clip18(from18(a.y) + from18(b.y) - from18(c.y)));
    endfunction

    function candidate_t combination(int number);
      candidate_t candidate;
      int used[3];
      int count;
      bit usable;
      motion_vector_t c0;
      motion_vector_t c1;
      motion_vector_t c2;
      motion_vector_t c3;
      int shift;
      longint x;
      longint y;

      candidate = '0;
      case (number)
        1: begin used = '{0, 1, 2}; count = 3; end
        2: begin used = '{0, 1, 3}; count = 3; end
        3: begin used = '{0, 2, 3}; count = 3; end
        4: begin used = '{1, 2, 3}; count = 3; end
        5: begin used = '{0, 1, 0}; count = 2; end
        default: begin used = '{0, 2, 0}; count = 2; end
      endcase
      candidate.six_param = number <= 4;

      for (int list = 0; list < 2; list++) begin
        usable = 1;
        for (int index = 0; index < count; index++) begin
          if (!corners[used[index]].present || !corners[used[index]].inter_dir[list]) usable = 0;
          else if (corners[used[index]].ref_idx[list] != corners[used[0]].ref_idx[list]) usable = 0;
        end
        if (!usable) continue;

        candidate.inter_dir[list] = 1;
        candidate.ref_idx[list] = corners[used[0]].ref_idx[list];
        c0 = corners[0].mv[list];
        c1 = corners[1].mv[list];
        c2 = corners[2].mv[list];
        c3 = corners[3].mv[list];
        case (number)
          1: begin
            candidate.cp[list][0] = c0;
            candidate.cp[list][1] = c1;
            candidate.cp[list][2] = c2;
          end
          2: begin
            candidate.cp[list][0] = c0;
            candidate.cp[list][1] = c1;
            candidate.cp[list][2] = mv_sum(c3, c0, c1);
          end
          3: begin
            candidate.cp[list][0] = c0;
            candidate.cp[list][1] = mv_sum(c3, c0, c2);
            candidate.cp[list][2] = c2;
          end
          4: begin
            candidate.cp[list][0] = mv_sum(c1, c2, c3);
            candidate.cp[list][1] = c1;
            candidate.cp[list][2] = c2;
          end
          5: begin
            candidate.cp[list][0] = c0;
            candidate.cp[list][1] = c1;
          end
          default: begin
            shift = 7 + log2_w - log2_h;
            x = clip18(round7((from18(c0.x) <<< 7) + ((from18(c2.y) - from18(c0.y)) <<< shift)));
            y = clip18(round7((from18(c0.y) <<< 7) - ((from18(c2.x) - from18(c0.x)) <<< shift)));
            candidate.cp[list][0] = c0;
            candidate.cp[list][1] = make_mv(x, y);
          end
        endcase
      end
      return candidate;
    endfunction

    function void offer_merge(candidate_t candidate, inout int count);
      if (count >= 5) return;
      for (int index = 0; index < count; index++)
        if (merge_list[index] == candidate) return;
      merge_list[count] = candidate;
      count = count + 1;
    endfunction

    function void build_merge_list();
      int count;
      int left;
      int above;
      candidate_t zero;

      count = 0;
      left = first_affine(POSITION_A0, POSITION_A1, -1);
      above = first_affine(POSITION_B0, POSITION_B1, POSITION_B2);
      if (left >= 0) offer_merge(inherited_candidate(positions[left]), count);
      if (above >= 0) offer_merge(inherited_candidate(positions[above]), count);

      corners[0] = corner_from(POSITION_B2, POSITION_B3, POSITION_A2);
      corners[1] = corner_from(POSITION_B1, POSITION_B0, -1);
      corners[2] = corner_from(POSITION_A1, POSITION_A0, -1);
      corners[3] = collocated_corner();
      for (int number = 1; number <= 6; number++) begin
        candidate_t candidate;
        candidate = combination(number);
        if (candidate.inter_dir != 2'd0) offer_merge(candidate, count);
      end

      zero = '0;
      zero.inter_dir = bipred_zero ? 2'd3 : 2'd1;
      while (count < 5) begin
        merge_list[count] = zero;
        count = count + 1;
      end
      list_built = 1;
    endfunction

    // AMVP lists
    function void offer_amvp(int list, amvp_entry_t entry, inout int count);
      if (!six_param) entry[2] = '0;
      if (count >= 2) return;
      for (int index = 0; index < count; index++)
        if (amvp_list[list][index] == entry) return;
      amvp_list[list][count] = entry;
      count = count + 1;
    endfunction

    function amvp_entry_t translational_entry(position_t position, int list);
      amvp_entry_t entry;
      entry[0] = position_mv(position, list);
      entry[1] = entry[0];
      entry[2] = entry[0];
      return entry;
    endfunction

    function int first_qualifying(int list, int first, int second, int third);
      if (first >= 0 && qualifies(positions[first], list, ref_idx[list])) return first;
      if (second >= 0 && qualifies(positions[second], list, ref_idx[list])) return second;
      if (third >= 0 && qualifies(positions[third], list, ref_idx[list])) return third;
      return -1;
    endfunction

    function void build_amvp_list(int list);
      int count;
      int left;
      int above;
      int d0;
      int d1;
      int d2;
      amvp_entry_t entry;
      affine_model_t model;

      count = 0;
      left = first_affine(POSITION_A0, POSITION_A1, -1);
      above = first_affine(POSITION_B0, POSITION_B1, POSITION_B2);
      for (int side = 0; side < 2; side++) begin
        int found;
        found = side == 0 ? left : above;
        if (found >= 0 && qualifies(positions[found], list, ref_idx[list])) begin
          model = neighbour_model(positions[found]);
          entry[0] = at_corner(model, list, 0);
          entry[1] = at_corner(model, list, 1);
          entry[2] = at_corner(model, list, 2);
          offer_amvp(list, entry, count);
        end
      end

      d0 = first_qualifying(list, POSITION_B2, POSITION_B3, POSITION_A2);
      d1 = first_qualifying(list, POSITION_B1, POSITION_B0, -1);
      d2 = first_qualifying(list, POSITION_A1, POSITION_A0, -1);
      if (d0 >= 0 && d1 >= 0 && (d2 >= 0 || !six_param)) begin
        entry[0] = position_mv(positions[d0], list);
        entry[1] = position_mv(positions[d1], list);
        entry[2] = d2 >= 0 ? position_mv(positions[d2], list) : '0;
        offer_amvp(list, entry, count);
      end
      if (d0 >= 0) offer_amvp(list, translational_entry(positions[d0], list), count);
      if (d1 >= 0) offer_amvp(list, translational_entry(positions[d1], list), count);
      if (d2 >= 0) offer_amvp(list, translational_entry(positions[d2], list), count);

      while (count < 2) begin
        amvp_list[list][count] = '0;
        count = count + 1;
      end
    endfunction

    // model setup
    function void setup_translational();
      inter_dir = descriptor[23:22];
      ref_idx = '0;
      for (int list = 0; list < 2; list++) begin
        if (inter_dir[list]) begin
          ref_idx[list] = descriptor[24 + 2 * list +: 2];
          v0[list] = make_mv(up(from16(descriptor[48 + 32 * list +: 16])), up(from16(descriptor[64 + 32 * list +: 16])));
        end
      end
    endfunction

    function void setup_merge();
      int index;
      build_merge_list();
      index = int'(descriptor[21:19]);
      if (index > 4) begin
        index = 4;
        merge_index_error = 1;
        error_merge_index = 1;
      end
      selected = merge_list[index];
      six_param = selected.six_param;
      inter_dir = selected.inter_dir;
      ref_idx = selected.ref_idx;
      for (int list = 0; list < 2; list++) begin
        v0[list] = selected.cp[list][0];
        v1[list] = selected.cp[list][1];
        v2[list] = selected.cp[list][2];
      end
    endfunction

    function void setup_amvp();
      amvp_entry_t entry;
      six_param = descriptor[18];
      inter_dir = descriptor[23:22];
      ref_idx = '0;
      for (int list = 0; list < 2; list++)
        if (inter_dir[list]) ref_idx[list] = descriptor[24 + 2 * list +: 2];
      list_built = 1;

      selected = '0;
      selected.six_param = six_param;
      selected.inter_dir = inter_dir;
      selected.ref_idx = ref_idx;
      for (int list = 0; list < 2; list++) begin
        if (!inter_dir[list]) continue;
        build_amvp_list(list);
        entry = amvp_list[list][descriptor[28 + list]];
        for (int point = 0; point < 3; point++) begin
          if (point == 2 && !six_param) continue;
          selected.cp[list][point] = make_mv(
            clip18(from18(entry[point].x) + 4 * from12(descriptor[48 + 72 * list + 24 * point +: 12])),
            clip18(from18(entry[point].y) + 4 * from12(descriptor[60 + 72 * list + 24 * point +: 12])));
        end
        v0[list] = selected.cp[list][0];
        v1[list] = selected.cp[list][1];
        v2[list] = selected.cp[list][2];
      end
    endfunction

    function void setup_model();
      for (int list = 0; list < 2; list++) begin
        if (!inter_dir[list]) continue;
        gradients(v0[list], v1[list], v2[list], six_param, log2_w, log2_h,
                  dhx[list], dhy[list], dvx[list], dvy[list]);
        gradient_h[list] = make_mv(dhx[list], dhy[list]);
        gradient_v[list] = make_mv(dvx[list], dvy[list]);
      end
    endfunction

    function void write_cp_store();
      cp_entry_t entry;
      cp_index = affine_count;
      affine_count = affine_count + 1;
      entry = '0;
      entry.written = 1;
      for (int list = 0; list < 2; list++)
        if (inter_dir[list]) begin
          entry.cp[list][0] = v0[list];
          entry.cp[list][1] = v1[list];
          entry.cp[list][2] = v2[list];
        end
      entry.cu_x = 5'(cu_x);
      entry.cu_y = 5'(cu_y);
      entry.log2_w = 3'(log2_w);
      entry.log2_h = 3'(log2_h);
      entry.six_param = six_param;
      entry.inter_dir = inter_dir;
      entry.ref_idx = ref_idx;
      if (cp_index < 64) cp_store[current_set][cp_index] = entry;
      else add_fault(FAULT_DESCRIPTOR);
    endfunction

    // field
    function motion_vector_t subblock_mv(int list, int column, int row);
      int size;
      int centre_x;
      int centre_y;
      if (!inter_dir[list]) return '0;
      if (kind == 2'd1) return v0[list];
      size = sub8 ? 8 : 4;
      centre_x = size * column + size / 2;
      centre_y = size * row + size / 2;
      return evaluate(v0[list], dhx[list], dhy[list], dvx[list], dvy[list], centre_x, centre_y);
    endfunction

    function void make_beats();
      int size;
      int first_column;
      int first_row;
      int end_column;
      int end_row;
      int column;
      int row;
      logic [319:0] word;
      motion_vector_t mv;

      size = sub8 ? 8 : 4;
      first_column = 4 * cu_x / size;
      first_row = 4 * cu_y / size;
      end_column = first_column + (1 << log2_w) / size;
      end_row = first_row + (1 << log2_h) / size;

      for (int quad_y = first_row / 2; quad_y <= (end_row - 1) / 2; quad_y++) begin
        for (int quad_x = first_column / 2; quad_x <= (end_column - 1) / 2; quad_x++) begin
          word = '0;
          for (int lane = 0; lane < 4; lane++) begin
            column = 2 * quad_x + lane % 2;
            row = 2 * quad_y + lane / 2;
            if (column < first_column || column >= end_column || row < first_row || row >= end_row) continue;
            for (int list = 0; list < 2; list++) begin
              if (!inter_dir[list]) continue;
              mv = subblock_mv(list, column - first_column, row - first_row);
              word[LANE_BITS * lane + 36 * list +: 18] = mv.x;
              word[LANE_BITS * lane + 36 * list + 18 +: 18] = mv.y;
              word[LANE_BITS * lane + 72 + 2 * list +: 2] = ref_idx[list];
            end
            word[LANE_BITS * lane + 76] = 1'b1;
          end
          word[308 +: 4] = 4'(quad_x);
          word[312 +: 4] = 4'(quad_y);
          word[316 +: 2] = inter_dir;
          word[318] = sub8;
          beats.push_back(word);
        end
      end
    endfunction

    // write-back of the right column and bottom row
    function unit_t edge_unit(int x, int y);
      unit_t unit;
      motion_vector_t mv;
      int shift;
      unit = '0;
      unit.written = 1;
      unit.inter_dir = inter_dir;
      unit.ref_idx = ref_idx;
      unit.affine = kind[1];
      unit.six_param = kind[1] ? six_param : 1'b0;
      unit.cp_index = kind[1] ? 6'(cp_index) : 6'd0;
      unit.sub8 = sub8;
      unit.cu_x = 5'(cu_x);
      unit.log2_w = 3'(log2_w);
      shift = sub8 ? 1 : 0;
      for (int list = 0; list < 2; list++) begin
        if (!inter_dir[list]) continue;
        mv = subblock_mv(list, (x - cu_x) >> shift, (y - cu_y) >> shift);
        unit.mv[list][0] = 16'(down(from18(mv.x)));
        unit.mv[list][1] = 16'(down(from18(mv.y)));
      end
      return unit;
    endfunction

    function void write_back();
      int right;
      int bottom;
      unit_t unit;
      right = cu_x + width_units - 1;
      bottom = cu_y + height_units - 1;
      for (int y = cu_y; y <= bottom; y++) begin
        unit = edge_unit(right, y);
        field_store[right][y] = unit;
        if (right == 31) begin
          unit.first_column = 10'(16 * ctu_col + cu_x / 2);
          column_set[current_set][y] = unit;
        end
      end
      for (int x = cu_x; x < right; x++) field_store[x][bottom] = edge_unit(x, bottom);
    endfunction

    // debug
    function void show();
      $display("amv_model: CU %0d at (%0d, %0d) of CTU (%0d, %0d), %0dx%0d, kind %0d, discarded %0d, outside %0d",
               cu_count, cu_x, cu_y, ctu_col, ctu_row, 1 << log2_w, 1 << log2_h, kind, discarded, outside);
      for (int index = 0; index < 7; index++)
        $display("  position %0d: available %0d source %0d inter_dir %0d affine %0d", index,
                 positions[index].available, positions[index].source, positions[index].unit.inter_dir,
                 positions[index].unit.affine);
      if (kind == 2'd2) begin
        for (int index = 0; index < 5; index++)
          $display("  merge %0d: six %0d dir %0d ref %0d/%0d L0 (%0d,%0d) (%0d,%0d) (%0d,%0d) L1 (%0d,%0d) (%0d,%0d) (%0d,%0d)",
                   index, merge_list[index].six_param, merge_list[index].inter_dir,
                   merge_list[index].ref_idx[0], merge_list[index].ref_idx[1],
                   merge_list[index].cp[0][0].x, merge_list[index].cp[0][0].y,
                   merge_list[index].cp[0][1].x, merge_list[index].cp[0][1].y,
                   merge_list[index].cp[0][2].x, merge_list[index].cp[0][2].y,
                   merge_list[index].cp[1][0].x, merge_list[index].cp[1][0].y,
                   merge_list[index].cp[1][1].x, merge_list[index].cp[1][1].y,
                   merge_list[index].cp[1][2].x, merge_list[index].cp[1][2].y);
      end
      if (kind == 2'd3) begin
        for (int list = 0; list < 2; list++)
          for (int index = 0; index < 2; index++)
            $display("  amvp L%0d %0d: (%0d,%0d) (%0d,%0d) (%0d,%0d)", list, index,
                     amvp_list[list][index][0].x, amvp_list[list][index][0].y,
                     amvp_list[list][index][1].x, amvp_list[list][index][1].y,
                     amvp_list[list][index][2].x, amvp_list[list][index][2].y);
      end
      for (int list = 0; list < 2; list++)
        $display("  L%0d v0 (%0d,%0d) v1 (%0d,%0d) v2 (%0d,%0d) dh (%0d,%0d) dv (%0d,%0d)", list,
                 v0[list].x, v0[list].y, v1[list].x, v1[list].y, v2[list].x, v2[list].y,
                 dhx[list], dhy[list], dvx[list], dvy[list]);
      $display("  beats %0d, faults %0d", beats.size(), faults.size());
    endfunction

  endclass

endpackage

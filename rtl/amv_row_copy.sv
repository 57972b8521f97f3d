module amv_row_copy (
  input  logic               clk,
  input  logic               rst,

  // end of a ctu, at the first quad of its last cu or from the intake
  input  logic               ctu_end,
  input  logic [5:0]         ctu_col,
  input  logic [4:0]         ctu_columns,
  input  logic               last_row,
  input  logic               edges_idle,

  // fetch reads, then queued column-set writes, come first
  input  logic [1:0]         fetch_field_read,
  input  logic [3:0]         fetch_line_read,
  input  logic [3:0]         set_write,

  // field store banks 0 and 3, row 31
  output logic [1:0]         field_read,
  output logic [1:0][7:0]    field_address,
  output logic               field_write_block,
  input  logic [1:0][63:0]   field_mv_rdata,
  // cu_x[0] and sub8 of the reference word have no place in the line word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][22:0]   field_ref_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // line store
  output logic [3:0]         line_enable,
  output logic [3:0]         line_write,
  output logic [3:0][7:0]    line_address,
  output logic [3:0][90:0]   line_wdata,
  input  logic [3:0][90:0]   line_rdata,

  output logic [90:0]        held_b2,
  output logic [90:0]        held_c0,
  output logic               capture_busy,
  output logic               copy_done
);

  // capture of the two held entries
  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_CORNER,
    CAPTURE_CORNER_DATA,
    CAPTURE_FIRST,
    CAPTURE_FIRST_DATA
  } capture_state_t;

  capture_state_t capture_state;
  logic [5:0]     capture_col;
  logic [3:0]     line_busy;
  logic           corner_read;
  logic           first_read;

  assign line_busy = fetch_line_read | set_write;
  assign corner_read = capture_state == CAPTURE_CORNER && !line_busy[3];
  assign first_read = capture_state == CAPTURE_FIRST && line_busy == 4'd0;
  assign capture_busy = capture_state != CAPTURE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_state <= CAPTURE_IDLE;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (ctu_end) begin
            capture_state <= CAPTURE_CORNER;
          end
        end
        CAPTURE_CORNER: begin
          if (corner_read) begin
            capture_state <= CAPTURE_CORNER_DATA;
          end
        end
        CAPTURE_CORNER_DATA: begin
          capture_state <= CAPTURE_FIRST;
        end
        CAPTURE_FIRST: begin
          if (first_read) begin
            capture_state <= CAPTURE_FIRST_DATA;
          end
        end
        default: begin
          capture_state <= CAPTURE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_end) begin
      capture_col <= ctu_col;
    end
    if (capture_state == CAPTURE_CORNER_DATA) begin
      held_b2 <= line_rdata[3];
    end
    if (capture_state == CAPTURE_FIRST_DATA) begin
      held_c0 <= line_rdata[held_b2[76:75]];
    end
  end

  // copy request, armed once the ending cu has made its edge writes
  logic       request_valid;
  logic       request_armed;
  logic [5:0] request_col;
  logic [4:0] request_columns;

  // copy of row 31 as two streams. Even columns come from field bank 0 and go
  // to line banks 0 and 2, odd columns from field bank 3 to line banks 1 and 3.
  logic [1:0]      stream_active;
  logic            copy_active;
  logic [5:0]      copy_col;
  logic [1:0][3:0] copy_count;
  logic [1:0][3:0] read_index;
  logic [1:0][3:0] write_index;
  logic [1:0]      read_pending;
  logic            copy_start;
  logic [1:0]      reading;
  logic [1:0]      write_now;
  logic [1:0][1:0] write_bank;

  typedef struct packed {
    logic [5:0]  cp_index;
    logic [3:0]  column;
    logic [2:0]  log2_w;
    logic        six_param;
    logic        affine;
    logic [1:0]  inter_dir;
    logic [3:0]  ref_idx;
    logic [63:0] mv;
  } copy_entry_t;

  copy_entry_t     buffer [2][2];
  logic [1:0]      buffer_in;
  logic [1:0]      buffer_out;
  logic [1:0][1:0] buffer_count;
  logic [1:0][1:0] buffer_used;

  assign copy_active = stream_active != 2'd0;
  assign copy_start = request_valid & request_armed & ~capture_busy & ~copy_active;
  assign field_write_block = reading != 2'd0 || (request_valid && request_armed);
  assign copy_done = ~copy_active & ~request_valid;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_bank[s] = {write_index[s][0], 1'(s)};
      reading[s] = stream_active[s] & (read_index[s] != copy_count[s]);
      write_now[s] = stream_active[s] & (buffer_count[s] != 2'd0) & ~line_busy[write_bank[s]] & ~corner_read & ~first_read;
      buffer_used[s] = buffer_count[s] + {1'b0, read_pending[s]} - {1'b0, write_now[s]};
      field_read[s] = reading[s] & ~fetch_field_read[s] & (buffer_used[s] < 2'd2);
      field_address[s] = {4'hf, read_index[s][2:0], 1'(s)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_armed <= 1'b0;
    end else if (ctu_end & ~last_row) begin
      request_valid <= 1'b1;
      request_armed <= 1'b0;
    end else if (copy_start) begin
      request_valid <= 1'b0;
      request_armed <= 1'b0;
    end else if (request_valid & edges_idle) begin
      request_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_end) begin
      request_col <= ctu_col;
      request_columns <= ctu_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= '0;
      read_index <= '0;
      write_index <= '0;
      read_pending <= '0;
      buffer_in <= '0;
      buffer_out <= '0;
      buffer_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (copy_start) begin
          stream_active[s] <= request_columns > 5'(s);
          read_index[s] <= '0;
          write_index[s] <= '0;
        end else begin
          if (field_read[s]) begin
            read_index[s] <= read_index[s] + 4'd1;
          end
          if (write_now[s]) begin
            write_index[s] <= write_index[s] + 4'd1;
            if (write_index[s] + 4'd1 == copy_count[s]) begin
              stream_active[s] <= 1'b0;
            end
          end
        end
        read_pending[s] <= field_read[s];
        if (read_pending[s]) begin
          buffer_in[s] <= ~buffer_in[s];
        end
        if (write_now[s]) begin
          buffer_out[s] <= ~buffer_out[s];
        end
        buffer_count[s] <= buffer_count[s] + {1'b0, read_pending[s]} - {1'b0, write_now[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_col <= request_col;
      copy_count[0] <= 4'((request_columns + 5'd1) >> 1);
      copy_count[1] <= request_columns[4:1];
    end
    for (int s = 0; s < 2; s++) begin
      if (read_pending[s]) begin
        buffer[s][buffer_in[s]].cp_index <= field_ref_rdata[s][12:7];
        buffer[s][buffer_in[s]].column <= field_ref_rdata[s][18:15];
        buffer[s][buffer_in[s]].log2_w <= field_ref_rdata[s][21:19];
        buffer[s][buffer_in[s]].six_param <= field_ref_rdata[s][22];
        buffer[s][buffer_in[s]].affine <= field_ref_rdata[s][6];
        buffer[s][buffer_in[s]].inter_dir <= field_ref_rdata[s][5:4];
        buffer[s][buffer_in[s]].ref_idx <= field_ref_rdata[s][3:0];
        buffer[s][buffer_in[s]].mv <= field_mv_rdata[s];
      end
    end
  end

  // line store ports: capture reads, then copy writes
  logic [1:0][90:0] copy_word;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      copy_entry_t head;

      head = buffer[s][buffer_out[s]];
      copy_word[s] = {head.cp_index, copy_col, head.column, head.log2_w, head.six_param, head.affine, head.inter_dir, head.ref_idx, head.mv};
    end

    for (int l = 0; l < 4; l++) begin
      line_write[l] = write_now[l % 2] & (write_bank[l % 2] == 2'(l));
      line_address[l] = {copy_col, write_index[l % 2][2:1]};
      line_wdata[l] = copy_word[l % 2];
      if (corner_read) begin
        line_enable[l] = l == 3;
        line_address[l] = {capture_col, 2'b11};
      end else if (first_read) begin
        // the first column of the cu above is read in every bank, so no bank
        // choice hangs on read data that can be undefined in the first ctu row
        line_enable[l] = 1'b1;
        line_address[l] = held_b2[84:77];
      end else begin
        line_enable[l] = line_write[l];
      end
    end
  end

  // hazards that the intake interlock rules out
  assert property (@(posedge clk) disable iff (rst) ctu_end |-> !capture_busy);
  assert property (@(posedge clk) disable iff (rst) ctu_end && !last_row |-> !request_valid || copy_start);

endmodule

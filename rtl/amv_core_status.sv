module amv_core_status (
  input  logic        clk,
  input  logic        rst,

  // events and levels from the core
  input  logic        cu_accepted,
  input  logic        latency_valid,
  input  logic [7:0]  latency,
  input  logic        discard_event,
  input  logic        outside_event,
  input  logic        merge_index_error,
  input  logic        busy,
  input  logic        wait_first,
  input  logic        output_stall,

  // requests from the cfg domain
  input  logic        latency_clear,
  input  logic [2:0]  error_clear,

  output logic        status_busy,
  output logic        status_core_reset,
  output logic        status_wait_first,
  output logic        status_output_wait,
  output logic [2:0]  error_flags,
  output logic [31:0] cu_count,
  output logic [7:0]  list_latency
);

  logic       latency_clear_seen;
  logic [2:0] error_clear_seen;
  logic       latency_clear_now;
  logic [2:0] error_clear_now;

  // A request stays high for one cfg_clk cycle, which is two core cycles, and acts in the first.
  // The followers are not reset, so a core reset never makes up or repeats a request.
  always_ff @(posedge clk) begin
    latency_clear_seen <= latency_clear;
    error_clear_seen <= error_clear;
  end

  assign latency_clear_now = latency_clear & ~latency_clear_seen;
  assign error_clear_now = error_clear & ~error_clear_seen;

  // cu count
  always_ff @(posedge clk) begin
    if (rst)
      cu_count <= '0;
    else if (cu_accepted)
      cu_count <= cu_count + 32'd1;
  end

  // longest list latency, a time arriving with the clear is kept
  always_ff @(posedge clk) begin
    if (rst)
      list_latency <= '0;
    else if (latency_clear_now)
      list_latency <= latency_valid ? latency : 8'd0;
    else if (latency_valid && latency > list_latency)
      list_latency <= latency;
  end

  // error flags, a new event wins over the clear
  always_ff @(posedge clk) begin
    if (rst)
      error_flags <= 3'b000;
    else
      error_flags <= (error_flags & ~error_clear_now) | {outside_event, merge_index_error, discard_event};
  end

  // status levels
  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
      status_wait_first <= 1'b0;
      status_output_wait <= 1'b0;
    end else begin
      status_busy <= busy;
      status_wait_first <= wait_first;
      status_output_wait <= output_stall;
    end
  end

  assign status_core_reset = rst;

endmodule

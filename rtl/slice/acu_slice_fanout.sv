// Slice response fan-out: bank response buffer, waiter list walk (F0), F1 and F2, response register.
module acu_slice_fanout
  import acu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BANK RESPONSE
  input  logic                  bank_rsp_valid,
  input  logic [BANK_RSP_W-1:0] bank_rsp_data,

  // ISSUED ENTRIES
  input  logic                  inflight_push,
  input  logic [7:0]            inflight_head,
  input  logic [4:0]            inflight_count,
  output logic                  complete,

  // WAITER RECORD READ
  output logic [1:0]            record_read,       // one per macro
  output logic [6:0]            record_read_addr,
  input  logic [63:0]           record_read_data0,
  input  logic [63:0]           record_read_data1,
  output logic                  walk_release,
  output logic [7:0]            walk_record,

  // ERROR QUEUE
  input  logic                  error_valid,
  input  logic [2:0]            error_source,
  input  logic [12:0]           error_tag,
  input  logic [1:0]            error_status,
  output logic                  error_pop,

  // RESPONSE
  output logic                  xrsp_valid,
  output logic [XRSP_W-1:0]     xrsp_data,
  input  logic                  xrsp_credit
);

  localparam int SLOTS = BANK_RSP_DEPTH;
  localparam int PTR_W = $clog2(SLOTS);
  // Cycles that the oldest error may wait before record reads give way to it (a power of two).
  localparam int ERROR_WAIT = 8;
  localparam int WAIT_W = $clog2(ERROR_WAIT) + 1;

  logic [63:0]      buffer_slot [SLOTS];
  logic [SLOTS-1:0] buffer_clk;
  logic [PTR_W-1:0] buffer_write_ptr;
  logic [PTR_W-1:0] buffer_read_ptr;
  logic [PTR_W:0]   buffer_fill;

  logic [7:0]       inflight_head_slot [SLOTS];
  logic [4:0]       inflight_count_slot [SLOTS];
  logic [SLOTS-1:0] inflight_clk;
  logic [PTR_W-1:0] inflight_write_ptr;
  logic [PTR_W-1:0] inflight_read_ptr;

  logic [3:0]       credits;
  logic [WAIT_W-1:0] error_wait;
  logic             error_urgent;
  logic [4:0]       walk_remaining;
  logic             walk_active;
  logic             start;
  logic             read;
  logic [4:0]       remaining;
  logic [63:0]      record;
  logic [7:0]       chain_next;
  logic [7:0]       read_record;

  logic             f0_valid;
  logic             f0_macro;
  logic [PTR_W-1:0] f0_buffer;
  logic             f1_clk;
  logic             f1_valid;
  logic [31:0]      f1_prefix;
  logic [7:0]       f1_next;
  logic             f1_lane_first;
  logic [2:0]       f1_source;
  logic [12:0]      f1_tag;
  logic             f1_lane;
  logic [8:0]       f1_flags;
  logic [63:0]      f1_x;

  logic [31:0]      x_lane;
  logic [31:0]      combined;
  logic [31:0]      own_lane;
  logic [63:0]      response_data;
  logic [XRSP_W-1:0] response;
  logic             response_load;
  logic             response_clk;

  // BANK RESPONSE BUFFER
  for (genvar i = 0; i < SLOTS; i++) begin : g_buffer
    acu_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_rsp_valid && buffer_write_ptr == PTR_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    logic [63:0] data;

    always_ff @(posedge buffer_clk[i]) begin
      data <= bank_rsp_data;
    end

    assign buffer_slot[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      buffer_fill      <= '0;
    end else begin
      buffer_write_ptr <= buffer_write_ptr + PTR_W'(bank_rsp_valid);
      buffer_read_ptr  <= buffer_read_ptr + PTR_W'(complete);
      buffer_fill      <= buffer_fill + (PTR_W+1)'(bank_rsp_valid) - (PTR_W+1)'(complete);
    end
  end

  // IN-FLIGHT FIFO
  // At most eight commands are outstanding, so neither this FIFO nor the response buffer can overflow.
  for (genvar i = 0; i < SLOTS; i++) begin : g_inflight
    acu_clock_gate u_gate (
      .clk       (clk),
      .enable    (inflight_push && inflight_write_ptr == PTR_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (inflight_clk[i])
    );

    logic [7:0] head;
    logic [4:0] count;

    always_ff @(posedge inflight_clk[i]) begin
      head  <= inflight_head;
      count <= inflight_count;
    end

    assign inflight_head_slot[i] = head;
    assign inflight_count_slot[i] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_write_ptr <= '0;
      inflight_read_ptr  <= '0;
    end else begin
      inflight_write_ptr <= inflight_write_ptr + PTR_W'(inflight_push);
      inflight_read_ptr  <= inflight_read_ptr + PTR_W'(complete);
    end
  end

  // F0 RECORD WALK
  // The next pointer comes straight from the macro when its record was read in the last cycle,
  // else from F1, which holds the last record read while the walk waits for a credit.
  assign record = f0_macro ? record_read_data1 : record_read_data0;
  assign chain_next = f0_valid ? record[39:32] : f1_next;

  assign walk_active = walk_remaining != 5'd0;
  assign start = ~walk_active & (buffer_fill != '0);
  assign read = (walk_active | start) & (credits != 4'd0)
              & ~(error_urgent & ((f0_valid & f1_valid) | (credits == 4'd1)));
  assign read_record = walk_active ? chain_next : inflight_head_slot[inflight_read_ptr];
  assign remaining = (walk_active ? walk_remaining : inflight_count_slot[inflight_read_ptr]) - 5'd1;
  assign complete = read & (remaining == 5'd0);

  assign record_read[0] = read & ~read_record[7];
  assign record_read[1] = read & read_record[7];
  assign record_read_addr = read_record[6:0];
  assign walk_release = read;
  assign walk_record = read_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_remaining <= '0;
      f0_valid       <= 1'b0;
    end else begin
      if (read)
        walk_remaining <= remaining;
      f0_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      f0_macro    <= read_record[7];
      f0_buffer <= buffer_read_ptr;
    end
  end

  // ERROR RESPONSES
  // The oldest error is sent in every cycle in which no record read two cycles before loads the
  // response register and a credit remains after this cycle's record read. Once it has waited
  // ERROR_WAIT cycles, a read is skipped when the reads of the two cycles before fill the next two
  // register slots, which frees the slot after them, or when it would take the last credit.
  assign error_urgent = error_wait[WAIT_W-1];
  assign error_pop = error_valid & ~f1_valid & (credits != 4'd0) & ~(read & (credits == 4'd1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_wait <= '0;
    else if (error_pop)
      error_wait <= '0;
    else if (error_valid & ~error_urgent)
      error_wait <= error_wait + WAIT_W'(1);
  end

  // RESPONSE CREDITS

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(XRSP_DEPTH);
    else
      credits <= credits + 4'(xrsp_credit) - 4'(read) - 4'(error_pop);
  end

  // F1 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      f1_valid <= 1'b0;
    else
      f1_valid <= f0_valid;
  end

  acu_clock_gate u_f1_gate (
    .clk       (clk),
    .enable    (f0_valid),
    .scan_en   (scan_en),
    .gated_clk (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_prefix     <= record[31:0];
    f1_next       <= record[39:32];
    f1_lane_first <= record[40];
    f1_source     <= record[43:41];
    f1_tag        <= record[56:44];
    f1_lane       <= record[57];
    f1_x          <= buffer_slot[f0_buffer];
  end

  for (genvar k = 0; k < 9; k++) begin : g_flag
    always_ff @(posedge f1_clk) begin
      f1_flags[k] <= record[61:58] == 4'(k);
    end
  end

  // F2 RESPONSE ALU
  // A lane-first waiter, compare-and-swap included, receives X unchanged.
  assign x_lane = f1_lane ? f1_x[63:32] : f1_x[31:0];

  acu_alu u_alu (
    .op_add    (f1_flags[OP_ADD]),
    .op_smin   (f1_flags[OP_SMIN]),
    .op_smax   (f1_flags[OP_SMAX]),
    .op_umin   (f1_flags[OP_UMIN]),
    .op_umax   (f1_flags[OP_UMAX]),
    .op_and    (f1_flags[OP_AND]),
    .op_or     (f1_flags[OP_OR]),
    .op_xor    (f1_flags[OP_XOR]),
    .op_xchg   (f1_flags[OP_XCHG]),
    .old_value (x_lane),
    .operand   (f1_prefix),
    .result    (combined)
  );

  assign own_lane = f1_lane_first ? x_lane : combined;
  assign response_data = f1_lane ? {own_lane, f1_x[31:0]} : {f1_x[63:32], own_lane};

  always_comb begin
    if (f1_valid)
      response = {f1_source, f1_tag, ST_OK, response_data};
    else
      response = {error_source, error_tag, 1'b0, error_status, 64'd0};
  end

  // RESPONSE REGISTER
  assign response_load = f1_valid | error_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      xrsp_valid <= 1'b0;
    else
      xrsp_valid <= response_load;
  end

  acu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n)
      xrsp_data <= '0;
    else
      xrsp_data <= response;
  end

endmodule

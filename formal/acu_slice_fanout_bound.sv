// Error-response bound of the slice fan-out under every input pattern the interface allows.
module acu_slice_fanout_bound
  import acu_pkg::*;
(
  input logic                  clk,

  input logic                  bank_rsp_valid,
  input logic [BANK_RSP_W-1:0] bank_rsp_data,
  input logic                  inflight_push,
  input logic [7:0]            inflight_head,
  input logic [4:0]            inflight_count,
  input logic [63:0]           record_read_data0,
  input logic [63:0]           record_read_data1,
  input logic                  error_valid,
  input logic [2:0]            error_source,
  input logic [12:0]           error_tag,
  input logic [1:0]            error_status,
  input logic                  xrsp_credit
);

  localparam int BOUND = 10;      // cycles from becoming the oldest to the pop, with a credit held
  localparam int ERROR_WAIT = 8;  // cycles before record reads give way

  logic              rst_n = 1'b0;
  logic              complete;
  logic [1:0]        record_read;
  logic [6:0]        record_read_addr;
  logic              walk_release;
  logic [7:0]        walk_record;
  logic              error_pop;
  logic              xrsp_valid;
  logic [XRSP_W-1:0] xrsp_data;

  // RESET
  always_ff @(posedge clk)
    rst_n <= 1'b1;

  // DESIGN
  acu_slice_fanout u_fanout (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .inflight_push     (inflight_push),
    .inflight_head     (inflight_head),
    .inflight_count    (inflight_count),
    .complete          (complete),
    .record_read       (record_read),
    .record_read_addr  (record_read_addr),
    .record_read_data0 (record_read_data0),
    .record_read_data1 (record_read_data1),
    .walk_release      (walk_release),
    .walk_record       (walk_record),
    .error_valid       (error_valid),
    .error_source      (error_source),
    .error_tag         (error_tag),
    .error_status      (error_status),
    .error_pop         (error_pop),
    .xrsp_valid        (xrsp_valid),
    .xrsp_data         (xrsp_data),
    .xrsp_credit       (xrsp_credit)
  );

  // INTERFACE HISTORY
  logic [3:0]  commands;      // pushed and not completed
  logic [3:0]  unanswered;    // pushed and without a bank response
  logic [3:0]  outstanding;   // sent on xrsp and not credited
  logic [1:0]  read_history;  // record reads one and two cycles before
  logic        error_held;    // the oldest error waited in the last cycle and stays the oldest
  logic [17:0] error_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commands     <= '0;
      unanswered   <= '0;
      outstanding  <= '0;
      read_history <= '0;
      error_held   <= 1'b0;
    end else begin
      commands     <= commands + 4'(inflight_push) - 4'(complete);
      unanswered   <= unanswered + 4'(inflight_push) - 4'(bank_rsp_valid);
      outstanding  <= outstanding + 4'(xrsp_valid) - 4'(xrsp_credit);
      read_history <= {read_history[0], walk_release};
      error_held   <= error_valid & ~error_pop;
    end
    error_fields <= {error_source, error_tag, error_status};
  end

  // ENVIRONMENT
  // A credit may come back in the cycle its response is on xrsp.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (inflight_push)
        assume (commands < 4'(BANK_RSP_DEPTH));
      if (bank_rsp_valid)
        assume (unanswered != 4'd0);
      if (xrsp_credit)
        assume (outstanding + 4'(xrsp_valid) != 4'd0);
      if (error_held)
        assume (error_valid && {error_source, error_tag, error_status} == error_fields);
    end
  end

  // ERROR AGE
  // The age stops one past the bound, which still tells a pop at the bound from a later one.
  logic [3:0] age;
  logic [3:0] age_next;

  assign age = error_held ? age_next : 4'd0;

  always_ff @(posedge clk)
    age_next <= (age > 4'(BOUND)) ? age : age + 4'd1;

  // CREDITS
  logic [5:0] credits_held;

  assign credits_held = 6'(XRSP_DEPTH) - 6'(outstanding) - 6'(xrsp_valid) - 6'(read_history[0]) - 6'(read_history[1]);

  // PROPERTIES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (error_valid && age >= 4'(BOUND) && u_fanout.credits != 4'd0)
        assert (error_pop);
      if (error_pop)
        assert (u_fanout.credits != 4'd0 && !u_fanout.f1_valid && !read_history[1]);
      assert (6'(u_fanout.credits) == credits_held);
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (u_fanout.f0_valid == read_history[0] && u_fanout.f1_valid == read_history[1]);
      assert (u_fanout.error_wait == (!error_valid ? 4'd0 : (age > 4'(ERROR_WAIT)) ? 4'(ERROR_WAIT) : age));
    end
  end

  // REACHABILITY
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (error_pop && age == 4'(BOUND));
      cover (error_pop && age > 4'(BOUND));
    end
  end

endmodule

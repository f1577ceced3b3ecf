module acu_top_tb;
  import acu_pkg::*;
  import acu_tb_pkg::*;

  localparam int RESET_CYCLES = 4;            // minimum assertion at the top
  localparam int FIRST_CREDIT = 4;            // first sm<i>_req_credit after reset
  localparam longint CYCLE_LIMIT = 40000;

  // CLOCK
  real  period_ns;
  logic clk_core;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  // PORTS
  logic                  rst_n;
  logic                  scan_en;
  logic [35:0]           scan_in;
  logic [35:0]           scan_out;

  logic                  sm_req_valid    [8];
  logic [REQ_W-1:0]      sm_req_data     [8];
  logic                  sm_rsp_credit   [8];
  logic                  bank_cmd_credit [8];
  logic                  bank_rsp_valid  [8];
  logic [BANK_RSP_W-1:0] bank_rsp_data   [8];

  logic                  sm_req_credit   [8];
  logic                  sm_rsp_valid    [8];
  logic [RSP_W-1:0]      sm_rsp_data     [8];
  logic                  bank_cmd_valid  [8];
  logic [CMD_W-1:0]      bank_cmd_data   [8];

  logic                  model_sm_req_credit  [8];
  logic                  model_sm_rsp_valid   [8];
  logic [RSP_W-1:0]      model_sm_rsp_data    [8];
  logic                  model_bank_cmd_valid [8];
  logic [CMD_W-1:0]      model_bank_cmd_data  [8];

  acu_top dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .sm0_req_valid     (sm_req_valid[0]),
    .sm0_req_data      (sm_req_data[0]),
    .sm0_req_credit    (sm_req_credit[0]),
    .sm0_rsp_valid     (sm_rsp_valid[0]),
    .sm0_rsp_data      (sm_rsp_data[0]),
    .sm0_rsp_credit    (sm_rsp_credit[0]),
    .bank0_cmd_valid   (bank_cmd_valid[0]),
    .bank0_cmd_data    (bank_cmd_data[0]),
    .bank0_cmd_credit  (bank_cmd_credit[0]),
    .bank0_rsp_valid   (bank_rsp_valid[0]),
    .bank0_rsp_data    (bank_rsp_data[0]),
    .sm1_req_valid     (sm_req_valid[1]),
    .sm1_req_data      (sm_req_data[1]),
    .sm1_req_credit    (sm_req_credit[1]),
    .sm1_rsp_valid     (sm_rsp_valid[1]),
    .sm1_rsp_data      (sm_rsp_data[1]),
    .sm1_rsp_credit    (sm_rsp_credit[1]),
    .bank1_cmd_valid   (bank_cmd_valid[1]),
    .bank1_cmd_data    (bank_cmd_data[1]),
    .bank1_cmd_credit  (bank_cmd_credit[1]),
    .bank1_rsp_valid   (bank_rsp_valid[1]),
    .bank1_rsp_data    (bank_rsp_data[1]),
    .sm2_req_valid     (sm_req_valid[2]),
    .sm2_req_data      (sm_req_data[2]),
    .sm2_req_credit    (sm_req_credit[2]),
    .sm2_rsp_valid     (sm_rsp_valid[2]),
    .sm2_rsp_data      (sm_rsp_data[2]),
    .sm2_rsp_credit    (sm_rsp_credit[2]),
    .bank2_cmd_valid   (bank_cmd_valid[2]),
    .bank2_cmd_data    (bank_cmd_data[2]),
    .bank2_cmd_credit  (bank_cmd_credit[2]),
    .bank2_rsp_valid   (bank_rsp_valid[2]),
    .bank2_rsp_data    (bank_rsp_data[2]),
    .sm3_req_valid     (sm_req_valid[3]),
    .sm3_req_data      (sm_req_data[3]),
    .sm3_req_credit    (sm_req_credit[3]),
    .sm3_rsp_valid     (sm_rsp_valid[3]),
    .sm3_rsp_data      (sm_rsp_data[3]),
    .sm3_rsp_credit    (sm_rsp_credit[3]),
    .bank3_cmd_valid   (bank_cmd_valid[3]),
    .bank3_cmd_data    (bank_cmd_data[3]),
    .bank3_cmd_credit  (bank_cmd_credit[3]),
    .bank3_rsp_valid   (bank_rsp_valid[3]),
    .bank3_rsp_data    (bank_rsp_data[3]),
    .sm4_req_valid     (sm_req_valid[4]),
    .sm4_req_data      (sm_req_data[4]),
    .sm4_req_credit    (sm_req_credit[4]),
    .sm4_rsp_valid     (sm_rsp_valid[4]),
    .sm4_rsp_data      (sm_rsp_data[4]),
    .sm4_rsp_credit    (sm_rsp_credit[4]),
    .bank4_cmd_valid   (bank_cmd_valid[4]),
    .bank4_cmd_data    (bank_cmd_data[4]),
    .bank4_cmd_credit  (bank_cmd_credit[4]),
    .bank4_rsp_valid   (bank_rsp_valid[4]),
    .bank4_rsp_data    (bank_rsp_data[4]),
    .sm5_req_valid     (sm_req_valid[5]),
    .sm5_req_data      (sm_req_data[5]),
    .sm5_req_credit    (sm_req_credit[5]),
    .sm5_rsp_valid     (sm_rsp_valid[5]),
    .sm5_rsp_data      (sm_rsp_data[5]),
    .sm5_rsp_credit    (sm_rsp_credit[5]),
    .bank5_cmd_valid   (bank_cmd_valid[5]),
    .bank5_cmd_data    (bank_cmd_data[5]),
    .bank5_cmd_credit  (bank_cmd_credit[5]),
    .bank5_rsp_valid   (bank_rsp_valid[5]),
    .bank5_rsp_data    (bank_rsp_data[5]),
    .sm6_req_valid     (sm_req_valid[6]),
    .sm6_req_data      (sm_req_data[6]),
    .sm6_req_credit    (sm_req_credit[6]),
    .sm6_rsp_valid     (sm_rsp_valid[6]),
    .sm6_rsp_data      (sm_rsp_data[6]),
    .sm6_rsp_credit    (sm_rsp_credit[6]),
    .bank6_cmd_valid   (bank_cmd_valid[6]),
    .bank6_cmd_data    (bank_cmd_data[6]),
    .bank6_cmd_credit  (bank_cmd_credit[6]),
    .bank6_rsp_valid   (bank_rsp_valid[6]),
    .bank6_rsp_data    (bank_rsp_data[6]),
    .sm7_req_valid     (sm_req_valid[7]),
    .sm7_req_data      (sm_req_data[7]),
    .sm7_req_credit    (sm_req_credit[7]),
    .sm7_rsp_valid     (sm_rsp_valid[7]),
    .sm7_rsp_data      (sm_rsp_data[7]),
    .sm7_rsp_credit    (sm_rsp_credit[7]),
    .bank7_cmd_valid   (bank_cmd_valid[7]),
    .bank7_cmd_data    (bank_cmd_data[7]),
    .bank7_cmd_credit  (bank_cmd_credit[7]),
    .bank7_rsp_valid   (bank_rsp_valid[7]),
    .bank7_rsp_data    (bank_rsp_data[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  acu_top_model model (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .sm0_req_valid     (sm_req_valid[0]),
    .sm0_req_data      (sm_req_data[0]),
    .sm0_req_credit    (model_sm_req_credit[0]),
    .sm0_rsp_valid     (model_sm_rsp_valid[0]),
    .sm0_rsp_data      (model_sm_rsp_data[0]),
    .sm0_rsp_credit    (sm_rsp_credit[0]),
    .bank0_cmd_valid   (model_bank_cmd_valid[0]),
    .bank0_cmd_data    (model_bank_cmd_data[0]),
    .bank0_cmd_credit  (bank_cmd_credit[0]),
    .bank0_rsp_valid   (bank_rsp_valid[0]),
    .bank0_rsp_data    (bank_rsp_data[0]),
    .sm1_req_valid     (sm_req_valid[1]),
    .sm1_req_data      (sm_req_data[1]),
    .sm1_req_credit    (model_sm_req_credit[1]),
    .sm1_rsp_valid     (model_sm_rsp_valid[1]),
    .sm1_rsp_data      (model_sm_rsp_data[1]),
    .sm1_rsp_credit    (sm_rsp_credit[1]),
    .bank1_cmd_valid   (model_bank_cmd_valid[1]),
    .bank1_cmd_data    (model_bank_cmd_data[1]),
    .bank1_cmd_credit  (bank_cmd_credit[1]),
    .bank1_rsp_valid   (bank_rsp_valid[1]),
    .bank1_rsp_data    (bank_rsp_data[1]),
    .sm2_req_valid     (sm_req_valid[2]),
    .sm2_req_data      (sm_req_data[2]),
    .sm2_req_credit    (model_sm_req_credit[2]),
    .sm2_rsp_valid     (model_sm_rsp_valid[2]),
    .sm2_rsp_data      (model_sm_rsp_data[2]),
    .sm2_rsp_credit    (sm_rsp_credit[2]),
    .bank2_cmd_valid   (model_bank_cmd_valid[2]),
    .bank2_cmd_data    (model_bank_cmd_data[2]),
    .bank2_cmd_credit  (bank_cmd_credit[2]),
    .bank2_rsp_valid   (bank_rsp_valid[2]),
    .bank2_rsp_data    (bank_rsp_data[2]),
    .sm3_req_valid     (sm_req_valid[3]),
    .sm3_req_data      (sm_req_data[3]),
    .sm3_req_credit    (model_sm_req_credit[3]),
    .sm3_rsp_valid     (model_sm_rsp_valid[3]),
    .sm3_rsp_data      (model_sm_rsp_data[3]),
    .sm3_rsp_credit    (sm_rsp_credit[3]),
    .bank3_cmd_valid   (model_bank_cmd_valid[3]),
    .bank3_cmd_data    (model_bank_cmd_data[3]),
    .bank3_cmd_credit  (bank_cmd_credit[3]),
    .bank3_rsp_valid   (bank_rsp_valid[3]),
    .bank3_rsp_data    (bank_rsp_data[3]),
    .sm4_req_valid     (sm_req_valid[4]),
    .sm4_req_data      (sm_req_data[4]),
    .sm4_req_credit    (model_sm_req_credit[4]),
    .sm4_rsp_valid     (model_sm_rsp_valid[4]),
    .sm4_rsp_data      (model_sm_rsp_data[4]),
    .sm4_rsp_credit    (sm_rsp_credit[4]),
    .bank4_cmd_valid   (model_bank_cmd_valid[4]),
    .bank4_cmd_data    (model_bank_cmd_data[4]),
    .bank4_cmd_credit  (bank_cmd_credit[4]),
    .bank4_rsp_valid   (bank_rsp_valid[4]),
    .bank4_rsp_data    (bank_rsp_data[4]),
    .sm5_req_valid     (sm_req_valid[5]),
    .sm5_req_data      (sm_req_data[5]),
    .sm5_req_credit    (model_sm_req_credit[5]),
    .sm5_rsp_valid     (model_sm_rsp_valid[5]),
    .sm5_rsp_data      (model_sm_rsp_data[5]),
    .sm5_rsp_credit    (sm_rsp_credit[5]),
    .bank5_cmd_valid   (model_bank_cmd_valid[5]),
    .bank5_cmd_data    (model_bank_cmd_data[5]),
    .bank5_cmd_credit  (bank_cmd_credit[5]),
    .bank5_rsp_valid   (bank_rsp_valid[5]),
    .bank5_rsp_data    (bank_rsp_data[5]),
    .sm6_req_valid     (sm_req_valid[6]),
    .sm6_req_data      (sm_req_data[6]),
    .sm6_req_credit    (model_sm_req_credit[6]),
    .sm6_rsp_valid     (model_sm_rsp_valid[6]),
    .sm6_rsp_data      (model_sm_rsp_data[6]),
    .sm6_rsp_credit    (sm_rsp_credit[6]),
    .bank6_cmd_valid   (model_bank_cmd_valid[6]),
    .bank6_cmd_data    (model_bank_cmd_data[6]),
    .bank6_cmd_credit  (bank_cmd_credit[6]),
    .bank6_rsp_valid   (bank_rsp_valid[6]),
    .bank6_rsp_data    (bank_rsp_data[6]),
    .sm7_req_valid     (sm_req_valid[7]),
    .sm7_req_data      (sm_req_data[7]),
    .sm7_req_credit    (model_sm_req_credit[7]),
    .sm7_rsp_valid     (model_sm_rsp_valid[7]),
    .sm7_rsp_data      (model_sm_rsp_data[7]),
    .sm7_rsp_credit    (sm_rsp_credit[7]),
    .bank7_cmd_valid   (model_bank_cmd_valid[7]),
    .bank7_cmd_data    (model_bank_cmd_data[7]),
    .bank7_cmd_credit  (bank_cmd_credit[7]),
    .bank7_rsp_valid   (bank_rsp_valid[7]),
    .bank7_rsp_data    (bank_rsp_data[7])
  );

  // BANKS
  logic   checking;
  int     bank_take_percent    [8];
  int     bank_respond_percent [8];
  int     bank_latency_min     [8];
  int     bank_latency_max     [8];
  int     bank_errors          [8];
  longint bank_commands_taken  [8];

  for (genvar i = 0; i < 8; i++) begin : g_bank
    acu_bank_bfm u_bank (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .check           (checking),
      .take_percent    (bank_take_percent[i]),
      .respond_percent (bank_respond_percent[i]),
      .latency_min     (bank_latency_min[i]),
      .latency_max     (bank_latency_max[i]),
      .cmd_valid       (bank_cmd_valid[i]),
      .cmd_data        (bank_cmd_data[i]),
      .cmd_credit      (bank_cmd_credit[i]),
      .rsp_valid       (bank_rsp_valid[i]),
      .rsp_data        (bank_rsp_data[i]),
      .errors          (bank_errors[i]),
      .commands_taken  (bank_commands_taken[i])
    );
  end

  function automatic logic [63:0] bank_word(int slice, logic [24:0] word);
    case (slice)
      0:       return g_bank[0].u_bank.read_word(word);
      1:       return g_bank[1].u_bank.read_word(word);
      2:       return g_bank[2].u_bank.read_word(word);
      3:       return g_bank[3].u_bank.read_word(word);
      4:       return g_bank[4].u_bank.read_word(word);
      5:       return g_bank[5].u_bank.read_word(word);
      6:       return g_bank[6].u_bank.read_word(word);
      default: return g_bank[7].u_bank.read_word(word);
    endcase
  endfunction

  // BENCH STATE
  acu_scoreboard     board [8];
  acu_request_queue  requests [8];
  acu_request_t      sent [8];
  logic              req_valid_next [8];
  logic [REQ_W-1:0]  req_data_next [8];
  logic              rsp_credit_next [8];
  logic [2:0]        route [logic [15:0]];     // {SM, tag} to owner
  longint            cycle;
  int                low_cycles;
  longint            since_reset;
  logic              sent_since_reset;
  logic              scramble;                 // random inputs before the first reset
  int                errors;
  int                req_credits [8];
  int                rsp_buffer [8];           // responses held in the SM's buffer
  int                drain_percent [8];
  logic              send_enable [8];
  logic [RSP_W-1:0]  last_rsp_data [8];
  logic [CMD_W-1:0]  last_cmd_data [8];
  longint            accepted;
  longint            responses;
  longint            config_packets;
  int                most_packets_in_cycle;
  logic              forbid_combining;
  longint            combined_commands;
  longint            shared_checked;

  initial begin
    for (int i = 0; i < 8; i++) begin
      board[i]                = new($sformatf("slice %0d", i));
      requests[i]             = new();
      sent[i]                 = '0;
      req_credits[i]          = 0;
      rsp_buffer[i]           = 0;
      drain_percent[i]        = 100;
      send_enable[i]          = 1'b1;
      last_rsp_data[i]        = '0;
      last_cmd_data[i]        = '0;
      bank_take_percent[i]    = 100;
      bank_respond_percent[i] = 100;
      bank_latency_min[i]     = 1;
      bank_latency_max[i]     = 2;
      sm_req_valid[i]         = 1'b0;
      sm_req_data[i]          = '0;
      sm_rsp_credit[i]        = 1'b0;
      req_valid_next[i]       = 1'b0;
      req_data_next[i]        = '0;
      rsp_credit_next[i]      = 1'b0;
    end
    cycle                 = 0;
    low_cycles            = 0;
    since_reset           = 0;
    sent_since_reset      = 1'b0;
    scramble              = 1'b0;
    checking              = 1'b0;
    errors                = 0;
    accepted              = 0;
    responses             = 0;
    config_packets        = 0;
    most_packets_in_cycle = 0;
    forbid_combining      = 1'b0;
    combined_commands     = 0;
    shared_checked        = 0;
    scan_en               = 1'b0;
    scan_in               = '0;
    rst_n                 = 1'b0;
  end

  function automatic void bench_error(string text);
    errors++;
    $display("ERROR cycle %0d %s", cycle, text);
  endfunction

  function automatic void mismatch(string port, int index, logic [CMD_W-1:0] expected, logic [CMD_W-1:0] actual);
    errors++;
    $display("ERROR cycle %0d %s[%0d] expected %h actual %h", cycle, port, index, expected, actual);
  endfunction

  function automatic int board_errors();
    int total;
    total = 0;
    for (int i = 0; i < 8; i++)
      total += board[i].errors + bank_errors[i];
    return total;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int i = 0; i < 8; i++)
      total += board[i].outstanding() + requests[i].size() + rsp_buffer[i] + int'(req_valid_next[i]);
    return total;
  endfunction

  // EVERY CYCLE
  always @(posedge clk_core) begin
    acu_expectation item;
    logic [2:0]     owner;
    logic [12:0]    tag;
    logic [3:0]     op;
    int             packets;

    if (!rst_n) begin
      low_cycles++;
    end else begin
      if (low_cycles >= RESET_CYCLES)
        checking = 1'b1;
      low_cycles = 0;
    end

    // MODEL COMPARISON
    if (checking) begin
      for (int i = 0; i < 8; i++) begin
        if (sm_req_credit[i] !== model_sm_req_credit[i])
          mismatch("sm_req_credit", i, CMD_W'(model_sm_req_credit[i]), CMD_W'(sm_req_credit[i]));
        if (sm_rsp_valid[i] !== model_sm_rsp_valid[i])
          mismatch("sm_rsp_valid", i, CMD_W'(model_sm_rsp_valid[i]), CMD_W'(sm_rsp_valid[i]));
        if (sm_rsp_data[i] !== model_sm_rsp_data[i])
          mismatch("sm_rsp_data", i, CMD_W'(model_sm_rsp_data[i]), CMD_W'(sm_rsp_data[i]));
        if (bank_cmd_valid[i] !== model_bank_cmd_valid[i])
          mismatch("bank_cmd_valid", i, CMD_W'(model_bank_cmd_valid[i]), CMD_W'(bank_cmd_valid[i]));
        if (bank_cmd_data[i] !== model_bank_cmd_data[i])
          mismatch("bank_cmd_data", i, model_bank_cmd_data[i], bank_cmd_data[i]);
      end
    end

    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        board[i].clear();
        req_credits[i]   = 0;
        rsp_buffer[i]    = 0;
        last_rsp_data[i] = '0;
        last_cmd_data[i] = '0;
        sent[i]          = '0;
      end
      route.delete();
      since_reset      = -1;
      sent_since_reset = 1'b0;
    end else if (checking) begin
      since_reset++;
      packets = 0;

      for (int i = 0; i < 8; i++) begin

        // FIRST CREDITS AND QUIET OUTPUTS
        if (since_reset < FIRST_CREDIT && sm_req_credit[i])
          bench_error($sformatf("sm%0d_req_credit in cycle %0d after reset", i, since_reset));
        if (since_reset >= FIRST_CREDIT && since_reset < FIRST_CREDIT + SM_REQ_DEPTH && !sm_req_credit[i])
          bench_error($sformatf("no sm%0d_req_credit in cycle %0d after reset", i, since_reset));
        if (!sent_since_reset && (sm_rsp_valid[i] || bank_cmd_valid[i]))
          bench_error($sformatf("transfer at SM %0d after reset before any request", i));
        if (!sm_rsp_valid[i] && sm_rsp_data[i] != last_rsp_data[i])
          bench_error($sformatf("sm%0d_rsp_data changed to %h without a transfer", i, sm_rsp_data[i]));
        if (!bank_cmd_valid[i] && bank_cmd_data[i] != last_cmd_data[i])
          bench_error($sformatf("bank%0d_cmd_data changed to %h without a transfer", i, bank_cmd_data[i]));

        // REQUEST ACCEPTED
        if (sm_req_valid[i]) begin
          owner = sm_req_data[i][REQ_SM_HI:REQ_SM_LO];
          tag   = sm_req_data[i][REQ_TAG_HI:REQ_TAG_LO];
          op    = sm_req_data[i][REQ_OP_HI:REQ_OP_LO];
          if (op == OP_CONFIG) begin
            config_packets++;
            packets++;
          end else begin
            item = board[owner].accept(3'(i), tag, op, sm_req_data[i][REQ_ADDR_HI:REQ_ADDR_LO],
                                       sm_req_data[i][REQ_OPND_HI:REQ_OPND_LO], cycle,
                                       sent[i].shared, sent[i].order);
            route[{3'(i), tag}] = owner;
            accepted++;
          end
        end

        // BANK PORT
        if (bank_cmd_valid[i]) begin
          board[i].command(bank_cmd_data[i], cycle);
          last_cmd_data[i] = bank_cmd_data[i];
          if (bank_cmd_data[i][CMD_COUNT_HI:CMD_COUNT_LO] > 1) begin
            combined_commands++;
            if (forbid_combining)
              bench_error($sformatf("bank %0d command combines %0d requests while combining is disabled",
                                    i, bank_cmd_data[i][CMD_COUNT_HI:CMD_COUNT_LO]));
          end
        end
        if (bank_rsp_valid[i])
          board[i].bank_response(bank_rsp_data[i], cycle);

        // RESPONSES
        if (sm_rsp_valid[i]) begin
          last_rsp_data[i] = sm_rsp_data[i];
          if (rsp_buffer[i] >= SM_RSP_DEPTH)
            bench_error($sformatf("sm%0d_rsp_valid with no response credit", i));
          rsp_buffer[i]++;
          responses++;
          tag = sm_rsp_data[i][RSP_TAG_HI:RSP_TAG_LO];
          if (!route.exists({3'(i), tag})) begin
            bench_error($sformatf("response to SM %0d tag %0d, which has no request outstanding", i, tag));
          end else begin
            item = board[route[{3'(i), tag}]].response(3'(i), tag, sm_rsp_data[i][RSP_ST_HI:RSP_ST_LO],
                                                      sm_rsp_data[i][RSP_DATA_HI:RSP_DATA_LO], cycle);
            route.delete({3'(i), tag});
          end
        end

        if (sm_req_credit[i]) begin
          req_credits[i]++;
          if (req_credits[i] > SM_REQ_DEPTH)
            bench_error($sformatf("sm%0d_req_credit beyond the request buffer depth", i));
        end
      end
      if (packets > most_packets_in_cycle)
        most_packets_in_cycle = packets;
    end

    // SENDERS AND RESPONSE BUFFERS
    for (int i = 0; i < 8; i++) begin
      if (scramble) begin
        req_valid_next[i]  = 1'($urandom);
        req_data_next[i]   = {$urandom, $urandom, $urandom, 16'($urandom)};
        rsp_credit_next[i] = 1'($urandom);
      end else begin
        if (rst_n && send_enable[i] && req_credits[i] > 0 && requests[i].size() > 0) begin
          sent[i] = requests[i].pop();
          req_credits[i]--;
          sent_since_reset = 1'b1;
          req_valid_next[i] = 1'b1;
          req_data_next[i]  = sent[i].data;
        end else begin
          req_valid_next[i] = 1'b0;
          req_data_next[i]  = {$urandom, $urandom, $urandom, 16'($urandom)};
        end
        if (rst_n && rsp_buffer[i] > 0 && int'($urandom_range(99, 0)) < drain_percent[i]) begin
          rsp_buffer[i]--;
          rsp_credit_next[i] = 1'b1;
        end else begin
          rsp_credit_next[i] = 1'b0;
        end
      end
    end

    if (errors + board_errors() > 0) begin
      $display("BENCH FAIL at cycle %0d", cycle);
      $finish;
    end
    if (cycle >= CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  end

  // Inputs change at the falling edge, so that a flop behind a clock gate in a
  // netlist never sees the value of the next cycle.
  always @(negedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      sm_req_valid[i]  <= req_valid_next[i];
      sm_req_data[i]   <= req_data_next[i];
      sm_rsp_credit[i] <= rsp_credit_next[i];
    end
  end

  // STIMULUS TASKS
  function automatic void send_run(int source, int owner, int length, int words);
    requests[source].send_run(source, owner, private_word(source, $urandom_range(words - 1, 0)),
                              random_op(5), length);
  endfunction

  function automatic void send_shared_add(int source, int owner, int index, logic lane, int operand);
    requests[source].send(source, owner, OP_ADD, word_address(shared_word(index), lane), 64'(operand),
                          1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void send_shared(int source, int owner, logic [3:0] op, int index, logic lane,
                                      logic [63:0] operand);
    requests[source].send(source, owner, op, word_address(shared_word(index), lane), operand, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void send_error_request(int source, int owner);
    requests[source].send_error(source, owner, private_word(source, $urandom_range(7, 0)), 14);
  endfunction

  function automatic void send_config(int source, logic [9:0] comb_en, logic [3:0] age_limit, logic front = 1'b0);
    requests[source].send_config(comb_en, age_limit, front);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (outstanding() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        $display("ERROR cycle %0d traffic did not drain in %0d cycles", cycle, limit);
        for (int i = 0; i < 8; i++) begin
          if (requests[i].size() > 0)
            $display("ERROR SM %0d still holds %0d requests", i, requests[i].size());
          board[i].report_missing(cycle);
        end
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(4);
    for (int i = 0; i < 8; i++)
      if (rst_n && req_credits[i] != SM_REQ_DEPTH)
        bench_error($sformatf("SM %0d holds %0d request credits with the block idle", i, req_credits[i]));
  endtask

  task automatic reset_block(int length, int queued);
    @(negedge clk_core);
    rst_n = 1'b0;
    for (int i = 0; i < 8; i++)
      requests[i].clear();
    for (int i = 0; i < queued; i++)
      send_run(i % 8, $urandom_range(7, 0), $urandom_range(3, 1), 4);
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic normal_conditions();
    for (int i = 0; i < 8; i++) begin
      bank_take_percent[i]    = 100;
      bank_respond_percent[i] = 100;
      bank_latency_min[i]     = 1;
      bank_latency_max[i]     = 2;
      drain_percent[i]        = 100;
      send_enable[i]          = 1'b1;
    end
  endtask

  // Hold every sender until each has the credits it needs, so that the packets
  // queued at the front go out in one cycle.
  task automatic send_together(logic [7:0] sources);
    for (int i = 0; i < 8; i++)
      send_enable[i] = 1'b0;
    for (int waited = 0; waited < 40; waited++) begin
      logic ready;
      ready = 1'b1;
      for (int i = 0; i < 8; i++)
        if (sources[i] && req_credits[i] == 0)
          ready = 1'b0;
      if (ready)
        break;
      @(negedge clk_core);
    end
    for (int i = 0; i < 8; i++)
      send_enable[i] = 1'b1;
  endtask

  function automatic void check_shared_words();
    logic [63:0] final_words [logic [24:0]];
    for (int i = 0; i < 8; i++) begin
      final_words.delete();
      foreach (board[i].shared_words[word])
        final_words[word] = bank_word(i, word);
      board[i].check_shared(cycle, final_words);
    end
  endfunction

  // THROUGHPUT RUNS
  // Each SM sends one request per cycle. In the workload the owners form a
  // permutation that rotates every ROTATION requests.
  task automatic measure(string figure, int per_sm, logic permutation);
    localparam int ROTATION = 256;
    longint start_cycle;
    longint start_responses;
    int     length;
    int     owner;
    for (int i = 0; i < 8; i++) begin
      int count;
      count = 0;
      while (count < per_sm) begin
        length = $urandom_range(8, 1);
        if (permutation)
          owner = (i + count / ROTATION) % 8;
        else
          owner = $urandom_range(7, 0);
        if (permutation && count / ROTATION != (count + length - 1) / ROTATION)
          length = ROTATION - count % ROTATION;
        if (!permutation)
          length = 1;
        send_run(i, owner, length, 6);
        count += length;
      end
    end
    wait_cycles(200);
    start_cycle     = cycle;
    start_responses = responses;
    while (requests[0].size() > 100)
      @(negedge clk_core);
    $display("FIGURE %s %.3f", figure, real'(responses - start_responses) / real'(cycle - start_cycle));
    wait_idle(2000);
  endtask

  // TESTS
  task automatic test_hot_slice();
    // every SM to slice 3, private and shared words
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 40; k++) begin
          if ($urandom_range(1, 0) == 0)
            send_shared_add(i, 3, $urandom_range(2, 0), 1'($urandom), $urandom_range(255, 1));
          else
            send_run(i, 3, $urandom_range(4, 1), 3);
        end
      end
      bank_take_percent[3]    = round * 20;
      bank_latency_max[3]     = 1 + round;
      wait_cycles(150);
      bank_take_percent[3]    = 100;
      wait_idle(4000);
    end

    // one hot word shared by all SMs at full rate, with other slices busy too
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 120; k++) begin
        if (k % 4 == 0)
          send_run(i, (i + 1) % 8, 1, 4);
        else
          send_shared_add(i, 5, 100, 1'(k >> 3), $urandom_range(9, 1));
      end
    wait_idle(4000);
    check_shared_words();
  endtask

  // Lane values that the shared-word run starts from, and the operand of request step of a
  // sender. The first exchange on a lane returns the bank's initial value, which later requests
  // may reach again, and the check places that exchange apart. From the start value on, no
  // lane comes back to a value that it held:
  //   add          64 requests of 1 to 255 a lane from 0x1000 climb without wrapping
  //   min and max  a request moves the lane only down (min) or up (max)
  //   and, or      a request only clears (and) or sets (or) bits
  //   xor          each sender toggles three bits of its own on a lane, each bit once
  //   exchange     the operands are all different, and none is 0
  //   CAS          a ladder of consecutive values
  // The passing compare-and-swap moves a lane only if and or or leave it at 0xDEADBEEF. It then
  // holds 0x12345678, which has fewer bits than 0xDEADBEEF and is not among its subsets, so
  // neither opcode can bring the lane back to a value it held.
  localparam logic [31:0] CAS_LADDER = 32'h7000_0000;
  localparam logic [31:0] NEVER_HELD = 32'hDEAD_BEEF;  // compare value of the passing CAS

  function automatic logic [31:0] shared_start_value(logic [3:0] op);
    case (op)
      OP_ADD:  return 32'h1000;
      OP_SMIN: return 32'd300;
      OP_SMAX: return -32'sd300;
      OP_UMIN: return 32'hF000_0000;
      OP_UMAX: return 32'h100;
      OP_AND:  return 32'hFFFF_FFFF;
      OP_CAS:  return CAS_LADDER;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [63:0] shared_operand(logic [3:0] op, int sender, int step);
    case (op)
      OP_ADD:  return 64'($urandom_range(255, 1));
      OP_SMIN: return 64'(32'd300 - 32'(step * 64) - 32'($urandom_range(127, 0)));
      OP_SMAX: return 64'(-32'sd300 + 32'(step * 64) + 32'($urandom_range(127, 0)));
      OP_UMIN: return 64'(32'hF000_0000 - 32'(step * 64) - 32'($urandom_range(127, 0)));
      OP_UMAX: return 64'(32'h100 + 32'(step * 64) + 32'($urandom_range(127, 0)));
      OP_AND:  return {$urandom, ~(32'd1 << $urandom_range(31, 0))};
      OP_OR:   return {$urandom, 32'd1 << $urandom_range(31, 0)};
      OP_XOR:  return {$urandom, 32'd1 << (sender * 3 + step % 3)};
      OP_XCHG: return {$urandom, 8'h5A, 8'(sender), 16'(step)};
      default: return {CAS_LADDER + 32'(step) + 32'd1, CAS_LADDER + 32'(step)};
    endcase
  endfunction

  // Every opcode on words that all eight SMs share, one word per opcode, under combining.
  // SM 0 first sets each lane by exchange. Compare-and-swap requests that can't succeed pass
  // through the other words and close their entries. The responses are checked against a
  // serial order that the bench rebuilds itself.
  task automatic test_shared();
    int          index;
    int          steps;
    int          owner;
    logic [3:0]  op;
    logic [63:0] operand;

    for (int round = 0; round < 3; round++) begin
      index = 200 + round * 16;
      for (int code = 0; code <= OP_CAS; code++)
        for (int lane = 0; lane < 2; lane++)
          send_shared(0, (code + round) % 8, OP_XCHG, index + code, 1'(lane),
                      {$urandom, shared_start_value(4'(code))});
      wait_idle(1000);

      case (round)
        1: begin
          send_config(0, CFG_EN_RESET, 4'd15);
          for (int i = 0; i < 8; i++) begin
            bank_take_percent[i] = 30;
            bank_latency_max[i]  = 6;
          end
        end
        2: begin
          for (int i = 0; i < 8; i++) begin
            drain_percent[i]     = 40;
            bank_take_percent[i] = 60;
          end
        end
        default: ;
      endcase

      // Exclusive-or takes three steps a lane from each sender, so that the 24 bits differ.
      for (int i = 0; i < 8; i++) begin
        for (int step = 0; step < 16; step++) begin
          for (int code = 0; code <= OP_CAS; code++) begin
            op    = 4'(code);
            owner = (code + round) % 8;
            steps = op == OP_XOR ? 6 : 16;
            if (step >= steps)
              continue;
            if (op != OP_CAS && $urandom_range(9, 0) == 0)
              send_shared(i, owner, OP_CAS, index + code, 1'($urandom), {32'h1234_5678, NEVER_HELD});
            operand = shared_operand(op, i, step >> 1);
            send_shared(i, owner, op, index + code, 1'(step), operand);
          end
          if (step % 4 == 0)
            send_run(i, $urandom_range(7, 0), $urandom_range(3, 1), 3);
        end
      end
      wait_idle(6000);
      normal_conditions();
      send_config(0, CFG_EN_RESET, CFG_AGE_RESET);
      wait_idle(400);
    end
    check_shared_words();
  endtask

  // LANES THAT LAND ON THEIR INITIAL VALUE
  // A small initial value and an opcode that can reach it from the exchange's start value, found
  // among the shared words from first upwards: lane 0 of words with address bits 1:0 = 01 holds
  // 0 to 15, lane 1 of words with bits 10 a sign-extended 16-bit value.
  function automatic int landing_index(int first, logic lane);
    logic [63:0] initial_value;
    logic [31:0] value;
    for (int index = first; index < first + 4096; index += 4) begin
      initial_value = initial_word(shared_word(index));
      value         = lane ? initial_value[63:32] : initial_value[31:0];
      if (lane || $countones(value) >= 2)
        return index;
    end
    return -1;
  endfunction

  // Each opcode class drives one lane from its start value exactly onto the value that the first
  // exchange returned, with several senders at once, and then moves it on.
  task automatic test_shared_collide();
    logic [3:0]  classes [5];
    logic [3:0]  op;
    logic [31:0] target;
    logic [31:0] start;
    logic [63:0] initial_value;
    logic        lane;
    int          index;
    int          owner;
    int          bits [$];

    classes = '{OP_SMIN, OP_SMAX, OP_OR, OP_XOR, OP_ADD};
    for (int k = 0; k < 5; k++) begin
      op    = classes[k];
      lane  = op == OP_ADD;
      owner = k + 1;
      index = landing_index(lane ? 32'h402 + 64 * k : 32'h401 + 64 * k, lane);
      if (index < 0) begin
        bench_error($sformatf("no shared word has a small initial lane value for %s", op_name(op)));
        continue;
      end
      initial_value = initial_word(shared_word(index));
      target        = lane ? initial_value[63:32] : initial_value[31:0];
      case (op)
        OP_SMIN: start = 32'd300;
        OP_SMAX: start = -32'sd300;
        OP_ADD:  start = target - 32'd600;
        default: start = 32'd0;
      endcase
      $display("shared_collide: %s on word %h lane %0d, from %h onto %h", op_name(op), shared_word(index), lane,
               start, target);

      // opening exchange, alone on its lane
      send_shared(0, owner, OP_XCHG, index, lane, {$urandom, start});
      wait_idle(1000);

      // onto the initial value
      bits.delete();
      for (int b = 0; b < 32; b++)
        if (target[b])
          bits.push_back(b);
      case (op)
        OP_SMIN: for (int i = 1; i <= 4; i++) send_shared(i, owner, op, index, lane, 64'(target + 32'(40 - 10 * i)));
        OP_SMAX: for (int i = 1; i <= 4; i++) send_shared(i, owner, op, index, lane, 64'(target - 32'(40 - 10 * i)));
        OP_ADD:  for (int i = 1; i <= 3; i++) send_shared(i, owner, op, index, lane, 64'(200));
        default: foreach (bits[i]) send_shared(1 + i % 7, owner, op, index, lane, 64'(32'd1 << bits[i]));
      endcase
      send_shared(7, owner, OP_CAS, index, lane, {32'h1234_5678, NEVER_HELD});
      wait_idle(1000);

      // and on from it
      for (int i = 1; i < 8; i++)
        case (op)
          OP_SMIN: send_shared(i, owner, op, index, lane, 64'(target - 32'(i)));
          OP_SMAX: send_shared(i, owner, op, index, lane, 64'(target + 32'(i)));
          OP_ADD:  send_shared(i, owner, op, index, lane, 64'(i));
          default: send_shared(i, owner, op, index, lane, 64'(32'd1 << (8 + i)));
        endcase
      wait_idle(1000);
    end
    check_shared_words();
  endtask

  // A lane that comes back to a value that it held after its first exchange. No check can
  // order such responses, so the run must fail.
  task automatic test_shared_return();
    logic [31:0] values [5];
    values = '{32'h111, 32'h222, 32'h333, 32'h222, 32'h444};
    for (int i = 0; i < 5; i++) begin
      send_shared(i, 2, OP_XCHG, 32'h500, 1'b0, {$urandom, values[i]});
      wait_idle(1000);
    end
    check_shared_words();
  endtask

  task automatic test_config();
    logic [9:0] comb_en;

    // packets from any SM among the traffic
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 4; k++)
          send_run(i, $urandom_range(7, 0), $urandom_range(6, 1), 2);
        if ($urandom_range(3, 0) == 0)
          send_config(i, $urandom_range(1, 0) == 0 ? 10'($urandom) : CFG_EN_RESET, 4'($urandom));
      end
      wait_cycles($urandom_range(30, 2));
    end
    wait_idle(4000);

    // two packets in one cycle: the higher port is in force
    for (int round = 0; round < 4; round++) begin
      int low;
      int high;
      low  = $urandom_range(6, 0);
      high = $urandom_range(7, low + 1);
      comb_en = round % 2 == 0 ? 10'd0 : CFG_EN_RESET;
      send_config(low, ~comb_en, 4'd15, 1'b1);
      send_config(high, comb_en, 4'd15, 1'b1);
      most_packets_in_cycle = 0;
      send_together((8'd1 << low) | (8'd1 << high));
      wait_idle(200);
      if (most_packets_in_cycle != 2)
        bench_error("the two packets did not enter in one cycle");
      wait_cycles(8);
      forbid_combining = comb_en == 10'd0;
      combined_commands = 0;
      for (int i = 0; i < 8; i++)
        send_run(i, (i + round) % 8, 12, 1);
      wait_idle(400);
      if (comb_en != 10'd0 && combined_commands == 0)
        bench_error("no request combined after a packet enabled combining");
      forbid_combining = 1'b0;
    end

    // all eight in one cycle, each in a different state
    for (int i = 0; i < 8; i++)
      send_config(i, 10'(i * 37), 4'(i + 3), 1'b1);
    most_packets_in_cycle = 0;
    send_together(8'hFF);
    for (int i = 0; i < 8; i++)
      send_run(i, 7 - i, 10, 1);
    wait_idle(1000);
    if (most_packets_in_cycle != 8)
      bench_error("the eight packets did not enter in one cycle");
    for (int i = 0; i < 8; i++)
      send_config(i, CFG_EN_RESET, CFG_AGE_RESET, 1'b1);
    send_together(8'hFF);
    wait_idle(1000);
  endtask

  task automatic test_reset();
    reset_block(RESET_CYCLES, 16);
    wait_idle(1000);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++) begin
        bank_take_percent[i] = $urandom_range(100, 30);
        drain_percent[i]     = $urandom_range(100, 30);
        for (int k = 0; k < 30; k++) begin
          send_run(i, $urandom_range(7, 0), $urandom_range(4, 1), 4);
          if ($urandom_range(40, 0) == 0)
            send_config(i, 10'($urandom), 4'($urandom));
        end
      end
      wait_cycles($urandom_range(80, 5));
      reset_block(round == 5 ? RESET_CYCLES + 3 : RESET_CYCLES, 16);
      normal_conditions();
      wait_idle(2000);
    end
  endtask

  task automatic test_errors();
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 16; k++) begin
          if ($urandom_range(2, 0) == 0)
            send_error_request(i, $urandom_range(7, 0));
          else
            send_run(i, $urandom_range(7, 0), $urandom_range(3, 1), 2);
        end
      if (round % 3 == 2)
        for (int i = 0; i < 8; i++)
          drain_percent[i] = 20;
      wait_cycles(60);
      normal_conditions();
    end
    wait_idle(3000);
  endtask

  task automatic test_backpressure();
    for (int phase = 0; phase < 12; phase++) begin
      for (int i = 0; i < 8; i++) begin
        bank_take_percent[i]    = $urandom_range(2, 0) == 0 ? $urandom_range(50, 0) : 100;
        bank_respond_percent[i] = $urandom_range(2, 0) == 0 ? $urandom_range(80, 20) : 100;
        bank_latency_min[i]     = $urandom_range(3, 1);
        bank_latency_max[i]     = bank_latency_min[i] + $urandom_range(8, 0);
        drain_percent[i]        = $urandom_range(2, 0) == 0 ? $urandom_range(80, 5) : 100;
        for (int k = 0; k < 25; k++) begin
          if ($urandom_range(19, 0) == 0)
            send_error_request(i, $urandom_range(7, 0));
          else
            send_run(i, $urandom_range(7, 0), $urandom_range(6, 1), 3);
        end
        if ($urandom_range(5, 0) == 0)
          send_config(i, $urandom_range(1, 0) == 0 ? 10'($urandom) : CFG_EN_RESET, 4'($urandom));
      end
      wait_cycles($urandom_range(200, 50));
    end
    normal_conditions();
    wait_idle(4000);
  endtask

  // Runs of sixteen adds reach every slice while no SM returns a response credit and the
  // banks are slow, so each slice stalls with all of its waiter records in use. A record
  // that the first round fails to free shows in the second as a stall one request early.
  task automatic test_records();
    longint accepted_before;

    send_config(0, CFG_EN_RESET, 4'd15);
    wait_cycles(20);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) begin
        drain_percent[i]     = 0;
        bank_take_percent[i] = 40;
      end
      for (int run = 0; run < 24; run++)
        for (int i = 0; i < 8; i++)
          for (int k = 0; k < 16; k++)
            requests[i].send(i, (i + run) % 8, OP_ADD, word_address(private_word(i, 64 + run), 1'(k)),
                             64'(k + 1));
      wait_cycles(600);
      accepted_before = accepted;
      wait_cycles(30);
      if (accepted != accepted_before)
        bench_error("requests accepted while every slice was out of records");
      for (int i = 0; i < 8; i++)
        if (requests[i].size() == 0)
          bench_error($sformatf("SM %0d sent every request with the slices out of records", i));
      normal_conditions();
      wait_idle(6000);
    end
    send_config(0, CFG_EN_RESET, CFG_AGE_RESET);
    wait_idle(200);
  endtask

  // RUN
  initial begin
    string test;
    int    seed;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    if (test == "reset_random") begin
      // the block starts in whatever state it powered up in and sees random inputs
      rst_n    = 1'b1;
      scramble = 1'b1;
      wait_cycles(40);
      scramble = 1'b0;
      reset_block(RESET_CYCLES, 16);
    end else begin
      wait_cycles(1);
      rst_n = 1'b0;
      wait_cycles(RESET_CYCLES + 2);
      rst_n = 1'b1;
    end

    case (test)
      "workload":     measure("atomics_per_cycle", 3000, 1'b1);
      "uniform":      measure("uniform_atomics_per_cycle", 2000, 1'b0);
      "hot_slice":    test_hot_slice();
      "shared":       test_shared();
      "shared_collide": test_shared_collide();
      "shared_return": test_shared_return();
      "config":       test_config();
      "reset":        test_reset();
      "reset_random": begin
        wait_idle(1000);
        test_reset();
      end
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "records":      test_records();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    wait_idle(4000);
    $display("test %s: %0d requests, %0d responses, %0d configuration packets, %0d cycles",
             test, accepted, responses, config_packets, cycle);
    for (int i = 0; i < 8; i++)
      shared_checked += board[i].shared_checked;
    if (shared_checked > 0)
      $display("shared words: %0d responses placed in a serial order", shared_checked);
    if (errors + board_errors() > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

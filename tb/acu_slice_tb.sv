module acu_slice_tb;
  import acu_pkg::*;
  import acu_tb_pkg::*;

  localparam int RESET_CYCLES = 2;            // minimum assertion at the slice
  localparam longint CYCLE_LIMIT = 60000;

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
  logic                  xreq_valid;
  logic [REQ_W-1:0]      xreq_data;
  logic                  xrsp_credit;
  logic [CFG_EN_W-1:0]   cfg_comb_en;
  logic [3:0]            cfg_age_limit;
  logic                  bank_cmd_credit;
  logic                  bank_rsp_valid;
  logic [BANK_RSP_W-1:0] bank_rsp_data;
  logic                  scan_en;
  logic [SCAN_SLICE-1:0] scan_in;

  logic                  xreq_credit;
  logic                  xrsp_valid;
  logic [XRSP_W-1:0]     xrsp_data;
  logic                  bank_cmd_valid;
  logic [CMD_W-1:0]      bank_cmd_data;
  logic [SCAN_SLICE-1:0] scan_out;

  logic                  model_xreq_credit;
  logic                  model_xrsp_valid;
  logic [XRSP_W-1:0]     model_xrsp_data;
  logic                  model_bank_cmd_valid;
  logic [CMD_W-1:0]      model_bank_cmd_data;

  acu_slice dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .xreq_valid      (xreq_valid),
    .xreq_data       (xreq_data),
    .xreq_credit     (xreq_credit),
    .xrsp_valid      (xrsp_valid),
    .xrsp_data       (xrsp_data),
    .xrsp_credit     (xrsp_credit),
    .cfg_comb_en     (cfg_comb_en),
    .cfg_age_limit   (cfg_age_limit),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_data   (bank_cmd_data),
    .bank_cmd_credit (bank_cmd_credit),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  acu_slice_model model (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .xreq_valid      (xreq_valid),
    .xreq_data       (xreq_data),
    .xreq_credit     (model_xreq_credit),
    .xrsp_valid      (model_xrsp_valid),
    .xrsp_data       (model_xrsp_data),
    .xrsp_credit     (xrsp_credit),
    .cfg_comb_en     (cfg_comb_en),
    .cfg_age_limit   (cfg_age_limit),
    .bank_cmd_valid  (model_bank_cmd_valid),
    .bank_cmd_data   (model_bank_cmd_data),
    .bank_cmd_credit (bank_cmd_credit),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data)
  );

  // BANK
  logic   checking;
  int     bank_take_percent;
  int     bank_respond_percent;
  int     bank_latency_min;
  int     bank_latency_max;
  int     bank_errors;
  longint bank_commands_taken;

  acu_bank_bfm bank (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .check           (checking),
    .take_percent    (bank_take_percent),
    .respond_percent (bank_respond_percent),
    .latency_min     (bank_latency_min),
    .latency_max     (bank_latency_max),
    .cmd_valid       (bank_cmd_valid),
    .cmd_data        (bank_cmd_data),
    .cmd_credit      (bank_cmd_credit),
    .rsp_valid       (bank_rsp_valid),
    .rsp_data        (bank_rsp_data),
    .errors          (bank_errors),
    .commands_taken  (bank_commands_taken)
  );

  // BENCH STATE
  acu_scoreboard     board;
  acu_request_queue  requests;
  acu_request_t      sent;
  logic              xreq_valid_next;
  logic [REQ_W-1:0]  xreq_data_next;
  logic              xrsp_credit_next;
  longint            cycle;
  int                low_cycles;
  longint            since_reset;
  logic              sent_since_reset;
  logic              scramble;                 // random inputs before the first reset
  int                errors;
  int                xreq_credits;
  int                rsp_buffer;               // responses held in the top's source buffer
  int                drain_percent;
  logic [XRSP_W-1:0] last_xrsp_data;
  logic [CMD_W-1:0]  last_bank_cmd_data;
  longint            accepted;
  longint            responses;
  logic [24:0]       watch_word;
  int                watched_counts [$];

  // LATENCY FIGURES
  logic              measure_latency;
  longint            last_ok_response;
  int                request_latency_max;
  int                response_latency_max;
  int                request_latency_samples;
  int                response_latency_samples;

  initial begin
    board                    = new("slice");
    board.check_order        = 1'b1;
    requests                 = new();
    cycle                    = 0;
    low_cycles               = 0;
    since_reset              = 0;
    sent_since_reset         = 1'b0;
    checking                 = 1'b0;
    errors                   = 0;
    xreq_credits             = 0;
    rsp_buffer               = 0;
    drain_percent            = 100;
    scramble                 = 1'b0;
    sent                     = '0;
    accepted                 = 0;
    responses                = 0;
    measure_latency          = 1'b0;
    last_ok_response         = 0;
    request_latency_max      = 0;
    response_latency_max     = 0;
    response_latency_samples = 0;
    request_latency_samples  = 0;
    last_xrsp_data           = '0;
    last_bank_cmd_data       = '0;
    bank_take_percent        = 100;
    bank_respond_percent     = 100;
    bank_latency_min         = 1;
    bank_latency_max         = 3;
    xreq_valid               = 1'b0;
    xreq_data                = '0;
    xrsp_credit              = 1'b0;
    xreq_valid_next          = 1'b0;
    xreq_data_next           = '0;
    xrsp_credit_next         = 1'b0;
    watch_word               = '1;
    cfg_comb_en              = CFG_EN_RESET;
    cfg_age_limit            = CFG_AGE_RESET;
    scan_en                  = 1'b0;
    scan_in                  = '0;
    rst_n                    = 1'b0;
  end

  function automatic void mismatch(string port, logic [CMD_W-1:0] expected, logic [CMD_W-1:0] actual);
    errors++;
    $display("ERROR cycle %0d %s expected %h actual %h", cycle, port, expected, actual);
  endfunction

  function automatic void bench_error(string text);
    errors++;
    $display("ERROR cycle %0d %s", cycle, text);
  endfunction

  // EVERY CYCLE
  always @(posedge clk_core) begin
    acu_expectation item;
    logic [63:0]    operand;

    // reset has acted once rst_n has been low for the minimum length
    if (!rst_n) begin
      low_cycles++;
    end else begin
      if (low_cycles >= RESET_CYCLES)
        checking = 1'b1;
      low_cycles = 0;
    end

    // MODEL COMPARISON
    if (checking) begin
      if (xreq_credit !== model_xreq_credit)
        mismatch("xreq_credit", CMD_W'(model_xreq_credit), CMD_W'(xreq_credit));
      if (xrsp_valid !== model_xrsp_valid)
        mismatch("xrsp_valid", CMD_W'(model_xrsp_valid), CMD_W'(xrsp_valid));
      if (xrsp_data !== model_xrsp_data)
        mismatch("xrsp_data", CMD_W'(model_xrsp_data), CMD_W'(xrsp_data));
      if (bank_cmd_valid !== model_bank_cmd_valid)
        mismatch("bank_cmd_valid", CMD_W'(model_bank_cmd_valid), CMD_W'(bank_cmd_valid));
      if (bank_cmd_data !== model_bank_cmd_data)
        mismatch("bank_cmd_data", model_bank_cmd_data, bank_cmd_data);
    end

    if (!rst_n) begin
      board.clear();
      xreq_credits       = 0;
      rsp_buffer         = 0;
      since_reset        = -1;
      sent_since_reset   = 1'b0;
      last_xrsp_data     = '0;
      last_bank_cmd_data = '0;
      sent               = '0;
      last_ok_response   = cycle;
    end else if (checking) begin
      since_reset++;

      // FIRST CREDITS AND QUIET OUTPUTS
      if (since_reset < 2 && xreq_credit)
        bench_error($sformatf("xreq_credit in cycle %0d after reset", since_reset));
      if (since_reset >= 2 && since_reset <= 9 && !xreq_credit)
        bench_error($sformatf("no xreq_credit in cycle %0d after reset", since_reset));
      if (!sent_since_reset && (xrsp_valid || bank_cmd_valid))
        bench_error("output transfer after reset before any request");
      if (!xrsp_valid && xrsp_data != last_xrsp_data)
        bench_error($sformatf("xrsp_data changed to %h without a transfer", xrsp_data));
      if (!bank_cmd_valid && bank_cmd_data != last_bank_cmd_data)
        bench_error($sformatf("bank_cmd_data changed to %h without a transfer", bank_cmd_data));

      // REQUEST ACCEPTED
      if (xreq_valid) begin
        item = board.accept(xreq_data[REQ_SM_HI:REQ_SM_LO], xreq_data[REQ_TAG_HI:REQ_TAG_LO],
                            xreq_data[REQ_OP_HI:REQ_OP_LO], xreq_data[REQ_ADDR_HI:REQ_ADDR_LO],
                            xreq_data[REQ_OPND_HI:REQ_OPND_LO], cycle, 1'b0, 0);
        item.probe = sent.probe;
        accepted++;
      end

      // BANK PORT
      if (bank_cmd_valid) begin
        board.command(bank_cmd_data, cycle);
        if (bank_cmd_data[CMD_WORD_HI:CMD_WORD_LO] == watch_word)
          watched_counts.push_back(int'(bank_cmd_data[CMD_COUNT_HI:CMD_COUNT_LO]));
        last_bank_cmd_data = bank_cmd_data;
      end
      if (bank_rsp_valid)
        board.bank_response(bank_rsp_data, cycle);

      // RESPONSES
      if (xrsp_valid) begin
        last_xrsp_data = xrsp_data;
        if (rsp_buffer >= XRSP_DEPTH)
          bench_error("xrsp_valid with no response credit");
        rsp_buffer++;
        responses++;
        item = board.response(xrsp_data[RSP_DEST_HI:RSP_DEST_LO], xrsp_data[RSP_TAG_HI:RSP_TAG_LO],
                              xrsp_data[RSP_ST_HI:RSP_ST_LO], xrsp_data[RSP_DATA_HI:RSP_DATA_LO], cycle);
        if (item != null && measure_latency && item.status == ST_OK) begin
          if (item.probe) begin
            request_latency_samples++;
            if (int'(item.command_cycle - item.accept_cycle) > request_latency_max)
              request_latency_max = int'(item.command_cycle - item.accept_cycle);
          end
          // uncontended when the record before it was read no later than the bank response
          if (item.first_in_command && last_ok_response <= item.bank_response_cycle + 3) begin
            response_latency_samples++;
            if (int'(cycle - item.bank_response_cycle) > response_latency_max)
              response_latency_max = int'(cycle - item.bank_response_cycle);
          end
        end
        if (item != null && item.status == ST_OK)
          last_ok_response = cycle;
      end

      if (xreq_credit) begin
        xreq_credits++;
        if (xreq_credits > XREQ_DEPTH)
          bench_error("xreq_credit beyond the ingress depth");
      end
    end

    // SENDER
    if (scramble) begin
      xreq_valid_next = 1'($urandom);
      xreq_data_next  = {$urandom, $urandom, $urandom, 16'($urandom)};
    end else if (rst_n && xreq_credits > 0 && requests.size() > 0) begin
      sent = requests.pop();
      if (sent.cas_hit && sent.data[REQ_OP_HI:REQ_OP_LO] == OP_CAS) begin
        operand = sent.data[REQ_OPND_HI:REQ_OPND_LO];
        operand[31:0] = board.serial_lane(sent.data[REQ_ADDR_HI:REQ_ADDR_LO]);
        sent.data[REQ_OPND_HI:REQ_OPND_LO] = operand;
      end
      xreq_credits--;
      sent_since_reset = 1'b1;
      xreq_valid_next  = 1'b1;
      xreq_data_next  = sent.data;
    end else begin
      xreq_valid_next = 1'b0;
      xreq_data_next  = {$urandom, $urandom, $urandom, 16'($urandom)};
    end

    // RESPONSE SOURCE BUFFER
    if (scramble) begin
      xrsp_credit_next = 1'($urandom);
    end else if (rst_n && rsp_buffer > 0 && int'($urandom_range(99, 0)) < drain_percent) begin
      rsp_buffer--;
      xrsp_credit_next = 1'b1;
    end else begin
      xrsp_credit_next = 1'b0;
    end

    // VERDICT ON ERROR
    if (errors + board.errors + bank_errors > 0) begin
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
    xreq_valid  <= xreq_valid_next;
    xreq_data   <= xreq_data_next;
    xrsp_credit <= xrsp_credit_next;
  end

  // STALLED MATCHES
  // A request in S1 that matches an open entry but finds no free record waits, and where the
  // entry closes in that cycle the request must later allocate a new entry. The reference
  // model's state is read at the falling edge, where it holds the start of the cycle.
  int stalled_matches;
  int stalled_on_closing;

  initial begin
    stalled_matches    = 0;
    stalled_on_closing = 0;
  end

  always @(negedge clk_core) begin
    logic [24:0] word;
    logic [3:0]  op;
    int          entry;
    if (checking && rst_n && model.s1_valid && model.free_records == 0) begin
      word  = model.s1_request[REQ_ADDR_HI:REQ_ADDR_LO+3];
      op    = model.s1_request[REQ_OP_HI:REQ_OP_LO];
      entry = -1;
      foreach (model.issue_queue[i])
        if (model.entry_open[model.issue_queue[i]] && model.entry_word[model.issue_queue[i]] == word)
          entry = model.issue_queue[i];
      if (entry >= 0 && model.entry_op[entry] == op && op != OP_CAS &&
          request_status(op, model.s1_request[REQ_ADDR_HI:REQ_ADDR_LO]) == ST_OK && model.comb_en[op]) begin
        stalled_matches++;
        if (model.entry_age[entry] >= int'(model.age_limit))
          stalled_on_closing++;
      end
    end
  end

  // STIMULUS TASKS
  function automatic void send(int source, logic [3:0] op, logic [27:0] addr, logic [63:0] operand,
                               logic probe = 1'b0, logic cas_hit = 1'b0);
    requests.send(source & 7, source & 7, op, addr, operand, probe, cas_hit);
  endfunction

  function automatic void random_traffic(int count, int error_percent, int words);
    requests.send_mixed(-1, 0, count, error_percent, 25'h9000, words, 8, 15);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (requests.size() > 0 || xreq_valid_next || board.outstanding() > 0 || rsp_buffer > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        $display("ERROR cycle %0d traffic did not drain in %0d cycles: %0d queued, %0d outstanding",
                 cycle, limit, requests.size(), board.outstanding());
        board.report_missing(cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(4);
    if (rst_n && xreq_credits != XREQ_DEPTH)
      bench_error($sformatf("sender holds %0d ingress credits with the slice idle", xreq_credits));
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (requests.size() > 0 || xreq_valid_next) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        $display("ERROR cycle %0d requests not accepted in %0d cycles, %0d queued", cycle, limit, requests.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Requests queued during reset go out as soon as the first credit arrives.
  task automatic reset_block(int length, int queued = 0);
    @(negedge clk_core);
    rst_n = 1'b0;
    requests.clear();
    random_traffic(queued, 0, 4);
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic normal_conditions();
    bank_take_percent    = 100;
    bank_respond_percent = 100;
    bank_latency_min     = 1;
    bank_latency_max     = 3;
    drain_percent        = 100;
    cfg_comb_en          = CFG_EN_RESET;
    cfg_age_limit        = CFG_AGE_RESET;
  endtask

  // Fill the bank buffer with four commands so that the slice holds no bank credit.
  task automatic use_bank_credits(logic [24:0] first_word);
    bank_take_percent = 0;
    for (int i = 0; i < BANK_CMD_DEPTH; i++)
      send(i, OP_ADD, word_address(first_word + 25'(i), 1'b0), 64'd1);
    wait_sent(100);
    wait_cycles(8);
  endtask

  // A back-to-back run of adds to one word while the slice holds no bank credit.
  // An entry then takes one request a cycle until it closes, so every command but the
  // last combines the age limit plus one.
  task automatic back_to_back_run(int limit, logic [24:0] first_word, logic toggle_spare_enable);
    cfg_age_limit = 4'(limit);
    use_bank_credits(first_word);
    watch_word = first_word + 25'd32;
    watched_counts.delete();
    for (int i = 0; i < 40; i++)
      send(i, OP_ADD, word_address(watch_word, 1'(i)), 64'(i));
    while (requests.size() > 0 || xreq_valid_next) begin
      if (toggle_spare_enable)
        cfg_comb_en[9] = ~cfg_comb_en[9];
      wait_cycles(1);
    end
    wait_cycles(20);
    bank_take_percent = 100;
    wait_idle(400);
    for (int i = 0; i + 1 < watched_counts.size(); i++)
      if (watched_counts[i] != limit + 1)
        bench_error($sformatf("age limit %0d: command %0d of a back-to-back run combines %0d requests",
                              limit, i, watched_counts[i]));
    if (watched_counts.size() < 40 / (limit + 1))
      bench_error($sformatf("age limit %0d: %0d commands for a run of 40", limit, watched_counts.size()));
    watch_word = '1;
  endtask

  // TESTS
  task automatic test_same_word();
    logic [24:0] word;

    // one word, one opcode, back to back
    for (int op = 0; op <= 8; op++) begin
      word = 25'h100 + 25'(op);
      for (int i = 0; i < 12; i++)
        send(i, 4'(op), word_address(word, 1'b0), random_operand());
      wait_idle(400);
    end

    // the same under bank back-pressure, so that runs combine to the age limit
    for (int op = 0; op <= 8; op++) begin
      word = 25'h200 + 25'(op);
      use_bank_credits(25'h1000 + 25'(op * 8));
      for (int i = 0; i < 24; i++)
        send($urandom, 4'(op), word_address(word, 1'($urandom)), random_operand());
      wait_sent(100);
      wait_cycles($urandom_range(20, 0));
      bank_take_percent = 100;
      wait_idle(400);
    end

    // a new word every other request, so that matches land on the entry of the cycle before
    for (int i = 0; i < 40; i++) begin
      send(i, OP_ADD, word_address(25'h300 + 25'(i / 2), 1'b0), 64'(i + 1));
      send(i, OP_ADD, word_address(25'h300 + 25'(i / 2), 1'b1), 64'(i + 7));
    end
    wait_idle(600);

    // mixed opcodes and compare-and-swap on one word
    for (int round = 0; round < 4; round++) begin
      bank_take_percent = round * 30;
      for (int i = 0; i < 60; i++)
        requests.send_run(-1, 0, 25'h400, random_op(15), 1);
      wait_sent(600);
      bank_take_percent = 100;
      wait_idle(600);
    end

    // compare-and-swap alone and between combining runs
    for (int i = 0; i < 30; i++) begin
      send(i, OP_CAS, word_address(25'h500, 1'(i)), {$urandom, $urandom}, 1'b0, i % 3 != 0);
      if (i % 5 == 0) begin
        send(i, OP_ADD, word_address(25'h500, 1'b0), 64'd3);
        send(i, OP_ADD, word_address(25'h500, 1'b0), 64'd5);
      end
    end
    wait_idle(600);
  endtask

  task automatic test_lanes();
    logic [3:0] ops [3];
    logic [24:0] word;
    ops[0] = OP_XCHG;
    ops[1] = OP_ADD;
    ops[2] = OP_SMIN;

    for (int held = 0; held < 2; held++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        word = 25'h600 + 25'(held * 16 + pattern);
        if (held == 1)
          use_bank_credits(25'h2000 + 25'(pattern * 8));
        // exchange, add and min on both lanes, back to back
        for (int k = 0; k < 3; k++) begin
          case (pattern)
            0: begin
              send(1, ops[k], word_address(word, 1'b0), random_operand());
              send(2, ops[k], word_address(word, 1'b1), random_operand());
            end
            1: begin
              send(1, ops[k], word_address(word, 1'b1), random_operand());
              send(2, ops[k], word_address(word, 1'b0), random_operand());
              send(3, ops[k], word_address(word, 1'b1), random_operand());
            end
            2: begin
              send(4, ops[k], word_address(word, 1'b0), random_operand());
              send(5, ops[k], word_address(word, 1'b0), random_operand());
              send(6, ops[k], word_address(word, 1'b1), random_operand());
              send(7, ops[k], word_address(word, 1'b1), random_operand());
            end
            default: begin
              for (int i = 0; i < 6; i++)
                send(i, ops[k], word_address(word, 1'(i)), random_operand());
            end
          endcase
        end
        wait_sent(100);
        wait_cycles(held * $urandom_range(12, 2));
        bank_take_percent = 100;
        wait_idle(400);
      end
    end

    // random lanes and the three opcodes on a few words
    for (int i = 0; i < 300; i++)
      send($urandom, ops[$urandom_range(2, 0)], word_address(25'h700 + 25'($urandom_range(2, 0)), 1'($urandom)),
           random_operand());
    bank_take_percent = 40;
    wait_sent(2000);
    bank_take_percent = 100;
    wait_idle(1000);
  endtask

  task automatic test_age_limit();
    int first;
    int window;
    int limits [5];

    // entries close at the age limit
    limits = '{0, 1, 2, 7, 15};
    foreach (limits[k])
      back_to_back_run(limits[k], 25'hD000 + 25'(k * 64), 1'b0);

    // two words alternating every cycle, age limit 15, bank back-pressure
    cfg_age_limit = 4'd15;
    bank_take_percent = 0;
    for (int i = 0; i < 1200; i++)
      send(i & 1, OP_ADD, word_address(25'hA00 + 25'(i & 1), 1'($urandom)), 64'($urandom_range(9, 1)));
    wait_cycles(400);
    bank_take_percent = 10;
    wait_cycles(200);
    bank_take_percent = 30;
    wait_cycles(200);
    bank_take_percent = 100;
    wait_idle(3000);

    // backlog of distinct words with no bank credit, then alternating words
    use_bank_credits(25'h3000);
    for (int i = 0; i < 40; i++)
      send(i, OP_ADD, word_address(25'hB00 + 25'(i), 1'b0), 64'(i));
    wait_sent(200);
    wait_cycles(20);
    for (int i = 0; i < 600; i++)
      send(i & 1, OP_ADD, word_address(25'hC00 + 25'(i & 1), 1'(i >> 1)), 64'($urandom_range(9, 1)));
    bank_latency_min = 1;
    bank_latency_max = 2;
    bank_take_percent = 100;
    first = int'(accepted);
    wait_cycles(500);
    window = int'(accepted) - first;
    $display("alternating words after the backlog: %0d requests accepted in 500 cycles", window);
    if (window < 495)
      bench_error($sformatf("slice accepted %0d requests in 500 cycles after the backlog", window));
    wait_idle(2000);
  endtask

  task automatic test_errors();
    int first;

    // every kind of error alone
    for (int op = 10; op <= 15; op++)
      send(op - 8, 4'(op), word_address(25'h40, 1'b0), {$urandom, $urandom});
    for (int op = 0; op <= 15; op++)
      for (int low = 1; low <= 3; low++)
        send(low, 4'(op), {25'h41, 1'(op), 2'(low)}, {$urandom, $urandom});
    wait_idle(400);

    // the reserved saturating add between wrapping adds on a lane near the top
    for (int held = 0; held < 2; held++) begin
      if (held == 1)
        use_bank_credits(25'h4100);
      send(0, OP_XCHG, word_address(25'h43, 1'b0), 64'hFFFF_FFF0);
      send(1, OP_SATADD, word_address(25'h43, 1'b0), 64'h20);
      send(2, OP_ADD, word_address(25'h43, 1'b0), 64'h1);
      send(3, OP_SATADD, word_address(25'h43, 1'b0), 64'h20);
      send(4, OP_ADD, word_address(25'h43, 1'b0), 64'h20);
      wait_sent(100);
      bank_take_percent = 100;
      wait_idle(400);
    end

    // errors inside combining runs of one word
    use_bank_credits(25'h4000);
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 2)
        requests.send_error(-1, 0, 25'($urandom), 15);
      else
        send(i, OP_ADD, word_address(25'h42, 1'($urandom)), 64'(i));
    end
    wait_sent(400);
    bank_take_percent = 100;
    wait_idle(600);

    // errors while the fan-out is busy, so that bank responses take the register first
    for (int i = 0; i < 200; i++) begin
      if ($urandom_range(3, 0) == 0)
        requests.send_error(-1, 0, 25'($urandom), 15);
      else
        requests.send_run(-1, 0, 25'h50 + 25'($urandom_range(3, 0)), random_op(5), 1);
    end
    wait_idle(2000);

    // A full error queue with no response credit. Eight errors leave on the credits
    // the slice holds, four wait in the queue, one in S1 and eight in the ingress buffer.
    drain_percent = 0;
    first = int'(accepted);
    for (int i = 0; i < 30; i++)
      requests.send_error(-1, 0, 25'($urandom), 15);
    wait_cycles(60);
    if (int'(accepted) - first != XRSP_DEPTH + ERR_DEPTH + 1 + XREQ_DEPTH)
      bench_error($sformatf("%0d errors accepted with no response credit", int'(accepted) - first));
    drain_percent = 100;
    wait_idle(600);
  endtask

  task automatic test_exhaust();
    int accepted_before;
    int first;

    // Entries: distinct words with no bank credit. Every entry is taken, one more
    // request waits in S1 and eight in the ingress buffer.
    use_bank_credits(25'h5000);
    first = int'(accepted);
    for (int i = 0; i < SLICE_ENTRIES + 30; i++)
      send(i, OP_ADD, word_address(25'h5100 + 25'(i), 1'b0), 64'(i));
    wait_cycles(SLICE_ENTRIES + 40);
    accepted_before = int'(accepted);
    wait_cycles(30);
    if (int'(accepted) != accepted_before)
      bench_error("requests accepted while every entry was taken");
    if (requests.size() == 0)
      bench_error("every request was accepted with no entry free");
    if (int'(accepted) - first != SLICE_ENTRIES + 1 + XREQ_DEPTH)
      bench_error($sformatf("%0d distinct words accepted with no bank credit", int'(accepted) - first));
    bank_take_percent = 100;
    wait_idle(2000);

    // records: long runs per word with no response credit
    cfg_age_limit = 4'd15;
    drain_percent = 0;
    for (int run = 0; run < 24; run++)
      for (int i = 0; i < 16; i++)
        send(i, OP_ADD, word_address(25'h5200 + 25'(run), 1'(i)), 64'(i));
    wait_cycles(500);
    accepted_before = int'(accepted);
    wait_cycles(30);
    if (int'(accepted) != accepted_before)
      bench_error("requests accepted while no record was free");
    if (requests.size() == 0)
      bench_error("every request was accepted with the records in use");

    // One response credit at a time frees one record, so that matching adds enter one by
    // one and wait in S1 while their entry ages out. The head entry can't be among them,
    // because the pool can't run dry while the head is open.
    stalled_matches    = 0;
    stalled_on_closing = 0;
    for (int i = 0; i < 40; i++) begin
      drain_percent = 100;
      wait_cycles(1);
      drain_percent = 0;
      wait_cycles(20);
    end
    $display("stalled matches %0d, %0d of them in the cycle in which their entry closed",
             stalled_matches, stalled_on_closing);
    if (stalled_on_closing == 0)
      bench_error("no matching request waited for a record in the cycle in which its entry closed");
    drain_percent = 100;
    wait_idle(3000);

    // error queue and response credits together with bank back-pressure
    drain_percent = 0;
    bank_take_percent = 0;
    for (int i = 0; i < 120; i++) begin
      if (i % 4 == 0)
        requests.send_error(-1, 0, 25'($urandom), 15);
      else
        requests.send_run(-1, 0, 25'h5300 + 25'($urandom_range(7, 0)), random_op(10), 1);
    end
    wait_cycles(200);
    bank_take_percent = 100;
    wait_cycles(100);
    drain_percent = 30;
    wait_cycles(100);
    drain_percent = 100;
    wait_idle(2000);

    // bank responses held back while the outstanding commands pile up
    bank_respond_percent = 0;
    for (int i = 0; i < 100; i++)
      requests.send_run(-1, 0, 25'h5400 + 25'($urandom_range(40, 0)), random_op(10), 1);
    wait_cycles(200);
    bank_respond_percent = 100;
    wait_idle(2000);

    // records freed in ascending order into a full pool
    // The runs hold the bottom of the map and the new words behind them take each record
    // as the fan-out frees it, so the high search finds the top of the map in one group
    // after another. Pairs in the second pass shift which freed record meets a refill of
    // both S1 records.
    cfg_age_limit = 4'd15;
    for (int pass = 0; pass < 2; pass++) begin
      drain_percent = 0;
      for (int run = 0; run < 16; run++)
        for (int i = 0; i < 16; i++)
          send(i, OP_ADD, word_address(25'h5500 + 25'(run), 1'(i)), 64'(i));
      for (int i = 0; i < 400; i++)
        for (int k = 0; k <= pass * (i % 2); k++)
          send(i, OP_XOR, word_address(25'h5600 + 25'(i), 1'(k)), 64'(i + 1));
      wait_cycles(300);
      if (requests.size() == 0)
        bench_error("the queued words all entered with no response credit");
      drain_percent = 100;
      wait_idle(4000);
    end
  endtask

  task automatic test_head_credit();
    // The credit comes back one cycle after the bank takes a command. Sweep the cycle
    // in which the bank takes one across the last combines into the head entry.
    cfg_age_limit = 4'd15;
    for (int waiters = 1; waiters <= 3; waiters++) begin
      for (int offset = 0; offset < 12; offset++) begin
        use_bank_credits(25'h6000 + 25'(waiters * 64 + offset * 4));
        for (int i = 0; i < waiters; i++)
          send(i, OP_ADD, word_address(25'h6800 + 25'(waiters * 16 + offset), 1'(i)), 64'(100 + i));
        wait_cycles(offset);
        bank_take_percent = 100;
        wait_cycles(1);
        bank_take_percent = 0;
        wait_cycles(20);
        bank_take_percent = 100;
        wait_idle(400);
      end
    end

    // the same with requests still arriving when the credit returns
    for (int offset = 0; offset < 12; offset++) begin
      use_bank_credits(25'h7000 + 25'(offset * 4));
      for (int i = 0; i < 10; i++)
        send(i, OP_UMAX, word_address(25'h7800 + 25'(offset), 1'($urandom)), 64'($urandom));
      wait_cycles(offset);
      bank_take_percent = 100;
      wait_cycles(1);
      bank_take_percent = 0;
      wait_cycles(20);
      bank_take_percent = 100;
      wait_idle(400);
    end
  endtask

  task automatic test_latency();
    measure_latency = 1'b1;
    bank_latency_min = 1;
    bank_latency_max = 1;

    // single requests into an idle slice
    for (int i = 0; i < 10; i++) begin
      send(i, random_op(20), word_address(25'h8000 + 25'(i), 1'(i)), random_operand(), 1'b1, 1'b1);
      wait_idle(100);
      wait_cycles(5);
    end

    // two and four words back to back
    for (int count = 2; count <= 4; count += 2) begin
      for (int i = 0; i < count; i++)
        send(i, OP_ADD, word_address(25'h8100 + 25'(count * 8 + i), 1'b0), 64'd1, 1'b1);
      wait_idle(100);
      wait_cycles(5);
    end

    // one to eight waiters on one command, answered while the fan-out is idle
    cfg_age_limit = 4'd15;
    bank_latency_min = 12;
    bank_latency_max = 12;
    for (int waiters = 1; waiters <= 8; waiters++) begin
      use_bank_credits(25'h8200 + 25'(waiters * 8));
      for (int i = 0; i < waiters; i++)
        send(i, OP_ADD, word_address(25'h8300 + 25'(waiters), 1'(i >> 1)), 64'(i + 1));
      wait_sent(100);
      wait_cycles(2);
      bank_take_percent = 100;
      wait_idle(400);
    end
    measure_latency = 1'b0;

    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE response_latency_cycles %0d", response_latency_max);
    if (request_latency_samples == 0 || response_latency_samples == 0)
      bench_error("no uncontended latency was measured");
  endtask

  task automatic test_reset();
    reset_block(RESET_CYCLES, 12);
    wait_idle(400);

    // resets in mid-traffic at the minimum length, in varied states
    for (int round = 0; round < 8; round++) begin
      bank_take_percent = $urandom_range(100, 20);
      bank_latency_max  = $urandom_range(8, 1);
      drain_percent     = $urandom_range(100, 30);
      cfg_age_limit     = 4'($urandom);
      random_traffic(120, 10, 6);
      wait_cycles($urandom_range(60, 5));
      reset_block(round == 7 ? 6 : RESET_CYCLES, 20);
      normal_conditions();
      wait_idle(1000);
    end
  endtask

  task automatic test_config();
    for (int phase = 0; phase < 40; phase++) begin
      random_traffic(60, 2, 3);
      bank_take_percent = $urandom_range(100, 30);
      for (int step = 0; step < 8; step++) begin
        if ($urandom_range(2, 0) == 0)
          cfg_comb_en = 10'($urandom);
        else if ($urandom_range(1, 0) == 0)
          cfg_comb_en = ~(10'd1 << $urandom_range(9, 0));
        else
          cfg_comb_en = CFG_EN_RESET;
        case ($urandom_range(3, 0))
          0:       cfg_age_limit = 4'd0;
          1:       cfg_age_limit = 4'd15;
          default: cfg_age_limit = 4'($urandom);
        endcase
        wait_cycles($urandom_range(phase < 20 ? 3 : 12, 1));
      end
    end
    bank_take_percent = 100;
    wait_idle(3000);

    // bit 9 of the enables belongs to the next stepping and is not read
    cfg_comb_en = CFG_EN_RESET;
    back_to_back_run(15, 25'hF000, 1'b1);
    back_to_back_run(4, 25'hF100, 1'b1);
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint cycles;
    int     run;
    int     queued;
    logic [24:0] word;
    logic [3:0]  op;

    bank_latency_min = 1;
    bank_latency_max = 2;
    queued = 0;
    // keep the sender loaded for the whole window
    while (queued < 6000) begin
      word = 25'hE000 + 25'($urandom_range(($urandom_range(3, 0) == 0) ? 200 : 12, 0));
      op   = random_op(4);
      run  = $urandom_range(6, 1);
      requests.send_run(-1, 0, word, op, run);
      queued += run;
    end
    wait_cycles(100);
    start_cycle    = cycle;
    start_accepted = accepted;
    while (requests.size() > 50)
      @(negedge clk_core);
    cycles = cycle - start_cycle;
    $display("FIGURE accepts_per_cycle %.3f", real'(accepted - start_accepted) / real'(cycles));
    wait_idle(2000);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 30; phase++) begin
      bank_take_percent    = $urandom_range(3, 0) == 0 ? $urandom_range(40, 0) : 100;
      bank_respond_percent = $urandom_range(3, 0) == 0 ? $urandom_range(80, 20) : 100;
      bank_latency_min     = $urandom_range(3, 1);
      bank_latency_max     = bank_latency_min + $urandom_range(6, 0);
      drain_percent        = $urandom_range(2, 0) == 0 ? $urandom_range(90, 10) : 100;
      cfg_age_limit        = 4'($urandom);
      cfg_comb_en          = $urandom_range(3, 0) == 0 ? 10'($urandom) : CFG_EN_RESET;
      random_traffic($urandom_range(200, 20), 5, $urandom_range(40, 1));
      wait_cycles($urandom_range(150, 20));
      if (phase % 10 == 9)
        reset_block(RESET_CYCLES + $urandom_range(2, 0), $urandom_range(20, 0));
    end
    normal_conditions();
    wait_idle(4000);
  endtask

  // ERROR RESPONSES UNDER LOAD
  // Each group of three on a new word: two adds that combine and a misaligned add. Two records
  // are read for every error, so the rate holds only if errors take the free register slots.
  task automatic test_error_rate();
    localparam int GROUPS = 300;
    longint start;
    longint first_cycle;
    longint last_cycle;
    int     waited;
    real    rate;
    logic [24:0] word;

    bank_latency_min = 1;
    bank_latency_max = 1;
    start = accepted;
    for (int k = 0; k < GROUPS; k++) begin
      word = 25'h9C00 + 25'(k);
      send(3 * k, OP_ADD, word_address(word, 1'b0), 64'd1);
      send(3 * k + 1, OP_ADD, word_address(word, 1'b1), 64'd1);
      send(3 * k + 2, OP_ADD, {word, 3'b001}, 64'd1);
    end

    // At the falling edge the count holds the requests of the cycles before.
    first_cycle = -1;
    last_cycle  = -1;
    waited      = 0;
    while (last_cycle < 0 && waited < 20 * GROUPS) begin
      @(negedge clk_core);
      waited++;
      if (first_cycle < 0 && accepted > start)
        first_cycle = cycle - 1;
      if (accepted - start >= 3 * GROUPS)
        last_cycle = cycle - 1;
    end
    if (last_cycle < 0) begin
      bench_error($sformatf("error_rate: %0d of %0d requests accepted", accepted - start, 3 * GROUPS));
      return;
    end
    rate = real'(3 * GROUPS) / real'(last_cycle - first_cycle + 1);
    $display("FIGURE error_rate_accepts_per_cycle %.3f", rate);
    $display("error_rate: %0d requests accepted in cycles %0d to %0d", 3 * GROUPS, first_cycle, last_cycle);
    if (rate < 0.99)
      bench_error($sformatf("error_rate: %.3f requests accepted a cycle, at least 0.99 expected", rate));
    wait_idle(2000);
  endtask

  // ERROR WAIT
  // The watched error's wait counts from the cycle in which it became the model's oldest error.
  // It must leave by the cycle after the first one, ten or more cycles on, in which the slice
  // holds a response credit. The model is read at the falling edge, where it holds the start
  // of the cycle.
  localparam int ERROR_CREDIT_WAIT = 10;

  logic        error_watch;
  logic [15:0] error_key;                     // {source, tag}
  longint      error_oldest;
  longint      error_deadline;
  longint      error_sent;
  int          busy_cycles;                   // responses in consecutive cycles until now
  int          busy_before;

  initial begin
    error_watch = 1'b0;
    busy_cycles = 0;
  end

  always @(negedge clk_core) begin
    if (checking && rst_n) begin
      if (error_watch && error_oldest < 0 && model.error_queue.size() > 0 &&
          model.error_queue[0][RSP_DEST_HI:RSP_TAG_LO] == error_key) begin
        error_oldest = cycle;
        busy_before = busy_cycles;
      end
      if (error_watch && error_oldest >= 0 && error_deadline < 0 &&
          cycle >= error_oldest + ERROR_CREDIT_WAIT && model.rsp_credits > 0)
        error_deadline = cycle + 1;
      if (error_watch && xrsp_valid && xrsp_data[RSP_DEST_HI:RSP_TAG_LO] == error_key) begin
        error_sent  = cycle;
        error_watch = 1'b0;
        $display("FIGURE error_wait_cycles %0d", error_sent - error_oldest);
        if (error_oldest < 0)
          bench_error($sformatf("error response to SM %0d tag %0d before the error was queued",
                                error_key[15:13], error_key[12:0]));
        else if (error_deadline >= 0 && error_sent > error_deadline)
          bench_error($sformatf("error response to SM %0d tag %0d sent %0d cycles after it became the oldest error in cycle %0d, bound %0d",
                                error_key[15:13], error_key[12:0], error_sent - error_oldest, error_oldest,
                                error_deadline - error_oldest));
      end
      busy_cycles = xrsp_valid ? busy_cycles + 1 : 0;
    end
  end

  // Adds to two words at full rate, from every source in turn.
  int two_word_sent;

  task automatic two_word_traffic(int cycles);
    repeat (cycles) begin
      while (requests.size() < 16) begin
        send(two_word_sent, OP_ADD, word_address(25'h9E00 + 25'(two_word_sent & 1), 1'($urandom)),
             64'($urandom_range(9, 1)));
        two_word_sent++;
      end
      @(negedge clk_core);
    end
  endtask

  // One error behind a backlog of records that the fan-out reads in every cycle. SATADD is an
  // error in the base stepping only, so the next stepping's run sends a misaligned OR.
  task automatic test_error_wait();
    localparam int AFTER_CYCLES = 3000;
    logic [27:0] addr;
    logic [3:0]  op;
    longint      responses_before;

    cfg_age_limit    = 4'd15;
    bank_latency_min = 1;
    bank_latency_max = 1;
    two_word_sent    = 0;

    // records fill while the bank holds its answers
    bank_respond_percent = 0;
    two_word_traffic(300);
    bank_respond_percent = 100;
    two_word_traffic(200);

    addr = word_address(25'h9E10, 1'b0);
    op   = OP_SATADD;
    if (request_status(OP_SATADD, addr) == ST_OK) begin
      op        = OP_OR;
      addr[1:0] = 2'b10;
    end
    error_key      = {3'd3, requests.next_tag[3]};
    error_oldest   = -1;
    error_deadline = -1;
    error_sent     = -1;
    error_watch    = 1'b1;
    send(3, op, addr, {$urandom, $urandom});
    while (error_oldest < 0 && error_sent < 0)
      two_word_traffic(1);

    responses_before = responses;
    two_word_traffic(AFTER_CYCLES);
    $display("error_wait: %0d responses in the %0d cycles after the error was queued, %0d in a row before",
             responses - responses_before, AFTER_CYCLES, busy_before);
    if (busy_before < 100 || responses - responses_before < AFTER_CYCLES - 100)
      bench_error("error_wait: the fan-out was not reading in every cycle around the error");
    wait_idle(4000);
    if (error_sent < 0)
      bench_error($sformatf("no response to the error from SM 3 tag %0d", error_key[12:0]));
  endtask

  // ERROR RESPONSES BEHIND A BACKLOG
  // Once the oldest error has waited, reads may only skip the cycles that the error needs,
  // so the register carries a response in nearly every cycle with a bank response waiting.
  // The model is read at the falling edge, where it holds the start of the cycle.
  logic   backlog_watch;
  longint backlog_cycles;                     // cycles with a bank response waiting
  longint backlog_busy;                       // of those, cycles with a response on xrsp
  int     backlog_sent;

  initial begin
    backlog_watch  = 1'b0;
    backlog_cycles = 0;
    backlog_busy   = 0;
    backlog_sent   = 0;
  end

  always @(negedge clk_core) begin
    if (backlog_watch && checking && rst_n && model.bank_queue.size() > 0) begin
      backlog_cycles++;
      if (xrsp_valid)
        backlog_busy++;
    end
  end

  // Adds to two words from every source in turn, with every tenth request misaligned.
  task automatic backlog_traffic(int cycles);
    logic [27:0] addr;
    repeat (cycles) begin
      while (requests.size() < 16) begin
        addr = word_address(25'h9F00 + 25'(backlog_sent & 1), 1'($urandom));
        if (backlog_sent % 10 == 9)
          addr[1:0] = 2'($urandom_range(3, 1));
        send(backlog_sent, OP_ADD, addr, random_operand());
        backlog_sent++;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic test_error_backlog();
    localparam int WINDOW_CYCLES = 4000;
    real share;

    cfg_age_limit    = 4'd15;
    bank_latency_min = 1;
    bank_latency_max = 1;
    backlog_traffic(200);

    // records fill while the bank holds its answers
    bank_respond_percent = 0;
    backlog_traffic(300);
    bank_respond_percent = 100;
    backlog_traffic(300);

    backlog_watch = 1'b1;
    backlog_traffic(WINDOW_CYCLES);
    backlog_watch = 1'b0;
    share = backlog_cycles > 0 ? real'(backlog_busy) / real'(backlog_cycles) : 0.0;
    $display("FIGURE error_backlog_responses_per_cycle %.3f", share);
    $display("error_backlog: %0d of %0d cycles with a bank response waiting had a response on xrsp",
             backlog_busy, backlog_cycles);
    if (backlog_cycles < 3000)
      bench_error($sformatf("error_backlog: a bank response waited in only %0d of %0d cycles",
                            backlog_cycles, WINDOW_CYCLES));
    else if (share < 0.99)
      bench_error($sformatf("error_backlog: %.3f responses a cycle with a bank response waiting, at least 0.99 expected",
                            share));
    wait_idle(4000);
  endtask

  // RUN
  initial begin
    string  test;
    int     seed;
    logic   random_start;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    random_start = test == "reset_random";

    if (random_start) begin
      // the block starts in whatever state it powered up in and sees random inputs
      rst_n = 1'b1;
      scramble = 1'b1;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk_core);
        cfg_comb_en   = 10'($urandom);
        cfg_age_limit = 4'($urandom);
        bank_take_percent = $urandom_range(100, 0);
      end
      scramble          = 1'b0;
      bank_take_percent = 100;
      cfg_comb_en       = CFG_EN_RESET;
      cfg_age_limit     = CFG_AGE_RESET;
      reset_block(RESET_CYCLES, 30);
    end else begin
      wait_cycles(1);
      rst_n = 1'b0;
      wait_cycles(RESET_CYCLES + 2);
      rst_n = 1'b1;
    end

    case (test)
      "same_word":    test_same_word();
      "lanes":        test_lanes();
      "age_limit":    test_age_limit();
      "errors":       test_errors();
      "exhaust":      test_exhaust();
      "head_credit":  test_head_credit();
      "latency":      test_latency();
      "reset":        test_reset();
      "reset_random": begin
        wait_idle(400);
        test_reset();
      end
      "config":       test_config();
      "workload":     test_workload();
      "random":       test_random();
      "error_rate":   test_error_rate();
      "error_wait":   test_error_wait();
      "error_backlog": test_error_backlog();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    wait_idle(2000);
    $display("test %s: %0d requests, %0d responses (%0d errors), %0d bank commands, %0d requests combined, %0d cycles",
             test, accepted, responses, board.responses_error, board.commands_seen, board.requests_combined, cycle);
    if (board.errors + errors + bank_errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

diff -ruN a/tb/acu_slice_satadd.svh b/tb/acu_slice_satadd.svh
--- a/tb/acu_slice_satadd.svh
+++ b/tb/acu_slice_satadd.svh
@@ -0,0 +1,729 @@
+  // SATURATING ADD RUNS
+
+  typedef struct packed {
+    logic        lane;
+    logic [31:0] operand;
+    logic [31:0] result;                       // the requester's lane in its response
+  } satadd_step_t;
+
+  satadd_step_t steps [$];
+
+  function automatic void step(logic lane, logic [31:0] operand, logic [31:0] result);
+    satadd_step_t item;
+    item.lane    = lane;
+    item.operand = operand;
+    item.result  = result;
+    steps.push_back(item);
+  endfunction
+
+  // Commands of a chain sent back to back to an idle slice with the bank free: each entry is
+  // selected while the next request is in S1, so requests combine in pairs.
+  function automatic string pairs(int count);
+    string text;
+    text = "";
+    for (int i = 0; i < count; i += 2) begin
+      if (i > 0)
+        text = {text, " "};
+      text = {text, $sformatf("SATADD/%0d", i + 1 < count ? 2 : 1)};
+    end
+    return text;
+  endfunction
+
+  // TRANSFERS SEEN SINCE THE LAST CLEAR
+  longint            satadd_cycle;
+  logic [REQ_W-1:0]  seen_requests [$];
+  longint            seen_request_cycles [$];
+  logic [CMD_W-1:0]  seen_commands [$];
+  longint            seen_command_cycles [$];
+  logic [XRSP_W-1:0] seen_responses [$];
+  longint            seen_response_cycles [$];
+  longint            seen_bank_response_cycles [$];
+
+  initial satadd_cycle = 0;
+
+  always @(posedge clk_core) begin
+    if (checking && rst_n) begin
+      if (xreq_valid) begin
+        seen_requests.push_back(xreq_data);
+        seen_request_cycles.push_back(satadd_cycle);
+      end
+      if (bank_cmd_valid) begin
+        seen_commands.push_back(bank_cmd_data);
+        seen_command_cycles.push_back(satadd_cycle);
+      end
+      if (bank_rsp_valid)
+        seen_bank_response_cycles.push_back(satadd_cycle);
+      if (xrsp_valid) begin
+        seen_responses.push_back(xrsp_data);
+        seen_response_cycles.push_back(satadd_cycle);
+      end
+    end
+    satadd_cycle++;
+  end
+
+  function automatic void clear_seen();
+    seen_requests.delete();
+    seen_request_cycles.delete();
+    seen_commands.delete();
+    seen_command_cycles.delete();
+    seen_responses.delete();
+    seen_response_cycles.delete();
+    seen_bank_response_cycles.delete();
+  endfunction
+
+  // Returns {source, tag} of the queued request.
+  function automatic logic [15:0] send_tagged(int source, logic [3:0] op, logic [27:0] addr, logic [63:0] operand);
+    logic [15:0] key;
+    key = {3'(source), requests.next_tag[source & 7]};
+    send(source, op, addr, operand);
+    return key;
+  endfunction
+
+  function automatic logic [31:0] saturate(logic [31:0] left, logic [31:0] right);
+    logic [32:0] sum;
+    sum = {1'b0, left} + {1'b0, right};
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  // Exchanges leave the lanes at known values, each in a command of its own.
+  task automatic set_word(logic [24:0] word, logic [31:0] lane0, logic [31:0] lane1);
+    send(0, OP_XCHG, word_address(word, 1'b0), {$urandom, lane0});
+    wait_idle(200);
+    send(0, OP_XCHG, word_address(word, 1'b1), {$urandom, lane1});
+    wait_idle(200);
+  endtask
+
+  // EXPLICIT CHECKS
+  function automatic int response_index(logic [15:0] key);
+    for (int i = seen_responses.size() - 1; i >= 0; i--)
+      if (seen_responses[i][RSP_DEST_HI:RSP_DEST_LO] == key[15:13] && seen_responses[i][RSP_TAG_HI:RSP_TAG_LO] == key[12:0])
+        return i;
+    return -1;
+  endfunction
+
+  function automatic void expect_response(string what, logic [15:0] key, logic [2:0] status, logic [63:0] data);
+    int index;
+    index = response_index(key);
+    if (index < 0) begin
+      bench_error($sformatf("%s: no response to SM %0d tag %0d", what, key[15:13], key[12:0]));
+      return;
+    end
+    if (seen_responses[index][RSP_ST_HI:RSP_ST_LO] != status || seen_responses[index][RSP_DATA_HI:RSP_DATA_LO] != data)
+      bench_error($sformatf("%s: response to SM %0d tag %0d status %0d data %h, expected status %0d data %h", what,
+                            key[15:13], key[12:0], seen_responses[index][RSP_ST_HI:RSP_ST_LO],
+                            seen_responses[index][RSP_DATA_HI:RSP_DATA_LO], status, data));
+  endfunction
+
+  function automatic void expect_lane(string what, logic [15:0] key, logic lane, logic [31:0] value);
+    int          index;
+    logic [63:0] data;
+    index = response_index(key);
+    if (index < 0) begin
+      bench_error($sformatf("%s: no response to SM %0d tag %0d", what, key[15:13], key[12:0]));
+      return;
+    end
+    data = seen_responses[index][RSP_DATA_HI:RSP_DATA_LO];
+    if (seen_responses[index][RSP_ST_HI:RSP_ST_LO] != ST_OK || data[lane*32 +: 32] != value)
+      bench_error($sformatf("%s: response to SM %0d tag %0d status %0d lane %0d %h, expected status 0 and %h", what,
+                            key[15:13], key[12:0], seen_responses[index][RSP_ST_HI:RSP_ST_LO], lane,
+                            data[lane*32 +: 32], value));
+  endfunction
+
+  // The commands for a word as "OP/count" in issue order.
+  function automatic string command_list(logic [24:0] word);
+    string text;
+    text = "";
+    foreach (seen_commands[i])
+      if (seen_commands[i][CMD_WORD_HI:CMD_WORD_LO] == word) begin
+        if (text != "")
+          text = {text, " "};
+        text = {text, $sformatf("%s/%0d", op_name(seen_commands[i][CMD_OP_HI:CMD_OP_LO]),
+                                seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO])};
+      end
+    return text;
+  endfunction
+
+  function automatic void expect_commands(string what, logic [24:0] word, string expected);
+    string actual;
+    actual = command_list(word);
+    if (actual != expected)
+      bench_error($sformatf("%s: commands for word %h are [%s], expected [%s]", what, word, actual, expected));
+  endfunction
+
+  function automatic int command_index(logic [24:0] word, int number);
+    int found;
+    found = 0;
+    foreach (seen_commands[i])
+      if (seen_commands[i][CMD_WORD_HI:CMD_WORD_LO] == word) begin
+        if (found == number)
+          return i;
+        found++;
+      end
+    return -1;
+  endfunction
+
+  function automatic void expect_operand(string what, logic [24:0] word, int number, logic [1:0] mask,
+                                         logic [63:0] operand);
+    int index;
+    index = command_index(word, number);
+    if (index < 0) begin
+      bench_error($sformatf("%s: no command %0d for word %h", what, number, word));
+      return;
+    end
+    if (seen_commands[index][CMD_MASK_HI:CMD_MASK_LO] != mask || seen_commands[index][CMD_OPND_HI:CMD_OPND_LO] != operand)
+      bench_error($sformatf("%s: command %0d for word %h mask %b operand %h, expected mask %b operand %h", what,
+                            number, word, seen_commands[index][CMD_MASK_HI:CMD_MASK_LO],
+                            seen_commands[index][CMD_OPND_HI:CMD_OPND_LO], mask, operand));
+  endfunction
+
+  function automatic void expect_bank(string what, logic [24:0] word, logic [63:0] value);
+    if (bank.read_word(word) != value)
+      bench_error($sformatf("%s: bank holds %h at word %h, expected %h", what, bank.read_word(word), word, value));
+  endfunction
+
+  // Checks the opcode and the count limit of every command for the word, and returns the
+  // largest count.
+  function automatic int largest_count(string what, logic [24:0] word, logic [3:0] op, int most);
+    int largest;
+    largest = 0;
+    foreach (seen_commands[i])
+      if (seen_commands[i][CMD_WORD_HI:CMD_WORD_LO] == word) begin
+        if (seen_commands[i][CMD_OP_HI:CMD_OP_LO] != op)
+          bench_error($sformatf("%s: command op %s for word %h, only %s was sent", what,
+                                op_name(seen_commands[i][CMD_OP_HI:CMD_OP_LO]), word, op_name(op)));
+        if (int'(seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO]) > most)
+          bench_error($sformatf("%s: command for word %h combines %0d requests, at most %0d allowed", what, word,
+                                seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO], most));
+        if (int'(seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO]) > largest)
+          largest = int'(seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO]);
+      end
+    return largest;
+  endfunction
+
+  // A CHAIN ON ONE WORD
+  // The steps go back to back. With the bank held they combine into one command, whose
+  // operand is checked, and with the bank free they combine in pairs.
+  task automatic satadd_chain(string what, logic [24:0] word, logic [31:0] lane0, logic [31:0] lane1,
+                              logic held, string commands, logic [63:0] operand);
+    logic [15:0] keys [$];
+    logic [63:0] final_word;
+    logic [1:0]  mask;
+    set_word(word, lane0, lane1);
+    if (held)
+      use_bank_credits(25'h1_2000 + 25'(word[7:0]) * 8);
+    clear_seen();
+    final_word = {lane1, lane0};
+    mask = 2'b00;
+    foreach (steps[i]) begin
+      keys.push_back(send_tagged(i, OP_SATADD, word_address(word, steps[i].lane), {$urandom, steps[i].operand}));
+      final_word[steps[i].lane*32 +: 32] = saturate(final_word[steps[i].lane*32 +: 32], steps[i].operand);
+      mask[steps[i].lane] = 1'b1;
+    end
+    wait_sent(100);
+    wait_cycles(held ? 4 : 0);
+    bank_take_percent = 100;
+    wait_idle(400);
+    foreach (steps[i])
+      expect_lane(what, keys[i], steps[i].lane, steps[i].result);
+    if (commands == "")
+      commands = held ? $sformatf("SATADD/%0d", steps.size()) : pairs(steps.size());
+    expect_commands(what, word, commands);
+    if (commands == $sformatf("SATADD/%0d", steps.size()))
+      expect_operand(what, word, 0, mask, operand);
+    expect_bank(what, word, final_word);
+  endtask
+
+  // TESTS
+  task automatic test_satadd_single();
+    logic [15:0] key;
+    logic [24:0] word;
+    longint      accept_cycle;
+
+    // one request per lane into an idle slice: command, response, latency and the bank's word
+    for (int lane = 0; lane < 2; lane++) begin
+      word = 25'h1_0000 + 25'(lane);
+      set_word(word, 32'h1234_5678, 32'h9ABC_DEF0);
+      clear_seen();
+      key = send_tagged(3, OP_SATADD, word_address(word, 1'(lane)), {32'hDEAD_BEEF, 32'h0000_0010});
+      wait_idle(200);
+      expect_commands("single", word, "SATADD/1");
+      expect_operand("single", word, 0, 2'(1 << lane), lane == 0 ? 64'h0000_0000_0000_0010 : 64'h0000_0010_0000_0000);
+      expect_response("single", key, ST_OK, 64'h9ABC_DEF0_1234_5678);
+      expect_bank("single", word, lane == 0 ? 64'h9ABC_DEF0_1234_5688 : 64'h9ABC_DF00_1234_5678);
+      if (seen_requests.size() != 1 || seen_commands.size() != 1 || seen_bank_response_cycles.size() != 1 ||
+          seen_responses.size() != 1) begin
+        bench_error($sformatf("single: %0d requests, %0d commands, %0d bank responses and %0d responses seen",
+                              seen_requests.size(), seen_commands.size(), seen_bank_response_cycles.size(),
+                              seen_responses.size()));
+      end else begin
+        if (seen_command_cycles[0] - seen_request_cycles[0] != 5)
+          bench_error($sformatf("single: command %0d cycles after the request, the specification gives 5",
+                                seen_command_cycles[0] - seen_request_cycles[0]));
+        if (seen_response_cycles[0] - seen_bank_response_cycles[0] != 4)
+          bench_error($sformatf("single: response %0d cycles after the bank response, the specification gives 4",
+                                seen_response_cycles[0] - seen_bank_response_cycles[0]));
+      end
+    end
+
+    // misaligned, and the opcodes that stay undefined
+    word = 25'h1_0010;
+    clear_seen();
+    for (int low = 1; low <= 3; low++) begin
+      key = send_tagged(low, OP_SATADD, {word, 1'(low), 2'(low)}, {$urandom, $urandom});
+      wait_idle(200);
+      expect_response("misaligned", key, ST_MISALIGNED, 64'd0);
+    end
+    for (int op = 11; op <= 15; op++) begin
+      key = send_tagged(op - 8, 4'(op), word_address(word, 1'(op)), {$urandom, $urandom});
+      wait_idle(200);
+      expect_response("undefined opcode", key, ST_BAD_OPCODE, 64'd0);
+    end
+    if (seen_commands.size() != 0)
+      bench_error($sformatf("%0d bank commands for requests with errors", seen_commands.size()));
+
+    // forty requests with every kind of operand on random words and lanes
+    for (int i = 0; i < 40; i++)
+      send(i, OP_SATADD, word_address(25'h1_0020 + 25'($urandom_range(15, 0)), 1'($urandom)), random_operand());
+    wait_idle(600);
+  endtask
+
+  // R12: X = 0xFFFF_FFF0, then 0x20 and 0x1. The serial result of the second is 0xFFFF_FFFF,
+  // where a wrapping response ALU gives 0x0000_0010.
+  task automatic test_satadd_r12();
+    string commands;
+    for (int enabled = 1; enabled >= 0; enabled--) begin
+      cfg_comb_en[9] = 1'(enabled);
+      commands = "SATADD/1 SATADD/1";
+      if (enabled == 1)
+        commands = "SATADD/2";
+      for (int held = 0; held < 2; held++)
+        for (int lane = 0; lane < 2; lane++) begin
+          steps.delete();
+          step(1'(lane), 32'h20, 32'hFFFF_FFF0);
+          step(1'(lane), 32'h1, 32'hFFFF_FFFF);
+          satadd_chain("R12", 25'h1_0F00 + 25'(enabled * 4 + held * 2 + lane), 32'hFFFF_FFF0, 32'hFFFF_FFF0, 1'(held),
+                       commands,
+                       lane == 0 ? 64'h0000_0000_0000_0021 : 64'h0000_0021_0000_0000);
+        end
+    end
+    cfg_comb_en = CFG_EN_RESET;
+  endtask
+
+  // SATADD at the edge of the lane, in each lane.
+  task automatic test_satadd_edge();
+    logic [31:0]  starts   [13];
+    logic [31:0]  operands [13];
+    logic [31:0]  results  [13];
+    logic [15:0]  key;
+    logic [24:0]  word;
+    logic [31:0]  other;
+
+    starts   = '{32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000,
+                 32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_0001, 32'h0000_0002, 32'h0000_0000, 32'h1234_0000};
+    operands = '{32'h0000_000F, 32'h0000_0010, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF,
+                 32'h8000_0000, 32'h8000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'h0000_0000, 32'h0000_5678};
+    results  = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678};
+    for (int lane = 0; lane < 2; lane++)
+      for (int i = 0; i < 13; i++) begin
+        word  = 25'h1_1000 + 25'(lane * 16 + i);
+        other = lane == 0 ? 32'hFFFF_FFFE : 32'h0000_0005;
+        set_word(word, lane == 0 ? starts[i] : other, lane == 1 ? starts[i] : other);
+        clear_seen();
+        key = send_tagged(i, OP_SATADD, word_address(word, 1'(lane)), {$urandom, operands[i]});
+        wait_idle(200);
+        expect_response("edge", key, ST_OK, lane == 0 ? {other, starts[i]} : {starts[i], other});
+        expect_bank("edge", word, lane == 0 ? {other, results[i]} : {results[i], other});
+        expect_operand("edge", word, 0, 2'(1 << lane), lane == 0 ? {32'd0, operands[i]} : {operands[i], 32'd0});
+      end
+
+    // saturation in the partial value and in the response, in each lane, bank held and free
+    for (int held = 0; held < 2; held++)
+      for (int lane = 0; lane < 2; lane++) begin
+        word = 25'h1_1100 + 25'(held * 64 + lane * 16);
+
+        // the partial saturates inside the entry
+        steps.delete();
+        step(1'(lane), 32'h8000_0000, 32'h0);
+        step(1'(lane), 32'h8000_0000, 32'h8000_0000);
+        step(1'(lane), 32'h5, 32'hFFFF_FFFF);
+        satadd_chain("partial over", word + 1, 32'h0, 32'h0, held, "",
+                     lane == 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000);
+
+        // the partial reaches 2^32 - 1 exactly and stays there
+        steps.delete();
+        step(1'(lane), 32'hFFFF_FFF0, 32'h0);
+        step(1'(lane), 32'hF, 32'hFFFF_FFF0);
+        step(1'(lane), 32'h0, 32'hFFFF_FFFF);
+        step(1'(lane), 32'h1, 32'hFFFF_FFFF);
+        satadd_chain("partial exact", word + 2, 32'h0, 32'h0, held, "",
+                     lane == 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000);
+
+        // a small X with a large prefix, so that only the response saturates
+        steps.delete();
+        step(1'(lane), 32'hFFFF_FFF8, 32'h10);
+        step(1'(lane), 32'h1, 32'hFFFF_FFFF);
+        satadd_chain("response over", word + 3, 32'h10, 32'h10, held, "",
+                     lane == 0 ? 64'h0000_0000_FFFF_FFF9 : 64'hFFFF_FFF9_0000_0000);
+
+        // no saturation anywhere
+        steps.delete();
+        step(1'(lane), 32'h1, 32'h5);
+        step(1'(lane), 32'h2, 32'h6);
+        step(1'(lane), 32'h3, 32'h8);
+        satadd_chain("below", word + 4, 32'h5, 32'h5, held, "",
+                     lane == 0 ? 64'h0000_0000_0000_0006 : 64'h0000_0006_0000_0000);
+      end
+
+    // both lanes in one entry, one saturating and one not
+    for (int held = 0; held < 2; held++) begin
+      word = 25'h1_1200 + 25'(held);
+      steps.delete();
+      step(1'b0, 32'h20, 32'hFFFF_FFF0);
+      step(1'b1, 32'h1, 32'h5);
+      step(1'b0, 32'h1, 32'hFFFF_FFFF);
+      step(1'b1, 32'h2, 32'h6);
+      satadd_chain("both lanes", word, 32'hFFFF_FFF0, 32'h5, held, "", 64'h0000_0003_0000_0021);
+      steps.delete();
+      step(1'b1, 32'hFFFF_FFFF, 32'h7);
+      step(1'b0, 32'h1, 32'h0);
+      step(1'b1, 32'h1, 32'hFFFF_FFFF);
+      step(1'b0, 32'h1, 32'h1);
+      step(1'b1, 32'h0, 32'hFFFF_FFFF);
+      satadd_chain("both lanes", word + 2, 32'h0, 32'h7, held, "", 64'hFFFF_FFFF_0000_0002);
+    end
+  endtask
+
+  // Back-to-back runs with the bank held, in which every command but the last combines the
+  // age limit plus one.
+  task automatic satadd_run(int limit, logic [24:0] word, logic [31:0] start, logic [31:0] operand_mask);
+    int counts [$];
+    cfg_age_limit = 4'(limit);
+    set_word(word, start, ~start);
+    use_bank_credits(25'h1_3000 + 25'(word[7:0]) * 8);
+    clear_seen();
+    for (int i = 0; i < 40; i++)
+      send(i, OP_SATADD, word_address(word, 1'($urandom)), {$urandom, $urandom & operand_mask});
+    wait_sent(200);
+    wait_cycles(20);
+    bank_take_percent = 100;
+    wait_idle(400);
+    foreach (seen_commands[i])
+      if (seen_commands[i][CMD_WORD_HI:CMD_WORD_LO] == word)
+        counts.push_back(int'(seen_commands[i][CMD_COUNT_HI:CMD_COUNT_LO]));
+    for (int i = 0; i + 1 < counts.size(); i++)
+      if (counts[i] != limit + 1)
+        bench_error($sformatf("SATADD run at age limit %0d: command %0d combines %0d requests", limit, i, counts[i]));
+    if (counts.size() < 40 / (limit + 1))
+      bench_error($sformatf("SATADD run at age limit %0d: %0d commands for 40 requests", limit, counts.size()));
+    void'(largest_count("SATADD run", word, OP_SATADD, limit + 1));
+    cfg_age_limit = CFG_AGE_RESET;
+  endtask
+
+  task automatic test_satadd_combine();
+    int     limits [4];
+    longint accepted_before;
+    limits = '{1, 4, 8, 15};
+    foreach (limits[k]) begin
+      satadd_run(limits[k], 25'h1_4000 + 25'(k * 4), 32'h0000_0100, 32'h0000_00FF);       // never saturates
+      satadd_run(limits[k], 25'h1_4001 + 25'(k * 4), 32'hFFF0_0000, 32'h0001_FFFF);       // saturates midway
+      satadd_run(limits[k], 25'h1_4002 + 25'(k * 4), 32'hFFFF_FFFF, 32'hFFFF_FFFF);       // saturated from the start
+    end
+
+    // runs on a few words with the bank free and held in turn
+    for (int round = 0; round < 4; round++) begin
+      bank_take_percent = round * 25;
+      for (int i = 0; i < 120; i++)
+        send($urandom, OP_SATADD, word_address(25'h1_4100 + 25'($urandom_range(2, 0)), 1'($urandom)),
+             random_operand());
+      wait_sent(800);
+      bank_take_percent = 100;
+      wait_idle(800);
+    end
+
+    // long runs on many words with no response credit, until S1 stalls for records
+    cfg_age_limit = 4'd15;
+    drain_percent = 0;
+    for (int run = 0; run < 24; run++)
+      for (int i = 0; i < 16; i++)
+        send(i, OP_SATADD, word_address(25'h1_4200 + 25'(run), 1'(i)), satadd_operand());
+    wait_cycles(500);
+    accepted_before = accepted;
+    wait_cycles(30);
+    if (accepted != accepted_before)
+      bench_error("SATADD requests accepted while no record was free");
+    if (requests.size() == 0)
+      bench_error("every SATADD request was accepted with the records in use");
+    drain_percent = 100;
+    wait_idle(3000);
+    cfg_age_limit = CFG_AGE_RESET;
+  endtask
+
+  // SATADD MEETS OTHER OPCODES
+  task automatic test_satadd_meet();
+    logic [24:0] word;
+    string       other;
+    string       opened;
+
+    // with the bank held every meeting closes the open entry
+    for (int op = 0; op <= 9; op++) begin
+      other  = op_name(4'(op));
+      opened = op == OP_CAS ? $sformatf("%s/1 %s/1", other, other) : $sformatf("%s/2", other);
+      word = 25'h1_5000 + 25'(op * 2);
+      use_bank_credits(25'h1_5100 + 25'(op * 8));
+      clear_seen();
+      send(1, 4'(op), word_address(word, 1'b0), random_operand());
+      send(2, 4'(op), word_address(word, 1'b1), random_operand());
+      send(3, OP_SATADD, word_address(word, 1'b0), random_operand());
+      send(4, OP_SATADD, word_address(word, 1'b1), random_operand());
+      send(5, 4'(op), word_address(word, 1'b0), random_operand());
+      wait_sent(100);
+      wait_cycles(4);
+      bank_take_percent = 100;
+      wait_idle(400);
+      expect_commands("SATADD into another entry", word, $sformatf("%s SATADD/2 %s/1", opened, other));
+
+      word = word + 1;
+      use_bank_credits(25'h1_5200 + 25'(op * 8));
+      clear_seen();
+      send(1, OP_SATADD, word_address(word, 1'b1), random_operand());
+      send(2, OP_SATADD, word_address(word, 1'b1), random_operand());
+      send(3, 4'(op), word_address(word, 1'b1), random_operand());
+      send(4, OP_SATADD, word_address(word, 1'b0), random_operand());
+      wait_sent(100);
+      wait_cycles(4);
+      bank_take_percent = 100;
+      wait_idle(400);
+      expect_commands("another opcode into a SATADD entry", word, $sformatf("SATADD/2 %s/1 SATADD/1", other));
+    end
+
+    // adds and saturating adds in turn on a lane near the top, where the two differ
+    word = 25'h1_5300;
+    set_word(word, 32'hFFFF_FFF0, 32'hFFFF_FFF8);
+    for (int held = 0; held < 2; held++) begin
+      if (held == 1)
+        use_bank_credits(25'h1_5400);
+      for (int i = 0; i < 24; i++)
+        send(i, i % 3 == 0 ? OP_ADD : OP_SATADD, word_address(word, 1'(i >> 2)), 64'($urandom_range(9, 1)));
+      wait_sent(100);
+      bank_take_percent = 100;
+      wait_idle(400);
+    end
+
+    // a request in S1 in the cycle in which the bank port selects the entry of its word
+    meet_in_selection(OP_SATADD, OP_SATADD);
+    for (int op = 0; op <= 9; op++) begin
+      meet_in_selection(OP_SATADD, 4'(op));
+      meet_in_selection(4'(op), OP_SATADD);
+    end
+    cfg_comb_en[9] = 1'b0;
+    meet_in_selection(OP_SATADD, OP_SATADD);
+    cfg_comb_en = CFG_EN_RESET;
+  endtask
+
+  // The bank takes one command at a swept offset, and the credit it returns selects the first
+  // request's entry in the cycle in which the second is in S1, or later.
+  task automatic meet_in_selection(logic [3:0] first_op, logic [3:0] second_op);
+    logic [24:0] word;
+    string       name;
+    int          first;
+    int          second;
+    int          command;
+    int          meetings;
+    logic        combines;
+    name = $sformatf("%s after %s", op_name(second_op), op_name(first_op));
+    if (!cfg_comb_en[9])
+      name = {name, ", combining disabled"};
+    combines = first_op == second_op && first_op != OP_CAS && (first_op != OP_SATADD || cfg_comb_en[9]);
+    meetings = 0;
+    cfg_age_limit = 4'd15;
+    for (int offset = 0; offset < 10; offset++) begin
+      word = 25'h1_6000 + 25'(offset);
+      use_bank_credits(25'h1_6100 + 25'(offset * 8));
+      clear_seen();
+      send(1, first_op, word_address(word, 1'b0), random_operand());
+      send(2, second_op, word_address(word, 1'(offset)), random_operand());
+      wait_cycles(offset);
+      bank_take_percent = 100;
+      wait_cycles(1);
+      bank_take_percent = 0;
+      wait_cycles(20);
+      bank_take_percent = 100;
+      wait_idle(400);
+
+      first   = -1;
+      second  = -1;
+      foreach (seen_requests[i])
+        if (seen_requests[i][REQ_ADDR_HI:REQ_ADDR_LO+3] == word) begin
+          if (first < 0)
+            first = i;
+          else if (second < 0)
+            second = i;
+        end
+      command = command_index(word, 0);
+      if (first < 0 || second < 0 || command < 0) begin
+        bench_error($sformatf("%s: requests or command for word %h not seen", name, word));
+        continue;
+      end
+
+      // selected two cycles before its command leaves, and the second request is in S1 two
+      // cycles after xreq
+      if (seen_command_cycles[command] - 2 == seen_request_cycles[second] + 2) begin
+        meetings++;
+        expect_commands(name, word, combines ? $sformatf("%s/2", op_name(first_op))
+                                             : $sformatf("%s/1 %s/1", op_name(first_op), op_name(second_op)));
+      end
+    end
+    $display("%s: %0d of 10 offsets met the entry in its selection cycle", name, meetings);
+    if (meetings == 0)
+      bench_error($sformatf("%s: no offset put the second request in S1 in the selection cycle", name));
+    cfg_age_limit = CFG_AGE_RESET;
+  endtask
+
+  // COMBINING ENABLE
+  task automatic test_satadd_config();
+    logic [24:0] word;
+    int          largest;
+
+    // bit 9 clear: every SATADD its own entry, while adds still combine
+    for (int round = 0; round < 2; round++) begin
+      cfg_comb_en = round == 0 ? 10'h1FF : 10'h000;
+      cfg_age_limit = 4'd15;
+      word = 25'h1_7000 + 25'(round * 4);
+      use_bank_credits(25'h1_7100 + 25'(round * 16));
+      clear_seen();
+      for (int i = 0; i < 20; i++) begin
+        send(i, OP_SATADD, word_address(word, 1'(i >> 1)), random_operand());
+        send(i, OP_ADD, word_address(word + 1, 1'(i >> 1)), random_operand());
+      end
+      wait_sent(200);
+      wait_cycles(10);
+      bank_take_percent = 100;
+      wait_idle(600);
+      void'(largest_count("SATADD disabled", word, OP_SATADD, 1));
+      largest = largest_count("SATADD disabled", word + 1, OP_ADD, 16);
+      if (round == 0 && largest < 2)
+        bench_error("adds did not combine with only bit 9 of the enables clear");
+      if (round == 1 && largest > 1)
+        bench_error("adds combined with every enable clear");
+    end
+
+    // bit 9 set again, with the add's own bit clear
+    cfg_comb_en = 10'h3FE;
+    word = 25'h1_7010;
+    use_bank_credits(25'h1_7200);
+    clear_seen();
+    for (int i = 0; i < 20; i++) begin
+      send(i, OP_SATADD, word_address(word, 1'(i >> 1)), random_operand());
+      send(i, OP_ADD, word_address(word + 1, 1'(i >> 1)), random_operand());
+    end
+    wait_sent(200);
+    wait_cycles(10);
+    bank_take_percent = 100;
+    wait_idle(600);
+    if (largest_count("SATADD enabled", word, OP_SATADD, 16) < 2)
+      bench_error("SATADD did not combine with bit 9 of the enables set again");
+    void'(largest_count("add disabled", word + 1, OP_ADD, 1));
+
+    // bit 9 toggled during runs: every cycle, then every few cycles
+    for (int pace = 1; pace <= 4; pace += 3) begin
+      cfg_comb_en = CFG_EN_RESET;
+      word = 25'h1_7020 + 25'(pace);
+      use_bank_credits(25'h1_7300 + 25'(pace * 8));
+      for (int i = 0; i < 40; i++)
+        send(i, OP_SATADD, word_address(word, 1'($urandom)), random_operand());
+      while (requests.size() > 0 || xreq_valid_next) begin
+        cfg_comb_en[9] = ~cfg_comb_en[9];
+        wait_cycles(pace);
+      end
+      wait_cycles(20);
+      bank_take_percent = 100;
+      wait_idle(600);
+    end
+
+    // enables at random under mixed traffic
+    for (int phase = 0; phase < 20; phase++) begin
+      satadd_traffic(50, 2, 3);
+      bank_take_percent = $urandom_range(100, 30);
+      for (int step = 0; step < 6; step++) begin
+        cfg_comb_en = $urandom_range(1, 0) == 0 ? 10'($urandom) : (CFG_EN_RESET ^ (10'd1 << $urandom_range(9, 0)));
+        cfg_age_limit = 4'($urandom);
+        wait_cycles($urandom_range(8, 1));
+      end
+    end
+    normal_conditions();
+    wait_idle(3000);
+  endtask
+
+  // RANDOM TRAFFIC WITH SATADD
+  function automatic logic [3:0] satadd_op();
+    case ($urandom_range(9, 0))
+      0, 1, 2: return OP_SATADD;
+      3:       return OP_ADD;
+      4:       return OP_CAS;
+      default: return random_op(0);
+    endcase
+  endfunction
+
+  // Operands near the top of the lane as often as small ones, so that runs saturate.
+  function automatic logic [63:0] satadd_operand();
+    case ($urandom_range(3, 0))
+      0:       return {$urandom, 32'($urandom_range(15, 0))};
+      1:       return {$urandom, 32'hFFFF_FFFF - 32'($urandom_range(15, 0))};
+      2:       return {$urandom, 32'h0800_0000 + 32'($urandom_range(255, 0))};
+      default: return {$urandom, $urandom};
+    endcase
+  endfunction
+
+  function automatic void satadd_traffic(int count, int error_percent, int words);
+    logic [24:0] word;
+    logic [3:0]  op;
+    int          length;
+    int          source;
+    while (count > 0) begin
+      word   = 25'h1_8000 + 25'($urandom_range(words - 1, 0));
+      op     = satadd_op();
+      length = $urandom_range(3, 0) == 0 ? $urandom_range(16, 1) : $urandom_range(3, 1);
+      if (length > count)
+        length = count;
+      for (int i = 0; i < length; i++) begin
+        source = $urandom_range(7, 0);
+        if (int'($urandom_range(99, 0)) < error_percent)
+          requests.send_error(source, source, word, 15);
+        else
+          requests.send(source, source, op, word_address(word, 1'($urandom)), satadd_operand(), 1'b0,
+                        op == OP_CAS && $urandom_range(1, 0) == 1);
+      end
+      count -= length;
+    end
+  endfunction
+
+  task automatic test_satadd_random();
+    for (int phase = 0; phase < 30; phase++) begin
+      bank_take_percent    = $urandom_range(3, 0) == 0 ? $urandom_range(40, 0) : 100;
+      bank_respond_percent = $urandom_range(3, 0) == 0 ? $urandom_range(80, 20) : 100;
+      bank_latency_min     = $urandom_range(3, 1);
+      bank_latency_max     = bank_latency_min + $urandom_range(6, 0);
+      drain_percent        = $urandom_range(2, 0) == 0 ? $urandom_range(90, 10) : 100;
+      cfg_age_limit        = 4'($urandom);
+      cfg_comb_en          = $urandom_range(2, 0) == 0 ? 10'($urandom) : CFG_EN_RESET;
+      satadd_traffic($urandom_range(200, 20), 5, $urandom_range(24, 1));
+      wait_cycles($urandom_range(150, 20));
+      if (phase % 10 == 9)
+        reset_block(RESET_CYCLES + $urandom_range(2, 0), $urandom_range(20, 0));
+    end
+    normal_conditions();
+    wait_idle(4000);
+  endtask
+
+  task automatic test_satadd(string test);
+    case (test)
+      "satadd":         test_satadd_single();
+      "satadd_r12":     test_satadd_r12();
+      "satadd_edge":    test_satadd_edge();
+      "satadd_combine": test_satadd_combine();
+      "satadd_meet":    test_satadd_meet();
+      "satadd_config":  test_satadd_config();
+      default:          test_satadd_random();
+    endcase
+  endtask
diff -ruN a/tb/acu_slice_tb.sv b/tb/acu_slice_tb.sv
--- a/tb/acu_slice_tb.sv
+++ b/tb/acu_slice_tb.sv
@@ -1183,6 +1183,8 @@
     wait_idle(4000);
   endtask
 
+  `include "acu_slice_satadd.svh"
+
   // RUN
   initial begin
     string  test;
@@ -1236,6 +1238,7 @@
       "error_rate":   test_error_rate();
       "error_wait":   test_error_wait();
       "error_backlog": test_error_backlog();
+      "satadd", "satadd_r12", "satadd_edge", "satadd_combine", "satadd_meet", "satadd_config", "satadd_random": test_satadd(test);
       default: begin
         $display("ERROR unknown test %s", test);
         $display("BENCH FAIL");
diff -ruN a/tb/acu_tb_pkg.sv b/tb/acu_tb_pkg.sv
--- a/tb/acu_tb_pkg.sv
+++ b/tb/acu_tb_pkg.sv
@@ -13,6 +13,7 @@
       OP_OR:   return left | right;
       OP_XOR:  return left ^ right;
       OP_XCHG: return right;
+      OP_SATADD: return (33'(left) + 33'(right) > 33'hFFFF_FFFF) ? 32'hFFFF_FFFF : left + right;
       default: return left;
     endcase
   endfunction
@@ -39,7 +40,7 @@
   endfunction
 
   function automatic logic [2:0] request_status(logic [3:0] op, logic [27:0] addr);
-    if (op >= OP_SATADD)
+    if (op > OP_SATADD)
       return ST_BAD_OPCODE;
     if (addr[1:0] != 2'b00)
       return ST_MISALIGNED;
@@ -732,7 +733,7 @@
       source = sender < 0 ? int'($urandom_range(7, 0)) : sender;
       addr   = word_address(word, 1'($urandom));
       case ($urandom_range(3, 0))
-        0: op = 4'($urandom_range(highest_op, 10));
+        0: op = 4'($urandom_range(highest_op, 11));
         1: begin
           op = 4'($urandom_range(highest_op, 10));
           addr[1:0] = 2'($urandom_range(3, 1));
diff -ruN a/tb/acu_top_satadd.svh b/tb/acu_top_satadd.svh
--- a/tb/acu_top_satadd.svh
+++ b/tb/acu_top_satadd.svh
@@ -0,0 +1,263 @@
+  // SATURATING ADD RUNS
+
+  // BANK COMMANDS OF OPCODE 10
+  logic   forbid_satadd_combining;
+  longint satadd_commands;
+  longint satadd_combined_commands;
+  longint add_combined_commands;
+  int     shared_chained;                      // responses on the chains of the last check
+  int     shared_after_top;                    // responses after their lane reached 2^32 - 1
+
+  initial begin
+    shared_chained           = 0;
+    shared_after_top         = 0;
+    forbid_satadd_combining  = 1'b0;
+    satadd_commands          = 0;
+    satadd_combined_commands = 0;
+    add_combined_commands    = 0;
+  end
+
+  always @(posedge clk_core) begin
+    if (checking && rst_n)
+      for (int i = 0; i < 8; i++)
+        if (bank_cmd_valid[i]) begin
+          if (bank_cmd_data[i][CMD_OP_HI:CMD_OP_LO] == OP_ADD && bank_cmd_data[i][CMD_COUNT_HI:CMD_COUNT_LO] > 1)
+            add_combined_commands++;
+          if (bank_cmd_data[i][CMD_OP_HI:CMD_OP_LO] == OP_SATADD) begin
+            satadd_commands++;
+            if (bank_cmd_data[i][CMD_COUNT_HI:CMD_COUNT_LO] > 1) begin
+              satadd_combined_commands++;
+              if (forbid_satadd_combining)
+                bench_error($sformatf("bank %0d SATADD command combines %0d requests with bit 9 of the enables clear",
+                                      i, bank_cmd_data[i][CMD_COUNT_HI:CMD_COUNT_LO]));
+            end
+          end
+        end
+  end
+
+  // STIMULUS
+  function automatic void send_satadd_run(int source, int owner, int length, int words);
+    requests[source].send_run(source, owner, private_word(source, $urandom_range(words - 1, 0)), OP_SATADD, length);
+  endfunction
+
+  function automatic void send_counter(int source, int owner, logic [3:0] op, int index, logic lane, logic [31:0] operand);
+    requests[source].send(source, owner, op, word_address(shared_word(index), lane), {$urandom, operand},
+                          1'b0, 1'b0, 1'b1);
+  endfunction
+
+  function automatic logic [3:0] satadd_op();
+    case ($urandom_range(9, 0))
+      0, 1, 2: return OP_SATADD;
+      3:       return OP_ADD;
+      default: return random_op(5);
+    endcase
+  endfunction
+
+  function automatic void send_mixed_run(int source, int owner, int length, int words);
+    requests[source].send_run(source, owner, private_word(source, $urandom_range(words - 1, 0)), satadd_op(), length);
+  endfunction
+
+  task automatic send_packet(logic [9:0] comb_en, logic [3:0] age_limit);
+    send_config($urandom_range(7, 0), comb_en, age_limit);
+    wait_idle(200);
+    wait_cycles(8);
+  endtask
+
+  // SHARED COUNTERS
+  // The responses on a shared lane form one chain of old values from the lane's start, each
+  // link its request's own step, until the lane reaches 2^32 - 1. Every SATADD after that
+  // returns 2^32 - 1, so those are counted and held only to their senders' order against the
+  // chain. The bench sends adds only to lanes that neither wrap nor saturate.
+  function automatic void check_shared_counters();
+    acu_expectation chain [logic [57:0]];      // {word, lane, old value}
+    acu_expectation saturated [logic [25:0]][$];
+    int             last_order [logic [28:0]];  // {word, lane, sender}
+    acu_expectation item;
+    logic [63:0]    final_word;
+    logic [31:0]    value;
+    logic [25:0]    key;
+    logic [24:0]    word;
+    logic           found;
+    int             used;
+    int             links;
+    int             chained;
+    int             after_top;
+
+    chained   = 0;
+    after_top = 0;
+    for (int i = 0; i < 8; i++) begin
+      chain.delete();
+      saturated.delete();
+      last_order.delete();
+      for (int k = 0; k < board[i].shared_done.size(); k++) begin
+        item = board[i].shared_done[k];
+        key  = {item.addr[27:3], item.lane};
+        if (item.lane_value == 32'hFFFF_FFFF) begin
+          if (item.op != OP_SATADD)
+            bench_error($sformatf("slice %0d: %s to shared word %h lane %0d returned 2^32 - 1", i, op_name(item.op),
+                                  item.addr[27:3], item.lane));
+          saturated[key].push_back(item);
+        end else begin
+          if (chain.exists({key, item.lane_value}))
+            bench_error($sformatf("slice %0d: two requests to shared word %h lane %0d returned %h", i,
+                                  item.addr[27:3], item.lane, item.lane_value));
+          chain[{key, item.lane_value}] = item;
+        end
+      end
+
+      used = 0;
+      if (board[i].shared_start.first(key)) do begin
+        word  = key[25:1];
+        value = board[i].shared_start[key];
+        links = 0;
+        while (value != 32'hFFFF_FFFF && chain.exists({key, value})) begin
+          item = chain[{key, value}];
+          if (last_order.exists({key, item.source}) && last_order[{key, item.source}] > item.send_order)
+            bench_error($sformatf("slice %0d: SM %0d requests to shared word %h were executed out of order", i,
+                                  item.source, word));
+          last_order[{key, item.source}] = item.send_order;
+          found = !board[i].shared_x.exists(word);
+          if (!found)
+            for (int j = 0; j < board[i].shared_x[word].size(); j++)
+              if ((key[0] ? board[i].shared_x[word][j][31:0] : board[i].shared_x[word][j][63:32]) == item.other_value)
+                found = 1'b1;
+          if (!found)
+            bench_error($sformatf("slice %0d: shared word %h response other lane %h matches no bank value", i, word,
+                                  item.other_value));
+          value = lane_apply(item.op, value, item.operand[31:0]);
+          links++;
+        end
+        used    += links;
+        chained += links;
+
+        if (saturated.exists(key)) begin
+          if (value != 32'hFFFF_FFFF)
+            bench_error($sformatf("slice %0d: shared word %h lane %0d stops at %h, yet %0d requests returned 2^32 - 1",
+                                  i, word, key[0], value, saturated[key].size()));
+          for (int j = 0; j < saturated[key].size(); j++) begin
+            item = saturated[key][j];
+            if (last_order.exists({key, item.source}) && last_order[{key, item.source}] > item.send_order)
+              bench_error($sformatf("slice %0d: SM %0d request to shared word %h returned 2^32 - 1 before an earlier one",
+                                    i, item.source, word));
+          end
+          used      += saturated[key].size();
+          after_top += saturated[key].size();
+        end
+
+        final_word = bank_word(i, word);
+        if ((key[0] ? final_word[63:32] : final_word[31:0]) != value)
+          bench_error($sformatf("slice %0d: shared word %h lane %0d: the chain of responses ends at %h, the bank holds %h",
+                                i, word, key[0], value, key[0] ? final_word[63:32] : final_word[31:0]));
+      end while (board[i].shared_start.next(key));
+      if (used != board[i].shared_done.size())
+        bench_error($sformatf("slice %0d: %0d of %0d responses to shared words are off their serial chain", i,
+                              board[i].shared_done.size() - used, board[i].shared_done.size()));
+    end
+    $display("shared counters: %0d responses on their chains, %0d after the lane reached 2^32 - 1", chained, after_top);
+    shared_chained   = chained;
+    shared_after_top = after_top;
+  endfunction
+
+  // TESTS
+  task automatic test_satadd_shared();
+    // counters near the top of the lane, saturating after a few requests
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i < 8; i++)
+        for (int k = 0; k < 40; k++) begin
+          case (k % 4)
+            0:       send_counter(i, 2, OP_SATADD, 3, 1'(k >> 2), 32'($urandom_range(9, 1)));
+            1:       send_counter(i, 5, OP_SATADD, 7, 1'b0, 32'($urandom_range(9, 1)));
+            2:       send_counter(i, 5, OP_SATADD, 5, 1'(k >> 3), $urandom_range(32'h0800_0000, 1));
+            default: send_satadd_run(i, $urandom_range(7, 0), $urandom_range(4, 1), 4);
+          endcase
+        end
+      bank_take_percent[2] = round * 40;
+      bank_take_percent[5] = round * 40;
+      wait_cycles(150);
+      normal_conditions();
+      wait_idle(4000);
+    end
+
+    // adds and saturating adds on one shared lane, far from both ends
+    for (int i = 0; i < 8; i++)
+      for (int k = 0; k < 30; k++) begin
+        send_counter(i, 4, k % 2 == 0 ? OP_ADD : OP_SATADD, 9, 1'b0, 32'($urandom_range(255, 1)));
+        send_counter(i, 1, k % 3 == 0 ? OP_ADD : OP_SATADD, 6, 1'b0, 32'($urandom_range(255, 1)));
+        if (k % 5 == 0)
+          send_mixed_run(i, $urandom_range(7, 0), $urandom_range(4, 1), 4);
+      end
+    wait_idle(4000);
+    check_shared_counters();
+    if (shared_chained == 0 || shared_after_top == 0)
+      bench_error("the shared counters were not seen both below and at 2^32 - 1");
+
+    // bit 9 cleared by a packet: no SATADD command combines, adds still do
+    send_packet(10'h1FF, 4'd15);
+    forbid_satadd_combining = 1'b1;
+    add_combined_commands   = 0;
+    satadd_commands         = 0;
+    for (int i = 0; i < 8; i++) begin
+      send_satadd_run(i, (i + 3) % 8, 12, 1);
+      requests[i].send_run(i, (i + 5) % 8, private_word(i, 200), OP_ADD, 12);
+    end
+    wait_idle(1000);
+    forbid_satadd_combining = 1'b0;
+    if (add_combined_commands == 0)
+      bench_error("no add combined with only bit 9 of the enables clear");
+    if (satadd_commands < 96)
+      bench_error($sformatf("%0d SATADD commands for 96 requests with bit 9 clear", satadd_commands));
+
+    // set again by a packet, then cleared and restored by a reset
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) begin
+        send_packet(CFG_EN_RESET, 4'd15);
+      end else begin
+        send_packet(10'h1FF, 4'd15);
+        reset_block(RESET_CYCLES, 0);
+        wait_cycles(FIRST_CREDIT + SM_REQ_DEPTH + 4);
+      end
+      satadd_combined_commands = 0;
+      for (int i = 0; i < 8; i++)
+        send_satadd_run(i, (i + round) % 8, 12, 1);
+      wait_idle(1000);
+      if (satadd_combined_commands == 0 && round == 0)
+        bench_error("no SATADD combined after a packet set bit 9 again");
+      if (satadd_combined_commands == 0 && round == 1)
+        bench_error("no SATADD combined after a reset restored the enables");
+    end
+  endtask
+
+  task automatic test_satadd_mix();
+    for (int phase = 0; phase < 12; phase++) begin
+      for (int i = 0; i < 8; i++) begin
+        bank_take_percent[i]    = $urandom_range(2, 0) == 0 ? $urandom_range(50, 0) : 100;
+        bank_respond_percent[i] = $urandom_range(2, 0) == 0 ? $urandom_range(80, 20) : 100;
+        bank_latency_min[i]     = $urandom_range(3, 1);
+        bank_latency_max[i]     = bank_latency_min[i] + $urandom_range(8, 0);
+        drain_percent[i]        = $urandom_range(2, 0) == 0 ? $urandom_range(80, 5) : 100;
+        for (int k = 0; k < 25; k++) begin
+          case ($urandom_range(19, 0))
+            0:       send_error_request(i, $urandom_range(7, 0));
+            1, 2:    send_counter(i, $urandom_range(7, 0), OP_SATADD, 3 + 4 * $urandom_range(3, 0), 1'($urandom),
+                                 $urandom_range(32'h1000_0000, 1));
+            default: send_mixed_run(i, $urandom_range(7, 0), $urandom_range(6, 1), 3);
+          endcase
+        end
+        if ($urandom_range(5, 0) == 0)
+          send_config(i, $urandom_range(1, 0) == 0 ? 10'($urandom) : CFG_EN_RESET, 4'($urandom));
+      end
+      wait_cycles($urandom_range(200, 50));
+    end
+    normal_conditions();
+    wait_idle(4000);
+    check_shared_counters();
+    if (shared_chained == 0 || shared_after_top == 0)
+      bench_error("the shared counters were not seen both below and at 2^32 - 1");
+  endtask
+
+  task automatic test_satadd(string test);
+    if (test == "satadd_shared")
+      test_satadd_shared();
+    else
+      test_satadd_mix();
+  endtask
diff -ruN a/tb/acu_top_tb.sv b/tb/acu_top_tb.sv
--- a/tb/acu_top_tb.sv
+++ b/tb/acu_top_tb.sv
@@ -1055,6 +1055,8 @@
     wait_idle(200);
   endtask
 
+  `include "acu_top_satadd.svh"
+
   // RUN
   initial begin
     string test;
@@ -1095,6 +1097,7 @@
       "errors":       test_errors();
       "backpressure": test_backpressure();
       "records":      test_records();
+      "satadd_shared", "satadd_mix": test_satadd(test);
       default: begin
         $display("ERROR unknown test %s", test);
         $display("BENCH FAIL");
diff -ruN a/tb/model/acu_slice_model.sv b/tb/model/acu_slice_model.sv
--- a/tb/model/acu_slice_model.sv
+++ b/tb/model/acu_slice_model.sv
@@ -50,6 +50,7 @@
       OP_AND:  return left & right;
       OP_OR:   return left | right;
       OP_XOR:  return left ^ right;
+      OP_SATADD: return (33'(left) + 33'(right) > 33'hFFFF_FFFF) ? 32'hFFFF_FFFF : left + right;
       default: return right;
     endcase
   endfunction
@@ -189,7 +190,7 @@
       operand = s1_request[REQ_OPND_HI:REQ_OPND_LO];
       word    = addr[27:3];
       lane    = addr[2];
-      if (op >= OP_SATADD)
+      if (op > OP_SATADD)
         status = ST_BAD_OPCODE;
       else if (addr[1:0] != 2'b00)
         status = ST_MISALIGNED;
@@ -201,9 +202,10 @@
         if (entry_open[issue_queue[i]] && entry_word[issue_queue[i]] == word)
           open_entry = issue_queue[i];
 
+      // opcode 10 takes its enable from bit 9
       is_error = status != ST_OK;
       is_hit   = !is_error && open_entry >= 0 && entry_op[open_entry] == op &&
-                 op != OP_CAS && comb_en[op];
+                 op != OP_CAS && comb_en[op == OP_SATADD ? 4'd9 : op];
       if (!s1_valid)
         proceed = 1'b0;
       else if (is_error)

package acu_tb_pkg;
  import acu_pkg::*;

  // LANE ARITHMETIC
  function automatic logic [31:0] lane_apply(logic [3:0] op, logic [31:0] left, logic [31:0] right);
    case (op)
      OP_ADD:  return left + right;
      OP_SMIN: return ($signed(left) < $signed(right)) ? left : right;
      OP_SMAX: return ($signed(left) > $signed(right)) ? left : right;
      OP_UMIN: return (left < right) ? left : right;
      OP_UMAX: return (left > right) ? left : right;
      OP_AND:  return left & right;
      OP_OR:   return left | right;
      OP_XOR:  return left ^ right;
      OP_XCHG: return right;
      default: return left;
    endcase
  endfunction

  // One serial step on a word, as the bank performs it for a one-lane command.
  function automatic logic [63:0] word_apply(logic [3:0] op, logic [63:0] word, logic lane,
                                             logic [63:0] operand);
    logic [31:0] old_lane;
    logic [63:0] result;
    result   = word;
    old_lane = lane ? word[63:32] : word[31:0];
    if (op == OP_CAS)
      result[lane*32 +: 32] = (old_lane == operand[31:0]) ? operand[63:32] : old_lane;
    else
      result[lane*32 +: 32] = lane_apply(op, old_lane, operand[31:0]);
    return result;
  endfunction

  // Lane value after one request, compare-and-swap included.
  function automatic logic [31:0] lane_result(logic [3:0] op, logic [31:0] value, logic [63:0] operand);
    if (op == OP_CAS)
      return (value == operand[31:0]) ? operand[63:32] : value;
    return lane_apply(op, value, operand[31:0]);
  endfunction

  function automatic logic [2:0] request_status(logic [3:0] op, logic [27:0] addr);
    if (op >= OP_SATADD)
      return ST_BAD_OPCODE;
    if (addr[1:0] != 2'b00)
      return ST_MISALIGNED;
    return ST_OK;
  endfunction

  // Contents of a bank word before its first write since reset. Small values and
  // both signs appear, so that the minimum and maximum operations take either side.
  function automatic logic [63:0] initial_word(logic [24:0] word);
    logic [63:0] x;
    x = {39'd0, word} * 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 29)) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    case (word[1:0])
      2'd0:    return x;
      2'd1:    return {x[63:56] == 0 ? 32'hFFFF_FFFF : {24'd0, x[63:56]}, {28'd0, x[3:0]}};
      2'd2:    return {{16{x[40]}}, x[47:32], 16'h8000, x[15:0]};
      default: return {x[63:32], 32'hFFFF_FFF0 | {28'd0, x[3:0]}};
    endcase
  endfunction

  function automatic logic [REQ_W-1:0] pack_request(logic [2:0] sm, logic [12:0] tag, logic [3:0] op,
                                                    logic [27:0] addr, logic [63:0] operand);
    return {sm, tag, op, addr, operand};
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_ADD:    return "ADD";
      OP_SMIN:   return "SMIN";
      OP_SMAX:   return "SMAX";
      OP_UMIN:   return "UMIN";
      OP_UMAX:   return "UMAX";
      OP_AND:    return "AND";
      OP_OR:     return "OR";
      OP_XOR:    return "XOR";
      OP_XCHG:   return "XCHG";
      OP_CAS:    return "CAS";
      OP_SATADD: return "SATADD";
      OP_CONFIG: return "CONFIG";
      default:   return $sformatf("OP%0d", op);
    endcase
  endfunction

  typedef class acu_command;

  // ONE ACCEPTED REQUEST
  class acu_expectation;
    logic [2:0]  source;
    logic [12:0] tag;
    logic [3:0]  op;
    logic [27:0] addr;
    logic [63:0] operand;
    logic [2:0]  status;
    logic        lane;
    logic [63:0] word_before;                  // serial value of the word before this request
    logic [31:0] lane_value;                   // serial result of the requester's lane
    logic        other_known;
    logic [31:0] other_value;                  // the other lane of the bank's X
    logic        first_in_command;
    logic        shared;                       // order across senders is not known
    logic        opening;                      // first request accepted for its shared lane
    logic        probe;
    longint      accept_cycle;
    longint      command_cycle;
    longint      bank_response_cycle;
    longint      response_cycle;
    int          send_order;                   // per sender and owner, for shared words
    acu_command  command;
    int          position;                     // place among the command's waiters

    // Every field is set here because benches may start with random variables.
    function new();
      source              = '0;
      tag                 = '0;
      op                  = '0;
      addr                = '0;
      operand             = '0;
      status              = '0;
      lane                = 1'b0;
      word_before         = '0;
      lane_value          = '0;
      other_known         = 1'b0;
      other_value         = '0;
      first_in_command    = 1'b0;
      shared              = 1'b0;
      opening             = 1'b0;
      probe               = 1'b0;
      accept_cycle        = 0;
      command_cycle       = 0;
      bank_response_cycle = 0;
      response_cycle      = 0;
      send_order          = 0;
      command             = null;
      position            = 0;
    endfunction
  endclass

  class acu_command;
    logic [24:0]    word;
    logic [63:0]    word_before;
    logic           shared;
    int             answered;
    acu_expectation waiters [$];

    function new();
      word        = '0;
      word_before = '0;
      shared      = 1'b0;
      answered    = 0;
    endfunction
  endclass

  class acu_word_state;
    acu_expectation waiting [$];               // accepted, not yet in a bank command
  endclass

  // SERIAL-ORDER SCOREBOARD FOR ONE SLICE
  // Requests are entered in slice arrival order for each word. A bank command takes
  // its count of requests from the front of its word's list. Words marked shared are
  // sent by several SMs at the top, where arrival order is set inside the block. They
  // are checked at the end by rebuilding a serial order from the responses.
  class acu_scoreboard;
    string          name;
    int             errors;
    int             max_errors_shown;
    longint         commands_issued;
    logic [63:0]    memory [logic [24:0]];
    acu_word_state  words [logic [24:0]];
    acu_expectation expected [logic [15:0]];
    acu_command     in_bank [$];
    acu_command     fanout [$];                // commands whose waiters are still to be answered
    logic           check_order;               // responses leave in command and arrival order
    acu_expectation shared_done [$];
    logic           shared_words [logic [24:0]];
    logic [15:0]    shared_ops [logic [24:0]];    // one bit per opcode sent to the word
    logic [31:0]    shared_start [logic [25:0]];  // {word, lane}
    logic [63:0]    shared_x [logic [24:0]][$];
    longint         responses_ok;
    longint         responses_error;
    longint         commands_seen;
    longint         requests_combined;
    longint         shared_checked;              // shared word responses placed in a serial order

    function new(string name);
      this.name         = name;
      check_order       = 1'b0;
      errors            = 0;
      max_errors_shown  = 20;
      responses_ok      = 0;
      responses_error   = 0;
      commands_seen     = 0;
      requests_combined = 0;
      shared_checked    = 0;
      clear();
    endfunction

    function void clear();
      memory.delete();
      words.delete();
      expected.delete();
      in_bank.delete();
      fanout.delete();
      shared_done.delete();
      shared_words.delete();
      shared_ops.delete();
      shared_start.delete();
      shared_x.delete();
      commands_issued = 0;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= max_errors_shown)
        $display("ERROR cycle %0d %s: %s", cycle, name, text);
    endfunction

    function logic [63:0] read_word(logic [24:0] word);
      if (memory.exists(word))
        return memory[word];
      return initial_word(word);
    endfunction

    function int outstanding();
      return expected.size();
    endfunction

    function logic [31:0] serial_lane(logic [27:0] addr);
      logic [63:0] value;
      value = read_word(addr[27:3]);
      return addr[2] ? value[63:32] : value[31:0];
    endfunction

    // REQUEST ACCEPTED
    function acu_expectation accept(logic [2:0] source, logic [12:0] tag, logic [3:0] op,
                                    logic [27:0] addr, logic [63:0] operand, longint cycle,
                                    logic shared, int send_order);
      acu_expectation item;
      logic [24:0]    word;
      item = new();
      item.source       = source;
      item.tag          = tag;
      item.op           = op;
      item.addr         = addr;
      item.operand      = operand;
      item.status       = request_status(op, addr);
      item.lane         = addr[2];
      item.accept_cycle = cycle;
      item.shared       = shared;
      item.send_order   = send_order;
      item.other_known  = 1'b0;
      item.probe        = 1'b0;
      word = addr[27:3];
      if (expected.exists({source, tag}))
        fail(cycle, $sformatf("bench reused tag %0d of source %0d while it was outstanding", tag, source));
      expected[{source, tag}] = item;
      if (item.status != ST_OK)
        return item;
      if (shared) begin
        shared_words[word] = 1'b1;
        if (!shared_ops.exists(word))
          shared_ops[word] = '0;
        shared_ops[word][op] = 1'b1;
        if (!shared_start.exists({word, item.lane})) begin
          shared_start[{word, item.lane}] = serial_lane(addr);
          item.opening = 1'b1;
        end
        return item;
      end
      if (!words.exists(word))
        words[word] = new();
      item.word_before = read_word(word);
      item.lane_value  = item.lane ? item.word_before[63:32] : item.word_before[31:0];
      memory[word]     = word_apply(op, item.word_before, item.lane, operand);
      words[word].waiting.push_back(item);
      return item;
    endfunction

    // BANK COMMAND SEEN ON THE PORT
    function void command(logic [CMD_W-1:0] data, longint cycle);
      acu_command     record;
      acu_expectation item;
      logic [3:0]     op;
      logic [1:0]     mask;
      logic [24:0]    word;
      int             count;
      logic [CMD_SEQ_HI-CMD_SEQ_LO:0] command_number;
      logic [63:0]    operand;
      logic [1:0]     lanes_seen;
      logic [31:0]    partial [2];
      logic [63:0]    expected_operand;

      op       = data[CMD_OP_HI:CMD_OP_LO];
      mask     = data[CMD_MASK_HI:CMD_MASK_LO];
      word     = data[CMD_WORD_HI:CMD_WORD_LO];
      count    = int'(data[CMD_COUNT_HI:CMD_COUNT_LO]);
      command_number = data[CMD_SEQ_HI:CMD_SEQ_LO];
      operand  = data[CMD_OPND_HI:CMD_OPND_LO];
      commands_seen++;

      record = new();
      record.word = word;
      if (command_number != commands_issued[CMD_SEQ_HI-CMD_SEQ_LO:0])
        fail(cycle, $sformatf("bank command number %0d, expected %0d", command_number,
                              commands_issued[CMD_SEQ_HI-CMD_SEQ_LO:0]));
      commands_issued++;

      // shared words: arrival order is not known here, so keep X for the later check
      if (shared_words.exists(word)) begin
        record.shared = 1'b1;
        if (!shared_ops[word][op])
          fail(cycle, $sformatf("bank command op %s for shared word %h, which was sent no %s",
                                op_name(op), word, op_name(op)));
        if (count < 1 || (op == OP_CAS && count != 1) || mask == 2'b00 || (op == OP_CAS && mask == 2'b11))
          fail(cycle, $sformatf("bank command op %s for shared word %h with count %0d and mask %b",
                                op_name(op), word, count, mask));
        in_bank.push_back(record);
        return;
      end

      if (!words.exists(word))
        words[word] = new();
      if (count < 1 || count > words[word].waiting.size()) begin
        fail(cycle, $sformatf("bank command for word %h combines %0d requests, %0d are waiting",
                              word, count, words[word].waiting.size()));
        in_bank.push_back(record);
        return;
      end

      lanes_seen = 2'b00;
      partial[0] = '0;
      partial[1] = '0;
      for (int i = 0; i < count; i++) begin
        item = words[word].waiting.pop_front();
        if (i == 0)
          record.word_before = item.word_before;
        item.first_in_command = i == 0;
        item.command_cycle    = cycle;
        item.command          = record;
        item.position         = i;
        if (item.op != op)
          fail(cycle, $sformatf("bank command op %s for word %h holds a %s request (source %0d tag %0d)",
                                op_name(op), word, op_name(item.op), item.source, item.tag));
        if (!lanes_seen[item.lane])
          partial[item.lane] = item.operand[31:0];
        else
          partial[item.lane] = lane_apply(op, partial[item.lane], item.operand[31:0]);
        lanes_seen[item.lane] = 1'b1;
        record.waiters.push_back(item);
      end
      requests_combined += longint'(count - 1);

      if (op == OP_CAS) begin
        expected_operand = record.waiters[0].operand;
        if (count != 1)
          fail(cycle, $sformatf("compare-and-swap command for word %h combines %0d requests", word, count));
      end else begin
        expected_operand = {lanes_seen[1] ? partial[1] : 32'd0, lanes_seen[0] ? partial[0] : 32'd0};
      end
      if (mask != lanes_seen)
        fail(cycle, $sformatf("bank command for word %h mask %b, expected %b", word, mask, lanes_seen));
      if (operand != expected_operand)
        fail(cycle, $sformatf("bank command for word %h op %s operand %h, expected %h",
                              word, op_name(op), operand, expected_operand));
      in_bank.push_back(record);
      fanout.push_back(record);
    endfunction

    // BANK RESPONSE SEEN ON THE PORT
    function void bank_response(logic [63:0] x, longint cycle);
      acu_command record;
      if (in_bank.size() == 0) begin
        fail(cycle, "bank response with no command in the bank");
        return;
      end
      record = in_bank.pop_front();
      if (record.shared) begin
        shared_x[record.word].push_back(x);
        return;
      end
      if (record.waiters.size() > 0 && x != record.word_before)
        fail(cycle, $sformatf("bank returned %h for word %h, serial execution had %h",
                              x, record.word, record.word_before));
      foreach (record.waiters[i]) begin
        record.waiters[i].other_known         = 1'b1;
        record.waiters[i].other_value         = record.waiters[i].lane ? x[31:0] : x[63:32];
        record.waiters[i].bank_response_cycle = cycle;
      end
    endfunction

    // RESPONSE TO A REQUESTER
    function acu_expectation response(logic [2:0] destination, logic [12:0] tag, logic [2:0] status,
                                      logic [63:0] data, longint cycle);
      acu_expectation item;
      logic [31:0]    lane_data;
      logic [31:0]    other_data;
      if (!expected.exists({destination, tag})) begin
        fail(cycle, $sformatf("response to SM %0d tag %0d, which has no request outstanding", destination, tag));
        return null;
      end
      item = expected[{destination, tag}];
      expected.delete({destination, tag});
      if (status != item.status) begin
        fail(cycle, $sformatf("response to SM %0d tag %0d (%s at %h) status %0d, expected %0d",
                              destination, tag, op_name(item.op), item.addr, status, item.status));
        return item;
      end
      if (status != ST_OK) begin
        responses_error++;
        if (data != 64'd0)
          fail(cycle, $sformatf("error response to SM %0d tag %0d data %h, expected zero", destination, tag, data));
        return item;
      end
      responses_ok++;
      lane_data  = item.lane ? data[63:32] : data[31:0];
      other_data = item.lane ? data[31:0] : data[63:32];
      if (item.shared) begin
        item.lane_value     = lane_data;
        item.other_value    = other_data;
        item.response_cycle = cycle;
        shared_done.push_back(item);
        return item;
      end
      if (!item.other_known)
        fail(cycle, $sformatf("response to SM %0d tag %0d before the bank answered its command", destination, tag));
      if (check_order && item.command != null) begin
        while (fanout.size() > 0 && fanout[0].answered == fanout[0].waiters.size())
          void'(fanout.pop_front());
        if (fanout.size() == 0 || fanout[0] != item.command)
          fail(cycle, $sformatf("response to SM %0d tag %0d overtakes a waiter of an earlier command", destination, tag));
        else if (item.position != item.command.answered)
          fail(cycle, $sformatf("response to SM %0d tag %0d is waiter %0d of its command, waiter %0d was due",
                                destination, tag, item.position, item.command.answered));
        item.command.answered++;
      end
      if (lane_data != item.lane_value)
        fail(cycle, $sformatf("response to SM %0d tag %0d (%s lane %0d of word %h) lane value %h, serial result %h",
                              destination, tag, op_name(item.op), item.lane, item.addr[27:3], lane_data, item.lane_value));
      if (item.other_known && other_data != item.other_value)
        fail(cycle, $sformatf("response to SM %0d tag %0d (%s lane %0d of word %h) other lane %h, bank had %h",
                              destination, tag, op_name(item.op), item.lane, item.addr[27:3], other_data, item.other_value));
      return item;
    endfunction

    // SHARED WORDS
    // The responses must fit some serial order that keeps each SM's own order to the slice.
    // Requests that returned one value of a lane form a group: those that left the lane as it
    // was, then at most one that moved it on. Each lane is then a chain of groups, and a
    // topological sort over the chains and the SMs' send orders finds a serial order exactly
    // when one exists. That holds only while no value comes back on the lane, so a lane that
    // does come back fails the run as one that the bench cannot order.
    // A lane's first request is its chain's first link when its response came before any other
    // request to the lane was accepted. It must return the bank's initial value, and later
    // requests may bring the lane back to that value, since the first link is placed apart.
    // The last value of each lane must be the bank's final one.
    function void check_shared(longint cycle, logic [63:0] final_words [logic [24:0]]);
      int             group_left [logic [58:0]];   // {not a first link, word, lane, old value}
      int             movers [logic [58:0]];
      int             reached [logic [57:0]];      // {word, lane, value}: times the lane took it
      acu_expectation first_link [logic [25:0]];   // {word, lane}
      logic           opened [logic [25:0]];
      acu_expectation senders [8][$];
      logic [31:0]    value [logic [25:0]];
      acu_expectation item;
      logic [58:0]    group;
      logic [57:0]    taken;
      logic [25:0]    key;
      logic [24:0]    word;
      logic [31:0]    result;
      logic           progress;
      logic           moves;
      int             placed;

      // first links
      foreach (shared_done[i])
        if (shared_done[i].opening)
          first_link[{shared_done[i].addr[27:3], shared_done[i].lane}] = shared_done[i];
      foreach (shared_done[i]) begin
        item = shared_done[i];
        key  = {item.addr[27:3], item.lane};
        if (!item.opening && first_link.exists(key) && item.accept_cycle <= first_link[key].response_cycle)
          first_link.delete(key);
      end
      foreach (first_link[k]) begin
        key = k;
        if (first_link[k].lane_value != shared_start[k])
          fail(cycle, $sformatf("shared word %h lane %0d: the first request, %s from SM %0d tag %0d, returned %h, the bank held %h",
                                key[25:1], key[0], op_name(first_link[k].op), first_link[k].source, first_link[k].tag,
                                first_link[k].lane_value, shared_start[k]));
      end

      // groups, and the values that each lane took
      foreach (shared_start[k]) begin
        key       = k;
        opened[k] = !first_link.exists(k);
        if (opened[k])
          reached[{key, shared_start[k]}] = 1;
        else
          reached[{key, lane_result(first_link[k].op, first_link[k].lane_value, first_link[k].operand)}] = 1;
      end
      foreach (shared_done[i]) begin
        item  = shared_done[i];
        key   = {item.addr[27:3], item.lane};
        group = {!(item.opening && first_link.exists(key)), key, item.lane_value};
        if (!group_left.exists(group)) begin
          group_left[group] = 0;
          movers[group]     = 0;
        end
        group_left[group]++;
        result = lane_result(item.op, item.lane_value, item.operand);
        if (result != item.lane_value) begin
          movers[group]++;
          if (group[58]) begin
            taken = {key, result};
            reached[taken] = reached.exists(taken) ? reached[taken] + 1 : 1;
          end
        end
        senders[item.source].push_back(item);
      end
      foreach (reached[t])
        if (reached[t] > 1) begin
          taken = t;
          fail(cycle, $sformatf("shared word %h lane %0d came back to %h, which it held before: the bench cannot order its responses",
                                taken[57:33], taken[32], taken[31:0]));
        end
      foreach (movers[g])
        if (movers[g] > 1) begin
          group = g;
          fail(cycle, $sformatf("%0d requests moved shared word %h lane %0d on from %h", movers[g],
                                group[57:33], group[32], group[31:0]));
        end
      for (int s = 0; s < 8; s++)
        senders[s].sort(x) with (x.send_order);

      // serial order
      foreach (shared_start[k])
        value[k] = shared_start[k];
      placed = 0;
      do begin
        progress = 1'b0;
        for (int s = 0; s < 8; s++) begin
          while (senders[s].size() > 0) begin
            item = senders[s][0];
            key  = {item.addr[27:3], item.lane};
            if (!value.exists(key) || item.lane_value != value[key])
              break;
            if (item.opening && first_link.exists(key)) begin
              if (opened[key])
                break;
              opened[key] = 1'b1;
            end else begin
              if (!opened[key])
                break;
              group = {1'b1, key, item.lane_value};
              moves = lane_result(item.op, item.lane_value, item.operand) != item.lane_value;
              if (moves && group_left[group] > 1)
                break;
              group_left[group]--;
            end
            value[key] = lane_result(item.op, item.lane_value, item.operand);
            void'(senders[s].pop_front());
            placed++;
            progress = 1'b1;
          end
        end
      end while (progress);

      for (int s = 0; s < 8; s++)
        if (senders[s].size() > 0) begin
          item = senders[s][0];
          key  = {item.addr[27:3], item.lane};
          fail(cycle, $sformatf("SM %0d: %0d responses to shared words fit no serial order, the first %s tag %0d on word %h lane %0d returned %h with the lane at %h",
                                s, senders[s].size(), op_name(item.op), item.tag, item.addr[27:3], item.lane,
                                item.lane_value, value.exists(key) ? value[key] : 32'hx));
        end

      // other lane against the bank's old words
      foreach (shared_done[i]) begin
        logic found;
        logic [63:0] x;
        item  = shared_done[i];
        word  = item.addr[27:3];
        found = 1'b0;
        if (shared_x.exists(word))
          foreach (shared_x[word][j]) begin
            x = shared_x[word][j];
            if ((item.lane ? x[31:0] : x[63:32]) == item.other_value)
              found = 1'b1;
          end
        if (!found)
          fail(cycle, $sformatf("shared word %h response other lane %h matches no bank value", word, item.other_value));
      end

      foreach (value[k]) begin
        key  = k;
        word = key[25:1];
        if (final_words.exists(word) && (key[0] ? final_words[word][63:32] : final_words[word][31:0]) != value[k])
          fail(cycle, $sformatf("shared word %h lane %0d: the serial order ends at %h, the bank holds %h",
                                word, key[0], value[k], key[0] ? final_words[word][63:32] : final_words[word][31:0]));
      end
      shared_checked += placed;
    endfunction

    function void report_missing(longint cycle);
      int shown;
      shown = 0;
      foreach (expected[k]) begin
        if (shown < 8)
          fail(cycle, $sformatf("no response for SM %0d tag %0d (%s at %h, accepted in cycle %0d)",
                                expected[k].source, expected[k].tag, op_name(expected[k].op),
                                expected[k].addr, expected[k].accept_cycle));
        else
          errors++;
        shown++;
      end
    endfunction
  endclass

  // STIMULUS
  typedef struct packed {
    logic [REQ_W-1:0] data;
    logic             shared;
    logic             probe;
    logic             cas_hit;                 // compare value taken from the serial state when sent
    int               order;                   // position among the sender's shared requests to the owner
  } acu_request_t;

  function automatic logic [63:0] random_operand();
    case ($urandom_range(3, 0))
      0:       return {$urandom, 32'($urandom_range(15, 0))};
      1:       return {$urandom, -32'($urandom_range(15, 1))};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic logic [3:0] random_op(int cas_percent);
    if (int'($urandom_range(99, 0)) < cas_percent)
      return OP_CAS;
    return 4'($urandom_range(8, 0));
  endfunction

  function automatic logic [27:0] word_address(logic [24:0] word, logic lane);
    return {word, lane, 2'b00};
  endfunction

  // Private words carry their sender in the word address, so that at the top a
  // word's arrival order at its slice is the order in which its one SM sent it.
  function automatic logic [24:0] private_word(int sender, int index);
    return {1'b0, 3'(sender), 21'(index)};
  endfunction

  function automatic logic [24:0] shared_word(int index);
    return {1'b1, 24'(index)};
  endfunction

  // Requests waiting to be sent by one sender. The sender's tags are unique among
  // its outstanding requests, and sm is the field that the port expects (the owner
  // at an SM port, the source at a slice).
  class acu_request_queue;
    acu_request_t items [$];
    logic [12:0]  next_tag [8];
    int           shared_order [logic [5:0]];    // {sender, owner}

    function new();
      foreach (next_tag[i])
        next_tag[i] = '0;
    endfunction

    function int size();
      return items.size();
    endfunction

    function acu_request_t pop();
      return items.pop_front();
    endfunction

    function void clear();
      items.delete();
      shared_order.delete();
    endfunction

    function void send(int sender, int sm, logic [3:0] op, logic [27:0] addr, logic [63:0] operand,
                       logic probe = 1'b0, logic cas_hit = 1'b0, logic shared = 1'b0);
      acu_request_t item;
      item.data    = pack_request(3'(sm), next_tag[sender], op, addr, operand);
      item.probe   = probe;
      item.cas_hit = cas_hit;
      item.shared  = shared;
      item.order   = 0;
      if (shared) begin
        if (!shared_order.exists({3'(sender), 3'(sm)}))
          shared_order[{3'(sender), 3'(sm)}] = 0;
        item.order = shared_order[{3'(sender), 3'(sm)}];
        shared_order[{3'(sender), 3'(sm)}] = item.order + 1;
      end
      next_tag[sender]++;
      items.push_back(item);
    endfunction

    function void send_config(logic [9:0] comb_en, logic [3:0] age_limit, logic front);
      acu_request_t item;
      logic [63:0]  operand;
      operand = {$urandom, $urandom};
      operand[CFG_EN_HI:CFG_EN_LO]   = comb_en;
      operand[CFG_AGE_HI:CFG_AGE_LO] = age_limit;
      item = '0;
      item.data = pack_request(3'($urandom), 13'($urandom), OP_CONFIG, 28'($urandom), operand);
      if (front)
        items.push_front(item);
      else
        items.push_back(item);
    endfunction

    // One opcode on one word, random lanes. A negative sender picks one per request.
    function void send_run(int sender, int sm, logic [24:0] word, logic [3:0] op, int length);
      int source;
      for (int i = 0; i < length; i++) begin
        source = sender < 0 ? int'($urandom_range(7, 0)) : sender;
        send(source, sender < 0 ? source : sm, op, word_address(word, 1'($urandom)), random_operand(),
             1'b0, op == OP_CAS && $urandom_range(1, 0) == 1);
      end
    endfunction

    // Undefined opcodes, the reserved one, misaligned addresses, and both at once.
    // At an SM port opcode 15 is a configuration packet, so top benches leave it out.
    function void send_error(int sender, int sm, logic [24:0] word, int highest_op);
      logic [3:0]  op;
      logic [27:0] addr;
      int          source;
      source = sender < 0 ? int'($urandom_range(7, 0)) : sender;
      addr   = word_address(word, 1'($urandom));
      case ($urandom_range(3, 0))
        0: op = 4'($urandom_range(highest_op, 10));
        1: begin
          op = 4'($urandom_range(highest_op, 10));
          addr[1:0] = 2'($urandom_range(3, 1));
        end
        default: begin
          op = 4'($urandom_range(9, 0));
          addr[1:0] = 2'($urandom_range(3, 1));
        end
      endcase
      send(source, sender < 0 ? source : sm, op, addr, {$urandom, $urandom});
    endfunction

    // Runs of one opcode on words first_word to first_word + words - 1.
    function void send_mixed(int sender, int sm, int count, int error_percent, logic [24:0] first_word,
                             int words, int cas_percent, int highest_op);
      logic [24:0] word;
      logic [3:0]  op;
      int          length;
      while (count > 0) begin
        word   = first_word + 25'($urandom_range(words - 1, 0));
        op     = random_op(cas_percent);
        length = $urandom_range(3, 0) == 0 ? $urandom_range(20, 1) : $urandom_range(3, 1);
        if (length > count)
          length = count;
        for (int i = 0; i < length; i++) begin
          if (int'($urandom_range(99, 0)) < error_percent)
            send_error(sender, sm, word, highest_op);
          else
            send_run(sender, sm, word, op, 1);
        end
        count -= length;
      end
    endfunction
  endclass

endpackage

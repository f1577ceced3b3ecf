// Cycle-exact reference model of one slice, compared with acu_slice in every cycle.
module acu_slice_model
  import acu_pkg::*;
#(
  parameter int ENTRIES = SLICE_ENTRIES
) (
  input  logic                  clk_core,
  input  logic                  rst_n,

  // SPINE SIDE
  input  logic                  xreq_valid,
  input  logic [REQ_W-1:0]      xreq_data,
  output logic                  xreq_credit,
  output logic                  xrsp_valid,
  output logic [XRSP_W-1:0]     xrsp_data,
  input  logic                  xrsp_credit,
  input  logic [CFG_EN_W-1:0]   cfg_comb_en,
  input  logic [3:0]            cfg_age_limit,

  // SM SIDE
  output logic                  bank_cmd_valid,
  output logic [CMD_W-1:0]      bank_cmd_data,
  input  logic                  bank_cmd_credit,
  input  logic                  bank_rsp_valid,
  input  logic [BANK_RSP_W-1:0] bank_rsp_data
);

  typedef struct packed {
    logic [2:0]  source;
    logic [12:0] tag;
    logic        lane;
    logic        first;                        // first request of its lane in the entry
    logic [31:0] prefix;
    logic [3:0]  op;
  } waiter_t;

  typedef struct packed {
    waiter_t waiter;
    logic    last;                             // last waiter of its command
  } fanout_t;

  // lane result of op, also the response ALU (X op prefix)
  function automatic logic [31:0] combine(logic [3:0] op, logic [31:0] left, logic [31:0] right);
    case (op)
      OP_ADD:  return left + right;
      OP_SMIN: return ($signed(left) < $signed(right)) ? left : right;
      OP_SMAX: return ($signed(left) > $signed(right)) ? left : right;
      OP_UMIN: return (left < right) ? left : right;
      OP_UMAX: return (left > right) ? left : right;
      OP_AND:  return left & right;
      OP_OR:   return left | right;
      OP_XOR:  return left ^ right;
      default: return right;
    endcase
  endfunction

  // RESET STAGE
  logic rst_q;

  always_ff @(posedge clk_core) rst_q <= rst_n;

  // CONFIGURATION IN FORCE
  logic [CFG_EN_W-1:0] comb_en;
  logic [3:0]          age_limit;

  // INGRESS AND S1
  logic [REQ_W-1:0] ingress_queue [$];
  int               xreq_credits_owed;
  logic             s1_valid;
  logic [REQ_W-1:0] s1_request;

  // ENTRIES
  logic        entry_busy    [ENTRIES];
  logic [24:0] entry_word    [ENTRIES];
  logic [3:0]  entry_op      [ENTRIES];
  logic [1:0]  entry_lanes   [ENTRIES];
  logic [31:0] entry_partial [ENTRIES][2];
  logic [63:0] entry_operand [ENTRIES];        // whole CAS operand
  logic        entry_open    [ENTRIES];
  int          entry_age     [ENTRIES];
  int          entry_count   [ENTRIES];
  waiter_t     entry_waiter  [ENTRIES][RECORDS];
  int          issue_queue   [$];              // entry numbers in allocation order

  // RESOURCE COUNTS
  int free_entries;                            // usable by S1 this cycle
  int free_records;
  int entries_returning;                       // released at the end of the last cycle
  int records_returning;
  logic selected_q;                            // entry in B2, freed at the end of this cycle

  // BANK PORT
  int               bank_credits;
  int               outstanding;
  logic [11:0]      sequence_number;
  logic             command_valid;             // B2
  logic [CMD_W-1:0] command_data;

  // FAN-OUT AND RESPONSES
  localparam int ERROR_WAIT_LIMIT = 8;         // cycles as the oldest error before reads yield to it

  logic [63:0]       bank_queue    [$];
  fanout_t           fanout_queue  [$];
  logic [XRSP_W-1:0] error_queue   [$];
  int                error_wait;               // cycles since the oldest error became the oldest
  int                rsp_credits;
  logic              fanout1_valid;            // F2
  logic [XRSP_W-1:0] fanout1_data;
  logic              fanout2_valid;            // F3
  logic [XRSP_W-1:0] fanout2_data;

  always_ff @(posedge clk_core) begin
    logic [2:0]  source;
    logic [12:0] tag;
    logic [3:0]  op;
    logic [27:0] addr;
    logic [63:0] operand;
    logic [24:0] word;
    logic        lane;
    logic [2:0]  status;
    int          open_entry;
    logic        is_error;
    logic        is_hit;
    logic        proceed;
    logic        select;
    logic        read;
    logic        send_error;
    logic        errors_waiting;
    logic        move;
    int          entry;
    int          taken_entries;
    int          taken_records;
    int          released_entries;
    int          released_records;
    waiter_t     waiter;
    fanout_t     item;
    logic [63:0] old_word;
    logic [31:0] old_lane;
    logic [63:0] result;
    logic [63:0] command_operand;

    if (rst_q !== 1'b1) begin
      ingress_queue.delete();
      xreq_credits_owed = XREQ_DEPTH;
      s1_valid          = 1'b0;
      s1_request        = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_busy[e] = 1'b0;
        entry_open[e] = 1'b0;
      end
      issue_queue.delete();
      free_entries      = ENTRIES;
      free_records      = RECORDS;
      entries_returning = 0;
      records_returning = 0;
      selected_q        = 1'b0;
      bank_credits      = BANK_CMD_DEPTH;
      outstanding       = 0;
      sequence_number   = '0;
      command_valid     = 1'b0;
      command_data      = '0;
      bank_queue.delete();
      fanout_queue.delete();
      error_queue.delete();
      error_wait        = 0;
      rsp_credits       = XRSP_DEPTH;
      fanout1_valid     = 1'b0;
      fanout1_data      = '0;
      fanout2_valid     = 1'b0;
      fanout2_data      = '0;
      comb_en           = CFG_EN_RESET;
      age_limit         = CFG_AGE_RESET;
      xreq_credit    <= 1'b0;
      xrsp_valid     <= 1'b0;
      xrsp_data      <= '0;
      bank_cmd_valid <= 1'b0;
      bank_cmd_data  <= '0;
    end else begin
      taken_entries    = 0;
      taken_records    = 0;
      released_entries = 0;
      released_records = 0;

      // S1 CLASSIFICATION
      source  = s1_request[REQ_SM_HI:REQ_SM_LO];
      tag     = s1_request[REQ_TAG_HI:REQ_TAG_LO];
      op      = s1_request[REQ_OP_HI:REQ_OP_LO];
      addr    = s1_request[REQ_ADDR_HI:REQ_ADDR_LO];
      operand = s1_request[REQ_OPND_HI:REQ_OPND_LO];
      word    = addr[27:3];
      lane    = addr[2];
      if (op >= OP_SATADD)
        status = ST_BAD_OPCODE;
      else if (addr[1:0] != 2'b00)
        status = ST_MISALIGNED;
      else
        status = ST_OK;

      open_entry = -1;
      foreach (issue_queue[i])
        if (entry_open[issue_queue[i]] && entry_word[issue_queue[i]] == word)
          open_entry = issue_queue[i];

      is_error = status != ST_OK;
      is_hit   = !is_error && open_entry >= 0 && entry_op[open_entry] == op &&
                 op != OP_CAS && comb_en[op];
      if (!s1_valid)
        proceed = 1'b0;
      else if (is_error)
        proceed = error_queue.size() < ERR_DEPTH;
      else if (is_hit)
        proceed = free_records >= 1;
      else
        proceed = free_entries >= 1 && free_records >= 2;

      // BANK PORT, FAN-OUT AND ERROR DECISIONS
      errors_waiting = error_queue.size() > 0;
      select     = issue_queue.size() > 0 && bank_credits > 0 && outstanding < BANK_RSP_DEPTH;
      read       = fanout_queue.size() > 0 && bank_queue.size() > 0 && rsp_credits > 0 &&
                   !(errors_waiting && error_wait >= ERROR_WAIT_LIMIT &&
                     ((fanout1_valid && fanout2_valid) || rsp_credits == 1));
      send_error = errors_waiting && !fanout2_valid && rsp_credits - int'(read) > 0;
      move       = ingress_queue.size() > 0 && (!s1_valid || proceed);

      // ENTRY AGE
      foreach (issue_queue[i]) begin
        entry = issue_queue[i];
        if (entry_open[entry] && entry_age[entry] >= int'(age_limit))
          entry_open[entry] = 1'b0;
        if (entry_age[entry] < 16)
          entry_age[entry]++;
      end

      // S1 RESULT
      if (proceed && is_error) begin
        error_queue.push_back({source, tag, status, 64'd0});
      end else if (proceed && is_hit) begin
        entry         = open_entry;
        waiter.source = source;
        waiter.tag    = tag;
        waiter.lane   = lane;
        waiter.op     = op;
        waiter.first  = !entry_lanes[entry][lane];
        waiter.prefix = entry_partial[entry][lane];
        if (waiter.first)
          entry_partial[entry][lane] = operand[31:0];
        else
          entry_partial[entry][lane] = combine(op, entry_partial[entry][lane], operand[31:0]);
        entry_lanes[entry][lane] = 1'b1;
        entry_waiter[entry][entry_count[entry]] = waiter;
        entry_count[entry]++;
        taken_records = 1;
      end else if (proceed) begin
        if (open_entry >= 0)
          entry_open[open_entry] = 1'b0;
        entry = 0;
        while (entry < ENTRIES - 1 && entry_busy[entry])
          entry++;
        entry_busy[entry]          = 1'b1;
        entry_word[entry]          = word;
        entry_op[entry]            = op;
        entry_lanes[entry]         = 2'b00;
        entry_lanes[entry][lane]   = 1'b1;
        entry_partial[entry][0]    = '0;
        entry_partial[entry][1]    = '0;
        entry_partial[entry][lane] = operand[31:0];
        entry_operand[entry]       = operand;
        entry_open[entry]          = age_limit != 0 && op != OP_CAS;
        entry_age[entry]           = 1;
        waiter.source              = source;
        waiter.tag                 = tag;
        waiter.lane                = lane;
        waiter.op                  = op;
        waiter.first               = 1'b1;
        waiter.prefix              = '0;
        entry_waiter[entry][0]     = waiter;
        entry_count[entry]         = 1;
        issue_queue.push_back(entry);
        taken_entries = 1;
        taken_records = 2;
      end

      // B1 SELECT AND B2
      // The entry and its reserved record are counted free at the end of B2, one cycle
      // after the selection, where the plan moves the entry to the in-flight FIFO.
      if (selected_q) begin
        released_entries++;
        released_records++;
      end
      selected_q = select;
      bank_cmd_valid <= command_valid;
      if (command_valid)
        bank_cmd_data <= command_data;
      command_valid = select;
      if (select) begin
        entry = issue_queue.pop_front();
        if (entry_op[entry] == OP_CAS)
          command_operand = entry_operand[entry];
        else
          command_operand = {entry_lanes[entry][1] ? entry_partial[entry][1] : 32'd0,
                             entry_lanes[entry][0] ? entry_partial[entry][0] : 32'd0};
        command_data = {entry_op[entry], entry_lanes[entry], entry_word[entry],
                        5'(entry_count[entry]), sequence_number, command_operand};
        for (int w = 0; w < entry_count[entry] && w < RECORDS; w++) begin
          item.waiter = entry_waiter[entry][w];
          item.last   = w == entry_count[entry] - 1;
          fanout_queue.push_back(item);
        end
        entry_busy[entry] = 1'b0;
        entry_open[entry] = 1'b0;
        sequence_number++;
        bank_credits--;
        outstanding++;
      end

      // F1 RECORD READ
      if (read) begin
        item     = fanout_queue.pop_front();
        old_word = bank_queue[0];
        old_lane = item.waiter.lane ? old_word[63:32] : old_word[31:0];
        result   = old_word;
        if (!item.waiter.first)
          result[item.waiter.lane*32 +: 32] = combine(item.waiter.op, old_lane, item.waiter.prefix);
        if (item.last) begin
          void'(bank_queue.pop_front());
          outstanding--;
        end
        released_records++;
        rsp_credits--;
      end

      // RESPONSE REGISTER
      if (fanout2_valid) begin
        xrsp_valid <= 1'b1;
        xrsp_data  <= fanout2_data;
      end else if (send_error) begin
        xrsp_valid <= 1'b1;
        xrsp_data  <= error_queue.pop_front();
        rsp_credits--;
      end else begin
        xrsp_valid <= 1'b0;
      end
      fanout2_valid = fanout1_valid;
      fanout2_data  = fanout1_data;
      fanout1_valid = read;
      if (read)
        fanout1_data = {item.waiter.source, item.waiter.tag, ST_OK, result};

      // ERROR AGE
      // The error behind one that leaves, or one entering an empty queue, is the oldest from
      // the next cycle on.
      if (errors_waiting && !send_error)
        error_wait++;
      else
        error_wait = 0;

      // INGRESS
      if (proceed)
        s1_valid = 1'b0;
      if (move) begin
        s1_request = ingress_queue.pop_front();
        s1_valid   = 1'b1;
      end
      if (xreq_valid && ingress_queue.size() < XREQ_DEPTH)
        ingress_queue.push_back(xreq_data);
      if (bank_rsp_valid)
        bank_queue.push_back(bank_rsp_data);

      // CREDITS
      if (move)
        xreq_credits_owed++;
      xreq_credit <= xreq_credits_owed > 0;
      if (xreq_credits_owed > 0)
        xreq_credits_owed--;
      if (bank_cmd_credit)
        bank_credits++;
      if (xrsp_credit)
        rsp_credits++;

      // RESOURCE COUNTS
      free_entries      = free_entries - taken_entries + entries_returning;
      free_records      = free_records - taken_records + records_returning;
      entries_returning = released_entries;
      records_returning = released_records;

      comb_en   = cfg_comb_en;
      age_limit = cfg_age_limit;
    end
  end

endmodule

// Waiter macro read check, bound into the slice bench by make check-macro-reads.
package acu_macro_read_pkg;
  int reads_this_cycle = 0;                   // waiter macros read in the current cycle
endpackage

// READ MONITOR
// The enable is sampled at the falling edge, where it has settled for the coming rising edge.
module acu_macro_read_monitor (
  input logic clk,
  input logic read
);
  always @(negedge clk)
    if (read !== 1'b0)
      acu_macro_read_pkg::reads_this_cycle++;
endmodule

// READ CHECK
// The fan-out uses a record read in cycle r for the response that leaves in cycle r+3, so a
// macro read is used only when an OK response leaves three cycles later. A read that no
// response follows burns macro power for nothing, and two macros read in one cycle can't both
// be used. Reads are judged from the cycle in which the reset of at least two cycles has acted,
// and a reset drops the responses still owed.
module acu_macro_read_check
  import acu_pkg::*;
(
  input logic              clk_core,
  input logic              rst_n,
  input logic              xrsp_valid,
  input logic [XRSP_W-1:0] xrsp_data
);
  localparam int RESET_CYCLES = 2;

  longint cycle = 0;
  int     low_cycles = 0;
  logic   armed = 1'b0;
  longint due [$];                            // cycles in which a waiter response must leave
  longint checked = 0;
  int     failures = 0;

  always @(posedge clk_core) begin
    int reads;
    reads = acu_macro_read_pkg::reads_this_cycle;
    acu_macro_read_pkg::reads_this_cycle = 0;

    if (!rst_n) begin
      low_cycles++;
      due.delete();
    end else begin
      if (low_cycles >= RESET_CYCLES)
        armed = 1'b1;
      low_cycles = 0;
    end

    if (rst_n && armed) begin
      if (reads > 1) begin
        failures++;
        $error("cycle %0d: %0d waiter macros read in one cycle", cycle, reads);
      end
      if (due.size() > 0 && due[0] == cycle) begin
        void'(due.pop_front());
        if (!(xrsp_valid && xrsp_data[RSP_ST_HI:RSP_ST_LO] == ST_OK)) begin
          failures++;
          $error("cycle %0d: waiter macro read in cycle %0d and no response follows", cycle, cycle - 3);
        end
      end
      if (reads > 0) begin
        due.push_back(cycle + 3);
        checked++;
      end
    end
    cycle++;
  end

  final begin
    $display("macro_reads: %0d reads checked, %0d failures", checked, failures);
    if (checked == 0)
      $error("no waiter macro read was seen");
  end
endmodule

bind fakeregfile_128x64 acu_macro_read_monitor u_read_monitor (.clk(rclk), .read(ren_in));
bind acu_slice acu_macro_read_check u_macro_read_check (.*);

`timescale 1ns/1ps
// Checker of the end FIFO's second-newest entry, bound into every vcm_end_fifo.
module end_fifo_monitor #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 13,
  parameter int PTR_BITS = 7
) (
  input logic                        rd_clk,
  input logic                        rd_rst_n,
  input logic                        rd_clear,
  input logic [PTR_BITS-1:0]         wr_decoded,
  input logic [PTR_BITS-1:0]         wr_seen,
  input logic [5:0]                  count,
  input logic [WIDTH-1:0]            tail2,
  input logic [DEPTH-1:0][WIDTH-1:0] entries
);

  localparam int LAP = 2 * DEPTH;

  int checks;
  int mismatches;
  int steps;
  int multiple_steps;
  logic settled;

  function automatic int entry_index(input int pointer);
    return ((pointer % LAP) + LAP) % LAP % DEPTH;
  endfunction

  // STEPS OF THE VISIBLE WRITE POINTER
  // A clear takes the pointer back to 0 in one jump, so checks resume at its first move from 0.
  always @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      settled <= 1'b0;
    end else if (wr_decoded != wr_seen) begin
      if ((int'(wr_decoded) - int'(wr_seen) + LAP) % LAP == 1)
        steps++;
      else
        multiple_steps++;
      if (wr_seen == '0)
        settled <= 1'b1;
    end
  end

  // SECOND-NEWEST ENTRY
  // Sampled on the falling edge, when every register of the rising edge has settled.
  always @(negedge rd_clk) begin
    if (rd_rst_n && !rd_clear && settled && count >= 6'd2) begin
      checks++;
      if (tail2 !== entries[entry_index(int'(wr_seen) - 2)]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("BENCH FAIL: %m at %0.1f ns: tail2 %0d, entry before the newest %0d (pointer %0d)", $realtime, tail2,
                   entries[entry_index(int'(wr_seen) - 2)], wr_seen);
      end
    end
  end

  final
    $display("END FIFO %m: %0d single steps, %0d multiple steps, %0d tail2 checks, %0d mismatches", steps, multiple_steps,
             checks, mismatches);

endmodule

bind vcm_end_fifo end_fifo_monitor #(.DEPTH(DEPTH), .WIDTH(WIDTH), .PTR_BITS(PTR_BITS)) u_monitor (.*);

`timescale 1ns/1ps
// Checkers of the array reads whose index could pass the end of the array, bound into the end FIFOs and the header.
module read_bounds_fifo #(
  parameter int DEPTH = 32,
  parameter int PTR_BITS = 7,
  parameter int IDX_BITS = 5
) (
  input logic                rd_clk,
  input logic                rd_rst_n,
  input logic [IDX_BITS-1:0] rd_index_next,
  input logic [PTR_BITS-1:0] wr_decoded
);

  int head_reads;
  int tail_reads;
  int past_end;
  int highest_head;
  int highest_pointer;
  logic [IDX_BITS-1:0] tail_index;

  function automatic bit outside(input logic [IDX_BITS-1:0] index);
    return $isunknown(index) || int'(index) >= DEPTH;
  endfunction

  // HEAD AND TAIL READS
  // Both registers load on every read-clock edge out of reset. The tail index is the register's own
  // expression, through the FIFO's own functions, so that a change to either is checked as built.
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      tail_index = vcm_end_fifo.index(vcm_end_fifo.back(wr_decoded, PTR_BITS'(1)));
      head_reads++;
      tail_reads++;

      if (outside(rd_index_next)) begin
        past_end++;
        $error("READ PAST THE END: %m at %0.1f ns: head index %0d of %0d entries", $realtime, rd_index_next, DEPTH);
      end else if (int'(rd_index_next) > highest_head) begin
        highest_head = int'(rd_index_next);
      end

      if (outside(tail_index)) begin
        past_end++;
        $error("READ PAST THE END: %m at %0.1f ns: tail index %0d of %0d entries (write pointer %0d)", $realtime,
               tail_index, DEPTH, wr_decoded);
      end

      if (int'(wr_decoded) > highest_pointer)
        highest_pointer = int'(wr_decoded);
    end
  end

  final
    $display("READ BOUNDS %m: %0d reads checked, %0d past the end, highest head index %0d, highest write pointer %0d",
             head_reads + tail_reads, past_end, highest_head, highest_pointer);

endmodule

module read_bounds_header #(
  parameter int FIRST = 1,
  parameter int LAST = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       frame_latch,
  input logic [1:0] frame_kind,
  input logic [1:0] frame_vc
);

  import vcm_pkg::*;

  int reads;
  int latched_reads;
  int past_end;

  // CHANNEL COUNT READ
  // An if whose condition is not exactly 1 takes its else branch, so an unknown kind or channel
  // also reaches the channel count read.
  always @(posedge clk) begin
    if (rst_n && (frame_kind == KIND_IDLE) !== 1'b1 && (frame_vc == 2'd0) !== 1'b1) begin
      reads++;
      if (frame_latch)
        latched_reads++;

      if ($isunknown(frame_vc) || int'(frame_vc) < FIRST || int'(frame_vc) > LAST) begin
        past_end++;
        $error("READ PAST THE END: %m at %0.1f ns: channel count index %b of %0d to %0d", $realtime, frame_vc, FIRST,
               LAST);
      end
    end
  end

  final
    $display("READ BOUNDS %m: %0d reads checked, %0d past the end, %0d at a frame latch", reads, past_end,
             latched_reads);

endmodule

bind vcm_end_fifo read_bounds_fifo #(.DEPTH(DEPTH), .PTR_BITS(PTR_BITS), .IDX_BITS(IDX_BITS)) u_read_bounds (.*);

bind vcm_header read_bounds_header #(.FIRST($low(vc_count)), .LAST($high(vc_count))) u_read_bounds (.*);

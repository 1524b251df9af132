// Frame controller: pull strobe, frame latch and the output register.
module vcm_frame_out (
  input  logic        clk,
  input  logic        rst_n,

  // TERMINAL
  input  logic        tx_pull,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sof,

  // SCHEDULER CHOICE
  input  logic [1:0]  choice_kind,
  input  logic [1:0]  choice_vc,
  input  logic [2:0]  choice_slot,
  input  logic [12:0] choice_start,
  input  logic [2:0]  choice_owed,
  input  logic [9:0]  choice_data,
  input  logic        choice_at_start,
  input  logic        choice_head_valid,
  input  logic [9:0]  choice_head_dist,

  // LATCHED FRAME AND BUFFER COMMIT
  output logic [3:0]  rd_go,
  output logic        frame_latch,
  output logic [1:0]  frame_kind,
  output logic [1:0]  frame_vc,
  output logic [2:0]  frame_slot,
  output logic [12:0] frame_start,
  output logic [2:0]  frame_owed,
  output logic [9:0]  frame_data,
  output logic        frame_at_start,
  output logic        frame_head_valid,
  output logic [9:0]  frame_head_dist,
  output logic [3:0]  commit,
  output logic [12:0] commit_start,
  output logic [2:0]  commit_owed,

  // WORD PIPELINE
  input  logic [63:0] out_word,
  input  logic        out_valid,
  input  logic        out_sof,

  output logic        strobe_ignored
);

  import vcm_pkg::*;

  // STROBE ACCEPT
  logic       pull_in;
  logic [6:0] since_accept;  // sampled cycles since the last accepted strobe, saturating
  logic       quiet;
  logic       accept;

  assign quiet = (since_accept == 7'd127);
  assign accept = pull_in && quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_in <= 1'b0;
      since_accept <= 7'd127;
      strobe_ignored <= 1'b0;
    end else begin
      pull_in <= tx_pull;
      strobe_ignored <= pull_in && !quiet;
      if (accept) begin
        since_accept <= 7'd0;
      end else if (!quiet) begin
        since_accept <= since_accept + 7'd1;
      end
    end
  end

  // BUFFER READ START
  logic choice_packet;

  assign choice_packet = (choice_kind == KIND_NEW) || (choice_kind == KIND_FILL);

  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      rd_go[vc] = accept && choice_packet && (choice_vc == 2'(vc));
    end
  end

  // FRAME LATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_latch <= 1'b0;
      frame_kind <= KIND_IDLE;
      frame_vc <= 2'd0;
      frame_slot <= 3'd0;
      frame_start <= 13'd0;
      frame_owed <= 3'd0;
      frame_data <= 10'd0;
      frame_at_start <= 1'b0;
      frame_head_valid <= 1'b0;
      frame_head_dist <= 10'd0;
    end else begin
      frame_latch <= accept;
      if (accept) begin
        frame_kind <= choice_kind;
        frame_vc <= choice_vc;
        frame_slot <= choice_slot;
        frame_start <= choice_start;
        frame_owed <= choice_owed;
        frame_data <= choice_data;
        frame_at_start <= choice_at_start;
        frame_head_valid <= choice_head_valid;
        frame_head_dist <= choice_head_dist;
      end
    end
  end

  // NEXT START OF THE LATCHED VC
  logic       frame_packet;
  logic [9:0] idle_close;  // idle bytes that close the zone

  assign frame_packet = (frame_kind == KIND_NEW) || (frame_kind == KIND_FILL);
  assign idle_close = 10'(ZONE_BYTES) - 10'(frame_owed) - frame_data;

  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      commit[vc] = frame_latch && frame_packet && (frame_vc == 2'(vc));
    end
  end

  assign commit_start = frame_start + 13'(frame_data);

  // A closing idle packet under 7 bytes is cut short, and the VC owes the rest.
  always_comb begin
    if ((frame_kind == KIND_FILL) && (idle_close != 10'd0) && (idle_close < 10'(IDLE_PKT_MIN))) begin
      commit_owed = 3'(IDLE_PKT_MIN) - idle_close[2:0];
    end else begin
      commit_owed = 3'd0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 64'd0;
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
    end else begin
      tx_data <= out_valid ? out_word : 64'd0;
      tx_valid <= out_valid;
      tx_sof <= out_sof;
    end
  end

endmodule

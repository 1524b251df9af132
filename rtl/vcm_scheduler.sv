// Weighted round-robin frame scheduler, with replays first and idle frames otherwise.
module vcm_scheduler (
  input  logic             clk,
  input  logic             rst_n,

  // VC PLANS
  input  logic [3:0]       vc_ready_new,
  input  logic [3:0]       vc_ready_fill,
  input  logic [3:0][12:0] vc_start,
  input  logic [3:0][2:0]  vc_owed,
  input  logic [3:0][9:0]  vc_data,
  input  logic [3:0]       vc_at_start,
  input  logic [3:0]       vc_head_valid,
  input  logic [3:0][9:0]  vc_head_dist,

  // REGISTERS AND RETRANSMISSION
  input  logic [3:0]       vc_enable,
  input  logic [3:0][7:0]  weight,
  input  logic             replay_pending,
  input  logic [2:0]       replay_slot,
  input  logic             hold_vc0,
  input  logic             store_full,

  // CHOICE
  input  logic             frame_latch,
  output logic [1:0]       choice_kind,
  output logic [1:0]       choice_vc,
  output logic [2:0]       choice_slot,
  output logic [12:0]      choice_start,
  output logic [2:0]       choice_owed,
  output logic [9:0]       choice_data,
  output logic             choice_at_start,
  output logic             choice_head_valid,
  output logic [9:0]       choice_head_dist
);

  import vcm_pkg::*;

  // ELIGIBILITY
  logic [3:0] eligible;
  logic       replay_go;

  assign eligible = (vc_ready_new | vc_ready_fill) & vc_enable & {3'b111, !store_full && !hold_vc0};
  assign replay_go = replay_pending && !hold_vc0;

  // TURN
  logic [1:0] turn_vc;
  logic [7:0] credit;  // frames the turn may still take after the latched one
  logic       keep_turn;
  logic [1:0] next_vc;
  logic [1:0] pick_vc;
  logic       pick_packet;

  assign keep_turn = eligible[turn_vc] && (credit != 8'd0);

  // The nearest eligible VC after the turn wins, and the turn VC itself comes last.
  always_comb begin
    next_vc = turn_vc;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[turn_vc + 2'(step)]) begin
        next_vc = turn_vc + 2'(step);
      end
    end
  end

  assign pick_vc = keep_turn ? turn_vc : next_vc;
  assign pick_packet = !replay_go && (eligible != 4'd0);

  // CHOICE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_kind <= KIND_IDLE;
      choice_vc <= 2'd0;
      choice_slot <= 3'd0;
      choice_start <= 13'd0;
      choice_owed <= 3'd0;
      choice_data <= 10'd0;
      choice_at_start <= 1'b0;
      choice_head_valid <= 1'b0;
      choice_head_dist <= 10'd0;
    end else begin
      if (replay_go) begin
        choice_kind <= KIND_REPLAY;
      end else if (pick_packet) begin
        choice_kind <= vc_ready_new[pick_vc] ? KIND_NEW : KIND_FILL;
      end else begin
        choice_kind <= KIND_IDLE;
      end
      choice_vc <= pick_packet ? pick_vc : 2'd0;
      choice_slot <= replay_go ? replay_slot : 3'd0;
      choice_start <= pick_packet ? vc_start[pick_vc] : 13'd0;
      choice_owed <= pick_packet ? vc_owed[pick_vc] : 3'd0;
      choice_data <= pick_packet ? vc_data[pick_vc] : 10'd0;
      choice_at_start <= pick_packet && vc_at_start[pick_vc];
      choice_head_valid <= pick_packet && vc_head_valid[pick_vc];
      choice_head_dist <= pick_packet ? vc_head_dist[pick_vc] : 10'd0;
    end
  end

  // TURN UPDATE
  // The strobe latches the choice of the cycle before frame_latch, so that choice is kept here.
  logic [1:0] last_kind;
  logic [1:0] last_vc;
  logic       last_packet;
  logic [7:0] last_weight;

  assign last_packet = (last_kind == KIND_NEW) || (last_kind == KIND_FILL);
  assign last_weight = weight[last_vc];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_kind <= KIND_IDLE;
      last_vc <= 2'd0;
      turn_vc <= 2'd3;  // VC 0 is searched first after reset
      credit <= 8'd0;
    end else begin
      last_kind <= choice_kind;
      last_vc <= choice_vc;
      if (frame_latch && last_packet) begin
        if ((last_vc == turn_vc) && (credit != 8'd0)) begin
          credit <= credit - 8'd1;
        end else begin
          turn_vc <= last_vc;
          credit <= (last_weight == 8'd0) ? 8'd0 : last_weight - 8'd1;
        end
      end
    end
  end

endmodule

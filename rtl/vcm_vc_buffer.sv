// Buffer of one virtual channel, with its pointer crossings, flush handshake and frame planning.
module vcm_vc_buffer #(
  parameter int DEPTH = 32
) (
  input  logic        clk_ingress,
  input  logic        ingress_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ingress_run_c,
  input  logic        scan_en,

  // INGRESS
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic [9:0]  wr_ptr,
  input  logic        end_push,
  input  logic [12:0] end_value,
  output logic [9:0]  free_words,
  output logic [5:0]  free_ends,
  output logic        ing_flush,
  output logic        ing_run,

  // FRAME READ AND COMMIT
  input  logic        rd_go,
  output logic [63:0] rd_word,
  input  logic        commit,
  input  logic [12:0] commit_start,
  input  logic [2:0]  commit_owed,
  input  logic [15:0] fill_timeout,

  // PLAN
  output logic        ready_new,
  output logic        ready_fill,
  output logic [12:0] plan_start,
  output logic [2:0]  plan_owed,
  output logic [9:0]  plan_data,
  output logic        plan_at_start,
  output logic        plan_head_valid,
  output logic [9:0]  plan_head_dist,
  output logic        flushing
);

  import vcm_pkg::*;

  typedef logic [WPTR_BITS-1:0] word_ptr_t;

  function automatic word_ptr_t to_gray(input word_ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic word_ptr_t from_gray(input word_ptr_t gray);
    word_ptr_t value;
    value[WPTR_BITS-1] = gray[WPTR_BITS-1];
    for (int i = WPTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic        flush_xs;
  logic        ack_xs;
  word_ptr_t   rel_gray_xs;
  logic        hold;
  logic        run;
  logic        read_active;
  logic        fifo_pop;
  logic [5:0]  fifo_count;
  logic        fifo_empty;
  logic [12:0] fifo_head;
  logic [12:0] fifo_tail;
  logic [12:0] fifo_tail2;

  // MACROS
  logic [8:0]  read_addr;
  logic [63:0] read_data;

  vcm_sram_2p u_ram_lo (
    .wr_clk  (clk_ingress),
    .wr_en   (wr_en),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (wr_data[31:0]),
    .rd_clk  (clk_core),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (read_data[31:0])
  );

  vcm_sram_2p u_ram_hi (
    .wr_clk  (clk_ingress),
    .wr_en   (wr_en),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (wr_data[63:32]),
    .rd_clk  (clk_core),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (read_data[63:32])
  );

  // END FIFO
  vcm_end_fifo #(.DEPTH(DEPTH), .WIDTH(PTR_BITS)) u_end_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_ingress),
    .wr_rst_n (ingress_rst_n),
    .wr_clear (ing_flush),
    .push     (end_push),
    .din      (end_value),
    .free     (free_ends),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_clear (hold),
    .pop      (fifo_pop),
    .count    (fifo_count),
    .empty    (fifo_empty),
    .head     (fifo_head),
    .tail     (fifo_tail),
    .tail2    (fifo_tail2)
  );

  // INGRESS SIDE HANDSHAKE
  // States wait, acknowledge and run are coded on ack_xs and ingress_side_run.
  logic flush_seen;
  logic ingress_side_run;

  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_flush_sync (
    .clk   (clk_ingress),
    .rst_n (ingress_rst_n),
    .d     (flush_xs),
    .q     (flush_seen)
  );

  always_ff @(posedge clk_ingress or negedge ingress_rst_n) begin
    if (!ingress_rst_n) begin
      ack_xs <= 1'b0;
      ingress_side_run <= 1'b0;
    end else begin
      ack_xs <= !ingress_side_run && flush_seen;
      ingress_side_run <= (ack_xs || ingress_side_run) && !flush_seen;
    end
  end

  assign ing_flush = !ingress_side_run;
  assign ing_run = ingress_side_run && !flush_seen;

  // PUBLISHED WORD POINTER
  // Delayed two cycles so that a packet's end entry is always seen before any word of the next packet.
  word_ptr_t wptr_delay;
  word_ptr_t wptr_gray_xs;

  always_ff @(posedge clk_ingress or negedge ingress_rst_n) begin
    if (!ingress_rst_n) begin
      wptr_delay <= '0;
      wptr_gray_xs <= '0;
    end else begin
      wptr_delay <= wr_ptr;
      wptr_gray_xs <= to_gray(wptr_delay);
    end
  end

  // FREE WORDS
  // The release pointer crosses as the first word the next read may touch plus
  // one, so the reset code 0 stands for word 1023 and leaves 511 free words.
  word_ptr_t rel_gray_i;
  word_ptr_t rel_seen;

  vcm_sync #(.WIDTH(WPTR_BITS), .STAGES(4)) u_rel_sync (
    .clk   (clk_ingress),
    .rst_n (ingress_rst_n),
    .d     (rel_gray_xs),
    .q     (rel_gray_i)
  );

  always_ff @(posedge clk_ingress or negedge ingress_rst_n) begin
    if (!ingress_rst_n) begin
      rel_seen <= '0;
    end else begin
      rel_seen <= from_gray(rel_gray_i);
    end
  end

  assign free_words = word_ptr_t'(BUF_WORDS - 1) + rel_seen - wr_ptr;

  // CORE SIDE HANDSHAKE
  // Drain waits for the mask to pass the scheduler and one possible strobe.
  // Hold waits eight cycles with the acknowledge seen, so that the cleared
  // pointers have crossed both ways before either side runs.
  logic       ack_seen;
  logic       draining;
  logic [2:0] settle;
  logic       drain_done;
  logic       hold_done;

  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ack_xs),
    .q     (ack_seen)
  );

  assign run = !flush_xs;
  assign hold = flush_xs && !draining;
  assign drain_done = draining && (settle == 3'd3) && !read_active && !rd_go;
  assign hold_done = hold && ack_seen && ingress_run_c && (settle == 3'd7);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_xs <= 1'b1;
      draining <= 1'b0;
      settle <= '0;
    end else begin
      if (run) begin
        flush_xs <= !ingress_run_c;
        draining <= !ingress_run_c;
        settle <= '0;
      end else if (draining) begin
        draining <= !drain_done;
        if (drain_done) begin
          settle <= '0;
        end else if (settle != 3'd3) begin
          settle <= settle + 1'b1;
        end
      end else begin
        flush_xs <= !hold_done;
        if (ack_seen && ingress_run_c) begin
          settle <= settle + 1'b1;
        end else begin
          settle <= '0;
        end
      end
    end
  end

  assign flushing = flush_xs;

  // WORD POINTER SEEN BY THE CORE
  word_ptr_t wptr_gray_c;
  word_ptr_t words;

  vcm_sync #(.WIDTH(WPTR_BITS), .STAGES(4)) u_wptr_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (wptr_gray_xs),
    .q     (wptr_gray_c)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words <= '0;
    end else begin
      words <= from_gray(wptr_gray_c);
    end
  end

  // READ PORT
  // Only words below the published word pointer are read, since port A may be
  // writing any word above it and the macro has no collision handling.
  logic [6:0]  read_count;
  word_ptr_t   read_limit;    // published words from the frame's first word
  logic        read_enable;
  logic        read_sampled;
  logic [63:0] capture;
  logic        capture_valid;
  word_ptr_t   first_word;
  logic [12:0] start;
  logic [2:0]  owed;

  assign first_word = word_ptr_t'((start - 13'(owed) - 13'd3) >> 3);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_active <= 1'b0;
      read_enable <= 1'b0;
      read_addr <= '0;
      read_count <= '0;
      read_limit <= '0;
    end else if (rd_go) begin
      read_active <= 1'b1;
      read_enable <= (words != first_word);
      read_addr <= first_word[8:0];
      read_count <= '0;
      read_limit <= words - first_word;
    end else if (read_active) begin
      read_active <= (read_count != 7'(FRAME_WORDS - 1));
      read_enable <= (read_count != 7'(FRAME_WORDS - 1)) && (word_ptr_t'(read_count) + 1'b1 < read_limit);
      read_addr <= read_addr + 1'b1;
      read_count <= read_count + 1'b1;
    end
  end

  // Capture beside the macro pins, then drive zeros whenever no read data is held.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_sampled <= 1'b0;
      capture <= '0;
      capture_valid <= 1'b0;
      rd_word <= '0;
    end else begin
      read_sampled <= read_active;
      capture <= read_data;
      capture_valid <= read_sampled;
      rd_word <= capture_valid ? capture : 64'd0;
    end
  end

  // RELEASE POINTER
  // The released word steps one a cycle toward its goal, so its Gray code changes one bit at a time.
  word_ptr_t rel_goal;
  word_ptr_t rel_word;
  word_ptr_t rel_word_next;

  always_comb begin
    if (hold) begin
      rel_word_next = '1;
    end else if (rel_word != rel_goal) begin
      rel_word_next = rel_word + 1'b1;
    end else begin
      rel_word_next = rel_word;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rel_goal <= '1;
      rel_word <= '1;
      rel_gray_xs <= '0;
    end else begin
      if (hold) begin
        rel_goal <= '1;
      end else if (!rd_go && !read_active) begin
        rel_goal <= first_word;
      end
      rel_word <= rel_word_next;
      rel_gray_xs <= to_gray(rel_word_next + 1'b1);
    end
  end

  // COMMITTED START AND END WALKER
  // An end can lie up to 4,100 bytes past the start, while the walker never finds
  // one more than a zone behind it, so it pops the ends less than 2,048 bytes behind.
  logic        at_start;
  logic [12:0] head_behind;
  logic [12:0] head_ahead;

  assign head_behind = start - fifo_head;
  assign head_ahead = fifo_head - start;
  assign fifo_pop = run && !commit && !fifo_empty && (head_behind[12:11] == 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= '0;
      owed <= '0;
      at_start <= 1'b1;
    end else if (hold) begin
      start <= '0;
      owed <= '0;
      at_start <= 1'b1;
    end else if (commit) begin
      start <= commit_start;
      owed <= commit_owed;
      at_start <= 1'b0;
    end else if (fifo_pop && (head_behind == 13'd0)) begin
      at_start <= 1'b1;
    end
  end

  // READINESS
  logic [9:0]  zone_need;
  logic [12:0] available;
  logic        zone_full;
  logic [12:0] tail_ahead;
  logic [12:0] tail2_ahead;
  logic        tail_complete;
  logic        tail2_complete;
  logic        known_valid;
  logic [9:0]  known_ahead;   // newest end seen complete, from the start
  logic        newest_valid;
  logic [9:0]  newest_ahead;
  logic        packet_ready;
  logic        timer_expired;
  logic        plan_open;

  assign zone_need = 10'(ZONE_BYTES) - 10'(owed);
  assign available = {words, 3'b000} - start;
  assign zone_full = available >= 13'(zone_need);

  assign tail_ahead = fifo_tail - start;
  assign tail2_ahead = fifo_tail2 - start;
  assign tail_complete = !fifo_empty && (tail_ahead != 13'd0) && (tail_ahead <= 13'(zone_need))
                         && (available >= tail_ahead);
  assign tail2_complete = (fifo_count >= 6'd2) && (tail2_ahead != 13'd0) && (tail2_ahead <= 13'(zone_need))
                          && (available >= tail2_ahead);

  // NEWEST COMPLETE END
  // A new end makes the one before it the second tail, which the delayed word
  // pointer covers only some cycles later. The newest end seen complete is kept
  // until the start moves, so readiness and the fill timer hold across new ends.
  always_comb begin
    if (tail_complete) begin
      newest_valid = 1'b1;
      newest_ahead = tail_ahead[9:0];
    end else if (tail2_complete && (!known_valid || (tail2_ahead[9:0] > known_ahead))) begin
      newest_valid = 1'b1;
      newest_ahead = tail2_ahead[9:0];
    end else begin
      newest_valid = known_valid;
      newest_ahead = known_ahead;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      known_valid <= 1'b0;
      known_ahead <= '0;
    end else if (hold || commit) begin
      known_valid <= 1'b0;
      known_ahead <= '0;
    end else begin
      known_valid <= newest_valid;
      known_ahead <= newest_ahead;
    end
  end

  assign packet_ready = newest_valid;

  // A pending frame of this VC or a pop in progress makes the plan stale for a cycle.
  assign plan_open = run && ingress_run_c && !rd_go && !commit && !fifo_pop;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_new <= 1'b0;
      ready_fill <= 1'b0;
      plan_data <= '0;
      plan_head_valid <= 1'b0;
      plan_head_dist <= '0;
    end else begin
      ready_new <= plan_open && zone_full;
      ready_fill <= plan_open && !zone_full && packet_ready
                    && ((fifo_count >= 6'(DEPTH - 4)) || timer_expired);
      // Zeros when nothing is planned keep unwritten entries out of the scheduler's descriptor.
      if (zone_full) begin
        plan_data <= zone_need;
      end else if (newest_valid) begin
        plan_data <= newest_ahead;
      end else begin
        plan_data <= '0;
      end
      plan_head_valid <= !fifo_empty && head_behind[12] && (head_ahead[12:10] == 3'd0);
      plan_head_dist <= fifo_empty ? 10'd0 : head_ahead[9:0];
    end
  end

  assign plan_start = start;
  assign plan_owed = owed;
  assign plan_at_start = at_start;

  // FILL TIMER
  logic        counting;
  logic        restart;
  logic [6:0]  prescale;
  logic [15:0] units;
  logic        units_enable;
  logic        units_clk;

  assign counting = run && !zone_full && packet_ready;
  assign restart = commit || !counting;
  assign units_enable = restart ? (units != 16'd0) : ((prescale == 7'd127) && (units != 16'hFFFF));
  assign timer_expired = (fill_timeout != 16'd0) && (units >= fill_timeout);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale <= '0;
    end else if (restart) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  vcm_clock_gate u_units_gate (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .enable  (units_enable),
    .scan_en (scan_en),
    .gclk    (units_clk)
  );

  always_ff @(posedge units_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      units <= '0;
    end else if (restart) begin
      units <= '0;
    end else begin
      units <= units + 1'b1;
    end
  end

  // RELEASE CODE
  // The released word pointer changes one bit a cycle except when hold clears it.
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    1'b1 |=> $past(hold, 2) || $countones($past(rel_gray_xs) ^ $past(rel_gray_xs, 2)) <= 1);

endmodule

// Primary header, frame counters and the merge register of the word pipeline.
module vcm_header (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_latch,
  input  logic [1:0]      frame_kind,
  input  logic [1:0]      frame_vc,
  input  logic [15:0]     scid,
  input  logic [31:0]     ocf,
  input  logic [7:0]      vs,
  input  logic [15:0]     fhp,
  input  logic [63:0]     seg_word,
  input  logic [63:0]     store_rdata,
  output logic [63:0]     mrg_word,
  output logic            mrg_valid,
  output logic            mrg_sof,
  output logic            mrg_last,
  output logic [31:0]     ocf_frame,
  output logic [31:0]     master_count,
  output logic [3:1][7:0] vc_count,
  output logic [15:0]     idle_count
);

  import vcm_pkg::*;

  // SNAPSHOT AT THE LATCH
  logic        latch_clk;
  logic [1:0]  snap_kind;
  logic [1:0]  snap_vc;
  logic [15:0] snap_scid;
  logic [31:0] snap_ocf;
  logic [7:0]  snap_count;
  logic [7:0]  count_byte;

  vcm_clock_gate u_latch_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (frame_latch),
    .scan_en (scan_en),
    .gclk    (latch_clk)
  );

  always_comb begin
    if (frame_kind == KIND_IDLE) begin
      count_byte = idle_count[7:0];
    end else if (frame_vc == 2'd0) begin
      count_byte = vs;
    end else begin
      count_byte = vc_count[frame_vc];
    end
  end

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_kind  <= KIND_IDLE;
      snap_vc    <= '0;
      snap_scid  <= '0;
      snap_ocf   <= '0;
      snap_count <= '0;
    end else begin
      snap_kind  <= frame_kind;
      snap_vc    <= frame_vc;
      snap_scid  <= scid;
      snap_ocf   <= ocf;
      snap_count <= count_byte;
    end
  end

  // MASTER COUNT
  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      master_count <= '0;
    end else begin
      master_count <= master_count + 32'd1;
    end
  end

  // VC AND IDLE COUNTS
  logic idle_step;
  logic idle_clk;

  assign idle_step = frame_latch && frame_kind == KIND_IDLE;

  vcm_clock_gate u_idle_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (idle_step),
    .scan_en (scan_en),
    .gclk    (idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 16'd1;
    end
  end

  for (genvar v = 1; v < 4; v++) begin : g_vc_count
    logic       vc_step;
    logic       vc_clk;
    logic [7:0] frames;

    assign vc_step = frame_latch
                     && (frame_kind == KIND_NEW || frame_kind == KIND_FILL)
                     && frame_vc == 2'(v);

    vcm_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (vc_step),
      .scan_en (scan_en),
      .gclk    (vc_clk)
    );

    always_ff @(posedge vc_clk or negedge rst_n) begin
      if (!rst_n) begin
        frames <= '0;
      end else begin
        frames <= frames + 8'd1;
      end
    end

    assign vc_count[v] = frames;
  end

  // WORD SEQUENCE
  // The next latch overwrites the snapshot while words 123 to 127 of this
  // frame are still merged, so the word mux keeps its own copy of the kind.
  logic [3:0] lead;                     // latch delayed to the word 0 start
  logic       word_run;
  logic [6:0] word_index;
  logic       run_idle;                 // kind of the frame being merged
  logic       run_replay;
  logic       word_first;
  logic       word_final;

  assign word_first = word_run && word_index == 7'd0;
  assign word_final = word_run && word_index == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= {lead[2:0], frame_latch};
    end
  end

  // The next frame starts in the cycle that merges word 127 of this one,
  // so the start takes priority over the stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_run   <= 1'b0;
      word_index <= '0;
      run_idle   <= 1'b0;
      run_replay <= 1'b0;
    end else if (lead[3]) begin
      word_run   <= 1'b1;
      word_index <= '0;
      run_idle   <= snap_kind == KIND_IDLE;
      run_replay <= snap_kind == KIND_REPLAY;
    end else if (word_run) begin
      word_run   <= !word_final;
      word_index <= word_index + 7'd1;
    end
  end

  // HEADER WORD
  logic [5:0]  vcid;
  logic        bypass;
  logic [63:0] header_word;

  assign vcid   = (snap_kind == KIND_IDLE) ? IDLE_VCID : {4'd0, snap_vc};
  assign bypass = snap_kind == KIND_IDLE || snap_vc != 2'd0;

  assign header_word = {
    TFVN,
    snap_scid,
    1'b0,                               // source or destination flag
    vcid,
    4'd0,                               // MAP ID
    1'b0,                               // end of primary header flag
    16'(FRAME_LEN_M1),
    bypass,
    1'b0,                               // protocol control command flag
    2'b00,                              // spare
    1'b1,                               // OCF flag
    3'b001,                             // VC frame count length
    snap_count
  };

  // MERGE
  // An idle frame takes FHP 0xFFFF from the segmenter, so only byte 8 differs.
  logic [63:0] merge_next;

  always_comb begin
    if (run_replay) begin
      merge_next = store_rdata;
    end else if (word_index == 7'd0) begin
      merge_next = header_word;
    end else if (word_index == 7'd1) begin
      merge_next = {{8{run_idle}}, fhp, seg_word[39:0]};
    end else begin
      merge_next = seg_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrg_word  <= '0;
      mrg_valid <= 1'b0;
      mrg_sof   <= 1'b0;
      mrg_last  <= 1'b0;
    end else begin
      mrg_word  <= merge_next;
      mrg_valid <= word_run;
      mrg_sof   <= word_first;
      mrg_last  <= word_final;
    end
  end

  // OCF OF THE FRAME IN THE OUTPUT STAGE
  // Loaded with word 0, because the next latch comes before the FECF stage
  // has used this frame's OCF with word 127.
  logic ocf_clk;

  vcm_clock_gate u_ocf_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (word_first),
    .scan_en (scan_en),
    .gclk    (ocf_clk)
  );

  always_ff @(posedge ocf_clk or negedge rst_n) begin
    if (!rst_n) begin
      ocf_frame <= '0;
    end else begin
      ocf_frame <= snap_ocf;
    end
  end

endmodule

// USLP virtual-channel multiplexer and transfer-frame generator.
module dabke_vcm #(
  parameter int END_FIFO_DEPTH = 48
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk_core,
  input  logic        clk_ingress,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_ingress_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // INGRESS
  input  logic        src0_valid,
  output logic        src0_ready,
  input  logic [63:0] src0_data,
  input  logic [2:0]  src0_bytes,
  input  logic        src0_eop,
  input  logic        src1_valid,
  output logic        src1_ready,
  input  logic [63:0] src1_data,
  input  logic [2:0]  src1_bytes,
  input  logic        src1_eop,
  input  logic        src2_valid,
  output logic        src2_ready,
  input  logic [63:0] src2_data,
  input  logic [2:0]  src2_bytes,
  input  logic        src2_eop,
  input  logic        src3_valid,
  output logic        src3_ready,
  input  logic [63:0] src3_data,
  input  logic [2:0]  src3_bytes,
  input  logic        src3_eop,

  // FRAME OUTPUT
  input  logic        tx_pull,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sof,

  // CLCW
  input  logic        clcw_valid,
  input  logic [31:0] clcw_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  import vcm_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic ingress_rst_n;
  logic reg_rst_n;
  logic ingress_run_c;

  vcm_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vcm_reset_sync u_rst_ingress (
    .clk       (clk_ingress),
    .rst_in_n  (rst_ingress_n),
    .test_mode (test_mode),
    .rst_out_n (ingress_rst_n)
  );

  vcm_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Ingress reset state seen by the core, for the buffer flush handshake.
  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ingress_run_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ingress_rst_n),
    .q     (ingress_run_c)
  );

  // SOURCE BUNDLES
  logic [3:0]       src_valid;
  logic [3:0]       src_ready;
  logic [3:0][63:0] src_data;
  logic [3:0][2:0]  src_bytes;
  logic [3:0]       src_eop;

  assign src_valid = {src3_valid, src2_valid, src1_valid, src0_valid};
  assign src_data  = {src3_data, src2_data, src1_data, src0_data};
  assign src_bytes = {src3_bytes, src2_bytes, src1_bytes, src0_bytes};
  assign src_eop   = {src3_eop, src2_eop, src1_eop, src0_eop};
  assign src0_ready = src_ready[0];
  assign src1_ready = src_ready[1];
  assign src2_ready = src_ready[2];
  assign src3_ready = src_ready[3];

  // INGRESS TO BUFFER
  logic [3:0]       wr_en;
  logic [3:0][63:0] wr_data;
  logic [3:0][9:0]  wr_ptr;
  logic [3:0]       end_push;
  logic [3:0][12:0] end_value;
  logic [3:0][9:0]  free_words;
  logic [3:0][5:0]  free_ends;
  logic [3:0]       ing_flush;
  logic [3:0]       ing_run;

  // BUFFER READ SIDE
  logic [3:0]       rd_go;
  logic [3:0][63:0] rd_word;
  logic [3:0]       commit;
  logic [12:0]      commit_start;
  logic [2:0]       commit_owed;
  logic [3:0]       vc_ready_new;
  logic [3:0]       vc_ready_fill;
  logic [3:0][12:0] vc_start;
  logic [3:0][2:0]  vc_owed;
  logic [3:0][9:0]  vc_data;
  logic [3:0]       vc_at_start;
  logic [3:0]       vc_head_valid;
  logic [3:0][9:0]  vc_head_dist;
  logic [3:0]       vc_flushing;

  // REGISTER BANK OUTPUTS
  logic [3:0]       vc_enable;
  logic [15:0]      scid;
  logic [31:0]      ocf;
  logic [3:0][7:0]  weight;
  logic [3:0][15:0] fill_timeout;
  logic [7:0]       rtx_timeout;

  // SCHEDULER CHOICE
  logic [1:0]       choice_kind;
  logic [1:0]       choice_vc;
  logic [2:0]       choice_slot;
  logic [12:0]      choice_start;
  logic [2:0]       choice_owed;
  logic [9:0]       choice_data;
  logic             choice_at_start;
  logic             choice_head_valid;
  logic [9:0]       choice_head_dist;

  // LATCHED FRAME
  logic             frame_latch;
  logic [1:0]       frame_kind;
  logic [1:0]       frame_vc;
  logic [2:0]       frame_slot;
  logic [12:0]      frame_start;
  logic [2:0]       frame_owed;
  logic [9:0]       frame_data;
  logic             frame_at_start;
  logic             frame_head_valid;
  logic [9:0]       frame_head_dist;
  logic             strobe_ignored;

  // WORD PIPELINE
  logic [63:0]      seg_word;
  logic [15:0]      fhp;
  logic [63:0]      store_rdata;
  logic [63:0]      mrg_word;
  logic             mrg_valid;
  logic             mrg_sof;
  logic             mrg_last;
  logic [31:0]      ocf_frame;
  logic [63:0]      out_word;
  logic             out_valid;
  logic             out_sof;

  // COUNTERS AND RETRANSMIT STATUS
  logic [31:0]      master_count;
  logic [3:1][7:0]  vc_count;
  logic [15:0]      idle_count;
  logic [7:0]       vs;
  logic [7:0]       va;
  logic [7:0]       replay_ptr;
  logic             replay_pending;
  logic [2:0]       replay_slot;
  logic             replay_active;
  logic             hold_vc0;
  logic             lockout;
  logic             wait_flag;
  logic             store_full;
  logic             clcw_ignored;

  // REGISTER PORT CROSSING
  logic             req_xs;
  logic             done_xs;
  logic             we_xs;
  logic [7:0]       addr_xs;
  logic [31:0]      wdata_xs;
  logic             ack_xs;
  logic [31:0]      rdata_xs;

  // VIRTUAL CHANNELS
  vcm_ingress u_ingress0 (
    .clk        (clk_ingress),
    .rst_n      (ingress_rst_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid[0]),
    .src_ready  (src_ready[0]),
    .src_data   (src_data[0]),
    .src_bytes  (src_bytes[0]),
    .src_eop    (src_eop[0]),
    .flush      (ing_flush[0]),
    .run        (ing_run[0]),
    .free_words (free_words[0]),
    .free_ends  (free_ends[0]),
    .wr_en      (wr_en[0]),
    .wr_data    (wr_data[0]),
    .wr_ptr     (wr_ptr[0]),
    .end_push   (end_push[0]),
    .end_value  (end_value[0])
  );

  vcm_vc_buffer #(.DEPTH(END_FIFO_DEPTH)) u_vc0 (
    .clk_ingress     (clk_ingress),
    .ingress_rst_n   (ingress_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ingress_run_c   (ingress_run_c),
    .scan_en         (scan_en),
    .wr_en           (wr_en[0]),
    .wr_data         (wr_data[0]),
    .wr_ptr          (wr_ptr[0]),
    .end_push        (end_push[0]),
    .end_value       (end_value[0]),
    .free_words      (free_words[0]),
    .free_ends       (free_ends[0]),
    .ing_flush       (ing_flush[0]),
    .ing_run         (ing_run[0]),
    .rd_go           (rd_go[0]),
    .rd_word         (rd_word[0]),
    .commit          (commit[0]),
    .commit_start    (commit_start),
    .commit_owed     (commit_owed),
    .fill_timeout    (fill_timeout[0]),
    .ready_new       (vc_ready_new[0]),
    .ready_fill      (vc_ready_fill[0]),
    .plan_start      (vc_start[0]),
    .plan_owed       (vc_owed[0]),
    .plan_data       (vc_data[0]),
    .plan_at_start   (vc_at_start[0]),
    .plan_head_valid (vc_head_valid[0]),
    .plan_head_dist  (vc_head_dist[0]),
    .flushing        (vc_flushing[0])
  );

  vcm_ingress u_ingress1 (
    .clk        (clk_ingress),
    .rst_n      (ingress_rst_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid[1]),
    .src_ready  (src_ready[1]),
    .src_data   (src_data[1]),
    .src_bytes  (src_bytes[1]),
    .src_eop    (src_eop[1]),
    .flush      (ing_flush[1]),
    .run        (ing_run[1]),
    .free_words (free_words[1]),
    .free_ends  (free_ends[1]),
    .wr_en      (wr_en[1]),
    .wr_data    (wr_data[1]),
    .wr_ptr     (wr_ptr[1]),
    .end_push   (end_push[1]),
    .end_value  (end_value[1])
  );

  vcm_vc_buffer #(.DEPTH(END_FIFO_DEPTH)) u_vc1 (
    .clk_ingress     (clk_ingress),
    .ingress_rst_n   (ingress_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ingress_run_c   (ingress_run_c),
    .scan_en         (scan_en),
    .wr_en           (wr_en[1]),
    .wr_data         (wr_data[1]),
    .wr_ptr          (wr_ptr[1]),
    .end_push        (end_push[1]),
    .end_value       (end_value[1]),
    .free_words      (free_words[1]),
    .free_ends       (free_ends[1]),
    .ing_flush       (ing_flush[1]),
    .ing_run         (ing_run[1]),
    .rd_go           (rd_go[1]),
    .rd_word         (rd_word[1]),
    .commit          (commit[1]),
    .commit_start    (commit_start),
    .commit_owed     (commit_owed),
    .fill_timeout    (fill_timeout[1]),
    .ready_new       (vc_ready_new[1]),
    .ready_fill      (vc_ready_fill[1]),
    .plan_start      (vc_start[1]),
    .plan_owed       (vc_owed[1]),
    .plan_data       (vc_data[1]),
    .plan_at_start   (vc_at_start[1]),
    .plan_head_valid (vc_head_valid[1]),
    .plan_head_dist  (vc_head_dist[1]),
    .flushing        (vc_flushing[1])
  );

  vcm_ingress u_ingress2 (
    .clk        (clk_ingress),
    .rst_n      (ingress_rst_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid[2]),
    .src_ready  (src_ready[2]),
    .src_data   (src_data[2]),
    .src_bytes  (src_bytes[2]),
    .src_eop    (src_eop[2]),
    .flush      (ing_flush[2]),
    .run        (ing_run[2]),
    .free_words (free_words[2]),
    .free_ends  (free_ends[2]),
    .wr_en      (wr_en[2]),
    .wr_data    (wr_data[2]),
    .wr_ptr     (wr_ptr[2]),
    .end_push   (end_push[2]),
    .end_value  (end_value[2])
  );

  vcm_vc_buffer #(.DEPTH(END_FIFO_DEPTH)) u_vc2 (
    .clk_ingress     (clk_ingress),
    .ingress_rst_n   (ingress_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ingress_run_c   (ingress_run_c),
    .scan_en         (scan_en),
    .wr_en           (wr_en[2]),
    .wr_data         (wr_data[2]),
    .wr_ptr          (wr_ptr[2]),
    .end_push        (end_push[2]),
    .end_value       (end_value[2]),
    .free_words      (free_words[2]),
    .free_ends       (free_ends[2]),
    .ing_flush       (ing_flush[2]),
    .ing_run         (ing_run[2]),
    .rd_go           (rd_go[2]),
    .rd_word         (rd_word[2]),
    .commit          (commit[2]),
    .commit_start    (commit_start),
    .commit_owed     (commit_owed),
    .fill_timeout    (fill_timeout[2]),
    .ready_new       (vc_ready_new[2]),
    .ready_fill      (vc_ready_fill[2]),
    .plan_start      (vc_start[2]),
    .plan_owed       (vc_owed[2]),
    .plan_data       (vc_data[2]),
    .plan_at_start   (vc_at_start[2]),
    .plan_head_valid (vc_head_valid[2]),
    .plan_head_dist  (vc_head_dist[2]),
    .flushing        (vc_flushing[2])
  );

  vcm_ingress u_ingress3 (
    .clk        (clk_ingress),
    .rst_n      (ingress_rst_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid[3]),
    .src_ready  (src_ready[3]),
    .src_data   (src_data[3]),
    .src_bytes  (src_bytes[3]),
    .src_eop    (src_eop[3]),
    .flush      (ing_flush[3]),
    .run        (ing_run[3]),
    .free_words (free_words[3]),
    .free_ends  (free_ends[3]),
    .wr_en      (wr_en[3]),
    .wr_data    (wr_data[3]),
    .wr_ptr     (wr_ptr[3]),
    .end_push   (end_push[3]),
    .end_value  (end_value[3])
  );

  vcm_vc_buffer #(.DEPTH(END_FIFO_DEPTH)) u_vc3 (
    .clk_ingress     (clk_ingress),
    .ingress_rst_n   (ingress_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ingress_run_c   (ingress_run_c),
    .scan_en         (scan_en),
    .wr_en           (wr_en[3]),
    .wr_data         (wr_data[3]),
    .wr_ptr          (wr_ptr[3]),
    .end_push        (end_push[3]),
    .end_value       (end_value[3]),
    .free_words      (free_words[3]),
    .free_ends       (free_ends[3]),
    .ing_flush       (ing_flush[3]),
    .ing_run         (ing_run[3]),
    .rd_go           (rd_go[3]),
    .rd_word         (rd_word[3]),
    .commit          (commit[3]),
    .commit_start    (commit_start),
    .commit_owed     (commit_owed),
    .fill_timeout    (fill_timeout[3]),
    .ready_new       (vc_ready_new[3]),
    .ready_fill      (vc_ready_fill[3]),
    .plan_start      (vc_start[3]),
    .plan_owed       (vc_owed[3]),
    .plan_data       (vc_data[3]),
    .plan_at_start   (vc_at_start[3]),
    .plan_head_valid (vc_head_valid[3]),
    .plan_head_dist  (vc_head_dist[3]),
    .flushing        (vc_flushing[3])
  );

  // FRAME SELECTION
  vcm_scheduler u_sched (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .vc_ready_new      (vc_ready_new),
    .vc_ready_fill     (vc_ready_fill),
    .vc_start          (vc_start),
    .vc_owed           (vc_owed),
    .vc_data           (vc_data),
    .vc_at_start       (vc_at_start),
    .vc_head_valid     (vc_head_valid),
    .vc_head_dist      (vc_head_dist),
    .vc_enable         (vc_enable),
    .weight            (weight),
    .replay_pending    (replay_pending),
    .replay_slot       (replay_slot),
    .hold_vc0          (hold_vc0),
    .store_full        (store_full),
    .frame_latch       (frame_latch),
    .choice_kind       (choice_kind),
    .choice_vc         (choice_vc),
    .choice_slot       (choice_slot),
    .choice_start      (choice_start),
    .choice_owed       (choice_owed),
    .choice_data       (choice_data),
    .choice_at_start   (choice_at_start),
    .choice_head_valid (choice_head_valid),
    .choice_head_dist  (choice_head_dist)
  );

  vcm_frame_out u_out (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .tx_pull           (tx_pull),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_sof            (tx_sof),
    .choice_kind       (choice_kind),
    .choice_vc         (choice_vc),
    .choice_slot       (choice_slot),
    .choice_start      (choice_start),
    .choice_owed       (choice_owed),
    .choice_data       (choice_data),
    .choice_at_start   (choice_at_start),
    .choice_head_valid (choice_head_valid),
    .choice_head_dist  (choice_head_dist),
    .rd_go             (rd_go),
    .frame_latch       (frame_latch),
    .frame_kind        (frame_kind),
    .frame_vc          (frame_vc),
    .frame_slot        (frame_slot),
    .frame_start       (frame_start),
    .frame_owed        (frame_owed),
    .frame_data        (frame_data),
    .frame_at_start    (frame_at_start),
    .frame_head_valid  (frame_head_valid),
    .frame_head_dist   (frame_head_dist),
    .commit            (commit),
    .commit_start      (commit_start),
    .commit_owed       (commit_owed),
    .out_word          (out_word),
    .out_valid         (out_valid),
    .out_sof           (out_sof),
    .strobe_ignored    (strobe_ignored)
  );

  // WORD PIPELINE
  vcm_segmenter u_seg (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .frame_latch      (frame_latch),
    .frame_kind       (frame_kind),
    .frame_start      (frame_start),
    .frame_owed       (frame_owed),
    .frame_data       (frame_data),
    .frame_at_start   (frame_at_start),
    .frame_head_valid (frame_head_valid),
    .frame_head_dist  (frame_head_dist),
    .rd_word          (rd_word),
    .seg_word         (seg_word),
    .fhp              (fhp)
  );

  vcm_header u_hdr (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_latch  (frame_latch),
    .frame_kind   (frame_kind),
    .frame_vc     (frame_vc),
    .scid         (scid),
    .ocf          (ocf),
    .vs           (vs),
    .fhp          (fhp),
    .seg_word     (seg_word),
    .store_rdata  (store_rdata),
    .mrg_word     (mrg_word),
    .mrg_valid    (mrg_valid),
    .mrg_sof      (mrg_sof),
    .mrg_last     (mrg_last),
    .ocf_frame    (ocf_frame),
    .master_count (master_count),
    .vc_count     (vc_count),
    .idle_count   (idle_count)
  );

  vcm_fecf u_fecf (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .mrg_word  (mrg_word),
    .mrg_valid (mrg_valid),
    .mrg_sof   (mrg_sof),
    .mrg_last  (mrg_last),
    .ocf_frame (ocf_frame),
    .out_word  (out_word),
    .out_valid (out_valid),
    .out_sof   (out_sof)
  );

  // RETRANSMISSION
  vcm_retransmit u_rtx (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clcw_valid     (clcw_valid),
    .clcw_data      (clcw_data),
    .frame_latch    (frame_latch),
    .frame_kind     (frame_kind),
    .frame_vc       (frame_vc),
    .frame_slot     (frame_slot),
    .mrg_word       (mrg_word),
    .rtx_timeout    (rtx_timeout),
    .vs             (vs),
    .va             (va),
    .replay_ptr     (replay_ptr),
    .replay_pending (replay_pending),
    .replay_slot    (replay_slot),
    .replay_active  (replay_active),
    .hold_vc0       (hold_vc0),
    .lockout        (lockout),
    .wait_flag      (wait_flag),
    .store_full     (store_full),
    .store_rdata    (store_rdata),
    .clcw_ignored   (clcw_ignored)
  );

  // REGISTERS
  vcm_reg_port u_reg_port (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_xs    (req_xs),
    .done_xs   (done_xs),
    .we_xs     (we_xs),
    .addr_xs   (addr_xs),
    .wdata_xs  (wdata_xs),
    .ack_xs    (ack_xs),
    .rdata_xs  (rdata_xs)
  );

  vcm_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_xs         (req_xs),
    .done_xs        (done_xs),
    .we_xs          (we_xs),
    .addr_xs        (addr_xs),
    .wdata_xs       (wdata_xs),
    .ack_xs         (ack_xs),
    .rdata_xs       (rdata_xs),
    .vc_enable      (vc_enable),
    .scid           (scid),
    .ocf            (ocf),
    .weight         (weight),
    .fill_timeout   (fill_timeout),
    .rtx_timeout    (rtx_timeout),
    .master_count   (master_count),
    .vc_count       (vc_count),
    .idle_count     (idle_count),
    .vs             (vs),
    .va             (va),
    .replay_ptr     (replay_ptr),
    .replay_active  (replay_active),
    .lockout        (lockout),
    .wait_flag      (wait_flag),
    .store_full     (store_full),
    .vc_ready_new   (vc_ready_new),
    .vc_ready_fill  (vc_ready_fill),
    .vc_flushing    (vc_flushing),
    .frame_latch    (frame_latch),
    .frame_kind     (frame_kind),
    .strobe_ignored (strobe_ignored),
    .clcw_ignored   (clcw_ignored)
  );

endmodule

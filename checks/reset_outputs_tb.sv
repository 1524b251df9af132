// Four-state run of the RTL from an unknown start through the shortest resets.
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam real CORE_NS = 8.421;
  localparam real INGRESS_NS = 10.0;
  localparam real REG_NS = 40.0;
  localparam real ASSERT_AT_NS = 100.0;
  localparam real CORE_RESET_NS = 80.0;      // minimum lengths of the specification
  localparam real INGRESS_RESET_NS = 80.0;
  localparam real REG_RESET_NS = 160.0;
  localparam int  IDLE_REG_CYCLES = 300;     // after the last release

  // CLOCKS
  // Asynchronous, so each starts at its own offset.
  logic clk_core = 1'b0;
  logic clk_ingress = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_NS / 2) clk_core = !clk_core;
  end

  initial begin
    #2.9;
    forever #(INGRESS_NS / 2) clk_ingress = !clk_ingress;
  end

  initial begin
    #6.1;
    forever #(REG_NS / 2) clk_reg = !clk_reg;
  end

  // PORTS
  logic        rst_core_n = 1'b1;
  logic        rst_ingress_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [7:0]  scan_out;
  logic [3:0]  src_ready;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_sof;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Functional mode, every input idle.
  dabke_vcm dut (
    .clk_core      (clk_core),
    .clk_ingress   (clk_ingress),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_ingress_n (rst_ingress_n),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .src0_valid    (1'b0),
    .src0_ready    (src_ready[0]),
    .src0_data     (64'd0),
    .src0_bytes    (3'd0),
    .src0_eop      (1'b0),
    .src1_valid    (1'b0),
    .src1_ready    (src_ready[1]),
    .src1_data     (64'd0),
    .src1_bytes    (3'd0),
    .src1_eop      (1'b0),
    .src2_valid    (1'b0),
    .src2_ready    (src_ready[2]),
    .src2_data     (64'd0),
    .src2_bytes    (3'd0),
    .src2_eop      (1'b0),
    .src3_valid    (1'b0),
    .src3_ready    (src_ready[3]),
    .src3_data     (64'd0),
    .src3_bytes    (3'd0),
    .src3_eop      (1'b0),
    .tx_pull       (1'b0),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sof        (tx_sof),
    .clcw_valid    (1'b0),
    .clcw_data     (32'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // RESETS
  // The clocks run for a few cycles from the unknown start before the resets
  // assert. The design's own assertions mean nothing until then, so they are
  // held off and turned on together with the output checks.
  bit checking = 1'b0;
  bit done = 1'b0;

  initial begin
    $assertoff(0);
    #(ASSERT_AT_NS);
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.5;
    $asserton(0);
    checking = 1'b1;
  end

  initial begin
    #(ASSERT_AT_NS + CORE_RESET_NS) rst_core_n = 1'b1;
  end

  initial begin
    #(ASSERT_AT_NS + INGRESS_RESET_NS) rst_ingress_n = 1'b1;
  end

  initial begin
    #(ASSERT_AT_NS + REG_RESET_NS) rst_reg_n = 1'b1;
    repeat (IDLE_REG_CYCLES) @(posedge clk_reg);
    done = 1'b1;
  end

  // OUTPUT CHECKS
  // Control outputs are the ready, valid, start-of-frame and acknowledge
  // strobes. tx_data must also be known, since it is 0 with no frame, and so
  // must scan_out, which is 0 in functional mode. reg_rdata is free while
  // reg_ack is low. Each output is sampled at the falling edge of its clock.
  int samples = 0;
  int unknown = 0;

  task automatic sample(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("FAIL %s is %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_ingress) begin
    if (checking && !done) begin
      for (int source = 0; source < 4; source++) begin
        sample($sformatf("src%0d_ready", source), 64'(src_ready[source]));
      end
    end
  end

  always @(negedge clk_core) begin
    if (checking && !done) begin
      sample("tx_valid", 64'(tx_valid));
      sample("tx_sof", 64'(tx_sof));
      sample("tx_data", tx_data);
      sample("scan_out", 64'(scan_out));
    end
  end

  always @(negedge clk_reg) begin
    if (checking && !done) begin
      sample("reg_ack", 64'(reg_ack));
      if (reg_ack === 1'b1) begin
        sample("reg_rdata", 64'(reg_rdata));
      end
    end
  end

  // VERDICT
  initial begin
    wait (done);
    #1;
    $display("after reset: src_ready %b, tx_valid %b, tx_sof %b, tx_data %h, reg_ack %b, scan_out %b",
             src_ready, tx_valid, tx_sof, tx_data, reg_ack, scan_out);
    if (samples == 0) begin
      $error("RESET OUTPUTS FAIL: no output was sampled");
    end else if (unknown > 0) begin
      $error("RESET OUTPUTS FAIL: %0d of %0d samples unknown", unknown, samples);
    end else begin
      $display("RESET OUTPUTS PASS: %0d samples known over %0.0f ns", samples, $realtime - ASSERT_AT_NS);
    end
    $finish;
  end

endmodule

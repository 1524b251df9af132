// Shifts a known pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam real   PERIOD_NS = 40.0;
  localparam int    QUIET_BITS = 40;    // zeros round the lone one
  localparam int    LONE_ONE = 20;
  localparam int    MARGIN_BITS = 64;   // pattern length over the longest chain
  localparam [7:0]  REPEAT = 8'b0011_0101;

  // PORTS
  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [3:0]  src_ready;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_sof;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Shift mode: test_mode bypasses the reset synchronizers, so the reset pins stay high.
  dabke_vcm dut (
    .clk_core      (clk),
    .clk_ingress   (clk),
    .clk_reg       (clk),
    .rst_core_n    (1'b1),
    .rst_ingress_n (1'b1),
    .rst_reg_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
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

`ifdef SPARE_PROBES
  // SPARE FLOPS
  // Spare flops sit on tie nets, off every chain and clock, so their scan,
  // data, enable, clock and reset pins must hold one known value throughout.
  logic [4:0] spare_first [string];
  bit         spare_moved [string];

  task automatic spare_sample(string name, logic [4:0] pins);
    if (!spare_first.exists(name)) begin
      spare_first[name] = pins;
      spare_moved[name] = $isunknown(pins);
    end else if (pins !== spare_first[name]) begin
      spare_moved[name] = 1'b1;
    end
  endtask

  scan_spare_flops spare_flops ();

  // Mid-phase samples, clear of both edges.
  always @(posedge clk) #(PERIOD_NS / 4) spare_flops.sample();
  always @(negedge clk) #(PERIOD_NS / 4) spare_flops.sample();
`endif

  // PATTERN
  // A lone one among zeros, then 0011 0101 repeated. No shift of it matches
  // itself, so the delay at which it emerges is the chain's length.
  function automatic logic pattern_bit(int position);
    if (position < 0) begin
      return 1'bx;
    end
    if (position < QUIET_BITS) begin
      return position == LONE_ONE;
    end
    return REPEAT[7 - (position - QUIET_BITS) % 8];
  endfunction

  // CHAIN LENGTHS FROM THE STITCH REPORT
  int length [CHAINS];
  int longest;

  task automatic read_report(output bit ok);
    string report;
    string line;
    string clock;
    int    file;
    int    index;
    int    flops;

    ok = 1'b1;
    if (!$value$plusargs("report=%s", report)) begin
      $display("FAIL no +report=FILE given");
      ok = 1'b0;
      return;
    end
    file = $fopen(report, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", report);
      ok = 1'b0;
      return;
    end
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d flops", index, clock, flops) == 3 && index >= 0 && index < CHAINS) begin
        length[index] = flops;
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $display("FAIL %s gives no length for chain %0d", report, chain);
        ok = 1'b0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  endtask

  // SHIFT
  logic seen [CHAINS][$];

  initial begin
    bit ok;
    int pattern_bits;
    int cycles;
    int failures;

    read_report(ok);
    if (!ok) begin
      $error("SCAN SHIFT FAIL: no chain lengths");
      $finish;
    end
    pattern_bits = longest + MARGIN_BITS;
    cycles = pattern_bits + longest;

    // The pattern bit of a cycle is set up at the falling edge and sampled at
    // the rising one; scan_out is read just before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{cycle < pattern_bits ? pattern_bit(cycle) : 1'b0}};
      #(PERIOD_NS / 4);
      foreach (seen[chain]) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    // JUDGE EACH CHAIN
    failures = 0;
    foreach (length[chain]) begin
      int found;
      bit inverted;

      found = -1;
      inverted = 1'b0;
      for (int delay = 0; delay <= longest + MARGIN_BITS && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int position = 0; position < pattern_bits && match; position++) begin
            if (position + delay >= cycles) begin
              break;
            end
            match = seen[chain][position + delay] === (pattern_bit(position) ^ polarity[0]);
          end
          if (match) begin
            found = delay;
            inverted = polarity[0];
          end
        end
      end

      if (found == length[chain] && !inverted) begin
        $display("pass chain %0d: %0d flops, the pattern emerges after %0d cycles", chain, length[chain], found);
      end else begin
        failures++;
        if (found < 0) begin
          $display("FAIL chain %0d: %0d flops, the pattern never emerges, so the chain is broken", chain, length[chain]);
        end else if (inverted) begin
          $display("FAIL chain %0d: %0d flops, the pattern emerges inverted after %0d cycles", chain, length[chain], found);
        end else begin
          $display("FAIL chain %0d: %0d flops, the pattern emerges after %0d cycles", chain, length[chain], found);
        end
      end
    end

`ifdef SPARE_PROBES
    begin
      int moved;

      moved = 0;
      foreach (spare_moved[name]) begin
        if (spare_moved[name]) begin
          moved++;
          $display("FAIL spare %s: SCD, D, SCE, CLK or RESET_B moved or was unknown while the chains shifted, so it is joined to a chain or a clock", name);
        end
      end
      if (spare_first.size() == 0) begin
        $display("FAIL spares: no spare flop was sampled");
        moved++;
      end else if (moved == 0) begin
        $display("pass spares: %0d spare flops held their tied inputs", spare_first.size());
      end
      if (moved > 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d spare flops", failures, CHAINS, moved);
        $finish;
      end
    end
`endif
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    end
    $finish;
  end

endmodule

// Ingress port of one source, packing its packets byte-contiguously into the VC buffer.
module vcm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SOURCE
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  input  logic [2:0]  src_bytes,
  input  logic        src_eop,

  // BUFFER
  input  logic        flush,
  input  logic        run,
  input  logic [9:0]  free_words,
  input  logic [5:0]  free_ends,
  output logic        wr_en,
  output logic [63:0] wr_data,
  output logic [9:0]  wr_ptr,
  output logic        end_push,
  output logic [12:0] end_value
);

  // The write register, the beat being packed and the beats taken at this and the next edge can each add a word.
  localparam int WORD_MARGIN = 4;
  // The same four beats can each end a packet, so runs of one-beat packets need four entries.
  localparam int END_MARGIN = 4;
  localparam int RESIDUE_WAIT = 64;

  typedef enum logic [1:0] {
    PAD_IDLE,
    PAD_FIRST,
    PAD_SECOND
  } pad_state_t;

  logic       accept;
  logic       room;
  pad_state_t pad_state;
  pad_state_t pad_next;

  assign accept = src_valid && src_ready;
  assign room = (free_words >= 10'(WORD_MARGIN)) && (free_ends >= 6'(END_MARGIN));

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;
  logic [2:0]  in_bytes;
  logic        in_eop;
  logic        in_clk;
  logic        in_packet;
  logic        in_packet_next;
  logic        dropping;

  assign in_packet_next = accept ? !src_eop : in_packet;

  vcm_clock_gate u_in_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_bytes <= '0;
      in_eop <= 1'b0;
    end else begin
      in_data <= src_data;
      in_bytes <= src_bytes;
      in_eop <= src_eop;
    end
  end

  // A flush inside a packet cuts it, and the rest of that packet is taken and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else begin
      in_valid <= accept && !dropping && !flush;
      in_packet <= in_packet_next;
      if (flush) begin
        dropping <= in_packet_next;
      end else if (accept && src_eop) begin
        dropping <= 1'b0;
      end
    end
  end

  // RESIDUE PAD
  logic [2:0] hold_count;
  logic [5:0] wait_count;
  logic       waiting;
  logic       pad_go;

  // Only cycles in which the source offers nothing count, so backpressure never pads.
  assign waiting = run && (pad_state == PAD_IDLE) && (hold_count != 3'd0)
                   && !in_packet && !in_valid && !accept && !src_valid;
  assign pad_go = waiting && room && (wait_count == 6'(RESIDUE_WAIT - 1));

  always_comb begin
    pad_next = pad_state;
    if (flush) begin
      pad_next = PAD_IDLE;
    end else begin
      case (pad_state)
        PAD_IDLE: begin
          if (pad_go) begin
            pad_next = PAD_FIRST;
          end
        end
        PAD_FIRST: begin
          pad_next = (hold_count == 3'd1) ? PAD_IDLE : PAD_SECOND;
        end
        default: begin
          pad_next = PAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_state <= PAD_IDLE;
      wait_count <= '0;
    end else begin
      pad_state <= pad_next;
      if (!waiting || flush) begin
        wait_count <= '0;
      end else if (wait_count != 6'(RESIDUE_WAIT - 1)) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // BEAT SELECT
  // The pad is an idle packet of 7 bytes after a 1-byte residue, else of 16
  // minus the residue, so that it ends on a word boundary.
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_bytes;
  logic        beat_eop;
  logic [7:0]  pad_length_low;

  assign pad_length_low = (hold_count == 3'd1) ? 8'd0 : 8'(4'd9 - {1'b0, hold_count});

  always_comb begin
    case (pad_state)
      PAD_FIRST: begin
        beat_valid = 1'b1;
        beat_data = {8'h07, 8'hFF, 8'hC0, 8'h00, 8'h00, pad_length_low, 8'h55, 8'h55};
        beat_bytes = (hold_count == 3'd1) ? 3'd6 : 3'd7;
        beat_eop = (hold_count == 3'd1);
      end
      PAD_SECOND: begin
        beat_valid = 1'b1;
        beat_data = {8{8'h55}};
        beat_bytes = 3'd7 - hold_count;
        beat_eop = 1'b1;
      end
      default: begin
        beat_valid = in_valid;
        beat_data = in_data;
        beat_bytes = in_bytes;
        beat_eop = in_eop;
      end
    endcase
  end

  // PACKER
  // Bytes of the holding register past hold_count are always zero, so the merge is an OR.
  logic [55:0]  hold_data;
  logic [63:0]  beat_mask;
  logic [119:0] spread;
  logic [63:0]  merged;
  logic [3:0]   total;
  logic         full;
  logic         hold_clk;

  assign beat_mask = {64{1'b1}} << {3'd7 - beat_bytes, 3'b000};
  assign spread = {beat_data & beat_mask, 56'd0} >> {hold_count, 3'b000};
  assign merged = {hold_data, 8'h00} | spread[119:56];
  assign total = {1'b0, hold_count} + {1'b0, beat_bytes} + 4'd1;
  assign full = total[3];

  vcm_clock_gate u_hold_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (beat_valid || flush),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_count <= '0;
    end else if (flush) begin
      hold_data <= '0;
      hold_count <= '0;
    end else begin
      hold_data <= full ? spread[55:0] : merged[63:8];
      hold_count <= total[2:0];
    end
  end

  // BUFFER WRITE
  // The macro's write pins take no asynchronous clear, so a reset reaches them
  // only at a clock edge. The pointer clears from a registered copy of flush,
  // which keeps the reset's own edge off its bits.
  logic write_clear;

  always_ff @(posedge clk) begin
    write_clear <= flush;
    wr_en <= beat_valid && full && !flush;
    wr_data <= merged;
    if (write_clear) begin
      wr_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + 10'(wr_en);
    end
  end

  // END ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_push <= 1'b0;
      end_value <= '0;
    end else begin
      end_value <= {wr_ptr + 10'(wr_en), 3'b000} + 13'(total);
      end_push <= beat_valid && beat_eop && !flush;
    end
  end

  // SOURCE READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= run && room && (pad_next == PAD_IDLE);
    end
  end

endmodule

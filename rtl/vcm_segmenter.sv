// Segmenter: realigns buffer reads into data-zone words and sets the first-header pointer.
module vcm_segmenter (
  input  logic             clk,
  input  logic             rst_n,

  // LATCHED FRAME
  input  logic             frame_latch,
  input  logic [1:0]       frame_kind,
  input  logic [12:0]      frame_start,
  input  logic [2:0]       frame_owed,
  input  logic [9:0]       frame_data,
  input  logic             frame_at_start,
  input  logic             frame_head_valid,
  input  logic [9:0]       frame_head_dist,

  // BUFFER READS
  input  logic [3:0][63:0] rd_word,

  // TO THE HEADER MERGE
  output logic [63:0]      seg_word,
  output logic [15:0]      fhp
);

  import vcm_pkg::*;

  // DATA ZONE BOUNDS
  localparam logic [10:0] ZONE_BEGIN = 11'd11;    // frame byte index of zone byte 0
  localparam logic [10:0] ZONE_END   = 11'd1018;  // first byte after the zone

  // FRAME TERMS
  logic        frame_packet;
  logic [10:0] zone_taken;  // owed plus stream bytes
  logic        idle_close;  // an idle packet closes the zone

  assign frame_packet = (frame_kind == KIND_NEW) || (frame_kind == KIND_FILL);
  assign zone_taken = 11'(frame_owed) + 11'(frame_data);
  assign idle_close = zone_taken < 11'(ZONE_BYTES);

  // FIRST-HEADER POINTER
  logic [15:0] fhp_next;

  always_comb begin
    if (!frame_packet) begin
      fhp_next = 16'hFFFF;
    end else if (frame_owed != 3'd0) begin
      fhp_next = 16'(frame_owed);
    end else if (frame_at_start) begin
      fhp_next = 16'd0;
    end else if (frame_head_valid && (frame_head_dist < frame_data)) begin
      fhp_next = 16'(frame_head_dist);
    end else if (idle_close) begin
      fhp_next = 16'(frame_data);
    end else begin
      fhp_next = 16'hFFFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fhp <= 16'hFFFF;
    end else if (frame_latch) begin
      fhp <= fhp_next;
    end
  end

  // FRAME CONSTANTS
  // They load in the cycle before word 1 rather than after the latch, because with
  // strobes 128 cycles apart the last three words of the previous frame are still
  // being formed then. The frame descriptor holds until the next latch.
  logic [3:0]  start_delay;
  logic        word_load;
  logic [2:0]  rotation;      // window lane of the stream byte for word lane 0
  logic [10:0] stream_begin;  // frame byte index of the first stream byte
  logic [10:0] stream_end;    // first byte of the closing idle packet
  logic [10:0] fill_begin;    // first idle byte of the closing idle packet
  logic [9:0]  idle_length;   // its packet data length field

  assign word_load = start_delay[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 4'd0;
    end else begin
      start_delay <= {start_delay[2:0], frame_latch};
    end
  end

  // Idle and replay frames get empty owed and stream ranges, so every zone byte is an idle byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 3'd0;
      stream_begin <= ZONE_BEGIN;
      stream_end <= ZONE_BEGIN;
      fill_begin <= ZONE_BEGIN;
      idle_length <= 10'd0;
    end else if (word_load) begin
      rotation <= frame_start[2:0] - frame_owed - 3'd3;
      stream_begin <= frame_packet ? ZONE_BEGIN + 11'(frame_owed) : ZONE_BEGIN;
      stream_end <= frame_packet ? ZONE_BEGIN + zone_taken : ZONE_BEGIN;
      fill_begin <= frame_packet ? ZONE_BEGIN + 11'd6 + zone_taken : ZONE_BEGIN;
      idle_length <= (zone_taken <= 11'd1000) ? 10'(11'd1000 - zone_taken) : 10'd0;
    end
  end

  // WORD COUNTER
  // Word 0 stands for no word, so the counter stops there after word 127.
  logic [6:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 7'd0;
    end else if (word_load) begin
      word_index <= 7'd1;
    end else if (word_index != 7'd0) begin
      word_index <= word_index + 7'd1;
    end
  end

  // CENTRE TRANSPORT
  logic [63:0] centre;
  logic [63:0] centre_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= 64'd0;
      centre_prev <= 64'd0;
    end else begin
      centre <= rd_word[0] | rd_word[1] | rd_word[2] | rd_word[3];
      centre_prev <= centre;
    end
  end

  // WINDOW BYTES R TO R + 7
  logic [127:0] window;
  logic [63:0]  aligned;

  assign window = {centre_prev, centre};
  assign aligned = 64'(window >> (7'd64 - {1'b0, rotation, 3'b000}));

  // ZONE BYTES
  function automatic logic [7:0] idle_header_byte(input logic [2:0] index, input logic [9:0] length);
    case (index)
      3'd0: return 8'h07;
      3'd1: return 8'hFF;
      3'd2: return 8'hC0;
      3'd3: return 8'h00;
      3'd4: return {6'd0, length[9:8]};
      3'd5: return length[7:0];
      default: return IDLE_BYTE;
    endcase
  endfunction

  logic [63:0] word_next;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [10:0] position;
    logic [7:0]  zone_byte;

    assign position = {1'b0, word_index, 3'(lane)};

    always_comb begin
      if ((position < ZONE_BEGIN) || (position >= ZONE_END)) begin
        zone_byte = 8'h00;
      end else if (position < stream_begin) begin
        zone_byte = idle_header_byte(3'(lane) - stream_begin[2:0] - 3'd1, 10'd0);
      end else if (position < stream_end) begin
        zone_byte = aligned[63 - 8 * lane -: 8];
      end else if (position < fill_begin) begin
        zone_byte = idle_header_byte(3'(lane) - stream_end[2:0], idle_length);
      end else begin
        zone_byte = IDLE_BYTE;
      end
    end

    assign word_next[63 - 8 * lane -: 8] = zone_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_word <= 64'd0;
    end else begin
      seg_word <= word_next;
    end
  end

endmodule

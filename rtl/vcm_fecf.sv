// OCF insertion and the 64-bit parallel CRC-16 of the frame error control field.
module vcm_fecf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] mrg_word,
  input  logic        mrg_valid,
  input  logic        mrg_sof,
  input  logic        mrg_last,
  input  logic [31:0] ocf_frame,
  output logic [63:0] out_word,
  output logic        out_valid,
  output logic        out_sof
);

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // One bit of the CRC shift register, most significant bit first.
  function automatic logic [15:0] crc_bit(input logic [15:0] state, input logic data);
    logic feedback;

    feedback = state[15] ^ data;
    return {state[14:0], 1'b0} ^ ({16{feedback}} & CRC_POLY);
  endfunction

  // Parity masks of a step over the leading bits of a word, found by running
  // the serial CRC on each input bit alone. Each CRC bit then becomes a flat
  // XOR of its own inputs, which synthesis builds as a balanced tree. The
  // serial form left a chain of about 18 XOR cells, with no margin at the
  // slow corner.
  function automatic logic [15:0][79:0] step_masks(input int bits);
    logic [15:0][79:0] masks;
    logic [15:0]       state;
    logic [63:0]       data;

    masks = '0;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      {state, data} = 80'd1 << input_bit;
      for (int i = 63; i >= 64 - bits; i--) begin
        state = crc_bit(state, data[i]);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][input_bit] = state[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][79:0] WORD_MASKS = step_masks(64);
  localparam logic [15:0][79:0] TAIL_MASKS = step_masks(48);

  // RUNNING CRC
  // Words 0 to 126 go in whole. Word 127 is covered only up to byte 1021,
  // on the way out.
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] word_crc;
  logic [15:0] fecf;

  assign crc_start = mrg_sof ? CRC_INIT : crc;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      word_crc[j] = ^({crc_start, mrg_word} & WORD_MASKS[j]);
      fecf[j]     = ^({crc, mrg_word[63:48], ocf_frame, 16'd0} & TAIL_MASKS[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
    end else if (mrg_valid) begin
      crc <= word_crc;
    end
  end

  // LAST WORD
  assign out_word  = mrg_last ? {mrg_word[63:48], ocf_frame, fecf} : mrg_word;
  assign out_valid = mrg_valid;
  assign out_sof   = mrg_sof;

endmodule

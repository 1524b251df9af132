// Shared sizes and codes of the frame generator.
package vcm_pkg;

  // FRAME GEOMETRY
  localparam int FRAME_WORDS = 128;
  localparam int ZONE_BYTES  = 1007;
  localparam int FRAME_LEN_M1 = 1023;

  // BUFFER SIZES
  localparam int BUF_WORDS  = 512;
  localparam int PTR_BITS   = 13;  // byte offset in a 4 KB buffer, plus wrap
  localparam int WPTR_BITS  = 10;  // word pointer, plus wrap

  // FRAME KINDS
  localparam logic [1:0] KIND_IDLE   = 2'd0;
  localparam logic [1:0] KIND_NEW    = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_REPLAY = 2'd3;

  // HEADER CONSTANTS
  localparam logic [3:0] TFVN       = 4'hC;
  localparam logic [5:0] IDLE_VCID  = 6'd63;
  localparam logic [7:0] IDLE_BYTE  = 8'h55;
  localparam int IDLE_PKT_MIN       = 7;

endpackage

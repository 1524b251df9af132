// Dual-clock FIFO of packet-end offsets in clock-gated flip-flops.
module vcm_end_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 13
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] din,
  output logic [5:0]       free,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             pop,
  output logic [5:0]       count,
  output logic             empty,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] tail,
  output logic [WIDTH-1:0] tail2
);

  // POINTER CODE
  // Pointers count modulo 2*DEPTH. For a depth that is not a power of two they
  // take the middle 2*DEPTH codes of the reflected Gray code, whose first and
  // last differ in one bit. Codes are XORed with the first so that pointer 0
  // has code 0, the synchronizer reset value.
  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int IDX_BITS = $clog2(DEPTH);
  localparam int LAP = 2 * DEPTH;
  localparam int OFFSET = 2 ** (PTR_BITS - 1) - DEPTH;
  localparam logic [PTR_BITS-1:0] OFFSET_GRAY = PTR_BITS'(OFFSET ^ (OFFSET >> 1));

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t step(input ptr_t p);
    return (p == ptr_t'(LAP - 1)) ? '0 : p + 1'b1;
  endfunction

  function automatic ptr_t back(input ptr_t p, input ptr_t k);
    return (p < k) ? p + ptr_t'(LAP) - k : p - k;
  endfunction

  function automatic ptr_t encode(input ptr_t p);
    ptr_t biased;
    biased = p + ptr_t'(OFFSET);
    return biased ^ (biased >> 1) ^ OFFSET_GRAY;
  endfunction

  function automatic ptr_t decode(input ptr_t code);
    ptr_t gray;
    ptr_t biased;
    gray = code ^ OFFSET_GRAY;
    biased[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ gray[i];
    end
    return biased - ptr_t'(OFFSET);
  endfunction

  function automatic ptr_t distance(input ptr_t ahead, input ptr_t behind);
    return (ahead < behind) ? ahead + ptr_t'(LAP) - behind : ahead - behind;
  endfunction

  function automatic logic [IDX_BITS-1:0] index(input ptr_t p);
    return (p >= ptr_t'(DEPTH)) ? IDX_BITS'(p - ptr_t'(DEPTH)) : IDX_BITS'(p);
  endfunction

  function automatic logic [IDX_BITS-1:0] next_index(input logic [IDX_BITS-1:0] i);
    return (i == IDX_BITS'(DEPTH - 1)) ? '0 : i + 1'b1;
  endfunction

  // WRITE POINTER
  ptr_t                wr_ptr;
  ptr_t                wr_ptr_next;
  ptr_t                wr_gray_xs;
  logic [IDX_BITS-1:0] wr_index;
  ptr_t                rd_gray_xs;
  ptr_t                rd_gray_w;
  ptr_t                rd_seen;

  always_comb begin
    if (wr_clear) begin
      wr_ptr_next = '0;
    end else if (push) begin
      wr_ptr_next = step(wr_ptr);
    end else begin
      wr_ptr_next = wr_ptr;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray_xs <= '0;
      wr_index <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray_xs <= encode(wr_ptr_next);
      if (wr_clear) begin
        wr_index <= '0;
      end else if (push) begin
        wr_index <= next_index(wr_index);
      end
    end
  end

  // RELEASE POINTER SEEN BY THE WRITER
  vcm_sync #(.WIDTH(PTR_BITS), .STAGES(4)) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_xs),
    .q     (rd_gray_w)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_seen <= '0;
    end else begin
      rd_seen <= decode(rd_gray_w);
    end
  end

  assign free = 6'(DEPTH) - 6'(distance(wr_ptr, rd_seen));

  // ENTRY STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Entries have no reset. The core may still read them in the cycles before
  // an ingress reset reaches its readiness mask.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_xs;

    // Entries have no reset, so their gates stay shut through an ingress reset. An entry
    // that the core still reads until its mask arrives must keep its value.
    vcm_clock_gate u_gate (
      .clk     (wr_clk),
      .rst_n   (1'b1),
      .enable  (push && (wr_index == IDX_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_xs <= din;
    end

    assign entries[i] = entry_xs;
  end

  // READ POINTER
  // The head is registered from the next read index to keep the walker loop
  // short. The release code lags the pointer by a cycle.
  ptr_t                rd_ptr;
  ptr_t                rd_ptr_next;
  logic [IDX_BITS-1:0] rd_index;
  logic [IDX_BITS-1:0] rd_index_next;

  always_comb begin
    if (rd_clear) begin
      rd_ptr_next = '0;
      rd_index_next = '0;
    end else if (pop) begin
      rd_ptr_next = step(rd_ptr);
      rd_index_next = next_index(rd_index);
    end else begin
      rd_ptr_next = rd_ptr;
      rd_index_next = rd_index;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_index <= '0;
      rd_gray_xs <= '0;
      head <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_index <= rd_index_next;
      rd_gray_xs <= encode(rd_ptr);
      head <= entries[rd_index_next];
    end
  end

  // WRITE POINTER SEEN BY THE READER
  // Tail is registered with the pointer that makes it visible, so count and
  // tails always agree. The read clock is the faster one, so the visible
  // pointer moves one step at most and tail2 is the tail it replaces.
  ptr_t wr_gray_r;
  ptr_t wr_decoded;
  ptr_t wr_seen;

  vcm_sync #(.WIDTH(PTR_BITS), .STAGES(4)) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_xs),
    .q     (wr_gray_r)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_decoded <= '0;
      wr_seen <= '0;
      tail <= '0;
      tail2 <= '0;
    end else begin
      wr_decoded <= decode(wr_gray_r);
      wr_seen <= wr_decoded;
      tail <= entries[index(back(wr_decoded, ptr_t'(1)))];
      if (wr_decoded != wr_seen) begin
        tail2 <= tail;
      end
    end
  end

  assign count = 6'(distance(wr_seen, rd_ptr));
  assign empty = (wr_seen == rd_ptr);

  // POINTER CODES
  // Each code that crosses to the other clock changes at most one bit a cycle, clears aside.
  // Every check here looks one cycle back, so that a reset arriving after a random start disables it.
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    1'b1 |=> $past(wr_clear, 2) || $countones($past(wr_gray_xs) ^ $past(wr_gray_xs, 2)) <= 1);

  assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    1'b1 |=> $past(rd_clear, 2) || $past(rd_clear, 3) || $countones($past(rd_gray_xs) ^ $past(rd_gray_xs, 2)) <= 1);

endmodule

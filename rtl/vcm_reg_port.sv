// Register-port interface with a four-phase handshake into the core domain.
module vcm_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_xs,
  output logic        done_xs,
  output logic        we_xs,
  output logic [7:0]  addr_xs,
  output logic [31:0] wdata_xs,
  input  logic        ack_xs,
  input  logic [31:0] rdata_xs
);

  // PORT REGISTERS
  logic        pin_req;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_req   <= 1'b0;
      pin_we    <= 1'b0;
      pin_addr  <= '0;
      pin_wdata <= '0;
    end else begin
      pin_req   <= reg_req;
      pin_we    <= reg_we;
      pin_addr  <= reg_addr;
      pin_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE FROM THE CORE
  // Resets to 1 so that after a register reset the acknowledge of an access
  // still in flight has to be seen falling before a new request is raised.
  logic ack_seen;

  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_xs),
    .q     (ack_seen)
  );

  // HANDSHAKE
  // The state is {req_xs, reg_ack}: idle, requested, acknowledged, releasing.
  // done_xs tells the core that the request has been answered. A core reset
  // clears the core's acknowledge while the synchronizer may still show it, so
  // an access can be answered during the reset; the core then sees the request
  // with done_xs and does not perform it again.
  logic start;
  logic answer;

  assign start  = !req_xs && !reg_ack && pin_req && !ack_seen;
  assign answer = req_xs && !reg_ack && ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_xs  <= 1'b0;
      done_xs <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_xs <= 1'b1;
      end else if (reg_ack && !pin_req) begin
        req_xs <= 1'b0;
      end

      if (answer) begin
        done_xs <= 1'b1;
      end else if (reg_ack && !pin_req) begin
        done_xs <= 1'b0;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!req_xs && !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset here, so a register reset in mid-handshake can never change
  // the address, data or direction that the core may be sampling.
  always_ff @(posedge clk) begin
    if (start) begin
      we_xs    <= pin_we;
      addr_xs  <= pin_addr;
      wdata_xs <= pin_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (answer && !we_xs) begin
      reg_rdata <= rdata_xs;
    end
  end

endmodule

`timescale 1ns/1ps
// Checker of a read and a write of one word on the two ports of a buffer macro, bound into every such macro.
package port_collision_pkg;

  // TOTALS OVER ALL MACROS
  int monitors;
  int reported;
  longint writes;
  longint reads;
  longint collisions;
  realtime closest = -1.0;
  string closest_pair;

endpackage

module port_collision_monitor #(
  parameter int ADDR_BITS = 9,
  parameter realtime WINDOW_NS = 10.0    // one clk_ingress period
) (
  input logic                 A_CLK,
  input logic                 A_MEN,
  input logic                 A_WEN,
  input logic                 A_REN,
  input logic [ADDR_BITS-1:0] A_ADDR,
  input logic                 B_CLK,
  input logic                 B_MEN,
  input logic                 B_WEN,
  input logic                 B_REN,
  input logic [ADDR_BITS-1:0] B_ADDR
);

  localparam int WORDS = 2 ** ADDR_BITS;
  localparam realtime NEVER = -1.0e9;

  string where;
  longint writes;
  longint reads;
  longint collisions;
  realtime closest = -1.0;
  int closest_word;
  realtime last_write [2][WORDS];
  realtime last_read [2][WORDS];

  // The macro's own path, without this instance's name.
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  initial
    where = parent($sformatf("%m"));

  initial begin
    for (int port = 0; port < 2; port++) begin
      for (int word = 0; word < WORDS; word++) begin
        last_write[port][word] = NEVER;
        last_read[port][word] = NEVER;
      end
    end
    port_collision_pkg::monitors++;
  end

  function automatic string access_name(int port, bit write);
    string name = (port == 0) ? "port A" : "port B";
    if (write)
      return {name, " write"};
    return {name, " read"};
  endfunction

  // PAIR CHECK
  // An earlier access of the other port to the same word, less than the window before this one.
  function automatic void pair(int port, bit write, int other, bit other_write, int word, realtime earlier);
    realtime now = $realtime;
    realtime apart = now - earlier;
    if (earlier == NEVER || apart >= WINDOW_NS)
      return;
    collisions++;
    $display("PORT COLLISION: %s word %0d: %s at %0.3f ns, %s at %0.3f ns, %0.3f ns apart", where, word,
             access_name(other, other_write), earlier, access_name(port, write), now, apart);
    if (closest < 0.0 || apart < closest) begin
      closest = apart;
      closest_word = word;
    end
    if (port_collision_pkg::closest < 0.0 || apart < port_collision_pkg::closest) begin
      port_collision_pkg::closest = apart;
      port_collision_pkg::closest_pair = $sformatf("%s word %0d, %s at %0.3f ns and %s at %0.3f ns", where, word,
                                                   access_name(other, other_write), earlier, access_name(port, write),
                                                   now);
    end
  endfunction

  // A write meets a read or a write of the other port, a read meets a write of it.
  function automatic void access(int port, bit write, logic [ADDR_BITS-1:0] address);
    int other = 1 - port;
    int word = int'(address);
    pair(port, write, other, 1'b1, word, last_write[other][word]);
    if (write) begin
      writes++;
      pair(port, write, other, 1'b0, word, last_read[other][word]);
      last_write[port][word] = $realtime;
    end else begin
      reads++;
      last_read[port][word] = $realtime;
    end
  endfunction

  // ACCESSES AT THE CLOCK EDGES
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1)
      access(0, 1'b1, A_ADDR);
    else if (A_MEN === 1'b1 && A_REN === 1'b1)
      access(0, 1'b0, A_ADDR);
  end

  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_WEN === 1'b1)
      access(1, 1'b1, B_ADDR);
    else if (B_MEN === 1'b1 && B_REN === 1'b1)
      access(1, 1'b0, B_ADDR);
  end

  // SUMMARY
  // The last macro to report prints the verdict over all of them.
  final begin
    port_collision_pkg::reported++;
    port_collision_pkg::writes += writes;
    port_collision_pkg::reads += reads;
    port_collision_pkg::collisions += collisions;
    if (collisions > 0)
      $display("PORT COLLISION %s: %0d writes, %0d reads, %0d within %0.1f ns, closest %0.3f ns at word %0d", where,
               writes, reads, collisions, WINDOW_NS, closest, closest_word);
    else
      $display("PORT COLLISION %s: %0d writes, %0d reads, none within %0.1f ns", where, writes, reads, WINDOW_NS);
    if (port_collision_pkg::reported == port_collision_pkg::monitors) begin
      if (port_collision_pkg::collisions == 0)
        $display("PORT COLLISION PASS: %0d macros, %0d writes, %0d reads, no read and write of one word within %0.1f ns",
                 port_collision_pkg::monitors, port_collision_pkg::writes, port_collision_pkg::reads, WINDOW_NS);
      else
        $display("PORT COLLISION FAIL: %0d macros, %0d read and write pairs of one word within %0.1f ns, closest %0.3f ns apart (%s)",
                 port_collision_pkg::monitors, port_collision_pkg::collisions, WINDOW_NS, port_collision_pkg::closest,
                 port_collision_pkg::closest_pair);
    end
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist port_collision_monitor #(.ADDR_BITS($bits(A_ADDR))) u_port_collision (.*);

bind RM_IHPSG13_2P_1024x32_c2_bm_bist port_collision_monitor #(.ADDR_BITS($bits(A_ADDR))) u_port_collision (.*);

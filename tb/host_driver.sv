// Host byte bus master with a queue of message pieces
`timescale 1ns/1ps

module host_driver (
  input  logic       host_clk,
  input  logic       rst_n,
  output logic [7:0] host_data,
  output logic       host_start,
  output logic       host_valid,
  input  logic       host_ready,
  output int         errors
);

  // A piece is up to eight bytes, sent most significant first. A record
  // message is two pieces, so the last flag marks where a message ends.
  // A piece of no bytes holds the bus idle for as many host_clk cycles as
  // its bytes field gives.
  typedef struct packed {
    logic        last;
    logic        start;
    logic [3:0]  count;
    logic [63:0] bytes;
  } piece_t;

  piece_t pieces[$];
  int     messages_waiting;
  int     messages_sent;
  longint stalls;
  logic   ready_seen;
  logic   armed;

  task automatic push(input logic last, input logic start, input logic [3:0] count, input logic [63:0] bytes);
    pieces.push_back({last, start, count, bytes});
    if (last) begin
      messages_waiting++;
    end
  endtask

  int     idle_cycles;

  function automatic logic busy();
    return pieces.size() != 0 || host_valid || idle_cycles != 0;
  endfunction

  initial begin
    host_data = 8'h00;
    host_start = 1'b0;
    host_valid = 1'b0;
    messages_waiting = 0;
    messages_sent = 0;
    stalls = 0;
    ready_seen = 1'b0;
    idle_cycles = 0;
    errors = 0;
  end

  // byte loop
  initial begin
    piece_t current;
    int     index;
    logic   have_piece;

    have_piece = 1'b0;
    index = 0;
    current = '0;
    forever begin
      @(posedge host_clk);
      ready_seen = host_ready;
      if (host_valid && !host_ready) begin
        stalls++;
      end

      if (host_valid && host_ready) begin
        index++;
        if (index == int'(current.count)) begin
          if (current.last) begin
            messages_waiting--;
            messages_sent++;
          end
          have_piece = 1'b0;
        end
      end

      #10;
      if (idle_cycles != 0) begin
        idle_cycles--;
      end
      if (!have_piece && idle_cycles == 0 && pieces.size() != 0) begin
        current = pieces.pop_front();
        if (current.count == 4'd0) begin
          idle_cycles = int'(current.bytes);
        end else begin
          have_piece = 1'b1;
          index = 0;
        end
      end

      if (have_piece) begin
        host_data = current.bytes[8 * (int'(current.count) - 1 - index) +: 8];
        host_start = current.start && index == 0;
        host_valid = 1'b1;
      end else begin
        host_data = 8'h00;
        host_start = 1'b0;
        host_valid = 1'b0;
      end
    end
  end

  // No transfer may be taken while the host side is in reset. Gate-level
  // runs begin from a random state, and the host side may then take its
  // first reset only at its first clock edge, so the check starts at the
  // edge after that. Later resets are checked from 1 ns after rst_n falls.
  realtime reset_fall;

  initial begin
    armed = 1'b0;
    reset_fall = 0.0;
  end

  always @(negedge rst_n) begin
    reset_fall = $realtime;
  end

  always @(posedge host_clk) begin
    if (armed && !rst_n && $realtime > reset_fall + 1.0 && host_ready) begin
      errors++;
      $display("BENCH FAIL %0t: host_ready high while rst_n is low", $realtime);
    end
    if (!rst_n) begin
      armed = 1'b1;
    end
  end

endmodule

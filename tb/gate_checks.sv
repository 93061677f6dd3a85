// Clock-gate checks of the lanes' encoders, bound into every clock gate cell
`timescale 1ns/1ps

// Each lane's encoder gates, as sampled at their last clock edge. A gate
// finds its lane and register group from its own instance name, which the
// RTL, the flattened mutant build and the netlists all keep.
package gate_checks_pkg;
  localparam int LANES_MAX = 8;
  localparam int FRAME = 0;
  localparam int RANKS = 1;
  localparam int LOW_COUNT = 2;
  localparam int KINDS = 3;

  realtime opened [LANES_MAX][KINDS];
  int      found [KINDS];

  function automatic int kind_of(string path);
    string names [KINDS] = '{"u_encoder.u_frame.", "u_encoder.u_ranks.", "u_encoder.u_low_count."};
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int start = 0; start + names[kind].len() <= path.len(); start++) begin
        if (path.substr(start, start + names[kind].len() - 1) == names[kind]) begin
          return kind;
        end
      end
    end
    return -1;
  endfunction

  function automatic int lane_of(string path);
    string key = "gen_lane[";
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        return path.getc(start + key.len()) - "0";
      end
    end
    return -1;
  endfunction
endpackage

module encoder_gate_probe (
  input logic CLK,
  input logic GATE
);
  int lane;
  int kind;

  initial begin
    lane = gate_checks_pkg::lane_of($sformatf("%m"));
    kind = gate_checks_pkg::kind_of($sformatf("%m"));
    if (lane >= 0 && kind >= 0) begin
      gate_checks_pkg::found[kind]++;
      gate_checks_pkg::opened[lane][kind] = -1.0;
    end
  end

  // GATE is read before this edge's updates, as the cell's latch holds it.
  always @(posedge CLK) begin
    if (lane >= 0 && kind >= 0 && GATE === 1'b1) begin
      gate_checks_pkg::opened[lane][kind] = $realtime;
    end
  end
endmodule

bind sg13g2_slgcp_1 encoder_gate_probe u_encoder_gate_probe (.CLK(CLK), .GATE(GATE));

// The low-count register loads only while its encoder holds a frame: from the
// edge that takes the frame to the sixth that loads the ranks.
module encoder_gate_check (
  input logic clk,
  input logic rst_n
);
  import gate_checks_pkg::*;

  logic    busy [LANES_MAX];
  int      ranks [LANES_MAX];
  realtime edge_time;
  int      failures;

  initial begin
    failures = 0;
    for (int lane = 0; lane < LANES_MAX; lane++) begin
      busy[lane] = 1'b0;
      ranks[lane] = 0;
    end

    // a check that finds no gate to watch fails
    #1;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (found[kind] == 0) begin
        $display("BENCH FAIL encoder gate check: no clock gate of group %0d found", kind);
      end
    end
  end

  // judged between edges, once every probe has noted the last one
  always @(posedge clk) edge_time = $realtime;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES_MAX; lane++) begin
      if (!rst_n) begin
        busy[lane] = 1'b0;
        ranks[lane] = 0;
      end else begin
        if (opened[lane][LOW_COUNT] == edge_time && !busy[lane] && failures < 10) begin
          $display("BENCH FAIL %0t: lane %0d loads its low count with no frame in its encoder", $realtime, lane);
          failures++;
        end
        if (opened[lane][FRAME] == edge_time) begin
          busy[lane] = 1'b1;
          ranks[lane] = 0;
        end
        if (opened[lane][RANKS] == edge_time && busy[lane]) begin
          ranks[lane]++;
          if (ranks[lane] == 6) begin
            busy[lane] = 1'b0;
          end
        end
      end
    end
  end
endmodule

bind oleander_tb encoder_gate_check u_encoder_gate_check (.clk(bench_core_clk), .rst_n(rst_n));

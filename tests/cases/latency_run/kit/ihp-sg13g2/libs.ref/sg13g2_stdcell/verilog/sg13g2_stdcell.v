// bad kit: a flop written as an always block, with neither a UDP nor delayed timing-check signals
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;
  always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'b0 : D;
endmodule

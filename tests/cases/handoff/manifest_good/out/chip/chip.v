module chip (a, y);
  input a;
  output y;
  assign y = a;
endmodule

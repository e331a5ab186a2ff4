module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  generate
    if (DIR == "BIDIR") begin
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate

endmodule

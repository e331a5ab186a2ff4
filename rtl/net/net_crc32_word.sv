module net_crc32_word
  import net_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  for (genvar j = 0; j < 32; j++) begin : tree
    localparam logic [63:0] MASK = crc32_word_mask(5'(j));
    assign next[j] = ^({data, crc} & MASK);
  end

endmodule

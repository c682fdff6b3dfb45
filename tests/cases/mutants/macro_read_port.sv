// Read port of a buffer macro whose word at the read address is any value.
module macro_read_port (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [63:0] word,
  output logic [63:0] read_data
);

  always_ff @(posedge read_clk)
    if (read_enable)
      read_data <= word;

endmodule

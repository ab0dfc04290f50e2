module west_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [32:0] write_word,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [32:0] read_word,
  output logic        empty
);
endmodule

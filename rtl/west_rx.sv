module west_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  west_data,
  input  logic        west_frame,
  output logic        write_valid,
  output logic [32:0] write_word,
  input  logic        fifo_full
);
endmodule

module east_tx (
  input  logic        clk_div,
  input  logic        clk_data,
  input  logic        rst_n,
  input  logic        busy,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_taken_toggle,
  output logic [7:0]  east_data,
  output logic        east_frame
);
endmodule

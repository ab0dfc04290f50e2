module column_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_word,
  output logic [9:0]  free_words,
  output logic        empty,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] sram_read_data
);
endmodule

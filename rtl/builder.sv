module builder (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [bluffton_pkg::COLUMNS-1:0]       head_valid,
  input  logic [bluffton_pkg::COLUMNS-1:0][31:0] head_word,
  input  logic [bluffton_pkg::COLUMNS-1:0]       fifo_empty,
  output logic [bluffton_pkg::COLUMNS-1:0]       pop,
  input  logic                                   queue_valid,
  input  logic [7:0]                             queue_number,
  input  logic [7:0]                             queue_tag,
  output logic                                   word_valid,
  output logic [31:0]                            word,
  input  logic                                   word_taken_toggle,
  output logic                                   count_event
);
endmodule

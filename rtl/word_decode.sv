module word_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [32:0] fifo_word,
  output logic        fifo_read,
  input  logic [15:0] crossing_step,
  output logic        hit_valid,
  output logic [2:0]  hit_column,
  output logic [1:0]  hit_region,
  output logic [7:0]  hit_tag,
  output logic [15:0] hit_tot,
  output logic        trigger_valid,
  output logic [7:0]  trigger_tag,
  output logic [7:0]  now_tag,
  output logic        count_hit,
  output logic        count_malformed,
  output logic        count_cut
);
endmodule

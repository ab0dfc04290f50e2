module column #(
  parameter int LB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hit_valid,
  input  logic [1:0]  hit_region,
  input  logic [7:0]  hit_tag,
  input  logic [15:0] hit_tot,
  input  logic        trigger_valid,
  input  logic [7:0]  trigger_number,
  input  logic [7:0]  trigger_tag,
  input  logic        trigger_stale,
  input  logic [7:0]  now_tag,
  input  logic [6:0]  window,
  output logic [7:0]  done_number,
  output logic        count_hit_lost,
  output logic        count_hit_refused,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic        fifo_empty,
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

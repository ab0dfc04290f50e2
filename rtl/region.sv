module region #(
  parameter int LB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hit_write,
  input  logic [7:0]  hit_tag,
  input  logic [15:0] hit_tot,
  input  logic        trigger_seen,
  input  logic [7:0]  current_tag,
  input  logic        serving,
  input  logic [6:0]  window,
  input  logic [7:0]  now_tag,
  output logic        match,
  output logic [7:0]  match_tag,
  output logic [15:0] match_tot,
  input  logic        grant,
  output logic        hit_lost
);
endmodule

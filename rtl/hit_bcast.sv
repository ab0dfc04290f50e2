module hit_bcast (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hit_valid,
  input  logic [2:0]                         hit_column,
  input  logic [1:0]                         hit_region,
  input  logic [7:0]                         hit_tag,
  input  logic [15:0]                        hit_tot,
  output logic [bluffton_pkg::COLUMNS-1:0]   column_hit_valid,
  output logic [bluffton_pkg::COLUMNS-1:0][1:0]  column_hit_region,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0]  column_hit_tag,
  output logic [bluffton_pkg::COLUMNS-1:0][15:0] column_hit_tot
);
endmodule

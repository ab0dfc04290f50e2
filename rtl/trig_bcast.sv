module trig_bcast (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  head_valid,
  input  logic [7:0]                            head_number,
  input  logic [7:0]                            head_tag,
  input  logic                                  head_stale,
  input  logic [7:0]                            now_tag,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_trigger_valid,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_trigger_number,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_trigger_tag,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_trigger_stale,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_now_tag
);
endmodule

module trig_queue (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  trigger_valid,
  input  logic [7:0]                            trigger_tag,
  input  logic [7:0]                            now_tag,
  input  logic [bluffton_pkg::COLUMNS-1:0][7:0] column_done_number,
  output logic                                  head_valid,
  output logic [7:0]                            head_number,
  output logic [7:0]                            head_tag,
  output logic                                  head_stale,
  output logic [4:0]                            outstanding,
  output logic [7:0]                            next_number,
  output logic                                  count_trigger,
  output logic                                  count_trigger_drop
);
endmodule

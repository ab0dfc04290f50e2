module test_ctrl (
  input  logic       test_mode,
  input  logic       test_scan_en,
  output logic       scan_mode,
  output logic       shift_mode,
  output logic       clock_gate_test_enable,
  input  logic [7:0] east_data_functional,
  output logic [7:0] east_data_out
);
endmodule

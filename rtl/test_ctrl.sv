// Test pin decode and the scan-out multiplexers
module test_ctrl (
  input  logic       test_mode,
  input  logic       test_scan_en,
  output logic       scan_mode,
  output logic       shift_mode,
  output logic       clock_gate_test_enable,
  input  logic [7:0] east_data_functional,
  output logic [7:0] east_data_out
);

  assign scan_mode = test_mode;
  assign shift_mode = test_mode & test_scan_en;
  assign clock_gate_test_enable = test_scan_en;

  // Scan outputs: the stitcher reconnects A1 of each mux from its tie cell to the end of chain k
  logic [7:0] chain_end;

  sg13g2_tielo u_scan_out_tie0 (
    .L_LO(chain_end[0])
  );

  sg13g2_mux2_1 u_scan_out_mux0 (
    .A0(east_data_functional[0]),
    .A1(chain_end[0]),
    .S(test_mode),
    .X(east_data_out[0])
  );

  sg13g2_tielo u_scan_out_tie1 (
    .L_LO(chain_end[1])
  );

  sg13g2_mux2_1 u_scan_out_mux1 (
    .A0(east_data_functional[1]),
    .A1(chain_end[1]),
    .S(test_mode),
    .X(east_data_out[1])
  );

  sg13g2_tielo u_scan_out_tie2 (
    .L_LO(chain_end[2])
  );

  sg13g2_mux2_1 u_scan_out_mux2 (
    .A0(east_data_functional[2]),
    .A1(chain_end[2]),
    .S(test_mode),
    .X(east_data_out[2])
  );

  sg13g2_tielo u_scan_out_tie3 (
    .L_LO(chain_end[3])
  );

  sg13g2_mux2_1 u_scan_out_mux3 (
    .A0(east_data_functional[3]),
    .A1(chain_end[3]),
    .S(test_mode),
    .X(east_data_out[3])
  );

  sg13g2_tielo u_scan_out_tie4 (
    .L_LO(chain_end[4])
  );

  sg13g2_mux2_1 u_scan_out_mux4 (
    .A0(east_data_functional[4]),
    .A1(chain_end[4]),
    .S(test_mode),
    .X(east_data_out[4])
  );

  sg13g2_tielo u_scan_out_tie5 (
    .L_LO(chain_end[5])
  );

  sg13g2_mux2_1 u_scan_out_mux5 (
    .A0(east_data_functional[5]),
    .A1(chain_end[5]),
    .S(test_mode),
    .X(east_data_out[5])
  );

  sg13g2_tielo u_scan_out_tie6 (
    .L_LO(chain_end[6])
  );

  sg13g2_mux2_1 u_scan_out_mux6 (
    .A0(east_data_functional[6]),
    .A1(chain_end[6]),
    .S(test_mode),
    .X(east_data_out[6])
  );

  sg13g2_tielo u_scan_out_tie7 (
    .L_LO(chain_end[7])
  );

  sg13g2_mux2_1 u_scan_out_mux7 (
    .A0(east_data_functional[7]),
    .A1(chain_end[7]),
    .S(test_mode),
    .X(east_data_out[7])
  );

endmodule

module mbist (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   request,
  output logic                                   bist_enable,
  output logic                                   bist_memory_enable,
  output logic                                   bist_write_enable,
  output logic                                   bist_read_enable,
  output logic [8:0]                             bist_address,
  output logic [31:0]                            bist_write_data,
  input  logic [bluffton_pkg::COLUMNS-1:0][31:0] sram_read_data,
  output logic                                   running,
  output logic                                   done,
  output logic                                   fail,
  output logic [bluffton_pkg::COLUMNS-1:0]       fail_bits
);
endmodule

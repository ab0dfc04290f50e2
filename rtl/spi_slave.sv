module spi_slave (
  input  logic        sclk,
  input  logic        shift_rst_n,
  input  logic        hold_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);
endmodule

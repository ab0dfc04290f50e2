// SPI mode 0 slave: shift logic with held command and data
//
// Rising edge n samples bit n of the transfer. Bits 1 to 8 are the command
// (read flag, address), a write has 16 data bits on edges 9 to 24, and a read
// has a turnaround bit on edge 9 and 16 data bits launched on edges 9 to 24,
// which the master samples on edges 10 to 25.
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

  // Shift logic, reset while spi_cs_n is high
  logic [4:0]  bit_count;
  logic [22:0] shift_in;
  logic [15:0] shift_out;
  logic        read_command_done;
  logic        write_data_done;
  logic        read_data_load;

  // Edge 8 of a read: the first bit was the read flag
  assign read_command_done = (bit_count == 5'd7) & shift_in[6];
  // Edge 24 of a write
  assign write_data_done = (bit_count == 5'd23) & !shift_in[22];
  // Edge 9 of a read: the command now sits in shift_in[7:0]
  assign read_data_load = (bit_count == 5'd8) & shift_in[7];

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 5'd31) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[21:0], mosi};
    end
  end

  // Read data launched MSB first from edge 9, zeros before and after
  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_out <= '0;
    end else if (read_data_load) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign miso = shift_out[15];

  // Held request, cleared only by the chip reset
  always_ff @(posedge sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (read_command_done) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b0;
      request_address <= {shift_in[5:0], mosi};
    end else if (write_data_done) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b1;
      request_address <= shift_in[21:15];
      request_data <= {shift_in[14:0], mosi};
    end
  end

endmodule

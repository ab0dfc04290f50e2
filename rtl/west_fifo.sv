// West link FIFO: eight 33-bit words from west_clk to core_clk
//
// The words are held in write-side registers and read through a multiplexer
// on the read pointer. Each pointer crosses to the other side as a Gray code
// through sync_2ff, so a word is read only after its write has been seen
// through two read-side flops and has long settled.
module west_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [32:0] write_word,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [32:0] read_word,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][32:0] storage;

  // Write side
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       write_enable;

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_enable = write_valid && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      storage <= '0;
    end else if (write_enable) begin
      storage[write_pointer[2:0]] <= write_word;
    end
  end

  // Read side
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  assign empty = (read_gray == write_gray_synced);
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_word = storage[read_pointer[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable && !empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Pointer synchronizers
  sync_2ff #(
    .WIDTH(4)
  ) u_sync_write_gray (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_sync_read_gray (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

endmodule

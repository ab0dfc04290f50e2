// 512-word FIFO of one column on a single-port SRAM. The token's word is held
// in the write register and always has the port in the next cycle. Otherwise
// the next word is read when the two-word head has room, counting the read in
// flight, and it reaches the head through a capture register at the macro pins.
module column_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_word,
  output logic [9:0]  free_words,
  output logic        empty,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] sram_read_data
);

  import bluffton_pkg::*;

  logic        write_pending;
  logic [31:0] write_register;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  sram_free;
  logic        read_issue;
  logic        read_in_flight;
  logic        capture_valid;
  logic [31:0] capture_word;
  logic        spare_valid;
  logic [31:0] spare_word;
  logic        head_room;
  logic        memory_enable;
  logic [8:0]  memory_address;

  // Write register
  // The word loads every cycle with no enable, because write_valid is the end
  // of the column's one-cycle token path and only write_pending qualifies it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_register <= '0;
    end else begin
      write_pending <= write_valid;
      write_register <= write_word;
    end
  end

  // Port arbitration
  // At most one of the head, the spare, the capture register and the read in
  // flight may hold a word before a new read is issued.
  assign head_room = (3'(head_valid) + 3'(spare_valid) + 3'(capture_valid) + 3'(read_in_flight)) < 3'd2;
  assign read_issue = !write_pending && (sram_free != 10'(FIFO_WORDS)) && head_room;
  assign memory_enable = write_pending || read_issue;
  assign memory_address = write_pending ? write_pointer : read_pointer;

  sram_512x32 u_sram (
    .clk(clk),
    .enable(memory_enable),
    .write_enable(write_pending),
    .read_enable(read_issue),
    .address(memory_address),
    .write_data(write_register),
    .read_data(sram_read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // Pointers and fill
  // free_words takes the write register off the free SRAM words after the
  // flops, so that the late write_valid of the token path feeds no counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sram_free <= 10'(FIFO_WORDS);
    end else begin
      if (write_pending) begin
        write_pointer <= write_pointer + 9'd1;
        sram_free <= sram_free - 10'd1;
      end else if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
        sram_free <= sram_free + 10'd1;
      end
    end
  end

  assign free_words = sram_free - 10'(write_pending);

  // Capture register
  // A_DOUT feeds these flops directly, with no enable in front, because the
  // read access leaves about 1 ns of the cycle. The word is used only in the
  // cycle after it lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      capture_valid <= 1'b0;
      capture_word <= '0;
    end else begin
      read_in_flight <= read_issue;
      capture_valid <= read_in_flight;
      capture_word <= sram_read_data;
    end
  end

  // Two-word head
  logic head_pop;

  assign head_pop = pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_word <= '0;
      spare_valid <= 1'b0;
      spare_word <= '0;
    end else begin
      if (head_pop && spare_valid) begin
        head_word <= spare_word;
        spare_valid <= capture_valid;
        spare_word <= capture_word;
      end else if (head_pop || !head_valid) begin
        head_valid <= capture_valid;
        head_word <= capture_word;
      end else if (!spare_valid) begin
        spare_valid <= capture_valid;
        spare_word <= capture_word;
      end
    end
  end

  assign empty = !write_pending && (sram_free == 10'(FIFO_WORDS)) && !read_in_flight && !capture_valid && !head_valid && !spare_valid;

endmodule

// West link receiver: bytes to 33-bit words with a cut bit
//
// The pads are registered first, so every decision below works on the pad
// registers. A frame strobe starts a word with its byte as bits 31:24 and the
// next three bytes complete it, after which bytes are ignored until the next
// strobe. A strobe that arrives early writes the partial word with its cut bit
// set and its missing low bytes as zero, and its own byte starts the next word.
module west_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  west_data,
  input  logic        west_frame,
  output logic        write_valid,
  output logic [32:0] write_word,
  input  logic        fifo_full
);

  // Pad registers
  logic [7:0]  pad_data;
  logic        pad_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= '0;
      pad_frame <= 1'b0;
    end else begin
      pad_data <= west_data;
      pad_frame <= west_frame;
    end
  end

  // Word assembly
  // Bytes are stored in place, so a cut word needs no shifting. The count is
  // the number of bytes held, and zero means no word is open.
  logic [23:0] assembly;
  logic [1:0]  byte_count;
  logic        word_open;
  logic        word_complete;
  logic        word_cut;

  assign word_open = (byte_count != 2'd0);
  assign word_complete = word_open && !pad_frame && (byte_count == 2'd3);
  assign word_cut = word_open && pad_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      byte_count <= 2'd0;
    end else if (pad_frame) begin
      assembly <= {pad_data, 16'h0000};
      byte_count <= 2'd1;
    end else if (word_open) begin
      if (byte_count == 2'd1) begin
        assembly[15:8] <= pad_data;
      end
      if (byte_count == 2'd2) begin
        assembly[7:0] <= pad_data;
      end
      byte_count <= byte_count + 2'd1;
    end
  end

  // FIFO write
  // The write is taken from the pad and assembly registers directly, so a
  // word is in the FIFO two west cycles after its last byte was at the pads.
  assign write_valid = (word_complete || word_cut) && !fifo_full;
  assign write_word[32] = word_cut;
  assign write_word[31:8] = assembly;
  assign write_word[7:0] = word_cut ? 8'h00 : pad_data;

endmodule

// East link transmitter: four bytes a word, most significant first
//
// The byte sequencer runs on clk_div. When it is idle and busy is low it takes
// the builder's word, toggles word_taken_toggle and sends one byte per clk_div
// cycle with east_frame high on the first. The pad registers run on clk_data,
// a quarter east period later, so the receiver gets a phase of the forwarded
// clock at the boundary.
module east_tx (
  input  logic        clk_div,
  input  logic        clk_data,
  input  logic        rst_n,
  input  logic        busy,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_taken_toggle,
  output logic [7:0]  east_data,
  output logic        east_frame
);

  // Byte sequencer
  // The builder clears word_valid within three core cycles of the toggle,
  // long before the four bytes of the word are out, so a word is never taken
  // twice.
  logic [23:0] remaining;
  logic [1:0]  bytes_left;
  logic [7:0]  byte_out;
  logic        frame_out;
  logic        start;

  assign start = (bytes_left == 2'd0) && !busy && word_valid;

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      bytes_left <= 2'd0;
      byte_out <= '0;
      frame_out <= 1'b0;
      word_taken_toggle <= 1'b0;
    end else if (start) begin
      remaining <= word[23:0];
      bytes_left <= 2'd3;
      byte_out <= word[31:24];
      frame_out <= 1'b1;
      word_taken_toggle <= !word_taken_toggle;
    end else if (bytes_left != 2'd0) begin
      remaining <= {remaining[15:0], 8'h00};
      bytes_left <= bytes_left - 2'd1;
      byte_out <= remaining[23:16];
      frame_out <= 1'b0;
    end else begin
      byte_out <= '0;
      frame_out <= 1'b0;
    end
  end

  // Pad registers
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      east_data <= '0;
      east_frame <= 1'b0;
    end else begin
      east_data <= byte_out;
      east_frame <= frame_out;
    end
  end

endmodule

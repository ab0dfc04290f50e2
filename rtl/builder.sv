// Event builder: header, hits of columns 0 to 7 and trailer, in trigger order
//
// An event starts with a header formed from the first word of column 0, or,
// when we are idle with every column FIFO empty, from the queue head, which
// is the short path of the trigger latency. Hits are then taken from the
// lowest column that has not yet shown its end marker, while end markers of
// any column are popped as soon as they are at the head. The trailer follows
// the eighth end marker. Words wait in one output register until east_tx
// toggles word_taken_toggle.
module builder (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [bluffton_pkg::COLUMNS-1:0]       head_valid,
  input  logic [bluffton_pkg::COLUMNS-1:0][31:0] head_word,
  input  logic [bluffton_pkg::COLUMNS-1:0]       fifo_empty,
  output logic [bluffton_pkg::COLUMNS-1:0]       pop,
  input  logic                                   queue_valid,
  input  logic [7:0]                             queue_number,
  input  logic [7:0]                             queue_tag,
  output logic                                   word_valid,
  output logic [31:0]                            word,
  input  logic                                   word_taken_toggle,
  output logic                                   count_event
);

  import bluffton_pkg::*;

  // Output register handshake
  // east_tx runs on the divided core clock, so its toggle is sampled by one
  // flop and compared with the last toggle we acknowledged.
  logic toggle_sample;
  logic toggle_seen;
  logic word_taken;
  logic register_free;

  assign word_taken = (toggle_sample != toggle_seen);
  assign register_free = !word_valid || word_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_sample <= word_taken_toggle;
      toggle_seen <= toggle_sample;
    end
  end

  // Event state
  logic               in_event;
  logic [COLUMNS-1:0] column_done;
  logic [COLUMNS-1:0] truncated;
  logic [7:0]         hit_count;
  logic [5:0]         refused_hits;
  logic [7:0]         event_number;
  logic [7:0]         last_number;
  logic               last_valid;

  // Column heads
  // A column that was popped in the last cycle still shows the old head, so
  // it is masked for one cycle by its pop flop.
  logic [COLUMNS-1:0] head_ready;
  logic [COLUMNS-1:0] head_marker;
  logic [COLUMNS-1:0] marker_pop;
  logic [2:0]         hit_column;
  logic               hit_ready;
  logic               hit_pop;
  logic               event_complete;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_head
    assign head_ready[column] = head_valid[column] && !pop[column];
    assign head_marker[column] = head_word[column][31];
    assign marker_pop[column] = in_event && head_ready[column] && head_marker[column] && !column_done[column];
  end

  always_comb begin
    hit_column = 3'd0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (!column_done[column]) begin
        hit_column = 3'(column);
      end
    end
  end

  assign event_complete = &column_done;
  assign hit_ready = in_event && !event_complete && head_ready[hit_column] && !head_marker[hit_column];
  assign hit_pop = hit_ready && register_free;

  // Header sources
  // The queue path is closed once the event of the queue head has been
  // started, so one event never gets two headers while its trigger waits to
  // leave the queue.
  logic       queue_header;
  logic       column_header;
  logic [7:0] first_tag;
  logic [4:0] first_number;

  assign first_tag = head_marker[0] ? head_word[0][15:8] : head_word[0][23:16];
  assign first_number = head_marker[0] ? head_word[0][20:16] : head_word[0][28:24];
  assign column_header = !in_event && head_ready[0] && register_free;
  assign queue_header = !in_event && !head_valid[0] && (&fifo_empty) && queue_valid && !(last_valid && (last_number == queue_number)) && register_free;

  // Trailer
  logic        trailer_load;
  logic [10:0] refused_popped;
  logic [11:0] refused_sum;

  assign trailer_load = in_event && event_complete && register_free;

  // Refused counts of the end markers popped in this cycle
  always_comb begin
    refused_popped = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (marker_pop[column]) begin
        refused_popped = refused_popped + 11'(head_word[column][7:0]);
      end
    end
  end

  assign refused_sum = 12'(refused_hits) + 12'(refused_popped);

  // Output word
  logic [1:0]  hit_region;
  logic [23:0] hit_data;
  logic [31:0] east_hit;

  assign hit_region = head_word[hit_column][30:29];
  assign hit_data = head_word[hit_column][23:0];
  assign east_hit = {EAST_HIT, hit_column, hit_region, 1'b0, hit_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else if (queue_header) begin
      word_valid <= 1'b1;
      word <= {EAST_HEADER, 14'd0, queue_tag, 3'd0, queue_number[4:0]};
    end else if (column_header) begin
      word_valid <= 1'b1;
      word <= {EAST_HEADER, 14'd0, first_tag, 3'd0, first_number};
    end else if (hit_pop) begin
      word_valid <= 1'b1;
      word <= east_hit;
    end else if (trailer_load) begin
      word_valid <= 1'b1;
      word <= {EAST_TRAILER, refused_hits, event_number, truncated, hit_count};
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  // Pops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        pop[column] <= marker_pop[column] || (hit_pop && (hit_column == 3'(column)));
      end
    end
  end

  // Event bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      column_done <= '0;
      truncated <= '0;
      hit_count <= '0;
      refused_hits <= '0;
      event_number <= '0;
    end else if (queue_header || column_header) begin
      in_event <= 1'b1;
      column_done <= '0;
      truncated <= '0;
      hit_count <= '0;
      refused_hits <= '0;
    end else if (trailer_load) begin
      in_event <= 1'b0;
    end else begin
      column_done <= column_done | marker_pop;
      for (int column = 0; column < COLUMNS; column++) begin
        if (marker_pop[column]) begin
          truncated[column] <= head_word[column][30];
        end
      end
      if (hit_pop && (hit_count != 8'hFF)) begin
        hit_count <= hit_count + 8'd1;
      end
      refused_hits <= (refused_sum > 12'd63) ? 6'd63 : refused_sum[5:0];
      if (marker_pop[0]) begin
        event_number <= head_word[0][23:16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_number <= '0;
      last_valid <= 1'b0;
    end else if (queue_header) begin
      last_number <= queue_number;
      last_valid <= 1'b1;
    end else if (trailer_load) begin
      last_number <= event_number;
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= 1'b0;
    end else begin
      count_event <= trailer_load;
    end
  end

endmodule

// Trigger queue: 16 outstanding triggers with number, tag and stale bit
//
// The queue shifts toward entry 0, which is the head and is read straight from
// its flops. Every decoded trigger takes the next number, and it is dropped
// with its number used up when 16 are outstanding. The head leaves when all
// eight columns report its serve phase as done. The phase flips with every
// head that leaves, so a number that repeats after 255 drops in a row is still
// served.
module trig_queue (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  trigger_valid,
  input  logic [7:0]                            trigger_tag,
  input  logic [7:0]                            now_tag,
  input  logic [bluffton_pkg::COLUMNS-1:0]      column_done_phase,
  output logic                                  head_valid,
  output logic [7:0]                            head_number,
  output logic [7:0]                            head_tag,
  output logic                                  head_stale,
  output logic                                  head_phase,
  output logic [4:0]                            outstanding,
  output logic [7:0]                            next_number,
  output logic                                  count_trigger,
  output logic                                  count_trigger_drop
);

  import bluffton_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0][7:0] entry_number;
  logic [DEPTH-1:0][7:0] entry_tag;
  logic [DEPTH-1:0]      entry_stale;
  logic [4:0]            count;

  // Done phases
  // The done phases come from the far columns, so they are registered once
  // here before the compare.
  logic [COLUMNS-1:0] done_phase;
  logic [COLUMNS-1:0] column_done;
  logic               pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_phase <= {COLUMNS{1'b1}};
    end else begin
      done_phase <= column_done_phase;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_done
    assign column_done[column] = (done_phase[column] == head_phase);
  end

  assign pop = head_valid && (&column_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= 1'b0;
    end else if (pop) begin
      head_phase <= !head_phase;
    end
  end

  // Stale marking
  function automatic logic is_stale(input logic [7:0] now, input logic [7:0] tag);
    logic [7:0] age;
    age = now - tag;
    return !age[7] && (age[6:0] > 7'(AGE_LIMIT));
  endfunction

  logic [DEPTH-1:0] stale_now;
  logic             trigger_stale;

  for (genvar index = 0; index < DEPTH; index++) begin : g_stale
    assign stale_now[index] = entry_stale[index] || is_stale(now_tag, entry_tag[index]);
  end

  assign trigger_stale = is_stale(now_tag, trigger_tag);

  // Entry and shift
  logic       accept;
  logic [4:0] write_index;
  logic [4:0] count_next;

  assign accept = trigger_valid && (count != 5'(DEPTH));
  assign write_index = pop ? (count - 5'd1) : count;
  assign count_next = count + {4'd0, accept} - {4'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_number <= '0;
      entry_tag <= '0;
      entry_stale <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (accept && (write_index == 5'(index))) begin
          entry_number[index] <= next_number;
          entry_tag[index] <= trigger_tag;
          entry_stale[index] <= trigger_stale;
        end else if (pop && (index < DEPTH - 1)) begin
          entry_number[index] <= entry_number[index + 1];
          entry_tag[index] <= entry_tag[index + 1];
          entry_stale[index] <= stale_now[index + 1];
        end else begin
          entry_stale[index] <= stale_now[index];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      next_number <= '0;
      count_trigger <= 1'b0;
      count_trigger_drop <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= (count_next != 5'd0);
      count_trigger <= accept;
      count_trigger_drop <= trigger_valid && !accept;
      if (trigger_valid) begin
        next_number <= next_number + 8'd1;
      end
    end
  end

  assign head_number = entry_number[0];
  assign head_tag = entry_tag[0];
  assign head_stale = entry_stale[0];
  assign outstanding = count;

endmodule

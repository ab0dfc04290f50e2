// Word decode and crossing counter
//
// One word is read in every cycle in which the west FIFO is not empty, and the
// hit, trigger and count outputs are registered pulses one cycle later. The
// crossing counter now_tag follows the newest hit tag one step a cycle and
// runs freely from a phase accumulator after 64 cycles without a hit. It never
// steps down and never moves by more than one crossing in a cycle.
module word_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [32:0] fifo_word,
  output logic        fifo_read,
  input  logic [15:0] crossing_step,
  output logic        hit_valid,
  output logic [2:0]  hit_column,
  output logic [1:0]  hit_region,
  output logic [7:0]  hit_tag,
  output logic [15:0] hit_tot,
  output logic        trigger_valid,
  output logic [7:0]  trigger_tag,
  output logic [7:0]  now_tag,
  output logic        now_locked,
  output logic        count_hit,
  output logic        count_malformed,
  output logic        count_cut
);

  import bluffton_pkg::*;

  // Word classes
  logic       word_present;
  logic       word_cut;
  logic [1:0] word_kind;
  logic       word_hit;
  logic       word_trigger;
  logic       word_malformed;

  assign fifo_read = !fifo_empty;
  assign word_present = !fifo_empty && !fifo_word[32];
  assign word_cut = !fifo_empty && fifo_word[32];
  assign word_kind = fifo_word[31:30];
  assign word_hit = word_present && (word_kind == WEST_HIT) && !fifo_word[24];
  assign word_trigger = word_present && (word_kind == WEST_TRIGGER);
  assign word_malformed = word_present && ((word_kind == 2'b11) || ((word_kind == WEST_HIT) && fifo_word[24]));

  // Decoded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      trigger_valid <= 1'b0;
      count_hit <= 1'b0;
      count_malformed <= 1'b0;
      count_cut <= 1'b0;
    end else begin
      hit_valid <= word_hit;
      trigger_valid <= word_trigger;
      count_hit <= word_hit;
      count_malformed <= word_malformed;
      count_cut <= word_cut;
    end
  end

  // Hit and trigger fields are loaded only with their word, to keep the
  // broadcast wires quiet between words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_column <= '0;
      hit_region <= '0;
      hit_tag <= '0;
      hit_tot <= '0;
    end else if (word_hit) begin
      hit_column <= fifo_word[29:27];
      hit_region <= fifo_word[26:25];
      hit_tag <= fifo_word[23:16];
      hit_tot <= fifo_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_tag <= '0;
    end else if (word_trigger) begin
      trigger_tag <= fifo_word[23:16];
    end
  end

  // Free run
  // The quiet counter saturates at 64 cycles without a hit, and only then does
  // the phase accumulator add the step. A carry is one crossing.
  logic [6:0]  quiet_cycles;
  logic        free_run;
  logic [15:0] phase;
  logic [16:0] phase_sum;
  logic        phase_carry;

  assign free_run = quiet_cycles[6];
  assign phase_sum = {1'b0, phase} + {1'b0, crossing_step};
  assign phase_carry = free_run && phase_sum[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (hit_valid) begin
      quiet_cycles <= '0;
    end else if (!free_run) begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (!free_run) begin
      phase <= '0;
    end else begin
      phase <= phase_sum[15:0];
    end
  end

  // Newest hit tag
  // The first hit after reset loads both the newest hit tag and now_tag, and
  // now_locked goes with now_tag to the regions, which apply the age rule only
  // to a locked now. The hit reaches its region a cycle before the loaded
  // now_tag does, and would otherwise be judged against the old value.
  // A free-run step also carries the newest hit tag along once now_tag has
  // caught up. Left behind, it would read as ahead of now_tag after 128
  // crossings of free run and pull now_tag 128 crossings forward.
  logic       tag_locked;
  logic [7:0] newest_hit;
  logic [7:0] hit_lead;
  logic [7:0] now_lag;
  logic       hit_is_newer;
  logic       catch_up;
  logic       free_step;

  assign hit_lead = hit_tag - newest_hit;
  assign hit_is_newer = !hit_lead[7] && (hit_lead != 8'h00);
  assign now_lag = newest_hit - now_tag;
  assign catch_up = tag_locked && !now_lag[7] && (now_lag != 8'h00);
  assign free_step = phase_carry && !catch_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_locked <= 1'b0;
      newest_hit <= '0;
    end else if (hit_valid) begin
      tag_locked <= 1'b1;
      if (!tag_locked || hit_is_newer) begin
        newest_hit <= hit_tag;
      end
    end else if (free_step) begin
      newest_hit <= now_tag + 8'd1;
    end
  end

  assign now_locked = tag_locked;

  // Crossing counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_tag <= '0;
    end else if (hit_valid && !tag_locked) begin
      now_tag <= hit_tag;
    end else if (catch_up || phase_carry) begin
      now_tag <= now_tag + 8'd1;
    end
  end

endmodule

// Trigger broadcast from the queue head to the columns. Two register stages
// carry the head and the crossing counter, the first at the centre and the
// second as one copy per column. Each column keeps a third, local copy.
module trig_bcast (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  head_valid,
  input  logic [7:0]                            head_number,
  input  logic [7:0]                            head_tag,
  input  logic                                  head_stale,
  input  logic                                  head_phase,
  input  logic [7:0]                            now_tag,
  input  logic                                  now_locked,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_trigger_valid,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_trigger_number,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_trigger_tag,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_trigger_stale,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_trigger_phase,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0] column_now_tag,
  output logic [bluffton_pkg::COLUMNS-1:0]      column_now_locked
);

  import bluffton_pkg::*;

  logic       stage_valid;
  logic [7:0] stage_number;
  logic [7:0] stage_tag;
  logic       stage_stale;
  logic       stage_phase;
  logic [7:0] stage_now_tag;
  logic       stage_now_locked;

  // Centre stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_number <= '0;
      stage_tag <= '0;
      stage_stale <= 1'b0;
      stage_phase <= 1'b0;
      stage_now_tag <= '0;
      stage_now_locked <= 1'b0;
    end else begin
      stage_valid <= head_valid;
      stage_number <= head_number;
      stage_tag <= head_tag;
      stage_stale <= head_stale;
      stage_phase <= head_phase;
      stage_now_tag <= now_tag;
      stage_now_locked <= now_locked;
    end
  end

  // Column stage
  // The eight copies are equal, so keep stops synthesis from merging them
  // and with them the column copy registers that the tag compare needs.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_trigger_valid[column] <= 1'b0;
        column_trigger_number[column] <= '0;
        column_trigger_tag[column] <= '0;
        column_trigger_stale[column] <= 1'b0;
        column_trigger_phase[column] <= 1'b0;
        column_now_tag[column] <= '0;
        column_now_locked[column] <= 1'b0;
      end else begin
        column_trigger_valid[column] <= stage_valid;
        column_trigger_number[column] <= stage_number;
        column_trigger_tag[column] <= stage_tag;
        column_trigger_stale[column] <= stage_stale;
        column_trigger_phase[column] <= stage_phase;
        column_now_tag[column] <= stage_now_tag;
        column_now_locked[column] <= stage_now_locked;
      end
    end
  end

endmodule

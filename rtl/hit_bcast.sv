// Hit broadcast from the decoder to the columns. The first stage sits at the
// centre, and the second stage keeps one copy per column that loads only the
// hits of its own column, so a region sees a hit two cycles after decode.
module hit_bcast (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hit_valid,
  input  logic [2:0]                         hit_column,
  input  logic [1:0]                         hit_region,
  input  logic [7:0]                         hit_tag,
  input  logic [15:0]                        hit_tot,
  output logic [bluffton_pkg::COLUMNS-1:0]   column_hit_valid,
  output logic [bluffton_pkg::COLUMNS-1:0][1:0]  column_hit_region,
  output logic [bluffton_pkg::COLUMNS-1:0][7:0]  column_hit_tag,
  output logic [bluffton_pkg::COLUMNS-1:0][15:0] column_hit_tot
);

  import bluffton_pkg::*;

  logic        stage_valid;
  logic [2:0]  stage_column;
  logic [1:0]  stage_region;
  logic [7:0]  stage_tag;
  logic [15:0] stage_tot;

  // Centre stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_column <= '0;
      stage_region <= '0;
      stage_tag <= '0;
      stage_tot <= '0;
    end else begin
      stage_valid <= hit_valid;
      if (hit_valid) begin
        stage_column <= hit_column;
        stage_region <= hit_region;
        stage_tag <= hit_tag;
        stage_tot <= hit_tot;
      end
    end
  end

  // Column stage
  // The data registers load only for their own column to keep the long
  // wires to the other columns quiet.
  logic [COLUMNS-1:0] stage_for_column;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      stage_for_column[column] = stage_valid && (stage_column == 3'(column));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_hit_valid <= '0;
      column_hit_region <= '0;
      column_hit_tag <= '0;
      column_hit_tot <= '0;
    end else begin
      column_hit_valid <= stage_for_column;
      for (int column = 0; column < COLUMNS; column++) begin
        if (stage_for_column[column]) begin
          column_hit_region[column] <= stage_region;
          column_hit_tag[column] <= stage_tag;
          column_hit_tot[column] <= stage_tot;
        end
      end
    end
  end

endmodule

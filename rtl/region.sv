// Latency buffer of one region. A hit goes into the lowest free entry, and an
// entry is dropped once the window or age rule holds for its tag. While the
// column serves a trigger, the lowest entry with the trigger tag is offered to
// the token, and a grant frees it in the same cycle.
module region #(
  parameter int LB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hit_write,
  input  logic [7:0]  hit_tag,
  input  logic [15:0] hit_tot,
  input  logic [7:0]  current_tag,
  input  logic        current_ahead,
  input  logic        window_open,
  input  logic        serving,
  input  logic [6:0]  window,
  input  logic [7:0]  now_tag,
  input  logic        now_locked,
  output logic        match,
  output logic [7:0]  match_tag,
  output logic [15:0] match_tot,
  input  logic        grant,
  output logic        hit_lost
);

  import bluffton_pkg::*;

  logic [LB_DEPTH-1:0]       entry_valid;
  logic [LB_DEPTH-1:0][7:0]  entry_tag;
  logic [LB_DEPTH-1:0][15:0] entry_tot;
  logic [LB_DEPTH-1:0]       entry_write;
  logic [LB_DEPTH-1:0]       entry_candidate;
  logic [LB_DEPTH-1:0]       entry_select;
  logic [LB_DEPTH-1:0]       entry_expire;
  logic                      free_found;
  logic                      candidate_found;

  // Lowest free entry
  always_comb begin
    free_found = 1'b0;
    for (int index = 0; index < LB_DEPTH; index++) begin
      entry_write[index] = hit_write && !entry_valid[index] && !free_found;
      free_found = free_found || !entry_valid[index];
    end
  end

  assign hit_lost = hit_write && (&entry_valid);

  // Tag compare
  // Serving is applied after the selection because it is the later signal.
  always_comb begin
    candidate_found = 1'b0;
    for (int index = 0; index < LB_DEPTH; index++) begin
      entry_candidate[index] = entry_valid[index] && (entry_tag[index] == current_tag);
      entry_select[index] = entry_candidate[index] && !candidate_found;
      candidate_found = candidate_found || entry_candidate[index];
    end
  end

  assign match = serving && candidate_found;

  always_comb begin
    match_tag = '0;
    match_tot = '0;
    for (int index = 0; index < LB_DEPTH; index++) begin
      match_tag = match_tag | ({8{entry_select[index]}} & entry_tag[index]);
      match_tot = match_tot | ({16{entry_select[index]}} & entry_tot[index]);
    end
  end

  // Valid bits on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int index = 0; index < LB_DEPTH; index++) begin
        if (entry_write[index]) begin
          entry_valid[index] <= 1'b1;
        end else if (entry_expire[index] || (grant && entry_select[index])) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Entries
  // Tag and ToT sit behind one clock gate per entry, opened only by a write.
  for (genvar index = 0; index < LB_DEPTH; index++) begin : g_entry
    logic        gated_clk;
    logic [7:0]  tag;
    logic [15:0] tot;
    logic [7:0]  window_distance;
    logic [7:0]  age_distance;
    logic        window_expire;
    logic        age_expire;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[index]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        tot <= '0;
      end else begin
        tag <= hit_tag;
        tot <= hit_tot;
      end
    end

    assign entry_tag[index] = tag;
    assign entry_tot[index] = tot;

    // Expiry
    // An entry ahead of now_tag is never behind a current tag that now has
    // reached, however far apart the two read. The age rule spares the tag in
    // service, so an entry never expires while the token may still take it.
    assign age_distance = now_tag - tag;
    assign window_distance = current_tag - tag;
    assign window_expire = window_open && !(age_distance[7] && !current_ahead) && !window_distance[7]
                           && (window_distance[6:0] > window);
    assign age_expire = now_locked && !age_distance[7] && (age_distance[6:0] > 7'(AGE_LIMIT))
                        && !(serving && entry_candidate[index]);
    assign entry_expire[index] = window_expire || age_expire;
  end

endmodule

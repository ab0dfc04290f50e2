// One core column: four regions, the token and the column FIFO. A trigger
// whose serve phase differs from that of the last end marker is served while
// two FIFO words are free. Each cycle of service the lowest region with a match is
// granted and its hit is written, or the end marker when no region matches.
module column #(
  parameter int LB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hit_valid,
  input  logic [1:0]  hit_region,
  input  logic [7:0]  hit_tag,
  input  logic [15:0] hit_tot,
  input  logic        trigger_valid,
  input  logic [7:0]  trigger_number,
  input  logic [7:0]  trigger_tag,
  input  logic        trigger_stale,
  input  logic        trigger_phase,
  input  logic [7:0]  now_tag,
  input  logic        now_locked,
  input  logic [6:0]  window,
  output logic        done_phase,
  output logic        count_hit_lost,
  output logic        count_hit_refused,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic        fifo_empty,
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

  logic [7:0]                copy_number;
  logic [7:0]                copy_tag;
  logic                      copy_stale;
  logic [7:0]                copy_now_tag;
  logic                      copy_now_locked;
  logic                      copy_ahead;
  logic                      copy_new;
  logic                      window_open;
  logic                      end_write;
  logic                      truncated;
  logic [7:0]                refused_count;
  logic [9:0]                free_words;
  logic                      write_valid;
  logic [31:0]               write_word;
  logic [REGIONS-1:0]        region_match;
  logic [REGIONS-1:0][7:0]   region_match_tag;
  logic [REGIONS-1:0][15:0]  region_match_tot;
  logic [REGIONS-1:0]        region_grant;
  logic [REGIONS-1:0]        region_hit_lost;

  // Local copy of the broadcast trigger
  // copy_new means the broadcast serve phase differs from done_phase. It is
  // kept as a flop, computed from next-cycle values, to keep the compare out of
  // the token path.
  logic copy_phase;
  logic service;
  logic serving;
  logic phase_differs_done;
  logic phase_differs_copy;

  assign phase_differs_done = trigger_phase != done_phase;
  assign phase_differs_copy = trigger_phase != copy_phase;

  // Window state
  // copy_phase resets to the done phase's reset value, so the first head after
  // reset counts as new.
  // The window opens with each new head that is not stale, and closes until
  // the next head once now has passed the current tag by more than the age
  // limit. now steps one crossing a cycle at most, so the distance cannot skip
  // over the limit. The first hit after reset loads now at once, so the window
  // stays closed until now is locked and a new head comes.
  logic [7:0] tag_next;
  logic [7:0] distance_next;
  logic       passed_next;
  logic       new_head;

  assign tag_next = trigger_valid ? trigger_tag : copy_tag;
  assign distance_next = now_tag - tag_next;
  assign passed_next = !distance_next[7] && (distance_next[6:0] > 7'(AGE_LIMIT));
  assign new_head = trigger_valid && phase_differs_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_number <= '0;
      copy_phase <= 1'b1;
      copy_tag <= '0;
      copy_stale <= 1'b0;
      copy_now_tag <= '0;
      copy_now_locked <= 1'b0;
      copy_ahead <= 1'b0;
      copy_new <= 1'b0;
      window_open <= 1'b0;
    end else begin
      if (trigger_valid) begin
        copy_number <= trigger_number;
        copy_phase <= trigger_phase;
        copy_tag <= trigger_tag;
        // The stale bit is held while a service runs, so a trigger that ages past the limit during its
        // service does not get its end marker flagged after its hits were written.
        if (!(service && !end_write)) begin
          copy_stale <= trigger_stale;
        end
      end
      copy_now_tag <= now_tag;
      copy_now_locked <= now_locked;
      copy_ahead <= distance_next[7];
      if (!now_locked || passed_next || (trigger_valid && trigger_stale)) begin
        window_open <= 1'b0;
      end else if (new_head) begin
        window_open <= 1'b1;
      end
      copy_new <= trigger_valid && (end_write ? phase_differs_copy : phase_differs_done);
    end
  end

  // Once started, a trigger keeps two words free to its end marker, because a
  // hit is taken only with three free, so free_words needs no start flag.
  assign service = copy_new && (free_words >= 10'd2);
  assign serving = service && !copy_stale;

  for (genvar index = 0; index < REGIONS; index++) begin : g_region
    region #(
      .LB_DEPTH(LB_DEPTH)
    ) u_region (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .hit_write(hit_valid && (hit_region == 2'(index))),
      .hit_tag(hit_tag),
      .hit_tot(hit_tot),
      .current_tag(copy_tag),
      .current_ahead(copy_ahead),
      .window_open(window_open),
      .serving(serving),
      .window(window),
      .now_tag(copy_now_tag),
      .now_locked(copy_now_locked),
      .match(region_match[index]),
      .match_tag(region_match_tag[index]),
      .match_tot(region_match_tot[index]),
      .grant(region_grant[index]),
      .hit_lost(region_hit_lost[index])
    );
  end

  // Token
  logic        any_match;
  logic        hit_room;
  logic        hit_accept;
  logic        hit_refuse;
  logic [1:0]  granted_region;
  logic [7:0]  granted_tag;
  logic [15:0] granted_tot;
  logic        match_found;

  always_comb begin
    match_found = 1'b0;
    granted_region = '0;
    granted_tag = '0;
    granted_tot = '0;
    for (int index = 0; index < REGIONS; index++) begin
      region_grant[index] = region_match[index] && !match_found;
      match_found = match_found || region_match[index];
      granted_region = granted_region | ({2{region_grant[index]}} & 2'(index));
      granted_tag = granted_tag | ({8{region_grant[index]}} & region_match_tag[index]);
      granted_tot = granted_tot | ({16{region_grant[index]}} & region_match_tot[index]);
    end
  end

  assign any_match = |region_match;
  assign hit_room = free_words >= 10'd3;
  assign hit_accept = any_match && hit_room;
  assign hit_refuse = any_match && !hit_room;
  assign end_write = service && !any_match;
  assign write_valid = hit_accept || end_write;

  logic [31:0] hit_word;
  logic [31:0] end_word;

  assign hit_word = {1'b0, granted_region, copy_number[4:0], granted_tag, granted_tot};
  assign end_word = {1'b1, truncated || copy_stale, 6'b0, copy_number, copy_tag, refused_count};
  assign write_word = any_match ? hit_word : end_word;

  // End marker state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_phase <= 1'b1;
      truncated <= 1'b0;
      refused_count <= '0;
    end else begin
      if (end_write) begin
        done_phase <= copy_phase;
        truncated <= 1'b0;
        refused_count <= '0;
      end else if (hit_refuse) begin
        truncated <= 1'b1;
        if (refused_count != 8'hFF) begin
          refused_count <= refused_count + 8'd1;
        end
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hit_lost <= 1'b0;
      count_hit_refused <= 1'b0;
    end else begin
      count_hit_lost <= |region_hit_lost;
      count_hit_refused <= hit_refuse;
    end
  end

  // Column FIFO
  column_fifo u_column_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_word(write_word),
    .free_words(free_words),
    .empty(fifo_empty),
    .head_valid(head_valid),
    .head_word(head_word),
    .pop(pop),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .sram_read_data(sram_read_data)
  );

endmodule

// Configuration and status registers and event-path counters
module csr (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               event_rst_n,
  input  logic                               request_toggle,
  input  logic                               request_write,
  input  logic [6:0]                         request_address,
  input  logic [15:0]                        request_data,
  output logic [15:0]                        read_data,
  output logic                               link_reset,
  output logic                               event_reset,
  output logic [6:0]                         window,
  output logic [15:0]                        crossing_step,
  input  logic                               bist_done,
  input  logic                               bist_fail,
  input  logic                               bist_running,
  input  logic [bluffton_pkg::COLUMNS-1:0]   bist_fail_bits,
  input  logic                               event_path_in_reset,
  input  logic                               link_in_reset,
  input  logic                               east_busy_sync,
  input  logic [15:0]                        spare,
  input  logic [4:0]                         outstanding,
  input  logic [7:0]                         next_number,
  input  logic                               count_trigger,
  input  logic                               count_trigger_drop,
  input  logic                               count_malformed,
  input  logic                               count_cut,
  input  logic [bluffton_pkg::COLUMNS-1:0]   count_hit_lost,
  input  logic [bluffton_pkg::COLUMNS-1:0]   count_hit_refused,
  input  logic                               count_event,
  input  logic                               count_hit
);

  import bluffton_pkg::*;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_WINDOW = 7'h02;
  localparam logic [6:0] ADDRESS_CROSSING_STEP = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h05;
  localparam logic [6:0] ADDRESS_SPARE = 7'h06;
  localparam logic [6:0] ADDRESS_QUEUE = 7'h07;
  localparam logic [6:0] ADDRESS_COUNTER_BASE = 7'h08;
  localparam int COUNTERS = 8;

  // Request toggle from the SPI side; the held request is stable when the toggle arrives
  logic request_toggle_sync;
  logic request_toggle_seen;
  logic request_valid;
  logic write_valid;
  logic read_valid;

  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request_toggle),
    .data_out(request_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_seen <= 1'b0;
    end else begin
      request_toggle_seen <= request_toggle_sync;
    end
  end

  assign request_valid = request_toggle_sync ^ request_toggle_seen;
  assign write_valid = request_valid & request_write;
  assign read_valid = request_valid & !request_write;

  // Spare pads
  logic [15:0] spare_sync;

  sync_2ff #(
    .WIDTH(16)
  ) u_sync_spare (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(spare),
    .data_out(spare_sync)
  );

  // Configuration, cleared only by the chip reset
  logic [1:0] control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_valid && (request_address == ADDRESS_CONTROL)) begin
      control <= request_data[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
    end else if (write_valid && (request_address == ADDRESS_WINDOW)) begin
      window <= request_data[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_step <= CROSSING_STEP_RESET;
    end else if (write_valid && (request_address == ADDRESS_CROSSING_STEP)) begin
      crossing_step <= request_data;
    end
  end

  assign link_reset = control[0];
  assign event_reset = control[1];

  // Counters at 0x08 to 0x0F: saturating, cleared by a write and by the event-path reset
  // (event_rst_n is low whenever the chip reset is, so it is their only reset)
  logic [COUNTERS-1:0][3:0]  counter_increment;
  logic [COUNTERS-1:0][15:0] counter;
  logic [3:0]                hit_lost_sum;
  logic [3:0]                hit_refused_sum;

  always_comb begin
    hit_lost_sum = '0;
    hit_refused_sum = '0;
    for (int column_index = 0; column_index < COLUMNS; column_index++) begin
      hit_lost_sum = hit_lost_sum + {3'b000, count_hit_lost[column_index]};
      hit_refused_sum = hit_refused_sum + {3'b000, count_hit_refused[column_index]};
    end
  end

  assign counter_increment[0] = {3'b000, count_trigger};
  assign counter_increment[1] = {3'b000, count_trigger_drop};
  assign counter_increment[2] = {3'b000, count_malformed};
  assign counter_increment[3] = {3'b000, count_cut};
  assign counter_increment[4] = hit_lost_sum;
  assign counter_increment[5] = hit_refused_sum;
  assign counter_increment[6] = {3'b000, count_event};
  assign counter_increment[7] = {3'b000, count_hit};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic [16:0] counter_sum;

    assign counter_write = write_valid && (request_address == (ADDRESS_COUNTER_BASE + 7'(index)));
    assign counter_sum = {1'b0, counter[index]} + {13'd0, counter_increment[index]};

    always_ff @(posedge clk or negedge event_rst_n) begin
      if (!event_rst_n) begin
        counter[index] <= '0;
      end else if (counter_write) begin
        counter[index] <= '0;
      end else if (counter_sum[16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= counter_sum[15:0];
      end
    end
  end

  // Busy seen since the last write to STATUS
  logic busy_seen;

  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      busy_seen <= 1'b0;
    end else if (write_valid && (request_address == ADDRESS_STATUS)) begin
      busy_seen <= 1'b0;
    end else if (east_busy_sync) begin
      busy_seen <= 1'b1;
    end
  end

  // Read data, held for the SPI side until the next read
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CONTROL: read_value = {14'd0, control};
      ADDRESS_WINDOW: read_value = {9'd0, window};
      ADDRESS_CROSSING_STEP: read_value = crossing_step;
      ADDRESS_STATUS: read_value = {10'd0, busy_seen, link_in_reset, event_path_in_reset, bist_running, bist_fail, bist_done};
      ADDRESS_BIST_FAIL: read_value = {8'd0, bist_fail_bits};
      ADDRESS_SPARE: read_value = spare_sync;
      ADDRESS_QUEUE: read_value = {next_number, 3'd0, outstanding};
      default: begin
        if (request_address[6:3] == 4'b0001) begin
          read_value = counter[request_address[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_valid) begin
      read_data <= read_value;
    end
  end

endmodule

// Memory BIST: March C- with solid backgrounds over the eight SRAMs in parallel
//
// Elements: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
// One operation a cycle. A_BIST_EN rises and falls with an idle cycle (memory
// enable low) on each side. A_DOUT of a read is captured at the edge after it
// appears and compared in the following cycle.
module mbist (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   request,
  output logic                                   bist_enable,
  output logic                                   bist_memory_enable,
  output logic                                   bist_write_enable,
  output logic                                   bist_read_enable,
  output logic [8:0]                             bist_address,
  output logic [31:0]                            bist_write_data,
  input  logic [bluffton_pkg::COLUMNS-1:0][31:0] sram_read_data,
  output logic                                   running,
  output logic                                   done,
  output logic                                   fail,
  output logic [bluffton_pkg::COLUMNS-1:0]       fail_bits
);

  import bluffton_pkg::*;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_ENTER,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_EXIT,
    STATE_FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  state_t     state;
  logic       request_q;
  logic       start;
  logic       prepare_count;
  logic [2:0] element;
  logic       second_operation;
  logic       data_value;

  assign start = request & !request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  // Element properties
  function automatic logic element_is_down(input logic [2:0] element_index);
    return (element_index == 3'd3) || (element_index == 3'd4);
  endfunction

  function automatic logic element_has_two(input logic [2:0] element_index);
    return (element_index != 3'd0) && (element_index != LAST_ELEMENT);
  endfunction

  // Operation: write when it is the only operation of element 0 or the second of a pair
  function automatic logic operation_is_write(input logic [2:0] element_index, input logic second);
    return (element_index == 3'd0) || (element_has_two(element_index) && second);
  endfunction

  // Written value, or the expected value of a read
  function automatic logic operation_value(input logic [2:0] element_index, input logic second);
    logic value;
    case (element_index)
      3'd1: value = second;
      3'd2: value = !second;
      3'd3: value = second;
      3'd4: value = !second;
      default: value = 1'b0;
    endcase
    return value;
  endfunction

  // Next operation of the march
  logic       last_address;
  logic       last_operation;
  logic [2:0] next_element;
  logic       next_second;
  logic [8:0] next_address;

  always_comb begin
    last_address = element_is_down(element) ? (bist_address == 9'd0) : (bist_address == LAST_ADDRESS);
    last_operation = (element == LAST_ELEMENT) && last_address;
    next_element = element;
    next_second = 1'b0;
    next_address = bist_address;
    if (element_has_two(element) && !second_operation) begin
      next_second = 1'b1;
    end else if (last_address) begin
      next_element = element + 3'd1;
      next_address = element_is_down(element + 3'd1) ? LAST_ADDRESS : 9'd0;
    end else if (element_is_down(element)) begin
      next_address = bist_address - 9'd1;
    end else begin
      next_address = bist_address + 9'd1;
    end
  end

  // Sequencer: the port signals are registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      prepare_count <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      data_value <= 1'b0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PREPARE;
            prepare_count <= 1'b0;
          end
        end
        // Two idle cycles while the event-path reset quiets the functional ports
        STATE_PREPARE: begin
          prepare_count <= 1'b1;
          if (prepare_count) begin
            state <= STATE_ENTER;
            bist_enable <= 1'b1;
          end
        end
        // Idle cycle after A_BIST_EN rises; then the first operation: up w0 at address 0
        STATE_ENTER: begin
          state <= STATE_MARCH;
          element <= 3'd0;
          second_operation <= 1'b0;
          bist_address <= 9'd0;
          data_value <= operation_value(3'd0, 1'b0);
          bist_memory_enable <= 1'b1;
          bist_write_enable <= operation_is_write(3'd0, 1'b0);
          bist_read_enable <= !operation_is_write(3'd0, 1'b0);
        end
        STATE_MARCH: begin
          if (last_operation) begin
            state <= STATE_DRAIN;
            bist_memory_enable <= 1'b0;
            bist_write_enable <= 1'b0;
            bist_read_enable <= 1'b0;
          end else begin
            element <= next_element;
            second_operation <= next_second;
            bist_address <= next_address;
            data_value <= operation_value(next_element, next_second);
            bist_write_enable <= operation_is_write(next_element, next_second);
            bist_read_enable <= !operation_is_write(next_element, next_second);
          end
        end
        // Idle cycle before A_BIST_EN falls
        STATE_DRAIN: begin
          state <= STATE_EXIT;
          bist_enable <= 1'b0;
        end
        // Idle cycle after A_BIST_EN falls; the last read is compared here
        STATE_EXIT: begin
          state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_write_data = {32{data_value}};

  // Read pipeline: read on the port in cycle c, A_DOUT in cycle c+1, compare in cycle c+2
  logic                     read_issued;
  logic                     read_expected;
  logic                     compare_valid;
  logic                     compare_expected;
  logic [COLUMNS-1:0][31:0] read_capture;
  logic [COLUMNS-1:0]       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_expected <= 1'b0;
      compare_valid <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      read_issued <= bist_memory_enable & bist_read_enable;
      read_expected <= data_value;
      compare_valid <= read_issued;
      compare_expected <= read_expected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= sram_read_data;
    end
  end

  always_comb begin
    for (int sram_index = 0; sram_index < COLUMNS; sram_index++) begin
      mismatch[sram_index] = compare_valid && (read_capture[sram_index] != {32{compare_expected}});
    end
  end

  // Results: cleared by a new request, held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_bits <= '0;
    end else if ((state == STATE_IDLE) && start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_bits <= '0;
    end else if (state == STATE_FINISH) begin
      running <= 1'b0;
      done <= 1'b1;
      fail <= |fail_bits;
    end else begin
      fail_bits <= fail_bits | mismatch;
    end
  end

endmodule

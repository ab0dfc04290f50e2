`timescale 1ns/1ps
// tb/sram_macro_model.sv against the kit's RM_IHPSG13_1P_512x32_c2_bm_bist, cycle by cycle
module sram_compare_tb;

  localparam int WORDS = 512;
  localparam int SHOWN = 10;
  localparam real HALF_PERIOD = 5.0;

  typedef enum int {PHASE_POWER_UP, PHASE_FILL, PHASE_FUNCTIONAL, PHASE_MARCH, PHASE_BIST, PHASE_OPEN, PHASE_SWEEP,
                    PHASES} phase_t;

  string phase_names[PHASES] = '{"power-up", "fill", "functional", "march", "bist", "open", "sweep"};
  int phase_cycles[PHASES] = '{2000, 513, 25000, 5120, 15000, 10000, 512};

  // Pins
  logic        clock = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_din = '0;
  logic        a_dly = 1'b1;
  logic [31:0] a_bm = '1;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '1;
  wire  [31:0] kit_dout;
  wire  [31:0] own_dout;

  always #(HALF_PERIOD) clock = ~clock;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_kit (
    .A_CLK(clock),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(a_dly),
    .A_DOUT(kit_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // The own model takes its column from g_column[N] in its path, so it is placed as column 0.
  for (genvar column = 0; column < 1; column++) begin : g_column
    own_sram_model u_own (
      .A_CLK(clock),
      .A_MEN(a_men),
      .A_WEN(a_wen),
      .A_REN(a_ren),
      .A_ADDR(a_addr),
      .A_DIN(a_din),
      .A_DLY(a_dly),
      .A_DOUT(own_dout),
      .A_BM(a_bm),
      .A_BIST_CLK(clock),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen),
      .A_BIST_REN(bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_din),
      .A_BIST_BM(bist_bm)
    );
  end

  // Random numbers
  // A plain xorshift keeps the stimulus the same for a seed whatever the simulator's own generator does.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Expected contents
  // Bits that no write has set since power-up are unknown (X in a four-state run of the kit's model) and are
  // compared nowhere.
  logic [31:0] expected_memory [WORDS];
  logic [31:0] known_memory [WORDS];
  logic [31:0] expected_dout = '0;
  logic [31:0] known_dout = '0;

  int     cycle = 0;
  phase_t phase = PHASE_POWER_UP;
  phase_t output_phase = PHASE_POWER_UP;
  int     load_cycle = -1;
  int     load_address = 0;
  string  load_kind = "none";

  // Counts
  int compared_bits = 0;
  int unknown_bits = 0;
  int unknown_differing = 0;
  int late_unknown_bits = 0;
  int shown = 0;
  int compared_cycles[PHASES] = '{default: 0};
  int kit_own_mismatches[PHASES] = '{default: 0};
  int expected_mismatches[PHASES] = '{default: 0};

  typedef enum int {COVER_READ, COVER_WRITE, COVER_WRITE_THROUGH, COVER_MASKED_WRITE, COVER_READ_AFTER_WRITE,
                    COVER_WRITE_AFTER_READ, COVER_WRITE_AFTER_WRITE, COVER_READ_AFTER_READ, COVER_BIST_READ,
                    COVER_BIST_WRITE, COVER_BIST_SWITCH, COVER_ENABLE_ALONE, COVER_DLY_LOW, COVERS} cover_t;

  string cover_names[COVERS] = '{"read", "write", "write with read (write-through)", "masked write",
                                 "read after write, same address", "write after read, same address",
                                 "write after write, same address", "read after read, same address",
                                 "BIST port read", "BIST port write", "A_BIST_EN change",
                                 "A_MEN or A_BIST_MEN alone", "A_DLY low"};
  int covered[COVERS] = '{default: 0};

  // Previous access, for the back-to-back counts
  bit         last_access = 1'b0;
  bit         last_write = 1'b0;
  logic [8:0] last_address = '0;
  bit         last_bist_en = 1'b0;

  // Comparison of A_DOUT, counted in the phase of the cycle that set it
  task automatic compare_outputs();
    logic [31:0] differing;
    int known_count;

    differing = (kit_dout ^ own_dout) & known_dout;
    known_count = $countones(known_dout);
    compared_bits += known_count;
    unknown_bits += 32 - known_count;
    unknown_differing += $countones((kit_dout ^ own_dout) & ~known_dout);
    if (output_phase > PHASE_FILL) late_unknown_bits += 32 - known_count;
    if (known_count > 0) compared_cycles[output_phase]++;

    if (differing != 0) kit_own_mismatches[output_phase]++;
    if (((kit_dout ^ expected_dout) | (own_dout ^ expected_dout)) & known_dout) expected_mismatches[output_phase]++;

    if ((((kit_dout ^ own_dout) | (kit_dout ^ expected_dout)) & known_dout) != 0 && shown < SHOWN) begin
      shown++;
      $display("MISMATCH cycle %0d (%s): A_DOUT kit %08h own %08h expected %08h known %08h, kit and own differ in %08h; loaded in cycle %0d by %s of address %03h",
               cycle, phase_names[output_phase], kit_dout, own_dout, expected_dout, known_dout, differing, load_cycle,
               load_kind, load_address);
    end
  endtask

  // Address choice: the last address, a corner address, or any
  function automatic logic [8:0] pick_address(logic [8:0] previous);
    int draw;
    draw = below(100);
    if (draw < 30) return previous;
    if (draw < 45) begin
      case (below(4))
        0: return 9'd0;
        1: return 9'd1;
        2: return 9'd256;
        default: return 9'd511;
      endcase
    end
    return 9'(random_word());
  endfunction

  // Mask choice for the open phase: all bits, none, whole bytes or any
  function automatic logic [31:0] pick_mask();
    int draw;
    logic [31:0] mask;
    draw = below(100);
    if (draw < 25) return '1;
    if (draw < 35) return '0;
    if (draw < 50) begin
      mask = '0;
      for (int part = 0; part < 4; part++)
        if (chance(50)) mask[8 * part +: 8] = 8'hff;
      return mask;
    end
    return random_word();
  endfunction

  // Functional port as column_fifo drives it: A_MEN with exactly one of A_WEN and A_REN, or all low
  task automatic functional_access(int read_percent, int write_percent);
    int draw;
    draw = below(100);
    a_wen = draw < write_percent;
    a_ren = !a_wen && draw < write_percent + read_percent;
    a_men = a_wen || a_ren;
    a_addr = pick_address(last_address);
    a_din = random_word();
  endtask

  // BIST port as mbist drives it: solid backgrounds, one operation a cycle
  task automatic bist_access(int read_percent, int write_percent);
    int draw;
    draw = below(100);
    bist_wen = draw < write_percent;
    bist_ren = !bist_wen && draw < write_percent + read_percent;
    bist_men = bist_wen || bist_ren;
    bist_addr = pick_address(last_address);
    bist_din = chance(70) ? {32{random_word() >> 31}} : random_word();
  endtask

  // Random values on the port that A_BIST_EN does not select
  task automatic functional_noise();
    {a_men, a_wen, a_ren} = 3'(random_word());
    a_addr = 9'(random_word());
    a_din = random_word();
  endtask

  task automatic bist_noise();
    {bist_men, bist_wen, bist_ren} = 3'(random_word());
    bist_addr = 9'(random_word());
    bist_din = random_word();
  endtask

  // Expected effect of the pins at the next rising edge, as the kit describes the macro
  task automatic expect_access();
    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [8:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] merged;
    logic [31:0] merged_known;

    memory_enable = bist_en ? bist_men : a_men;
    write_enable = bist_en ? bist_wen : a_wen;
    read_enable = bist_en ? bist_ren : a_ren;
    address = bist_en ? bist_addr : a_addr;
    data = bist_en ? bist_din : a_din;
    mask = bist_en ? bist_bm : a_bm;

    if (bist_en != last_bist_en) covered[COVER_BIST_SWITCH]++;
    last_bist_en = bist_en;
    if (!a_dly) covered[COVER_DLY_LOW]++;
    if (memory_enable && !write_enable && !read_enable) covered[COVER_ENABLE_ALONE]++;

    if (memory_enable && (write_enable || read_enable)) begin
      if (last_access && last_address == address) begin
        if (last_write && write_enable) covered[COVER_WRITE_AFTER_WRITE]++;
        if (last_write && !write_enable) covered[COVER_READ_AFTER_WRITE]++;
        if (!last_write && write_enable) covered[COVER_WRITE_AFTER_READ]++;
        if (!last_write && !write_enable) covered[COVER_READ_AFTER_READ]++;
      end
      last_access = 1'b1;
      last_write = write_enable;
      last_address = address;
      if (bist_en) covered[write_enable ? COVER_BIST_WRITE : COVER_BIST_READ]++;
    end else begin
      last_access = 1'b0;
    end

    if (memory_enable && write_enable) begin
      merged = (expected_memory[address] & ~mask) | (data & mask);
      merged_known = known_memory[address] | mask;
      expected_memory[address] = merged;
      known_memory[address] = merged_known;
      covered[read_enable ? COVER_WRITE_THROUGH : COVER_WRITE]++;
      if (mask != '1) covered[COVER_MASKED_WRITE]++;
      if (read_enable) begin
        expected_dout = merged;
        known_dout = merged_known;
        load_cycle = cycle;
        load_address = address;
        load_kind = bist_en ? "a BIST write-through" : "a write-through";
      end
    end else if (memory_enable && read_enable) begin
      expected_dout = expected_memory[address];
      known_dout = known_memory[address];
      load_cycle = cycle;
      load_address = address;
      load_kind = bist_en ? "a BIST read" : "a read";
      covered[COVER_READ]++;
    end
  endtask

  // Stimulus of one cycle
  // BIST sessions follow mbist: two quiet cycles, A_BIST_EN rises with an idle cycle after it, the operations, an
  // idle cycle, A_BIST_EN falls with an idle cycle after it.
  typedef enum int {SESSION_NONE, SESSION_PREPARE, SESSION_ENTER, SESSION_MARCH, SESSION_DRAIN, SESSION_EXIT} session_t;

  session_t session = SESSION_NONE;
  int       session_left = 0;

  task automatic quiet_ports();
    {a_men, a_wen, a_ren} = 3'b000;
    {bist_men, bist_wen, bist_ren} = 3'b000;
  endtask

  task automatic chip_cycle(bit with_bist);
    bist_bm = '1;
    a_bm = '1;
    a_dly = 1'b1;
    case (session)
      SESSION_PREPARE: begin
        quiet_ports();
        if (--session_left == 0) session = SESSION_ENTER;
      end
      SESSION_ENTER: begin
        bist_en = 1'b1;
        functional_noise();
        bist_noise();
        {bist_men, bist_wen, bist_ren} = 3'b000;
        session = SESSION_MARCH;
        session_left = 16 + below(600);
      end
      SESSION_MARCH: begin
        functional_noise();
        bist_access(45, 45);
        if (--session_left == 0) session = SESSION_DRAIN;
      end
      SESSION_DRAIN: begin
        functional_noise();
        bist_noise();
        {bist_men, bist_wen, bist_ren} = 3'b000;
        session = SESSION_EXIT;
      end
      SESSION_EXIT: begin
        bist_en = 1'b0;
        quiet_ports();
        session = SESSION_NONE;
      end
      default: begin
        bist_noise();
        functional_access(40, 40);
        if (with_bist && chance(1)) begin
          quiet_ports();
          session = SESSION_PREPARE;
          session_left = 2;
        end
      end
    endcase
  endtask

  // March C- as mbist runs it: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
  task automatic march_cycle(int step);
    int element;
    int position;
    int operation;
    int word;
    bit down;
    bit write;
    bit value;

    bist_en = 1'b1;
    bist_bm = '1;
    a_bm = '1;
    a_dly = 1'b1;
    functional_noise();
    if (step < WORDS) begin
      element = 0;
      position = step;
    end else if (step < 9 * WORDS) begin
      element = 1 + (step - WORDS) / (2 * WORDS);
      position = (step - WORDS) % (2 * WORDS);
    end else begin
      element = 5;
      position = step - 9 * WORDS;
    end
    down = element == 3 || element == 4;
    operation = (element == 0 || element == 5) ? 0 : position % 2;
    word = (element == 0 || element == 5) ? position : position / 2;
    write = element == 0 || (element != 5 && operation == 1);
    case (element)
      1: value = operation == 1;
      2: value = operation == 0;
      3: value = operation == 1;
      4: value = operation == 0;
      default: value = 1'b0;
    endcase
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = 9'(down ? WORDS - 1 - word : word);
    bist_din = {32{value}};
  endtask

  // Every pin free but the clocks
  task automatic open_cycle();
    if (chance(15)) bist_en = !bist_en;
    {a_men, a_wen, a_ren} = 3'(random_word());
    {bist_men, bist_wen, bist_ren} = 3'(random_word());
    a_addr = pick_address(last_address);
    bist_addr = pick_address(last_address);
    a_din = random_word();
    bist_din = random_word();
    a_bm = pick_mask();
    bist_bm = pick_mask();
    a_dly = chance(50);
  endtask

  // Run
  initial begin
    int seed;
    int stuck_bit;
    int total_cycles;
    int missing;
    int kit_own_total;
    int expected_total;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9e3779b9;
    if (random_state == 0) random_state = 1;
    $display("seed %0d", seed);

    #1;
    if (g_column[0].u_own.column_index != 0) begin
      $display("SRAM COMPARE FAIL: the own model found column %0d in its path, expected 0", g_column[0].u_own.column_index);
      $fatal(1, "comparison failed");
    end

    if ($value$plusargs("stuck_bit=%d", stuck_bit)) begin
      bluffton_model_pkg::sram_stuck_column = 0;
      bluffton_model_pkg::sram_stuck_address = -1;
      bluffton_model_pkg::sram_stuck_bit = stuck_bit;
      bluffton_model_pkg::sram_stuck_value = 1'b1;
      $display("own model with bit %0d of every read stuck at 1", stuck_bit);
    end

    for (int word = 0; word < WORDS; word++) begin
      expected_memory[word] = '0;
      known_memory[word] = '0;
    end

    cycle = 0;
    for (int index = 0; index < PHASES; index++) begin
      phase = phase_t'(index);
      for (int step = 0; step < phase_cycles[index]; step++) begin
        @(negedge clock);
        compare_outputs();
        case (phase)
          PHASE_POWER_UP: begin
            bist_noise();
            functional_access(70, 10);
          end
          PHASE_FILL: begin
            bist_noise();
            a_men = 1'b1;
            a_wen = step < WORDS;
            a_ren = step == WORDS;
            a_addr = 9'(step);
            a_din = random_word();
          end
          PHASE_FUNCTIONAL: chip_cycle(1'b0);
          PHASE_MARCH: march_cycle(step);
          PHASE_BIST: begin
            if (step == 0) begin
              bist_en = 1'b0;
              session = SESSION_NONE;
            end
            chip_cycle(1'b1);
          end
          PHASE_OPEN: open_cycle();
          PHASE_SWEEP: begin
            bist_en = 1'b0;
            bist_noise();
            a_bm = '1;
            a_dly = 1'b1;
            a_men = 1'b1;
            a_wen = 1'b0;
            a_ren = 1'b1;
            a_addr = 9'(step);
          end
          default: ;
        endcase
        expect_access();
        output_phase = phase;
        cycle++;
      end
    end
    @(negedge clock);
    compare_outputs();
    total_cycles = cycle;

    // Summary
    $display("%-12s %8s %10s %12s %12s", "phase", "cycles", "compared", "kit vs own", "vs expected");
    kit_own_total = 0;
    expected_total = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("%-12s %8d %10d %12d %12d", phase_names[index], phase_cycles[index], compared_cycles[index],
               kit_own_mismatches[index], expected_mismatches[index]);
      kit_own_total += kit_own_mismatches[index];
      expected_total += expected_mismatches[index];
    end
    $display("%0d cycles, %0d output bits compared, %0d unknown bits left out (%0d of them differing between the models)",
             total_cycles, compared_bits, unknown_bits, unknown_differing);

    missing = 0;
    for (int index = 0; index < COVERS; index++) begin
      $display("cover %-34s %8d", cover_names[index], covered[index]);
      if (covered[index] == 0) missing++;
    end

    if (kit_own_total > 0 || expected_total > 0 || missing > 0 || late_unknown_bits > 0) begin
      $display("SRAM COMPARE FAIL: %0d cycles with A_DOUT differing between the models, %0d against the expected word, %0d cases not covered, %0d unknown bits after the fill",
               kit_own_total, expected_total, missing, late_unknown_bits);
      $fatal(1, "comparison failed");
    end
    $display("SRAM COMPARE PASS");
    $finish;
  end

endmodule

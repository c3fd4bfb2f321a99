`timescale 1ps/1ps

module cpr_tile_tb;

  import cpr_ref_pkg::*;

  localparam int BUS = 14 * LANES;
  localparam int SLOTS = 32;
  localparam int REPORT_LIMIT = 20;
  localparam real TWO_PI = 6.283185307179586;

  // Port cycles of one block, counted from the cycle that drives its first phase (plan, Pipeline)
  localparam int SYMBOL_OFFSET = 2;
  localparam int SECOND_OFFSET = 14;
  localparam int DELAYED_OFFSET = 16;

  // Edges from a valid at the port to the output that it qualifies
  localparam int ERROR_LATENCY = 7;
  localparam int RESULT_LATENCY = 4;

  // PORTS
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           sym_valid = 1'b0;
  logic [BUS-1:0] sym_data = '0;
  logic           ph1_valid = 1'b0;
  logic [15:0]    ph1_base = '0;
  logic [15:0]    ph1_freq = '0;
  logic           ph2_valid = 1'b0;
  logic [15:0]    ph2_base = '0;
  logic [15:0]    ph2_freq = '0;
  logic           dly_valid = 1'b0;
  logic [BUS-1:0] dly_data = '0;
  wire            err_valid;
  wire  [12:0]    err_sum;
  wire            out_valid;
  wire  [BUS-1:0] out_data;
  logic           scan_en = 1'b0;
  logic [1:0]     scan_in = '0;
  wire  [1:0]     scan_out;

  cpr_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .ph1_valid (ph1_valid),
    .ph1_base  (ph1_base),
    .ph1_freq  (ph1_freq),
    .ph2_valid (ph2_valid),
    .ph2_base  (ph2_base),
    .ph2_freq  (ph2_freq),
    .dly_valid (dly_valid),
    .dly_data  (dly_data),
    .err_valid (err_valid),
    .err_sum   (err_sum),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The model lends its lane arithmetic alone, so its clocks never run.
  cpr_ref model (
    .clk       (1'b0),
    .rst_n     (1'b0),
    .eq_valid  (1'b0),
    .eq_data   ('0),
    .dm_valid  (),
    .dm_data   (),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata ()
  );

  // RUN STATE
  string  test_name = "workload";
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s: %s", test_name, message);
  endfunction

  // CLOCK
  real    period_ns = 0.941;
  longint clk_edges = 0;

  initial begin
    longint high_ps;
    longint low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = longint'(period_ns * 1000.0) / 2;
    low_ps = longint'(period_ns * 1000.0) - high_ps;
    #1000;
    forever begin
      clk = 1'b1;
      #(high_ps);
      clk = 1'b0;
      #(low_ps);
    end
  end

  always @(posedge clk)
    clk_edges++;

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog: the run did not finish in 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  // RANDOM NUMBERS
  logic [31:0] prng = 32'h1;

  function automatic logic [31:0] random_word();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic bit chance(int in_256);
    return int'(random_word() & 255) < in_256;
  endfunction

  function automatic logic [BUS-1:0] random_bus();
    logic [BUS-1:0] value;
    for (int w = 0; w < (BUS + 31) / 32; w++)
      value = {value[BUS-33:0], random_word()};
    return value;
  endfunction

  // TILE REFERENCE
  // Each lane register loads when its enable from the plan's gate table is high and holds
  // otherwise, so that held values and resets in any order of the port valids are followed. An
  // enable x(k) is port x as sampled k edges earlier, low if the tile was in reset at any of those
  // edges. The tile is in reset at an edge when rst_n was sampled low at the edge before.
  typedef struct {
    logic [15:0] first_phase;
    logic [15:0] first_angle;        // phase of the first sine and cosine
    logic [13:0] product;            // rotation as rounded, carried by the product stage
    logic [13:0] rotated;
    int          detected;           // lane error, carried by the detector stage
    int          error;
    logic [15:0] second_phase;
    logic [15:0] second_angle;
    logic [13:0] second_product;
    logic [13:0] result;
    bit          first_phase_known;
    bit          first_angle_known;
    bit          product_known;
    bit          rotated_known;
    bit          detected_known;
    bit          error_known;
    bit          second_phase_known;
    bit          second_angle_known;
    bit          second_product_known;
    bit          result_known;
  } lane_t;

  lane_t          lanes [LANES];
  logic [12:0]    sum = '0;
  bit             sum_known = 1'b0;

  // port valids by edge, the last edge in bit 1
  logic [8:1]     rst_seen = '0;
  logic [8:1]     sym_seen = '0;
  logic [8:1]     ph1_seen = '0;
  logic [8:1]     ph2_seen = '0;
  logic [8:1]     dly_seen = '0;

  // data as sampled at the last edge
  logic [BUS-1:0] sym_sample = '0;
  logic [15:0]    ph1_base_sample = '0;
  logic [15:0]    ph1_freq_sample = '0;
  logic [15:0]    ph2_base_sample = '0;
  logic [15:0]    ph2_freq_sample = '0;
  logic [BUS-1:0] dly_sample = '0;

  bit             armed = 1'b0;
  int             low_edges = 0;
  logic           expected_err_valid = 1'b0;
  logic [12:0]    expected_err_sum = '0;
  bit             expected_err_known = 1'b0;
  logic           expected_out_valid = 1'b0;
  logic [BUS-1:0] expected_out_data = '0;
  bit             expected_out_known = 1'b0;

  initial
    foreach (lanes[lane])
      lanes[lane] = '{default: '0};

  function automatic bit delayed(logic [8:1] seen, int edges);
    bit value;
    value = seen[edges];
    for (int back = 2; back <= edges + 1; back++)
      value = value & rst_seen[back];
    return value;
  endfunction

  // The model's lane phase starts from the top's 24-bit acc, and the tile takes its base already cut to 16 bits.
  function automatic logic [15:0] lane_phase(logic [15:0] base, logic [15:0] freq, int lane);
    return base + 16'(lane) * freq;
  endfunction

  always @(posedge clk) begin
    bit          first_phase_load;
    bit          first_angle_load;
    bit          product_load;
    bit          rotated_load;
    bit          detected_load;
    bit          error_load;
    bit          second_phase_load;
    bit          second_angle_load;
    bit          second_product_load;
    bit          result_load;
    int          total;
    bit          total_known;

    // gate enables in the cycle before this edge
    first_phase_load = delayed(ph1_seen, 1);
    first_angle_load = delayed(ph1_seen, 2);
    product_load = delayed(sym_seen, 1);
    rotated_load = delayed(sym_seen, 2);
    detected_load = delayed(sym_seen, 3);
    error_load = delayed(sym_seen, 4);
    second_phase_load = delayed(ph2_seen, 1);
    second_angle_load = delayed(ph2_seen, 2);
    second_product_load = delayed(dly_seen, 1);
    result_load = delayed(dly_seen, 2);

    rst_seen = {rst_seen[7:1], rst_n};
    sym_seen = {sym_seen[7:1], sym_valid};
    ph1_seen = {ph1_seen[7:1], ph1_valid};
    ph2_seen = {ph2_seen[7:1], ph2_valid};
    dly_seen = {dly_seen[7:1], dly_valid};
    low_edges = (rst_n === 1'b0) ? low_edges + 1 : 0;
    if (low_edges >= 2)
      armed = 1'b1;

    // outputs after this edge, from the registers as they stand before it
    expected_err_valid = delayed(sym_seen, ERROR_LATENCY);
    expected_err_sum = expected_err_valid ? sum : '0;
    expected_err_known = !expected_err_valid || sum_known;
    expected_out_valid = delayed(dly_seen, RESULT_LATENCY);
    expected_out_known = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      expected_out_data[14*lane +: 14] = expected_out_valid ? lanes[lane].result : 14'd0;
      if (expected_out_valid && !lanes[lane].result_known)
        expected_out_known = 1'b0;
    end

    // tile sum, loaded at every edge
    total = 0;
    total_known = 1'b1;
    foreach (lanes[lane]) begin
      total += lanes[lane].error;
      total_known &= lanes[lane].error_known;
    end
    sum = 13'(total);
    sum_known = total_known;

    // lanes, each stage before the one that feeds it
    foreach (lanes[lane]) begin
      if (result_load) begin
        lanes[lane].result = lanes[lane].second_product;
        lanes[lane].result_known = lanes[lane].second_product_known;
      end
      if (second_product_load) begin
        lanes[lane].second_product = model.rotate(dly_sample[14*lane +: 14], lanes[lane].second_angle);
        lanes[lane].second_product_known = lanes[lane].second_angle_known;
      end
      if (second_angle_load) begin
        lanes[lane].second_angle = lanes[lane].second_phase;
        lanes[lane].second_angle_known = lanes[lane].second_phase_known;
      end
      if (second_phase_load) begin
        lanes[lane].second_phase = lane_phase(ph2_base_sample, ph2_freq_sample, lane);
        lanes[lane].second_phase_known = 1'b1;
      end

      if (error_load) begin
        lanes[lane].error = lanes[lane].detected;
        lanes[lane].error_known = lanes[lane].detected_known;
      end
      if (detected_load) begin
        lanes[lane].detected = model.lane_error(lanes[lane].rotated);
        lanes[lane].detected_known = lanes[lane].rotated_known;
      end
      if (rotated_load) begin
        lanes[lane].rotated = lanes[lane].product;
        lanes[lane].rotated_known = lanes[lane].product_known;
      end
      if (product_load) begin
        lanes[lane].product = model.rotate(sym_sample[14*lane +: 14], lanes[lane].first_angle);
        lanes[lane].product_known = lanes[lane].first_angle_known;
      end
      if (first_angle_load) begin
        lanes[lane].first_angle = lanes[lane].first_phase;
        lanes[lane].first_angle_known = lanes[lane].first_phase_known;
      end
      if (first_phase_load) begin
        lanes[lane].first_phase = lane_phase(ph1_base_sample, ph1_freq_sample, lane);
        lanes[lane].first_phase_known = 1'b1;
      end
    end

    sym_sample = sym_data;
    ph1_base_sample = ph1_base;
    ph1_freq_sample = ph1_freq;
    ph2_base_sample = ph2_base;
    ph2_freq_sample = ph2_freq;
    dly_sample = dly_data;
  end

  // PORT CHECKS
  longint checked_cycles = 0;
  longint result_blocks = 0;
  longint error_blocks = 0;
  longint idle_cycles = 0;
  longint unjudged = 0;

  function automatic string symbol_text(logic [13:0] symbol);
    return $sformatf("I %0d Q %0d", $signed(symbol[13:7]), $signed(symbol[6:0]));
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;

      if (err_valid !== expected_err_valid)
        fail($sformatf("clk edge %0d: err_valid %b, expected %b", clk_edges, err_valid, expected_err_valid));
      if (!expected_err_known)
        unjudged++;
      else if (err_sum !== expected_err_sum)
        fail($sformatf("clk edge %0d: err_sum %0d, expected %0d", clk_edges, $signed(err_sum),
                       $signed(expected_err_sum)));
      if (expected_err_valid)
        error_blocks++;

      if (out_valid !== expected_out_valid)
        fail($sformatf("clk edge %0d: out_valid %b, expected %b", clk_edges, out_valid, expected_out_valid));
      if (out_valid !== 1'b1) begin
        idle_cycles++;
        if (out_data !== '0)
          fail($sformatf("clk edge %0d: out_data 0x%0h while out_valid is low", clk_edges, out_data));
      end
      if (!expected_out_known) begin
        unjudged++;
      end else begin
        for (int lane = 0; lane < LANES; lane++)
          if (out_data[14*lane +: 14] !== expected_out_data[14*lane +: 14])
            fail($sformatf("clk edge %0d: lane %0d out_data %s, expected %s", clk_edges, lane,
                           symbol_text(out_data[14*lane +: 14]), symbol_text(expected_out_data[14*lane +: 14])));
      end
      if (expected_out_valid)
        result_blocks++;
    end
  end

  // BLOCKS
  typedef enum {CARRIER, RANDOM, FREQUENCIES, EXTREMES} content_t;

  typedef struct {
    logic [BUS-1:0] symbols;
    logic [BUS-1:0] levels;          // points sent on the carrier, for the decision check
    logic [15:0]    first_base;
    logic [15:0]    first_freq;
    logic [15:0]    second_base;
    logic [15:0]    second_freq;
  } block_t;

  content_t    content = RANDOM;
  logic [31:0] carrier_phase = '0;   // 2^-32 turn
  logic [31:0] carrier_freq = '0;    // 2^-32 turn per symbol
  real         noise = 0.0;          // peak, in LSB
  int          planted_ties = 0;
  int          planted_saturations = 0;

  localparam logic [15:0] EDGE_PHASES [12] = '{16'h0000, 16'hFFFF, 16'h4000, 16'h3FFF, 16'h8000, 16'hC000,
                                               16'h007F, 16'h0080, 16'h3F7F, 16'h3F80, 16'h7F80, 16'hBF7F};
  localparam logic [15:0] EDGE_FREQS [10] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h8000, 16'h8001,
                                              16'h4000, 16'h2000, 16'h1C72, 16'h0080};
  localparam int EDGE_AXES [11] = '{-64, -63, -33, -32, -1, 0, 1, 31, 32, 62, 63};

  function automatic logic [6:0] clip(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 63)
      rounded = 63;
    if (rounded < -64)
      rounded = -64;
    return 7'(rounded);
  endfunction

  function automatic int saturated(int sum);
    int rounded;
    rounded = (sum >= 0) ? (sum + 128) >>> 8 : -((128 - sum) >>> 8);
    return (rounded > 63 || rounded < -64) ? 1 : 0;
  endfunction

  // A symbol whose I or Q sum before rounding ends in exactly one half, found by trial.
  function automatic logic [13:0] tie_symbol(logic [15:0] phase);
    int sine;
    int cosine;
    int xi;
    int xq;
    model.sine_cosine(phase, sine, cosine);
    for (int attempt = 0; attempt < 256; attempt++) begin
      xi = int'(random_word() & 127) - 64;
      xq = int'(random_word() & 127) - 64;
      if (((xi * cosine + xq * sine) & 255) == 128 || ((xq * cosine - xi * sine) & 255) == 128) begin
        planted_ties++;
        return {7'(xi), 7'(xq)};
      end
    end
    return {7'(xi), 7'(xq)};
  endfunction

  function automatic void count_saturation(logic [13:0] symbol, logic [15:0] phase);
    int sine;
    int cosine;
    int xi;
    int xq;
    model.sine_cosine(phase, sine, cosine);
    xi = int'($signed(symbol[13:7]));
    xq = int'($signed(symbol[6:0]));
    planted_saturations += saturated(xi * cosine + xq * sine) + saturated(xq * cosine - xi * sine);
  endfunction

  function automatic block_t next_block();
    block_t block;
    int     level_i;
    int     level_q;
    real    angle;
    logic [15:0] phase;
    block.levels = '0;
    case (content)
      CARRIER: begin
        // The phases track the carrier within 8 LSB, and both rotations take one phase, as the
        // top gives them with KF at zero.
        block.first_base = carrier_phase[31:16] + 16'(int'(random_word() & 15) - 8);
        block.first_freq = carrier_freq[31:16];
        block.second_base = block.first_base;
        block.second_freq = block.first_freq;
        for (int lane = 0; lane < LANES; lane++) begin
          level_i = 32 * int'(random_word() & 3) - 48;
          level_q = 32 * int'(random_word() & 3) - 48;
          angle = TWO_PI * real'(carrier_phase + 32'(lane) * carrier_freq) / 4294967296.0;
          block.symbols[14*lane +: 14] = {
            clip(level_i * $cos(angle) - level_q * $sin(angle) + noise * (2.0 * real'(random_word()) / 4294967296.0 - 1.0)),
            clip(level_i * $sin(angle) + level_q * $cos(angle) + noise * (2.0 * real'(random_word()) / 4294967296.0 - 1.0))};
          block.levels[14*lane +: 14] = {7'(level_i), 7'(level_q)};
        end
        carrier_phase += 32'(8 * LANES) * carrier_freq;
      end
      FREQUENCIES: begin
        block.first_base = chance(128) ? EDGE_PHASES[random_word() % 12] : 16'(random_word());
        block.first_freq = chance(192) ? EDGE_FREQS[random_word() % 10] : 16'(random_word());
        block.second_base = chance(128) ? EDGE_PHASES[random_word() % 12] : 16'(random_word());
        block.second_freq = chance(192) ? EDGE_FREQS[random_word() % 10] : 16'(random_word());
        block.symbols = random_bus();
      end
      EXTREMES: begin
        // one phase for both rotations, so that a planted tie shows in both
        block.first_base = chance(128) ? EDGE_PHASES[random_word() % 12] : 16'(random_word());
        block.first_freq = chance(128) ? EDGE_FREQS[random_word() % 10] : 16'(random_word());
        block.second_base = block.first_base;
        block.second_freq = block.first_freq;
        for (int lane = 0; lane < LANES; lane++) begin
          phase = lane_phase(block.first_base, block.first_freq, lane);
          case (random_word() % 3)
            0: block.symbols[14*lane +: 14] = tie_symbol(phase);
            1: block.symbols[14*lane +: 14] = {7'(EDGE_AXES[random_word() % 11]), 7'(EDGE_AXES[random_word() % 11])};
            default: block.symbols[14*lane +: 14] = 14'(random_word());
          endcase
          count_saturation(block.symbols[14*lane +: 14], phase);
        end
      end
      default: begin
        block.first_base = 16'(random_word());
        block.first_freq = 16'(random_word());
        block.second_base = 16'(random_word());
        block.second_freq = 16'(random_word());
        block.symbols = random_bus();
      end
    endcase
    return block;
  endfunction

  // STIMULUS
  // A block drives its first phase, its symbols, its second phase and its delayed symbols at the
  // offsets above, as the top does. In loose mode each valid is drawn on its own instead, so that
  // every lane stage also sees loads that its neighbours do not.
  typedef struct {
    bit          valid;
    logic [15:0] base;
    logic [15:0] freq;
  } phase_slot_t;

  typedef struct {
    bit             valid;
    logic [BUS-1:0] data;
    logic [BUS-1:0] levels;
  } data_slot_t;

  phase_slot_t first_slots [SLOTS];
  data_slot_t  symbol_slots [SLOTS];
  phase_slot_t second_slots [SLOTS];
  data_slot_t  delayed_slots [SLOTS];

  bit          traffic_on = 1'b0;
  int          launch_chance = 256;  // in 1/256 per cycle
  int          launch_period = 0;    // cycles, zero for launch_chance
  bit          loose = 1'b0;
  int          loose_chance = 128;
  longint      drive_cycles = 0;
  int          launched_blocks = 0;
  logic [BUS-1:0] sent_levels [$];

  initial
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_slots[slot] = '{valid: 1'b0, base: '0, freq: '0};
      second_slots[slot] = '{valid: 1'b0, base: '0, freq: '0};
      symbol_slots[slot] = '{valid: 1'b0, data: '0, levels: '0};
      delayed_slots[slot] = '{valid: 1'b0, data: '0, levels: '0};
    end

  function automatic bit launch_now();
    if (launch_period > 0)
      return drive_cycles % launch_period == 0;
    return chance(launch_chance);
  endfunction

  function automatic void launch();
    block_t block;
    block = next_block();
    first_slots[drive_cycles % SLOTS] = '{valid: 1'b1, base: block.first_base, freq: block.first_freq};
    symbol_slots[(drive_cycles + SYMBOL_OFFSET) % SLOTS] = '{valid: 1'b1, data: block.symbols, levels: block.levels};
    second_slots[(drive_cycles + SECOND_OFFSET) % SLOTS] = '{valid: 1'b1, base: block.second_base, freq: block.second_freq};
    delayed_slots[(drive_cycles + DELAYED_OFFSET) % SLOTS] = '{valid: 1'b1, data: block.symbols, levels: block.levels};
    launched_blocks++;
  endfunction

  always @(negedge clk) begin
    int          slot;
    block_t      block;
    slot = int'(drive_cycles % SLOTS);

    if (traffic_on && !loose && launch_now())
      launch();

    if (loose && traffic_on) begin
      block = next_block();
      ph1_valid = chance(loose_chance);
      ph1_base = block.first_base;
      ph1_freq = block.first_freq;
      sym_valid = chance(loose_chance);
      sym_data = block.symbols;
      ph2_valid = chance(loose_chance);
      ph2_base = block.second_base;
      ph2_freq = block.second_freq;
      dly_valid = chance(loose_chance);
      dly_data = random_bus();
    end else begin
      // data of an idle port is noise, which the tile must ignore
      ph1_valid = first_slots[slot].valid;
      ph1_base = ph1_valid ? first_slots[slot].base : 16'(random_word());
      ph1_freq = ph1_valid ? first_slots[slot].freq : 16'(random_word() >> 16);
      sym_valid = symbol_slots[slot].valid;
      sym_data = sym_valid ? symbol_slots[slot].data : random_bus();
      ph2_valid = second_slots[slot].valid;
      ph2_base = ph2_valid ? second_slots[slot].base : 16'(random_word());
      ph2_freq = ph2_valid ? second_slots[slot].freq : 16'(random_word() >> 16);
      dly_valid = delayed_slots[slot].valid;
      dly_data = dly_valid ? delayed_slots[slot].data : random_bus();
      if (dly_valid && content == CARRIER)
        sent_levels.push_back(delayed_slots[slot].levels);
    end
    first_slots[slot].valid = 1'b0;
    symbol_slots[slot].valid = 1'b0;
    second_slots[slot].valid = 1'b0;
    delayed_slots[slot].valid = 1'b0;

    // scan_en stays low, so the scan inputs must change nothing
    scan_in = 2'(random_word());
    drive_cycles++;
  end

  // DECISIONS
  // With the phases on the carrier every output symbol must decide as the point that was sent.
  bit     decision_check = 1'b0;
  longint decided_symbols = 0;
  longint wrong_decisions = 0;

  always @(negedge clk) begin
    logic [BUS-1:0] levels;
    int             yi;
    int             yq;
    if (armed && out_valid === 1'b1 && sent_levels.size() > 0) begin
      levels = sent_levels.pop_front();
      if (decision_check)
        for (int lane = 0; lane < LANES; lane++) begin
          yi = int'($signed(out_data[14*lane+7 +: 7]));
          yq = int'($signed(out_data[14*lane +: 7]));
          decided_symbols++;
          if (16 * (2 * (yi >>> 5) + 1) != int'($signed(levels[14*lane+7 +: 7]))
              || 16 * (2 * (yq >>> 5) + 1) != int'($signed(levels[14*lane +: 7])))
            wrong_decisions++;
        end
    end
  end

  // RUN STEPS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // rst_n is low at exactly this many rising edges
  task automatic reset_for(input int edges);
    rst_n = 1'b0;
    cycles(edges);
    rst_n = 1'b1;
  endtask

  task automatic stream(input int count);
    traffic_on = 1'b1;
    cycles(count);
  endtask

  // RUNS
  task automatic run_workload();
    content = CARRIER;
    carrier_freq = 32'h0004_488D;
    carrier_phase = 32'h0200_0000;
    noise = 3.0;
    decision_check = 1'b1;
    launch_chance = 256;
    stream(4000);
  endtask

  task automatic run_gaps();
    traffic_on = 1'b1;
    for (int burst = 0; burst < 40; burst++) begin
      case (random_word() % 4)
        0: launch_chance = 256;
        1: launch_chance = 128;
        2: launch_chance = 32;
        default: launch_chance = 0;
      endcase
      cycles(20 + int'(random_word() % 60));
    end
  endtask

  task automatic run_sparse_valid();
    // every fourth cycle, then gaps longer than the tile's pipeline
    launch_period = 4;
    stream(800);
    launch_period = 9;
    stream(700);
    launch_period = 23;
    stream(900);
  endtask

  localparam logic [31:0] STEPS [5] = '{32'h4000_0000, 32'h8000_0000, 32'hE000_0000, 32'h1555_5555, 32'hFF00_0000};
  localparam int RESET_LENGTHS [8] = '{2, 3, 4, 5, 6, 9, 13, 20};

  task automatic run_phase_step();
    content = CARRIER;
    carrier_freq = 32'hFFFE_D000;
    carrier_phase = 32'h0;
    noise = 2.0;
    decision_check = 1'b1;
    launch_chance = 256;
    traffic_on = 1'b1;
    foreach (STEPS[step]) begin
      cycles(150 + int'(random_word() % 50));
      carrier_phase += STEPS[step];
    end
    cycles(150);
  endtask

  task automatic run_freq_values();
    content = FREQUENCIES;
    launch_chance = 224;
    stream(1500);
  endtask

  task automatic run_core_reset();
    launch_chance = 256;
    stream(100);
    foreach (RESET_LENGTHS[length]) begin
      reset_for(RESET_LENGTHS[length]);
      cycles(120 + int'(random_word() % 80));
    end

    // resets with idle ports, each ending with a block on every port at the first edge after it
    launch_chance = 0;
    for (int offset = 0; offset < 4; offset++) begin
      cycles(30);
      rst_n = 1'b0;
      cycles(6);
      for (int slot = 0; slot < SLOTS; slot++) begin
        first_slots[slot].valid = 1'b0;
        symbol_slots[slot].valid = 1'b0;
        second_slots[slot].valid = 1'b0;
        delayed_slots[slot].valid = 1'b0;
      end
      rst_n = 1'b1;
      launch_chance = 256;
      loose = 1'b1;
      loose_chance = 256;
      cycles(1 + offset);
      loose = 1'b0;
      cycles(40);
      launch_chance = 0;
    end
    stream(60);
  endtask

  task automatic run_reset_pulse();
    launch_chance = 256;
    stream(100);
    for (int pulse = 0; pulse < 16; pulse++) begin
      reset_for(1);
      cycles(60 + int'(random_word() % 90));
    end
  endtask

  task automatic run_ranges();
    content = EXTREMES;
    launch_chance = 240;
    stream(2000);
  endtask

  task automatic run_loose_valids();
    // blocks first, so that every lane register has been loaded once
    launch_chance = 256;
    stream(40);
    loose = 1'b1;
    for (int part = 0; part < 24; part++) begin
      case (random_word() % 4)
        0: loose_chance = 224;
        1: loose_chance = 128;
        2: loose_chance = 64;
        default: loose_chance = 16;
      endcase
      cycles(60 + int'(random_word() % 80));
      if (random_word() % 3 == 0)
        reset_for(1 + int'(random_word() % 4));
    end
  endtask

  // MAIN
  initial begin
    longint first_edge;
    int     seed;

    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    prng = 32'(seed) | 32'h1;
    $display("run %s: period %0.3f ns", test_name, period_ns);

    // power-up reset; X1 is still inside the tile's reset, so traffic starts a cycle later
    cycles(8);
    rst_n = 1'b1;
    first_edge = clk_edges;
    cycles(1);

    case (test_name)
      "workload":     run_workload();
      "gaps":         run_gaps();
      "sparse_valid": run_sparse_valid();
      "phase_step":   run_phase_step();
      "freq_values":  run_freq_values();
      "core_reset":   run_core_reset();
      "reset_pulse":  run_reset_pulse();
      "ranges":       run_ranges();
      "loose_valids": run_loose_valids();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    traffic_on = 1'b0;
    loose = 1'b0;
    cycles(DELAYED_OFFSET + RESULT_LATENCY + 8);

    // RESULTS
    $display("check tile ports: %0d cycles, %0d result blocks and %0d error sums compared with the reference, %0d idle cycles",
             checked_cycles, result_blocks, error_blocks, idle_cycles);
    if (unjudged != 0)
      fail($sformatf("%0d outputs rest on lane registers that no valid had loaded", unjudged));
    if (checked_cycles < 1000 || result_blocks < 200 || error_blocks < 200 || idle_cycles < 20)
      fail("too little was compared for the run to count");
    if (content == EXTREMES) begin
      $display("check ranges: %0d ties and %0d saturated axes driven", planted_ties, planted_saturations);
      if (planted_ties < 100 || planted_saturations < 100)
        fail("too few ties or saturations for the run to count");
    end
    if (decision_check) begin
      $display("check decisions: %0d of %0d symbols decided otherwise than sent", wrong_decisions, decided_symbols);
      if (decided_symbols < 1000 || wrong_decisions * 1000 > decided_symbols)
        fail("more than one symbol in 1000 decided otherwise than sent");
    end
    $display("FIGURE cycles %0d", clk_edges - first_edge);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

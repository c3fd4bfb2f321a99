package cpr_ref_pkg;
  localparam int LANES = 9;
endpackage

module cpr_ref
  import cpr_ref_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  eq_valid,
  input  logic [14*8*LANES-1:0] eq_data,
  output logic                  dm_valid,
  output logic [14*8*LANES-1:0] dm_data,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  localparam int SYMBOLS = 8 * LANES;
  localparam int BUS = 14 * SYMBOLS;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_KP          = 8'h04;
  localparam logic [7:0] ADDR_KI          = 8'h05;
  localparam logic [7:0] ADDR_KF          = 8'h06;
  localparam logic [7:0] ADDR_FREQ_OFFSET = 8'h07;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_FREQ        = 8'h11;
  localparam logic [7:0] ADDR_BLOCKS      = 8'h12;
  localparam logic [7:0] ADDR_ERROR       = 8'h13;
  localparam logic [31:0] ID_VALUE = {24'h435052, 8'(LANES)};

  typedef struct packed {
    logic [11:0] kp;
    logic [11:0] ki;
    logic [11:0] kf;
    logic [15:0] freq_offset;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{kp: 12'h100, ki: 12'h004, kf: 12'h000, freq_offset: 16'h0000};

  typedef struct packed {
    logic [23:0] freq;
    logic [31:0] blocks;
    logic [15:0] error;
    logic        loaded;
  } status_t;

  typedef struct packed {
    logic           valid;
    logic [BUS-1:0] data;
    logic [23:0]    acc;     // first rotation, as the NCO held it at cycle -4
    logic [23:0]    freq;
    logic [15:0]    error;   // cycle 8
    logic [15:0]    p;       // cycle 9
    logic [17:0]    d;
    logic [15:0]    o;
    logic [23:0]    acc2;    // cycle 10
    logic [23:0]    freq2;
  } block_t;

  // SINE TABLE
  localparam logic [7:0] QUARTER_SINE [65] = '{
      0,   6,  13,  19,  25,  31,  37,  44,
     50,  56,  62,  68,  74,  80,  86,  92,
     98, 103, 109, 115, 120, 126, 131, 136,
    142, 147, 152, 157, 162, 167, 171, 176,
    180, 185, 189, 193, 197, 201, 205, 208,
    212, 215, 219, 222, 225, 228, 231, 233,
    236, 238, 240, 242, 244, 246, 247, 249,
    250, 251, 252, 253, 254, 254, 255, 255,
    255
  };

  function automatic int table_entry(int index);
    return int'(QUARTER_SINE[index]);
  endfunction

  // LANE ARITHMETIC
  function automatic void sine_cosine(input logic [15:0] phase, output int sine, output int cosine);
    int index;
    int near;
    int far;
    index = (int'(phase[13:0]) + 128) >> 8;
    near = table_entry(index);
    far = table_entry(64 - index);
    case (phase[15:14])
      2'd0: begin sine = near; cosine = far; end
      2'd1: begin sine = far; cosine = -near; end
      2'd2: begin sine = -near; cosine = -far; end
      default: begin sine = -far; cosine = near; end
    endcase
  endfunction

  function automatic int round_saturate(int sum);
    int rounded;
    if (sum >= 0)
      rounded = (sum + 128) >>> 8;
    else
      rounded = -((128 - sum) >>> 8);
    if (rounded > 63)
      rounded = 63;
    if (rounded < -64)
      rounded = -64;
    return rounded;
  endfunction

  function automatic logic [13:0] rotate(logic [13:0] symbol, logic [15:0] phase);
    int xi;
    int xq;
    int sine;
    int cosine;
    logic [6:0] yi;
    logic [6:0] yq;
    xi = int'($signed(symbol[13:7]));
    xq = int'($signed(symbol[6:0]));
    sine_cosine(phase, sine, cosine);
    yi = 7'(round_saturate(xi * cosine + xq * sine));
    yq = 7'(round_saturate(xq * cosine - xi * sine));
    return {yi, yq};
  endfunction

  function automatic int decide(int axis);
    return 2 * (axis >>> 5) + 1;
  endfunction

  function automatic int lane_error(logic [13:0] symbol);
    int yi;
    int yq;
    yi = int'($signed(symbol[13:7]));
    yq = int'($signed(symbol[6:0]));
    return yq * decide(yi) - yi * decide(yq);
  endfunction

  function automatic logic [15:0] lane_phase(logic [23:0] acc, logic [23:0] freq, int lane);
    logic [23:0] base;
    base = acc + 24'(LANES * (lane / LANES)) * freq;
    return base[23:8] + 16'(lane % LANES) * freq[23:8];
  endfunction

  // BLOCK ARITHMETIC
  function automatic logic [15:0] block_error(logic [BUS-1:0] data, logic [23:0] acc, logic [23:0] freq);
    int sum;
    sum = 0;
    for (int k = 0; k < SYMBOLS; k++)
      sum += lane_error(rotate(data[14*k +: 14], lane_phase(acc, freq, k)));
    return 16'(sum);
  endfunction

  function automatic logic [BUS-1:0] rotate_block(logic [BUS-1:0] data, logic [23:0] acc, logic [23:0] freq);
    logic [BUS-1:0] result;
    for (int k = 0; k < SYMBOLS; k++)
      result[14*k +: 14] = rotate(data[14*k +: 14], lane_phase(acc, freq, k));
    return result;
  endfunction

  function automatic longint scale(logic [15:0] error, logic [11:0] gain, int shift);
    longint product;
    product = longint'($signed(error)) * longint'(gain);
    return (product + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // CORE RESET
  logic [1:0] core_reset_sync = 2'b00;
  logic [2:0] core_reset_pipe = 3'b000;
  wire        core_running = core_reset_pipe[2];

  // CORE STATE
  block_t      stage [-6:18];
  logic [23:0] acc;
  logic [23:0] integrator;
  logic [23:0] freq;
  logic [31:0] block_count;
  logic [15:0] last_error;

  // SETTINGS COPY, CORE SIDE
  settings_t  set_core;
  logic       set_loaded;
  logic       set_ack;
  logic [1:0] set_req_sync = 2'b00;

  // STATUS PUSH, CORE SIDE
  logic       stat_req;
  status_t    stat_hold;
  logic [1:0] stat_ack_sync = 2'b00;
  logic [1:0] reg_running_sync = 2'b00;    // register block seen out of reset
  logic       regs_running_before = 1'b0;
  logic       core_out_before = 1'b0;      // core out of reset at the clk edge before
  logic [15:0] core_joint_reset = '0;      // core in reset with the register block seen in reset

  // SETTINGS COPY, REGISTER SIDE
  settings_t  settings;
  settings_t  set_hold;
  logic       set_req;
  logic       set_pending;
  logic [1:0] set_ack_sync = 2'b00;
  logic [1:0] core_running_sync = 2'b00;   // core seen out of reset
  logic       core_running_before = 1'b0;
  logic       regs_out_before = 1'b0;      // register block out of reset at the reg_clk edge before
  logic [3:0] reg_joint_reset = '0;        // register block in reset with the core seen in reset

  // STATUS PUSH, REGISTER SIDE
  logic       stat_ack;
  status_t    stat_copy;
  logic [4:0] stat_age;
  logic [1:0] stat_req_sync = 2'b00;

  // REGISTER RESET
  logic [1:0] reg_reset_sync = 2'b00;
  wire        reg_running = reg_reset_sync[1];

  // CORE_DOWN BOUNDS
  int         quiet_edges = 0;
  logic [4:0] age_at_access = 5'd16;
  int         quiet_at_access = 0;

  // CORE
  always @(posedge clk) begin
    block_t      moved;
    logic [23:0] step;
    logic [23:0] correction;
    logic [23:0] integrated;

    core_reset_sync <= {core_reset_sync[0], rst_n};
    core_reset_pipe <= {core_reset_pipe[1:0], core_reset_sync[1]};
    set_req_sync <= {set_req_sync[0], set_req};
    stat_ack_sync <= {stat_ack_sync[0], stat_ack};
    reg_running_sync <= {reg_running_sync[0], reg_running};
    regs_running_before <= reg_running_sync[1];
    core_out_before <= core_running;
    core_joint_reset <= {core_joint_reset[14:0], !core_running && !reg_running_sync[1]};

    if (!core_running) begin
      for (int c = -6; c <= 18; c++)
        stage[c].valid <= 1'b0;
      dm_valid <= 1'b0;
      dm_data <= '0;
      acc <= '0;
      integrator <= '0;
      freq <= '0;
      block_count <= '0;
      last_error <= '0;
      set_core <= SETTINGS_RESET;
      set_loaded <= 1'b0;

      // A reset moves neither line out of turn, so set_ack holds while the request is still seen. A
      // push in flight falls unanswered only after 16 edges in reset with the register block seen in
      // reset too.
      set_ack <= set_ack && set_req_sync[1];
      stat_req <= stat_req && !stat_ack_sync[1] && !(&core_joint_reset);
    end else begin

      // block pipeline
      moved = '0;
      moved.valid = eq_valid;
      moved.data = eq_data;
      stage[-6] <= moved;
      for (int c = -5; c <= 18; c++) begin
        moved = stage[c - 1];
        case (c)
          -3: begin
            moved.acc = acc;
            moved.freq = freq;
          end
          8: if (moved.valid) begin
            moved.error = block_error(moved.data, moved.acc, moved.freq);
            last_error <= moved.error;
          end
          9: begin
            moved.p = 16'(scale(moved.error, set_core.kp, 12));
            moved.d = 18'(scale(moved.error, set_core.ki, 10));
            moved.o = 16'(scale(moved.error, set_core.kf, 12));
          end
          10: begin
            moved.acc2 = moved.acc + {moved.o, 8'd0};
            moved.freq2 = moved.freq;
          end
          default: ;
        endcase
        stage[c] <= moved;
      end
      dm_valid <= stage[18].valid;
      dm_data <= stage[18].valid ? rotate_block(stage[18].data, stage[18].acc2, stage[18].freq2) : '0;

      // loop filter and NCO
      step = stage[-4].valid ? 24'(SYMBOLS) * freq : 24'd0;
      correction = stage[9].valid ? {stage[9].p, 8'd0} : 24'd0;
      integrated = integrator + (stage[9].valid ? {{6{stage[9].d[17]}}, stage[9].d} : 24'd0);
      acc <= acc + step + correction;
      integrator <= integrated;
      freq <= integrated + {set_core.freq_offset, 8'd0};

      // status sources
      if (stage[-4].valid)
        block_count <= block_count + 1;

      // settings copy
      // A request is taken from X7 on, and only with the register block seen running at this edge and
      // the one before. At the first two edges after a clk restart it acts on samples from before the stop.
      if (set_req_sync[1] && !set_ack && core_out_before && reg_running_sync[1] && regs_running_before) begin
        set_core <= set_hold;
        set_loaded <= 1'b1;
        set_ack <= 1'b1;
      end else if (!set_req_sync[1] && set_ack) begin
        set_ack <= 1'b0;
      end

      // status push
      if (!stat_req && !stat_ack_sync[1] && reg_running_sync[1]) begin
        stat_hold <= '{freq: freq, blocks: block_count, error: last_error, loaded: set_loaded};
        stat_req <= 1'b1;
      end else if (stat_req && stat_ack_sync[1]) begin
        stat_req <= 1'b0;
      end
    end
  end

  // REGISTER READS
  wire core_down = (stat_age == 5'd16);
  wire sync_flag = !set_pending && !set_req && !set_ack_sync[1] && stat_copy.loaded;

  function automatic logic [31:0] read_value(logic [7:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_KP:          return {20'd0, settings.kp};
      ADDR_KI:          return {20'd0, settings.ki};
      ADDR_KF:          return {20'd0, settings.kf};
      ADDR_FREQ_OFFSET: return {16'd0, settings.freq_offset};
      ADDR_STATUS:      return {30'd0, sync_flag, core_down};
      ADDR_FREQ:        return {{8{stat_copy.freq[23]}}, stat_copy.freq};
      ADDR_BLOCKS:      return stat_copy.blocks;
      ADDR_ERROR:       return {{16{stat_copy.error[15]}}, stat_copy.error};
      default:          return 32'd0;
    endcase
  endfunction

  function automatic logic is_setting(logic [7:0] addr);
    return addr == ADDR_KP || addr == ADDR_KI || addr == ADDR_KF || addr == ADDR_FREQ_OFFSET;
  endfunction

  // REGISTER BLOCK
  always @(posedge reg_clk) begin
    logic access;
    logic setting_write;

    reg_reset_sync <= {reg_reset_sync[0], reg_rst_n};
    set_ack_sync <= {set_ack_sync[0], set_ack};
    stat_req_sync <= {stat_req_sync[0], stat_req};
    core_running_sync <= {core_running_sync[0], core_running};
    core_running_before <= core_running_sync[1];
    regs_out_before <= reg_running;
    reg_joint_reset <= {reg_joint_reset[2:0], !reg_running && !core_running_sync[1]};

    if (!reg_running) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      settings <= SETTINGS_RESET;
      set_pending <= 1'b1;

      // A copy in flight falls unanswered only after four edges in reset with the core seen in reset
      // too, and stat_ack holds while the push is still seen.
      set_req <= set_req && !set_ack_sync[1] && !(&reg_joint_reset);
      stat_ack <= stat_ack && stat_req_sync[1];
      stat_copy <= '0;
      stat_age <= 5'd16;
      quiet_edges <= 0;
    end else begin
      access = reg_req && !reg_ack;
      setting_write = access && reg_we && is_setting(reg_addr);
      reg_ack <= access;
      reg_rdata <= (access && !reg_we) ? read_value(reg_addr) : 32'd0;
      if (access) begin
        age_at_access <= stat_age;
        quiet_at_access <= quiet_edges;
      end

      // writes
      if (access && reg_we) begin
        case (reg_addr)
          ADDR_KP:          settings.kp <= reg_wdata[11:0];
          ADDR_KI:          settings.ki <= reg_wdata[11:0];
          ADDR_KF:          settings.kf <= reg_wdata[11:0];
          ADDR_FREQ_OFFSET: settings.freq_offset <= reg_wdata[15:0];
          default: ;
        endcase
      end

      // settings copy
      if (setting_write) begin
        set_pending <= 1'b1;
      end else if (!set_req && !set_ack_sync[1] && set_pending && core_running_sync[1]) begin
        set_hold <= settings;
        set_req <= 1'b1;
        set_pending <= 1'b0;
      end
      if (set_req && set_ack_sync[1])
        set_req <= 1'b0;

      // status push
      // A push lands from Y4 on, and only with the core seen running at this edge and the one before.
      if (stat_req_sync[1] && !stat_ack && regs_out_before && core_running_sync[1] && core_running_before) begin
        stat_copy <= stat_hold;
        stat_ack <= 1'b1;
        stat_age <= 5'd0;
        quiet_edges <= 0;
        // This assignment must stay after the copy start above, so that a landing push with the flag low wins and asks for another copy.
        if (!stat_hold.loaded && !set_req)
          set_pending <= 1'b1;
      end else begin
        quiet_edges <= quiet_edges + 1;
        if (!stat_req_sync[1] && stat_ack)
          stat_ack <= 1'b0;
        else if (stat_age != 5'd16)
          stat_age <= stat_age + 5'd1;
      end
    end
  end

  // CORE_DOWN CHECK
  // Whether stat_age also counts at the edge where stat_ack falls is open, which moves the rise of
  // CORE_DOWN by a cycle or two after the pushes stop. The flag is therefore held only where every
  // reading agrees: low while the age is small, high once no push has landed for 22 edges.
  function automatic string core_down_fault(logic value);
    if (age_at_access <= 5'd10 && value)
      return "CORE_DOWN high although pushes are landing";
    if (quiet_at_access >= 22 && !value)
      return "CORE_DOWN low although no push has landed for 22 cycles";
    return "";
  endfunction

endmodule

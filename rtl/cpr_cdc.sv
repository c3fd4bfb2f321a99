// Settings copy into the core and status push back to the register block.
module cpr_cdc #(
  parameter logic [51:0] SETTINGS_RESET        // {KP, KI, KF, FREQ_OFFSET}
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] frequency,
  input  logic [31:0] block_count,
  input  logic [15:0] error_sum,
  output logic [15:0] freq_offset,
  output logic [1:0][2:0][5:0] gain_one,      // two copies of digits 0 to 5 of KP, KI and KF
  output logic [1:0][2:0][5:0] gain_two,
  output logic [1:0][2:0][5:0] gain_negative,
  output logic [1:0][2:0]      gain_top,      // digit 6, which is bit 11 of the gain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        settings_written,
  input  logic [51:0] settings,
  output logic        copy_idle,              // no copy pending or in flight
  output logic [23:0] status_frequency,
  output logic [31:0] status_blocks,
  output logic [15:0] status_error,
  output logic        status_loaded,
  output logic        core_down
);

  localparam logic [4:0] AGE_LIMIT = 5'd16;
  // A sender in reset drops a request unanswered only after it has been in reset, with the receiver
  // seen in reset, for this many edges of its own clock in a row: longer than the receiver's view of
  // the sender's reset can lag, a period of the receiver's clock more than its synchronizer
  // (16 x 941 ps and 4 x 4 ns).
  localparam int JOINT_RESET_CORE = 16;
  localparam int JOINT_RESET_REG = 4;

  // RADIX-4 DIGITS OF THE GAINS
  // Digit d of a gain g is g[2d-1] + g[2d] - 2*g[2d+1], from -2 to 2. A zero
  // digit is never marked negative, so its row adds nothing.
  typedef struct packed {
    logic [2:0][5:0] one;
    logic [2:0][5:0] two;
    logic [2:0][5:0] negative;
    logic [2:0]      top;
  } gain_digits_t;

  function automatic gain_digits_t recode(input logic [51:0] held);
    gain_digits_t digits;
    logic [2:0][11:0] gains;
    logic [12:0] bits;

    gains = {held[27:16], held[39:28], held[51:40]};
    for (int gain = 0; gain < 3; gain++) begin
      bits = {gains[gain], 1'b0};
      for (int digit = 0; digit < 6; digit++) begin
        digits.one[gain][digit] = bits[2*digit+1] ^ bits[2*digit];
        digits.two[gain][digit] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                                | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
        digits.negative[gain][digit] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
      end
      digits.top[gain] = gains[gain][11];
    end
    return digits;
  endfunction

  // REGISTER SIDE OF THE SETTINGS COPY
  logic        set_req;
  logic        set_pending;
  logic        set_ack_synced;
  logic [51:0] set_hold;
  logic        copy_start;
  logic        core_running;                  // core seen out of reset
  logic        core_running_held;             // the same at the edge before
  logic [JOINT_RESET_REG-1:0] reg_joint_reset;  // both seen in reset, last edges of reg_clk

  // CORE SIDE OF THE SETTINGS COPY
  logic        set_req_synced;
  logic        set_ack;
  logic        set_loaded;
  logic        set_take;

  // Each digit selects a row of 17 bits, and each copy drives half of it.
  // The attribute keeps synthesis from joining the copies.
  (* dont_touch = "true" *) gain_digits_t [1:0] gain_digits;

  // CORE SIDE OF THE STATUS PUSH
  logic        stat_req;
  logic        stat_ack_synced;
  logic [72:0] stat_hold;                     // {set_loaded, E, block count, F}
  logic        push_start;
  logic        regs_running;                  // register block seen out of reset
  logic        regs_running_held;             // the same at the edge before
  logic        core_out_held;                 // core out of reset at the edge before
  logic [JOINT_RESET_CORE-1:0] core_joint_reset;  // both seen in reset, last edges of clk

  // REGISTER SIDE OF THE STATUS PUSH
  logic        stat_req_synced;
  logic        stat_ack;
  logic [72:0] stat_copy;
  logic [4:0]  stat_age;
  logic        push_lands;
  logic        regs_out_held;                 // register block out of reset at the edge before

  // SYNCHRONIZERS
  cpr_sync u_set_req_sync (
    .clk (clk),
    .d   (set_req),
    .q   (set_req_synced)
  );

  cpr_sync u_set_ack_sync (
    .clk (reg_clk),
    .d   (set_ack),
    .q   (set_ack_synced)
  );

  cpr_sync u_stat_req_sync (
    .clk (reg_clk),
    .d   (stat_req),
    .q   (stat_req_synced)
  );

  cpr_sync u_stat_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_synced)
  );

  cpr_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  cpr_sync u_reg_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (regs_running)
  );

  // HANDSHAKE RULES
  // Each handshake is four-phase, and a reset changes neither line out of turn: a receiver's reset
  // never raises or drops its acknowledge before its synchronizer shows the request low, and a
  // sender's reset keeps its request until it is acknowledged. A receiver takes a request only when
  // it is out of reset at this edge and was at the edge before, and has seen the sender running at
  // this edge and the one before. At the first two edges after its clock restarts it acts on what
  // its synchronizers sampled before the stop, which is safe because a request falls unanswered only
  // within a joint reset: a sender drops a request unanswered only after both resets have been seen
  // together for the joint-reset edges, which brings both handshakes to idle at power-up.

  // SETTINGS COPY, REGISTER CLOCK
  // A write holds off the start of a copy for one edge, so set_hold always takes the written value.
  always_ff @(posedge reg_clk) begin
    core_running_held <= core_running;
    regs_out_held <= reg_rst_n;
    reg_joint_reset <= {reg_joint_reset[JOINT_RESET_REG-2:0], !reg_rst_n && !core_running};
  end

  assign copy_start = reg_rst_n && core_running && !settings_written && !set_req && !set_ack_synced
                    && set_pending;
  assign push_lands = reg_rst_n && regs_out_held && core_running && core_running_held
                    && stat_req_synced && !stat_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      set_req <= set_req && !set_ack_synced && !(&reg_joint_reset);
      set_pending <= 1'b1;
    end else begin
      if (settings_written) begin
        set_pending <= 1'b1;
      end else if (copy_start) begin
        set_req <= 1'b1;
        set_pending <= 1'b0;
      end
      if (set_req && set_ack_synced) begin
        set_req <= 1'b0;
      end
      if (push_lands && !stat_hold[72] && !set_req) begin
        set_pending <= 1'b1;
      end
    end
  end

  // set_hold has no reset, so it stays still while the core may sample it.
  always_ff @(posedge reg_clk) begin
    if (copy_start) begin
      set_hold <= settings;
    end
  end

  assign copy_idle = !set_pending && !set_req && !set_ack_synced;

  for (genvar copy = 0; copy < 2; copy++) begin : g_digit_copy
    assign gain_one[copy] = gain_digits[copy].one;
    assign gain_two[copy] = gain_digits[copy].two;
    assign gain_negative[copy] = gain_digits[copy].negative;
    assign gain_top[copy] = gain_digits[copy].top;
  end

  // SETTINGS COPY, CORE CLOCK
  // The gains are held as radix-4 digits, loaded at the same edge as the
  // frequency offset, so that the products need not recode them.
  assign set_take = rst_n && core_out_held && regs_running && regs_running_held && set_req_synced
                  && !set_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ack <= set_ack && set_req_synced;
      set_loaded <= 1'b0;
      freq_offset <= SETTINGS_RESET[15:0];
      gain_digits <= {2{recode(SETTINGS_RESET)}};
    end else begin
      if (set_take) begin
        freq_offset <= set_hold[15:0];
        gain_digits <= {2{recode(set_hold)}};
        set_loaded <= 1'b1;
        set_ack <= 1'b1;
      end
      if (!set_req_synced && set_ack) begin
        set_ack <= 1'b0;
      end
    end
  end

  // STATUS PUSH, CORE CLOCK
  always_ff @(posedge clk) begin
    regs_running_held <= regs_running;
    core_out_held <= rst_n;
    core_joint_reset <= {core_joint_reset[JOINT_RESET_CORE-2:0], !rst_n && !regs_running};
  end

  assign push_start = rst_n && regs_running && !stat_req && !stat_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= stat_req && !stat_ack_synced && !(&core_joint_reset);
    end else begin
      if (push_start) begin
        stat_req <= 1'b1;
      end
      if (stat_req && stat_ack_synced) begin
        stat_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_start) begin
      stat_hold <= {set_loaded, error_sum, block_count, frequency};
    end
  end

  // STATUS PUSH, REGISTER CLOCK
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      stat_ack <= stat_ack && stat_req_synced;
      stat_copy <= '0;
      stat_age <= AGE_LIMIT;
    end else begin
      if (push_lands) begin
        stat_ack <= 1'b1;
        stat_copy <= stat_hold;
        stat_age <= '0;
      end else begin
        if (!stat_req_synced && stat_ack) begin
          stat_ack <= 1'b0;
        end
        if (stat_age != AGE_LIMIT) begin
          stat_age <= stat_age + 5'd1;
        end
      end
    end
  end

  assign status_loaded = stat_copy[72];
  assign status_error = stat_copy[71:56];
  assign status_blocks = stat_copy[55:24];
  assign status_frequency = stat_copy[23:0];
  assign core_down = stat_age == AGE_LIMIT;

endmodule

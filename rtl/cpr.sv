// Top level of the carrier phase recovery: eight tiles and the shared loop.
module cpr
  import cpr_pkg::*;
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
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  input  logic [18:0]           scan_in,
  output logic [18:0]           scan_out
);

  localparam int TILE_BITS = 14 * LANES;

  // KP, KI, KF and FREQ_OFFSET after a reset
  localparam logic [51:0] SETTINGS_RESET = {12'h100, 12'h004, 12'h000, 16'h0000};

  // RESETS
  logic [7:0]                 tile_rst_n;
  logic                       west_rst_n;
  logic                       spine_rst_n;
  logic                       east_rst_n;
  logic                       cdc_rst_n;
  logic                       reg_block_rst_n;

  // FEEDERS AND DELAY LINE
  logic                       relay_valid;          // cycle -5
  logic [7:0]                 sym_valid;            // cycle -1
  logic [7:0][TILE_BITS-1:0]  sym_data;
  logic [3:0]                 dly_valid;            // cycle 13, per column
  logic [7:0][TILE_BITS-1:0]  dly_data;

  // LOOP
  logic [7:0]                 err_valid;            // cycle 6
  logic [7:0][12:0]           err_sum;
  logic                       error_valid;          // cycle 8
  logic signed [15:0]         error_sum;
  logic [2:0][15:0]           product_error;
  logic                       loop_valid;           // cycle 9
  logic [1:0]                 proportional_valid;   // copies of loop_valid
  logic signed [15:0]         proportional;
  logic signed [15:0]         offset;
  logic [23:0]                integrator;
  logic [23:0]                integrator_step;
  logic [23:0]                phase;                // cycle -4
  logic [23:0]                frequency;
  logic [31:0]                block_count;
  logic [7:0][15:0]           first_base;
  logic                       second_valid;         // cycle 10
  logic [23:0]                second_frequency;
  logic [7:0][15:0]           second_base;

  // PHASE BROADCAST
  logic [7:0]                 ph1_valid;            // cycle -3
  logic [7:0][15:0]           ph1_base;
  logic [7:0][15:0]           ph1_freq;
  logic [7:0]                 ph2_valid;            // cycle 11
  logic [7:0][15:0]           ph2_base;
  logic [7:0][15:0]           ph2_freq;

  // OUTPUTS OF THE TILES
  logic [7:0]                 out_valid;            // cycle 17
  logic [7:0][TILE_BITS-1:0]  out_data;

  // SETTINGS AND STATUS
  logic [15:0]                freq_offset;
  logic [1:0][2:0][5:0]       gain_one;             // digits of KP, KI and KF
  logic [1:0][2:0][5:0]       gain_two;
  logic [1:0][2:0][5:0]       gain_negative;
  logic [1:0][2:0]            gain_top;
  logic [51:0]                settings;
  logic                       settings_written;
  logic                       copy_idle;
  logic                       core_down;
  logic                       status_loaded;
  logic [23:0]                status_frequency;
  logic [31:0]                status_blocks;
  logic [15:0]                status_error;

  cpr_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .tile_rst_n      (tile_rst_n),
    .west_rst_n      (west_rst_n),
    .spine_rst_n     (spine_rst_n),
    .east_rst_n      (east_rst_n),
    .cdc_rst_n       (cdc_rst_n),
    .reg_block_rst_n (reg_block_rst_n)
  );

  // SYMBOL PATH
  cpr_feed_in u_feed_in (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .relay_valid (relay_valid),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data)
  );

  cpr_delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .write_data  (sym_data),
    .block_valid (ph2_valid[3:0]),
    .read_valid  (dly_valid),
    .read_data   (dly_data)
  );

  cpr_feed_out u_feed_out (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid),
    .out_data  (out_data),
    .dm_valid  (dm_valid),
    .dm_data   (dm_data)
  );

  // LOOP
  cpr_reduce u_reduce (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .err_valid     (err_valid),
    .err_sum       (err_sum),
    .error_valid   (error_valid),
    .error_sum     (error_sum),
    .product_error (product_error)
  );

  cpr_loop_filter u_loop_filter (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .error_valid     (error_valid),
    .product_error   (product_error),
    .gain_one        (gain_one),
    .gain_two        (gain_two),
    .gain_negative   (gain_negative),
    .gain_top        (gain_top),
    .loop_valid      (loop_valid),
    .proportional_valid (proportional_valid),
    .proportional    (proportional),
    .offset          (offset),
    .integrator      (integrator),
    .integrator_step (integrator_step)
  );

  cpr_nco u_nco (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .relay_valid     (relay_valid),
    .proportional_valid (proportional_valid),
    .proportional    (proportional),
    .integrator      (integrator),
    .integrator_step (integrator_step),
    .freq_offset     (freq_offset),
    .phase           (phase),
    .frequency       (frequency),
    .base_phase      (first_base),
    .block_count     (block_count)
  );

  cpr_ffe u_ffe (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en),
    .relay_valid      (relay_valid),
    .phase            (phase),
    .frequency        (frequency),
    .loop_valid       (loop_valid),
    .offset           (offset),
    .block_valid      (second_valid),
    .second_frequency (second_frequency),
    .base_phase       (second_base)
  );

  cpr_feed_phase u_feed_phase (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .relay_valid  (relay_valid),
    .first_base   (first_base),
    .first_freq   (frequency[23:8]),
    .second_valid (second_valid),
    .second_base  (second_base),
    .second_freq  (second_frequency[23:8]),
    .ph1_valid    (ph1_valid),
    .ph1_base     (ph1_base),
    .ph1_freq     (ph1_freq),
    .ph2_valid    (ph2_valid),
    .ph2_base     (ph2_base),
    .ph2_freq     (ph2_freq)
  );

  // REGISTER PORT AND CROSSINGS
  cpr_regs #(
    .SETTINGS_RESET (SETTINGS_RESET)
  ) u_regs (
    .reg_clk          (reg_clk),
    .rst_n            (reg_block_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .settings         (settings),
    .settings_written (settings_written),
    .copy_idle        (copy_idle),
    .core_down        (core_down),
    .status_loaded    (status_loaded),
    .status_frequency (status_frequency),
    .status_blocks    (status_blocks),
    .status_error     (status_error)
  );

  cpr_cdc #(
    .SETTINGS_RESET (SETTINGS_RESET)
  ) u_cdc (
    .clk              (clk),
    .rst_n            (cdc_rst_n),
    .frequency        (frequency),
    .block_count      (block_count),
    .error_sum        (error_sum),
    .freq_offset      (freq_offset),
    .gain_one         (gain_one),
    .gain_two         (gain_two),
    .gain_negative    (gain_negative),
    .gain_top         (gain_top),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_block_rst_n),
    .settings_written (settings_written),
    .settings         (settings),
    .copy_idle        (copy_idle),
    .status_frequency (status_frequency),
    .status_blocks    (status_blocks),
    .status_error     (status_error),
    .status_loaded    (status_loaded),
    .core_down        (core_down)
  );

  // TILES
  // Tile t serves symbols LANES*t to LANES*t+LANES-1. Tiles c and c+4 share
  // column c of the delay line.
  cpr_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .sym_valid (sym_valid[0]),
    .sym_data  (sym_data[0]),
    .ph1_valid (ph1_valid[0]),
    .ph1_base  (ph1_base[0]),
    .ph1_freq  (ph1_freq[0]),
    .ph2_valid (ph2_valid[0]),
    .ph2_base  (ph2_base[0]),
    .ph2_freq  (ph2_freq[0]),
    .dly_valid (dly_valid[0]),
    .dly_data  (dly_data[0]),
    .err_valid (err_valid[0]),
    .err_sum   (err_sum[0]),
    .out_valid (out_valid[0]),
    .out_data  (out_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  cpr_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .sym_valid (sym_valid[1]),
    .sym_data  (sym_data[1]),
    .ph1_valid (ph1_valid[1]),
    .ph1_base  (ph1_base[1]),
    .ph1_freq  (ph1_freq[1]),
    .ph2_valid (ph2_valid[1]),
    .ph2_base  (ph2_base[1]),
    .ph2_freq  (ph2_freq[1]),
    .dly_valid (dly_valid[1]),
    .dly_data  (dly_data[1]),
    .err_valid (err_valid[1]),
    .err_sum   (err_sum[1]),
    .out_valid (out_valid[1]),
    .out_data  (out_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  cpr_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .sym_valid (sym_valid[2]),
    .sym_data  (sym_data[2]),
    .ph1_valid (ph1_valid[2]),
    .ph1_base  (ph1_base[2]),
    .ph1_freq  (ph1_freq[2]),
    .ph2_valid (ph2_valid[2]),
    .ph2_base  (ph2_base[2]),
    .ph2_freq  (ph2_freq[2]),
    .dly_valid (dly_valid[2]),
    .dly_data  (dly_data[2]),
    .err_valid (err_valid[2]),
    .err_sum   (err_sum[2]),
    .out_valid (out_valid[2]),
    .out_data  (out_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  cpr_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .sym_valid (sym_valid[3]),
    .sym_data  (sym_data[3]),
    .ph1_valid (ph1_valid[3]),
    .ph1_base  (ph1_base[3]),
    .ph1_freq  (ph1_freq[3]),
    .ph2_valid (ph2_valid[3]),
    .ph2_base  (ph2_base[3]),
    .ph2_freq  (ph2_freq[3]),
    .dly_valid (dly_valid[3]),
    .dly_data  (dly_data[3]),
    .err_valid (err_valid[3]),
    .err_sum   (err_sum[3]),
    .out_valid (out_valid[3]),
    .out_data  (out_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  cpr_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .sym_valid (sym_valid[4]),
    .sym_data  (sym_data[4]),
    .ph1_valid (ph1_valid[4]),
    .ph1_base  (ph1_base[4]),
    .ph1_freq  (ph1_freq[4]),
    .ph2_valid (ph2_valid[4]),
    .ph2_base  (ph2_base[4]),
    .ph2_freq  (ph2_freq[4]),
    .dly_valid (dly_valid[0]),
    .dly_data  (dly_data[4]),
    .err_valid (err_valid[4]),
    .err_sum   (err_sum[4]),
    .out_valid (out_valid[4]),
    .out_data  (out_data[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  cpr_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .sym_valid (sym_valid[5]),
    .sym_data  (sym_data[5]),
    .ph1_valid (ph1_valid[5]),
    .ph1_base  (ph1_base[5]),
    .ph1_freq  (ph1_freq[5]),
    .ph2_valid (ph2_valid[5]),
    .ph2_base  (ph2_base[5]),
    .ph2_freq  (ph2_freq[5]),
    .dly_valid (dly_valid[1]),
    .dly_data  (dly_data[5]),
    .err_valid (err_valid[5]),
    .err_sum   (err_sum[5]),
    .out_valid (out_valid[5]),
    .out_data  (out_data[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  cpr_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .sym_valid (sym_valid[6]),
    .sym_data  (sym_data[6]),
    .ph1_valid (ph1_valid[6]),
    .ph1_base  (ph1_base[6]),
    .ph1_freq  (ph1_freq[6]),
    .ph2_valid (ph2_valid[6]),
    .ph2_base  (ph2_base[6]),
    .ph2_freq  (ph2_freq[6]),
    .dly_valid (dly_valid[2]),
    .dly_data  (dly_data[6]),
    .err_valid (err_valid[6]),
    .err_sum   (err_sum[6]),
    .out_valid (out_valid[6]),
    .out_data  (out_data[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  cpr_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .sym_valid (sym_valid[7]),
    .sym_data  (sym_data[7]),
    .ph1_valid (ph1_valid[7]),
    .ph1_base  (ph1_base[7]),
    .ph1_freq  (ph1_freq[7]),
    .ph2_valid (ph2_valid[7]),
    .ph2_base  (ph2_base[7]),
    .ph2_freq  (ph2_freq[7]),
    .dly_valid (dly_valid[3]),
    .dly_data  (dly_data[7]),
    .err_valid (err_valid[7]),
    .err_sum   (err_sum[7]),
    .out_valid (out_valid[7]),
    .out_data  (out_data[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // Chains 16 to 18 are stitched through the top's registers in the layout.
  assign scan_out[18:16] = '0;

endmodule

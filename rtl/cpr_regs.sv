// Register block on reg_clk with the request and acknowledge port.
module cpr_regs
  import cpr_pkg::*;
#(
  parameter logic [51:0] SETTINGS_RESET        // {KP, KI, KF, FREQ_OFFSET}
) (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [51:0] settings,
  output logic        settings_written,
  input  logic        copy_idle,
  input  logic        core_down,
  input  logic        status_loaded,
  input  logic [23:0] status_frequency,
  input  logic [31:0] status_blocks,
  input  logic [15:0] status_error
);

  // ADDRESSES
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

  logic [11:0] kp;
  logic [11:0] ki;
  logic [11:0] kf;
  logic [15:0] freq_offset;
  logic        access;
  logic        sync;
  logic [31:0] read_value;

  assign access = reg_req && !reg_ack;
  assign settings_written = access && reg_we && reg_addr >= ADDR_KP && reg_addr <= ADDR_FREQ_OFFSET;
  assign settings = {kp, ki, kf, freq_offset};
  assign sync = copy_idle && status_loaded;

  // READ MULTIPLEXER
  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_KP:          read_value = {20'h0, kp};
      ADDR_KI:          read_value = {20'h0, ki};
      ADDR_KF:          read_value = {20'h0, kf};
      ADDR_FREQ_OFFSET: read_value = {16'h0, freq_offset};
      ADDR_STATUS:      read_value = {30'h0, sync, core_down};
      ADDR_FREQ:        read_value = 32'($signed(status_frequency));
      ADDR_BLOCKS:      read_value = status_blocks;
      ADDR_ERROR:       read_value = 32'($signed(status_error));
      default:          read_value = '0;
    endcase
  end

  // PORT AND SETTINGS
  // A request is served at the first edge that sees it with reg_ack low, so
  // a held request is acknowledged once.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      {kp, ki, kf, freq_offset} <= SETTINGS_RESET;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_we) ? read_value : '0;
      if (access && reg_we) begin
        case (reg_addr)
          ADDR_KP:          kp <= reg_wdata[11:0];
          ADDR_KI:          ki <= reg_wdata[11:0];
          ADDR_KF:          kf <= reg_wdata[11:0];
          ADDR_FREQ_OFFSET: freq_offset <= reg_wdata[15:0];
          default:          ;
        endcase
      end
    end
  end

endmodule

// Delay line of raw input blocks in the kit's register-file macros.
module cpr_delay_line
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0][14*LANES-1:0] write_data,   // feeder stage 5, cycle -1
  input  logic [3:0]               block_valid,  // cycle 11, one per column
  output logic [3:0]               read_valid,   // cycle 13, one per column
  output logic [7:0][14*LANES-1:0] read_data     // cycle 13
);

  localparam int TILE_BITS = 14 * LANES;
  localparam int COLUMN_BITS = 2 * TILE_BITS;
  localparam int ROW_BITS = 4 * COLUMN_BITS;
  localparam int MACROS = (ROW_BITS + 63) / 64;

  // The read address of a block is presented 13 cycles after its write
  // address, and the macro adds one cycle, so the data meets the tile's
  // delayed-symbol register at cycle 14.
  localparam logic [5:0] READ_OFFSET = 6'd13;

  logic [3:0][5:0]          write_pointer;     // one copy per column
  logic [3:0][5:0]          read_pointer;
  logic [3:0]               address_valid;     // cycle 12
  logic [MACROS*64-1:0]     write_row;
  logic [MACROS*64-1:0]     read_row;

  // POINTERS
  // Both pointers step every cycle, valid or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= {4{-READ_OFFSET}};
      address_valid <= '0;
      read_valid <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        write_pointer[column] <= write_pointer[column] + 6'd1;
        read_pointer[column] <= read_pointer[column] + 6'd1;
      end
      address_valid <= block_valid;
      read_valid <= address_valid;
    end
  end

  // ROW ORDER
  // Column c holds {tile c+4, tile c}, and the columns follow from west to
  // east, so each tile's bits sit in the macros under its own column.
  always_comb begin
    write_row = '0;
    for (int column = 0; column < 4; column++) begin
      write_row[column*COLUMN_BITS +: TILE_BITS] = write_data[column];
      write_row[column*COLUMN_BITS+TILE_BITS +: TILE_BITS] = write_data[column+4];
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_read
    assign read_data[column] = read_row[column*COLUMN_BITS +: TILE_BITS];
    assign read_data[column+4] = read_row[column*COLUMN_BITS+TILE_BITS +: TILE_BITS];
  end

  // MACROS
  // A macro shared by two columns takes the pointers of the column that owns
  // its lowest bit.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int OWNER = (macro * 64) / COLUMN_BITS;

    cpr_sram_64x64 u_sram (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_pointer[OWNER]),
      .write_data    (write_row[macro*64 +: 64]),
      .read_enable   (1'b1),
      .read_address  (read_pointer[OWNER]),
      .read_data     (read_row[macro*64 +: 64])
    );
  end

endmodule

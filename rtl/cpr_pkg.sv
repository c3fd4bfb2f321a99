// Shared sizes and tables of the carrier phase recovery.
package cpr_pkg;

  localparam int LANES = 9;

  // Low bits of acc that no step reaches: 8*LANES*F and P*256 are both
  // multiples of 2^PHASE_LSB, so acc and its delayed copies drop them.
  localparam int PHASE_LSB = (LANES % 8 == 0) ? 6 : (LANES % 4 == 0) ? 5 : (LANES % 2 == 0) ? 4 : 3;

  // Quarter-wave table, floor(255 * sin(pi * n / 128) + 0.5) for n = 0 to 64
  localparam logic [7:0] SINE_TABLE [0:64] = '{
    8'd0,   8'd6,   8'd13,  8'd19,  8'd25,  8'd31,  8'd37,  8'd44,
    8'd50,  8'd56,  8'd62,  8'd68,  8'd74,  8'd80,  8'd86,  8'd92,
    8'd98,  8'd103, 8'd109, 8'd115, 8'd120, 8'd126, 8'd131, 8'd136,
    8'd142, 8'd147, 8'd152, 8'd157, 8'd162, 8'd167, 8'd171, 8'd176,
    8'd180, 8'd185, 8'd189, 8'd193, 8'd197, 8'd201, 8'd205, 8'd208,
    8'd212, 8'd215, 8'd219, 8'd222, 8'd225, 8'd228, 8'd231, 8'd233,
    8'd236, 8'd238, 8'd240, 8'd242, 8'd244, 8'd246, 8'd247, 8'd249,
    8'd250, 8'd251, 8'd252, 8'd253, 8'd254, 8'd254, 8'd255, 8'd255,
    8'd255
  };

endpackage

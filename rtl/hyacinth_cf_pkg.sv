// Shared sizes, field positions and codes of the fitter
package hyacinth_cf_pkg;

  // Register file size
  // INDEX_BITS and COUNT_BITS cover the whole accepted range of ENTRIES (16 to 32), so port widths stay fixed.
  localparam int ENTRIES = 16;
  localparam int INDEX_BITS = 5;
  localparam int COUNT_BITS = 6;
  localparam int READ_PORTS = 4;

  // Release 1.2, metal revision 0
  // The REVISION register reads these through one tie cell a bit, so a metal-only change can alter any bit.
  localparam logic [7:0]  RELEASE_MAJOR  = 8'd1;
  localparam logic [7:0]  RELEASE_MINOR  = 8'd2;
  localparam logic [15:0] METAL_REVISION = 16'd0;

  // Register file entry
  localparam int ENTRY_BITS = 80;
  localparam int ENTRY_Y_LSB = 0;
  localparam int ENTRY_Y_BITS = 20;
  localparam int ENTRY_Z_LSB = 20;
  localparam int ENTRY_Z_BITS = 20;
  localparam int ENTRY_RADIUS_LSB = 40;
  localparam int ENTRY_RADIUS_BITS = 14;
  localparam int ENTRY_WEIGHT_LSB = 54;
  localparam int ENTRY_WEIGHT_BITS = 8;
  localparam int ENTRY_TUBE_FLAG_BIT = 62;
  localparam int ENTRY_RESIDUAL_LSB = 63;
  localparam int ENTRY_RESIDUAL_BITS = 16;
  localparam int ENTRY_SIGN_BIT = 79;

  // Fields written by the loader only (y to tube flag) and by the lanes (residual and sign)
  localparam int ENTRY_HIT_BITS = ENTRY_RESIDUAL_LSB;
  localparam int ENTRY_RESULT_BITS = ENTRY_BITS - ENTRY_RESIDUAL_LSB;

  // Hit link word types (hit_data[31:30])
  localparam logic [1:0] WORD_HIT = 2'b00;
  localparam logic [1:0] WORD_SEED_A = 2'b01;
  localparam logic [1:0] WORD_SEED_B = 2'b10;
  localparam logic [1:0] WORD_SEED_C = 2'b11;

  // Stations
  localparam int STATIONS = 3;
  localparam logic [1:0] STATION_INVALID = 2'd3;

  // Geometry SRAM word
  localparam int GEOMETRY_BITS = 48;
  localparam int GEOMETRY_Y_LSB = 0;
  localparam int GEOMETRY_Z_LSB = 20;
  localparam int GEOMETRY_FLAGS_LSB = 40;
  localparam int GEOMETRY_TUBE_ENABLED_BIT = 40;

  // r-t SRAM word
  localparam int RT_BITS = 32;
  localparam int RT_R0_LSB = 0;
  localparam int RT_R0_BITS = 14;
  localparam int RT_SLOPE_LSB = 14;
  localparam int RT_SLOPE_BITS = 10;
  localparam int RT_WEIGHT_LSB = 24;
  localparam int RT_WEIGHT_BITS = 8;

  // Table address
  localparam int TABLE_ADDRESS_BITS = 8;

endpackage

// Jamnagar-SMR shared definitions

package smr_pkg;

  // satellites tracked on each band, 4 to 7; 4 comes nearest the planned cell count
  localparam int NUM_CHANNELS = 4;

  localparam int NUM_BANDS = 3;
  localparam int BAND_L1 = 0;
  localparam int BAND_L2 = 1;
  localparam int BAND_L5 = 2;

  // engine interface widths
  localparam int DUMP_BITS = 96;
  localparam int DUMP_RECORD_BITS = 160;

  // register word addresses
  localparam logic [14:0] REG_ID                = 15'h0000;
  localparam logic [14:0] REG_CTRL              = 15'h0001;
  localparam logic [14:0] REG_STATUS            = 15'h0002;
  localparam logic [14:0] REG_IRQ_ENABLE        = 15'h0003;
  localparam logic [14:0] REG_IRQ_STATUS        = 15'h0004;
  localparam logic [14:0] REG_BIST_CTRL         = 15'h0005;
  localparam logic [14:0] REG_BIST_RESULT       = 15'h0006;
  localparam logic [14:0] REG_BIST_CYCLES       = 15'h0007;
  localparam logic [14:0] REG_TEST_WINDOW       = 15'h0008;
  localparam logic [14:0] REG_SAMPLE_COUNT      = 15'h0009;
  localparam logic [14:0] REG_PPS_SAMPLE_COUNT  = 15'h000A;
  localparam logic [14:0] REG_IF_L1             = 15'h000B;
  localparam logic [14:0] REG_IF_L2             = 15'h000C;
  localparam logic [14:0] REG_IF_L5             = 15'h000D;
  localparam logic [14:0] REG_LOOP_CONFIG0      = 15'h000E;
  localparam logic [14:0] REG_LOOP_CONFIG1      = 15'h000F;
  localparam logic [14:0] REG_BUFFER_STATUS     = 15'h0010;
  localparam logic [14:0] REG_BUFFER_RELEASE    = 15'h0011;
  localparam logic [14:0] REG_CAPTURE_CTRL      = 15'h0012;
  localparam logic [14:0] REG_DUMP_OVERRUN      = 15'h0013;
  localparam logic [14:0] REG_LOCK_STATUS       = 15'h0014;
  localparam logic [14:0] REG_FADE_STATUS       = 15'h0015;
  localparam logic [14:0] REG_ENGINE_BUSY       = 15'h0016;
  localparam logic [14:0] REG_FADE_SWITCH       = 15'h0017;
  localparam logic [14:0] REG_WINDOW_COUNT      = 15'h0018;

  // channel set-up block: 0x0100 + band * 0x40 + channel * 0x8 + field
  localparam logic [14:0] REG_CHANNEL_BASE      = 15'h0100;
  localparam int FIELD_CTRL        = 0;
  localparam int FIELD_CARRIER     = 1;
  localparam int FIELD_CODE        = 2;
  localparam int FIELD_CODE_PHASE  = 3;
  localparam int FIELD_CODE_INIT   = 4;
  localparam int FIELD_START       = 5;
  localparam int FIELD_CARRIER_NOW = 6;
  localparam int FIELD_CODE_NOW    = 7;

  // host buffer windows, read only
  localparam logic [14:0] REG_BUFFER0_BASE      = 15'h4000;
  localparam logic [14:0] REG_BUFFER1_BASE      = 15'h4200;

  localparam logic [31:0] CHIP_ID = 32'h534D_5201;

  // reads of a host buffer while BIST owns the macros
  localparam logic [31:0] BLOCKED_WORD = 32'hDEAD_B157;

endpackage

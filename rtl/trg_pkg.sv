// Common widths, register map and record tags of Edenton-TRG

package trg_pkg;

  // Reset trees and clears
  localparam int RESET_TREE_DEPTH = 2;
  localparam int GATE_RESET_TAIL = RESET_TREE_DEPTH + 2;
  localparam int CLEAR_CYCLES = 8;

  // Synchronizer depths
  localparam int SMP_SYNC_STAGES = 3;
  localparam int ACQ_SYNC_STAGES = 2;
  localparam int HCLK_SYNC_STAGES = 2;

  // FFE
  localparam int FFE_TAPS = 8;

  // AHB time-out in hclk cycles
  // The clear goes out AHB_CLEAR_LEAD cycles ahead of the time-out, so an
  // acknowledge that clk_smp gives before the clear arrives is through the
  // hclk synchronizer when the answer is decided.
  localparam int AHB_TIMEOUT_CYCLES = 64;
  localparam int AHB_CLEAR_LEAD = HCLK_SYNC_STAGES + 1;
  localparam int HANDSHAKE_SETTLE_CYCLES = HCLK_SYNC_STAGES;

  // Global address map
  localparam logic [31:0] GLOBAL_ID = 32'h4554_5247;

  // Channel regions, by byte offset bits [13:11]
  localparam logic [2:0] REGION_COEFFICIENTS = 3'b010;
  localparam logic [2:0] REGION_PATTERNS = 3'b100;

  // Channel register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_NCO_STEP = 12'h008;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h00C;
  localparam logic [11:0] REG_SLICER_LEVEL = 12'h010;
  localparam logic [11:0] REG_LOCK_CFG = 12'h014;
  localparam logic [11:0] REG_RECORD_CFG = 12'h018;
  localparam logic [11:0] REG_COND_ENABLE = 12'h01C;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h024;
  localparam logic [11:0] REG_FCS_ERROR_COUNT = 12'h028;
  localparam logic [11:0] REG_TRIGGER_COUNT = 12'h02C;
  localparam logic [11:0] REG_TRIGGER_MISSED = 12'h030;
  localparam logic [11:0] REG_LAST_STAMP_LO = 12'h034;
  localparam logic [11:0] REG_LAST_STAMP_HI = 12'h038;
  localparam logic [11:0] REG_LAST_MATCH = 12'h03C;
  localparam logic [11:0] REG_TAP_BASE = 12'h040;

  // Register reset values
  localparam logic [23:0] NCO_STEP_DEFAULT = 24'h0A_AAAB;
  localparam logic [3:0] LOOP_KP_DEFAULT = 4'd3;
  localparam logic [3:0] LOOP_KI_DEFAULT = 4'd11;
  localparam logic [11:0] SLICER_LEVEL_DEFAULT = 12'd432;
  localparam logic [7:0] LOCK_RUN_DEFAULT = 8'd64;
  localparam logic [7:0] LOCK_ERRORS_DEFAULT = 8'd16;
  localparam logic [1:0] PRE_FRAMES_DEFAULT = 2'd1;
  localparam logic [1:0] POST_FRAMES_DEFAULT = 2'd1;
  localparam logic MAIN_TAP_DEFAULT = 1'b1;

  // Record tags
  localparam logic [31:0] RECORD_HEADER_TAG = 32'h5243_4844;
  localparam logic [31:0] FRAME_HEADER_TAG = 32'h4652_4844;
  localparam logic [31:0] RECORD_END_TAG = 32'h5245_4E44;

  // Record end status
  localparam logic [7:0] END_COMPLETE = 8'd0;
  localparam logic [7:0] END_OVERWRITTEN = 8'd1;
  localparam logic [7:0] END_STOPPED = 8'd2;
  localparam logic [7:0] END_RESET = 8'd3;

endpackage

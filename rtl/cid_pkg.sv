// Shared sizes and pipeline timing of both levels
package cid_pkg;

  // correlator lanes per slice, a multiple of 8 from 32 to 48
  localparam int LANES = 32;

  // edges from the slice input register that takes a window's last beat
  // to the output register that launches serializer cycle 0 of that window
  localparam int SLICE_LATENCY = 8;

  // cycles between ctl_start leaving the sequencer and a pass's first beat
  localparam int CODE_SETUP = 12;

  // minimum cycles between two window-ending beats of one carrier
  localparam int WINDOW_SPACING = 32;

  // edges from the slice output register to the bank write
  localparam int UPDATE_EDGES = 8;

  // coded symbols and trellis steps of one frame
  localparam int FRAME_SYMBOLS = 266;
  localparam int FRAME_STEPS = 133;

endpackage

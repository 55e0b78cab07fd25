// Frame role rotation and solve sequencing for the four partitions.
module irc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_pulse,       // synchronized rising edge of frame_sync
  input  logic        solve_en,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [7:0]  sweep_limit,
  input  logic [2:0]  pass_limit,
  input  logic        clear_overrun,
  input  logic        bist_start,        // one-cycle pulse
  input  logic        bist_busy,

  output logic        seq_cmd_valid,
  output logic [2:0]  seq_cmd,
  output logic        seq_last,
  output logic        seq_abort,
  output logic [1:0]  acc_sel,
  output logic [1:0]  slv_sel,
  output logic [1:0]  app_sel,
  output logic        app_valid,
  output logic [3:0]  ncols,
  output logic [5:0]  nrows,
  output logic [6:0]  last_lines,

  input  logic [3:0]  part_done,
  input  logic [3:0]  part_conv,
  input  logic [3:0]  part_frame_done,

  output logic [2:0]  valid_flags,
  output logic [2:0]  accum_flags,
  output logic        solving,
  output logic        overrun,
  output logic [11:0] active_width,
  output logic [11:0] active_height,
  output logic [15:0] last_sweeps
);
endmodule

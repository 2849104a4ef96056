// Reset synchronizer with synchronous assertion and release, and two later copies.
module sync_reset #(
  parameter int DELAY = 2,  // cycles from rst_sync_n to rst_delay_n, at least 2
  parameter int HOLD  = 2   // cycles that rst_hold_n stays asserted after rst_delay_n is released
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_stop_n,  // asserted with rst_sync_n, released with rst_hold_n
  output logic rst_delay_n,
  output logic rst_hold_n   // asserted with rst_delay_n, without a gap for a short pulse
);

  logic [1:0]            sync_stage;
  logic [DELAY+HOLD-1:0] delay_stage;
  logic                  hold_stage;

  // The stages have no reset of their own, so every output changes only on
  // a clock edge and can be read by logic on a related clock.
  always_ff @(posedge clk) begin
    sync_stage  <= {sync_stage[0], rst_n};
    delay_stage <= {delay_stage[DELAY+HOLD-2:0], sync_stage[1]};
    hold_stage  <= &delay_stage[DELAY+HOLD-2:DELAY-2];
  end

  // Scan test holds every copy inactive
  assign rst_sync_n  = sync_stage[1] | test_mode;
  assign rst_stop_n  = (sync_stage[1] && (&delay_stage) && hold_stage) | test_mode;
  assign rst_delay_n = delay_stage[DELAY-1] | test_mode;
  assign rst_hold_n  = hold_stage | test_mode;

endmodule

// Isolation and slice power sequence on clk.
module wcse_power
  import wcse_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic iso_request,
  input  logic any_live,
  input  logic merge_idle,
  input  logic fill_idle,
  output logic iso_requested,
  output logic [COPIES-1:0] clamp_pass,
  output logic clamp_closed,
  output logic slice_hold,
  output logic iso_done
);

  logic       iso_sync;
  logic       iso_requested_q;
  logic [1:0] settle_q;
  logic       idle_q;
  logic       clamp_enable;
  logic       clamp_enable_next;
  logic [COPIES-1:0] clamp_enable_copy;
  logic       slice_reset_hold;
  logic [3:0] release_count_q;
  logic       clamp_settled_q;
  logic       iso_done_q;
  logic       clamp_closed_q;

  wcse_sync u_iso_sync (
    .clk (clk),
    .d   (iso_request),
    .q   (iso_sync)
  );

  // REQUEST
  // The request must have been seen for four cycles before the idle flag is
  // trusted, so that an operation started in the cycle of the change has
  // reached the wave states.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_requested_q <= 1'b1;
      settle_q <= 2'd0;
      idle_q <= 1'b0;
    end else begin
      iso_requested_q <= iso_sync;
      idle_q <= !any_live && merge_idle && fill_idle;
      if (!iso_requested_q) begin
        settle_q <= 2'd0;
      end else if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  // CLAMP AND SLICE RESET
  // These flops and the clamp-enable copies stay out of the scan chains.
  always_comb begin
    clamp_enable_next = clamp_enable;
    if (iso_requested_q) begin
      if (settle_q == 2'd3 && idle_q) begin
        clamp_enable_next = 1'b1;
      end
    end else if (!slice_reset_hold && clamp_enable && (release_count_q == 4'd0)) begin
      clamp_enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_enable <= 1'b1;
      slice_reset_hold <= 1'b1;
      release_count_q <= 4'd0;
    end else begin
      clamp_enable <= clamp_enable_next;
      // The slice reset is held one cycle after the master closes, when the
      // copies close, so that no slice output moves under an open clamp.
      if (iso_requested_q) begin
        if (settle_q == 2'd3 && idle_q && clamp_enable) begin
          slice_reset_hold <= 1'b1;
        end
      end else if (slice_reset_hold) begin
        slice_reset_hold <= 1'b0;
        release_count_q <= 4'd15;
      end else if (clamp_enable && (release_count_q != 4'd0)) begin
        release_count_q <= release_count_q - 4'd1;
      end
    end
  end

  // CLAMP ENABLE COPIES
  // Each copy drives a few hundred clamps and is placed by its rf strip. The
  // copies load from the master flop itself, so that each input is one wire
  // from one flop, and they open and close one cycle after the master.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_enable_copy <= '1;
    end else begin
      clamp_enable_copy <= {COPIES{clamp_enable}};
    end
  end

  // ISO_DONE follows the copies by one more cycle, so it is never set before
  // every clamp is closed. The request decisions see the clamps as closed
  // from the edge at which the copies close until the edge at which they open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_settled_q <= 1'b1;
      iso_done_q <= 1'b1;
      clamp_closed_q <= 1'b1;
    end else begin
      clamp_settled_q <= clamp_enable;
      iso_done_q <= clamp_settled_q && slice_reset_hold;
      clamp_closed_q <= clamp_enable && !scan_mode;
    end
  end

  assign iso_requested = iso_requested_q;
  assign clamp_pass = ~clamp_enable_copy | {COPIES{scan_mode}};
  assign slice_hold = slice_reset_hold && !scan_mode;
  assign clamp_closed = clamp_closed_q;
  assign iso_done = iso_done_q;

  // CHECKS
  // The slice reset is released before any clamp opens, and ISO_DONE is set
  // only while every clamp is closed.
  // Not judged at time zero, where a random start holds any state until the reset acts.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !scan_mode && !(&clamp_enable_copy) |-> !slice_reset_hold);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) iso_done_q |-> &clamp_enable_copy);

endmodule

// Save burst requests and beat streaming toward the top.
module wcse_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,
  input  logic          save,
  input  logic [8:0]    beats,
  input  logic          half_closing,
  input  logic          half_two_bursts,
  input  logic          drain_grant,
  input  logic          drain_ready,
  input  logic          read_ok,
  input  logic [1023:0] read_data,
  output logic          read_go,
  output logic          drain_req,
  output logic          drain_valid,
  output logic [1023:0] drain_data,
  output logic          drain_last,
  output logic          done
);

  // PORT CAPTURE
  logic grant_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      grant_q <= drain_grant;
      ready_q <= drain_ready;
    end
  end

  // BURST REQUESTS
  // A half is requested as it closes, as one burst, or as two when more than 32 of
  // its rows are written.
  logic [2:0] requests_owed_q;
  logic [2:0] requests_added;
  logic       request_now;

  always_comb begin
    requests_added = '0;
    if (save && half_closing) begin
      requests_added = half_two_bursts ? 3'd2 : 3'd1;
    end
    request_now = (requests_owed_q != '0) | (requests_added != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_owed_q <= '0;
      drain_req <= 1'b0;
    end else begin
      drain_req <= request_now;
      requests_owed_q <= requests_owed_q + requests_added - {2'd0, request_now};
    end
  end

  // GRANTED BEATS
  // Each drain_ready sampled high lets exactly one beat of a granted burst out, which
  // reaches drain_valid four edges after the sample.
  logic [3:0] grants_q;
  logic [8:0] sent_q;
  logic       burst_end;
  logic       stream_end;

  always_comb begin
    stream_end = sent_q + 9'd1 == beats;
    burst_end = (sent_q[4:0] == 5'd31) | stream_end;
    read_go = save & (grants_q != '0) & ready_q & read_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_q <= '0;
      sent_q <= '0;
    end else if (clear) begin
      grants_q <= '0;
      sent_q <= '0;
    end else begin
      grants_q <= grants_q + {3'd0, grant_q} - {3'd0, read_go & burst_end};
      if (read_go) begin
        sent_q <= sent_q + 9'd1;
      end
    end
  end

  // READ PIPELINE
  // A read issued now lands in staging's read flops three edges later.
  logic [2:0] pipe_valid_q;
  logic [2:0] pipe_last_q;
  logic [2:0] pipe_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      pipe_last_q <= '0;
      pipe_end_q <= '0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      done <= 1'b0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[1:0], read_go};
      pipe_last_q <= {pipe_last_q[1:0], read_go & burst_end};
      pipe_end_q <= {pipe_end_q[1:0], read_go & stream_end};
      drain_valid <= pipe_valid_q[2];
      drain_last <= pipe_last_q[2];
      done <= pipe_end_q[2];
    end
  end

  // The port flops run on the plain clock without an enable, because a gated
  // clock launches them too late for the top. They follow staging's read
  // flops, which load only on a read.
  always_ff @(posedge clk) begin
    drain_data <= read_data;
  end

  // CHECKS
  // Not judged at time zero, where a random start holds any state until the reset acts.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) requests_owed_q <= 3'd4);

endmodule

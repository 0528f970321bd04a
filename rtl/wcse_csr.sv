// Register port on reg_clk with the commit and base handshake into clk.
module wcse_csr
  import wcse_pkg::*;
(
  input  logic          reg_clk,
  input  logic          rst_n,

  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  output logic          iso_request,
  output logic [47:0]   hdr_base,
  output logic [47:0]   data_base,
  output logic [255:0]  table_mask,
  output logic [43:0]   table_pc,
  output logic          table_valid,
  output logic          commit_request,
  output logic [3:0]    commit_bases,
  input  logic          commit_ack,
  input  logic          iso_done,
  input  logic          busy
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_CLEAR = 2'd1;
  localparam logic [1:0] S_COMMIT = 2'd2;
  localparam logic [1:0] S_ACK = 2'd3;

  logic [1:0]       state_q;
  logic             ack_q;
  logic [31:0]      rdata_q;
  logic             iso_request_q;
  logic [31:7]      hdr_low_q;
  logic [15:0]      hdr_high_q;
  logic [31:15]     data_low_q;
  logic [15:0]      data_high_q;
  logic [7:0][31:0] mask_q;
  logic [31:2]      pc_low_q;
  logic [11:0]      pc_high_q;
  logic             valid_q;
  logic             commit_request_q;
  logic [3:0]       commit_bases_q;   // HDR_LO, HDR_HI, DATA_LO, DATA_HI
  logic [3:0]       base_select;
  logic             base_write;
  logic             commit_ack_sync;
  logic             iso_done_sync;
  logic             busy_sync;
  logic             access;
  logic             commit_write;
  logic [31:0]      read_value;

  wcse_sync u_commit_ack_sync (
    .clk (reg_clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  wcse_sync u_iso_done_sync (
    .clk (reg_clk),
    .d   (iso_done),
    .q   (iso_done_sync)
  );

  wcse_sync u_busy_sync (
    .clk (reg_clk),
    .d   (busy),
    .q   (busy_sync)
  );

  assign access = (state_q == S_IDLE) && csr_req;
  assign commit_write = csr_write && (csr_addr == CSR_TABLE_COMMIT);
  assign base_select[0] = csr_write && (csr_addr == CSR_HDR_BASE_LO);
  assign base_select[1] = csr_write && (csr_addr == CSR_HDR_BASE_HI);
  assign base_select[2] = csr_write && (csr_addr == CSR_DATA_BASE_LO);
  assign base_select[3] = csr_write && (csr_addr == CSR_DATA_BASE_HI);
  assign base_write = base_select != 4'd0;

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (csr_addr[7:3] == CSR_TABLE_MASK0[7:3]) begin
      read_value = mask_q[csr_addr[2:0]];
    end else begin
      case (csr_addr)
        CSR_CTRL:         read_value = {31'd0, iso_request_q};
        CSR_STATUS:       read_value = {30'd0, busy_sync, iso_done_sync};
        CSR_HDR_BASE_LO:  read_value = {hdr_low_q, 7'd0};
        CSR_HDR_BASE_HI:  read_value = {16'd0, hdr_high_q};
        CSR_DATA_BASE_LO: read_value = {data_low_q, 15'd0};
        CSR_DATA_BASE_HI: read_value = {16'd0, data_high_q};
        CSR_TABLE_PC_LO:  read_value = {pc_low_q, 2'd0};
        CSR_TABLE_PC_HI:  read_value = {20'd0, pc_high_q};
        default:          read_value = 32'd0;
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      iso_request_q <= 1'b1;
      hdr_low_q <= '0;
      hdr_high_q <= '0;
      data_low_q <= '0;
      data_high_q <= '0;
      mask_q <= '0;
      pc_low_q <= '0;
      pc_high_q <= '0;
      valid_q <= 1'b0;
    end else if (access && csr_write) begin
      if (csr_addr[7:3] == CSR_TABLE_MASK0[7:3]) begin
        mask_q[csr_addr[2:0]] <= csr_wdata;
      end
      case (csr_addr)
        CSR_CTRL:         iso_request_q <= csr_wdata[0];
        CSR_HDR_BASE_LO:  hdr_low_q <= csr_wdata[31:7];
        CSR_HDR_BASE_HI:  hdr_high_q <= csr_wdata[15:0];
        CSR_DATA_BASE_LO: data_low_q <= csr_wdata[31:15];
        CSR_DATA_BASE_HI: data_high_q <= csr_wdata[15:0];
        CSR_TABLE_PC_LO:  pc_low_q <= csr_wdata[31:2];
        CSR_TABLE_PC_HI:  pc_high_q <= csr_wdata[11:0];
        CSR_TABLE_COMMIT: valid_q <= csr_wdata[0];
        default:          ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  // A commit, and a base write, hand over to clk through the request and
  // acknowledge pair. It first waits for the acknowledge of an earlier handshake to fall,
  // which can still be high after a reset of this domain alone.
  // A base write names the one register written, so that clk loads only that
  // part of its copy. The other parts keep their values through a reg_rst_n,
  // which clears the register-port copies only.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      ack_q <= 1'b0;
      commit_request_q <= 1'b0;
      commit_bases_q <= 4'd0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (access && (commit_write || base_write)) begin
            commit_bases_q <= base_select;
            state_q <= S_CLEAR;
          end else if (access) begin
            ack_q <= 1'b1;
            state_q <= S_ACK;
          end
        end
        S_CLEAR: begin
          if (!commit_ack_sync) begin
            commit_request_q <= 1'b1;
            state_q <= S_COMMIT;
          end
        end
        S_COMMIT: begin
          if (commit_ack_sync) begin
            commit_request_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= S_ACK;
          end
        end
        default: begin
          if (!csr_req) begin
            ack_q <= 1'b0;
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access) begin
      rdata_q <= csr_write ? 32'd0 : read_value;
    end
  end

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;
  assign iso_request = iso_request_q;
  assign hdr_base = {hdr_high_q, hdr_low_q, 7'd0};
  assign data_base = {data_high_q, data_low_q, 15'd0};
  assign table_mask = mask_q;
  assign table_pc = {pc_high_q, pc_low_q, 2'd0};
  assign table_valid = valid_q;
  assign commit_request = commit_request_q;
  assign commit_bases = commit_bases_q;

endmodule

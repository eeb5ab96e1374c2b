// Register file on clk: configuration, event counters and the clk side of the register handshake.
// A request level arrives through a synchronizer with address, direction and data held stable, and
// the answer returns as an acknowledge level with the read data in a register that no reset clears.
// Sender state is read from the scheduler with a request pulse. After a reset the request must be
// seen low once, so an access from before the reset is never taken.
module occ_reg_file
  import occ_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     request,
  input  logic                     access_write,
  input  logic [9:0]               access_addr,
  input  logic [BYTES_W-1:0]       access_wdata,
  output logic                     acknowledge,
  output logic [31:0]              read_data,
  output logic                     grant_enable,
  output logic [BYTES_W-1:0]       window,
  output logic [BYTES_W-1:0]       timeout,
  output logic [2:0]               filter_shift,
  output logic [6:0][DEPTH_W-1:0]  thresholds,
  input  logic [3:0]               degree,
  input  logic [DEPTH_W-1:0]       filtered_depth,
  input  logic [3:0]               outstanding,
  input  logic [7:0]               credits,
  input  logic                     header_event,
  input  logic [3:0]               drop_valid,
  input  logic                     grant_event,
  input  logic                     revoke_event,
  output logic                     sr_req,
  output logic [1:0]               sr_sel,
  output logic [SENDER_W-1:0]      sr_sender,
  input  logic                     sr_ack,
  input  logic [31:0]              sr_data
);

  localparam int COUNTER_W = 31;

  logic                 stale;
  logic                 sender_wait;
  logic                 abandoned;
  logic                 request_seen;
  logic                 take;
  logic                 sender_read;
  logic [31:0]          read_value;
  logic [COUNTER_W-1:0] header_count;
  logic [COUNTER_W-1:0] drop_count;
  logic [COUNTER_W-1:0] grant_count;
  logic [COUNTER_W-1:0] revoke_count;

  occ_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // access decode
  assign take = request_seen && !stale && !sender_wait && !acknowledge;

  assign sender_read = !access_write && (access_addr == REG_SENDER_GRANTED || access_addr == REG_SENDER_RECEIVED || access_addr == REG_SENDER_LAST);

  // read multiplexer; unlisted addresses read 0
  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = 32'(grant_enable);
      REG_WINDOW: read_value = 32'(window);
      REG_TIMEOUT: read_value = 32'(timeout);
      REG_FILTER: read_value = 32'(filter_shift);
      REG_DEGREE: read_value = {4'b0000, filtered_depth, 12'h000, degree};
      REG_STATUS: read_value = {16'h0000, credits, 4'h0, outstanding};
      REG_HDR_COUNT: read_value = 32'(header_count);
      REG_DROP_COUNT: read_value = 32'(drop_count);
      REG_GRANT_COUNT: read_value = 32'(grant_count);
      REG_REVOKE_COUNT: read_value = 32'(revoke_count);
      REG_SENDER_SEL: read_value = 32'(sr_sender);
      default: ;
    endcase
    for (int level = 0; level < 7; level++) begin
      if (access_addr == REG_THRESH1 + 10'(level)) begin
        read_value = 32'(thresholds[level]);
      end
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        stale <= 1'b0;
      end
      if ((take && !sender_read) || (sender_wait && sr_ack && request_seen && !abandoned)) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // A sender read whose request falls before the answer is abandoned, but it
  // still waits for the answer, so that a late one never meets a newer access.
  always_ff @(posedge clk) begin
    if (rst) begin
      sr_req <= 1'b0;
      sender_wait <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      sr_req <= take && sender_read;
      if (take && sender_read) begin
        sender_wait <= 1'b1;
      end else if (sr_ack) begin
        sender_wait <= 1'b0;
      end
      if (sr_ack) begin
        abandoned <= 1'b0;
      end else if (sender_wait && !request_seen) begin
        abandoned <= 1'b1;
      end
    end
  end

  // read data, never reset
  always_ff @(posedge clk) begin
    if (take) begin
      read_data <= read_value;
    end else if (sr_ack) begin
      read_data <= sr_data;
    end
  end

  // sender read request
  always_ff @(posedge clk) begin
    if (take) begin
      sr_sel <= 2'(access_addr - REG_SENDER_GRANTED);
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_enable <= 1'b1;
      window <= WINDOW_RESET;
      timeout <= TIMEOUT_RESET;
      filter_shift <= FILTER_RESET;
      sr_sender <= '0;
      for (int level = 0; level < 7; level++) begin
        thresholds[level] <= DEPTH_W'(512 * (level + 1));
      end
    end else if (take && access_write) begin
      case (access_addr)
        REG_CTRL: grant_enable <= access_wdata[0];
        REG_WINDOW: window <= access_wdata[BYTES_W-1:0];
        REG_TIMEOUT: timeout <= access_wdata[BYTES_W-1:0];
        REG_FILTER: filter_shift <= access_wdata[2:0];
        REG_SENDER_SEL: sr_sender <= access_wdata[SENDER_W-1:0];
        default: ;
      endcase
      for (int level = 0; level < 7; level++) begin
        if (access_addr == REG_THRESH1 + 10'(level)) begin
          thresholds[level] <= access_wdata[DEPTH_W-1:0];
        end
      end
    end
  end

  // event counters, wrapping at 2^31
  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
      drop_count <= '0;
      grant_count <= '0;
      revoke_count <= '0;
    end else begin
      if (header_event) begin
        header_count <= header_count + 1'b1;
      end
      if (|drop_valid) begin
        drop_count <= drop_count + 1'b1;
      end
      if (grant_event) begin
        grant_count <= grant_count + 1'b1;
      end
      if (revoke_event) begin
        revoke_count <= revoke_count + 1'b1;
      end
    end
  end

endmodule

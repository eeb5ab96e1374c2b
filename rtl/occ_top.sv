// Basella-OCC top: port units, overcommit control, register port and the five partitions.
// Headers and host words are registered at the pins and sent to the bank that slot[9:8]
// names. The banks feed their heads to the scheduler, whose grants are registered again at
// the north pins. The register file on clk is reached from reg_clk through level handshakes.
module occ_top
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [95:0] hdr_data,
  output logic        grant_valid,
  output logic [63:0] grant_data,
  input  logic        grant_credit,
  input  logic        hqm_valid,
  output logic        hqm_ready,
  input  logic [47:0] hqm_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic [3:0] rst_bank;
  logic       rst_sched;
  logic       rst_top;
  logic       reg_rst;

  // intake and host port
  logic                hdr_accepted;
  logic [3:0]          hdr_bank_valid;
  logic [LSLOT_W-1:0]  hdr_slot;
  logic [SENDER_W-1:0] hdr_sender;
  logic [BYTES_W-1:0]  hdr_end;
  logic [COUNT_W-1:0]  hdr_count;
  logic [DEPTH_W-1:0]  hdr_depth;
  logic [3:0]          hqm_bank_valid;
  logic                hqm_open;
  logic [LSLOT_W-1:0]  hqm_slot;
  logic [SENDER_W-1:0] hqm_sender;
  logic [BYTES_W-1:0]  hqm_length;

  // configuration and degree
  logic                    grant_enable;
  logic [BYTES_W-1:0]      window;
  logic [BYTES_W-1:0]      timeout;
  logic [2:0]              filter_shift;
  logic [6:0][DEPTH_W-1:0] thresholds;
  logic [DEPTH_W-1:0]      filtered_depth;
  logic [3:0]              degree;

  // register handshake
  logic        request;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [BYTES_W-1:0] access_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  // bank outputs
  logic [3:0]           head_valid [4];
  logic [31:0]          head_slot [4];
  logic [3:0]           head_gen [4];
  logic [35:0]          head_sender [4];
  logic [95:0]          head_remaining [4];
  logic [95:0]          head_received [4];
  logic [95:0]          head_granted [4];
  logic [3:0]           arr_valid;
  logic [LSLOT_W-1:0]   arr_slot [4];
  logic [SENDER_W-1:0]  arr_sender [4];
  logic [BYTES_W-1:0]   arr_end [4];
  logic [3:0]           cls_valid;
  logic [LSLOT_W-1:0]   cls_slot [4];
  logic [3:0]           drop_valid;
  logic [3:0]           bank_scan_out [4];

  // scheduler outputs
  logic                pick_valid;
  logic [63:0]         pick_data;
  logic                credit_in;
  logic [3:0]          gu_valid;
  logic [LSLOT_W-1:0]  gu_slot;
  logic                gu_gen;
  logic [BYTES_W-1:0]  gu_offset;
  logic                rv_valid;
  logic [SENDER_W-1:0] rv_sender;
  logic                lift_valid;
  logic [SENDER_W-1:0] lift_sender;
  logic                sr_req;
  logic [1:0]          sr_sel;
  logic [SENDER_W-1:0] sr_sender;
  logic                sr_ack;
  logic [31:0]         sr_data;
  logic [3:0]          st_outstanding;
  logic [7:0]          st_credits;
  logic                st_revoke;
  logic [3:0]          sched_scan_out;

  occ_reset u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_bank(rst_bank),
    .rst_sched(rst_sched),
    .rst_top(rst_top),
    .hdr_ready(hdr_ready),
    .hqm_ready(hqm_ready),
    .reg_rst(reg_rst)
  );

  occ_intake u_intake (
    .clk(clk),
    .rst(rst_top),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .accepted(hdr_accepted),
    .bank_valid(hdr_bank_valid),
    .slot(hdr_slot),
    .sender(hdr_sender),
    .end_offset(hdr_end),
    .count(hdr_count),
    .depth(hdr_depth)
  );

  occ_host_port u_host_port (
    .clk(clk),
    .rst(rst_top),
    .hqm_valid(hqm_valid),
    .hqm_ready(hqm_ready),
    .hqm_data(hqm_data),
    .bank_valid(hqm_bank_valid),
    .open(hqm_open),
    .slot(hqm_slot),
    .sender(hqm_sender),
    .length(hqm_length)
  );

  occ_overcommit u_overcommit (
    .clk(clk),
    .rst(rst_top),
    .sample_valid(hdr_accepted),
    .sample_depth(hdr_depth),
    .filter_shift(filter_shift),
    .thresholds(thresholds),
    .filtered_depth(filtered_depth),
    .degree(degree)
  );

  occ_grant_port u_grant_port (
    .clk(clk),
    .rst(rst_top),
    .pick_valid(pick_valid),
    .pick_data(pick_data),
    .grant_credit(grant_credit),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .credit_in(credit_in)
  );

  occ_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .clk_reset(rst_top)
  );

  occ_reg_file u_reg_file (
    .clk(clk),
    .rst(rst_top),
    .request(request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .grant_enable(grant_enable),
    .window(window),
    .timeout(timeout),
    .filter_shift(filter_shift),
    .thresholds(thresholds),
    .degree(degree),
    .filtered_depth(filtered_depth),
    .outstanding(st_outstanding),
    .credits(st_credits),
    .header_event(hdr_accepted),
    .drop_valid(drop_valid),
    .grant_event(grant_valid),
    .revoke_event(st_revoke),
    .sr_req(sr_req),
    .sr_sel(sr_sel),
    .sr_sender(sr_sender),
    .sr_ack(sr_ack),
    .sr_data(sr_data)
  );

  // partitions
  occ_bank u_bank0 (
    .clk(clk),
    .rst(rst_bank[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out[0]),
    .cfg_window(window),
    .hdr_valid(hdr_bank_valid[0]),
    .hdr_slot(hdr_slot),
    .hdr_sender(hdr_sender),
    .hdr_end(hdr_end),
    .hqm_valid(hqm_bank_valid[0]),
    .hqm_open(hqm_open),
    .hqm_slot(hqm_slot),
    .hqm_sender(hqm_sender),
    .hqm_length(hqm_length),
    .gu_valid(gu_valid[0]),
    .gu_slot(gu_slot),
    .gu_gen(gu_gen),
    .gu_offset(gu_offset),
    .rv_valid(rv_valid),
    .rv_sender(rv_sender),
    .lift_valid(lift_valid),
    .lift_sender(lift_sender),
    .head_valid(head_valid[0]),
    .head_slot(head_slot[0]),
    .head_gen(head_gen[0]),
    .head_sender(head_sender[0]),
    .head_remaining(head_remaining[0]),
    .head_received(head_received[0]),
    .head_granted(head_granted[0]),
    .arr_valid(arr_valid[0]),
    .arr_slot(arr_slot[0]),
    .arr_sender(arr_sender[0]),
    .arr_end(arr_end[0]),
    .cls_valid(cls_valid[0]),
    .cls_slot(cls_slot[0]),
    .drop_valid(drop_valid[0])
  );

  occ_bank u_bank1 (
    .clk(clk),
    .rst(rst_bank[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out[1]),
    .cfg_window(window),
    .hdr_valid(hdr_bank_valid[1]),
    .hdr_slot(hdr_slot),
    .hdr_sender(hdr_sender),
    .hdr_end(hdr_end),
    .hqm_valid(hqm_bank_valid[1]),
    .hqm_open(hqm_open),
    .hqm_slot(hqm_slot),
    .hqm_sender(hqm_sender),
    .hqm_length(hqm_length),
    .gu_valid(gu_valid[1]),
    .gu_slot(gu_slot),
    .gu_gen(gu_gen),
    .gu_offset(gu_offset),
    .rv_valid(rv_valid),
    .rv_sender(rv_sender),
    .lift_valid(lift_valid),
    .lift_sender(lift_sender),
    .head_valid(head_valid[1]),
    .head_slot(head_slot[1]),
    .head_gen(head_gen[1]),
    .head_sender(head_sender[1]),
    .head_remaining(head_remaining[1]),
    .head_received(head_received[1]),
    .head_granted(head_granted[1]),
    .arr_valid(arr_valid[1]),
    .arr_slot(arr_slot[1]),
    .arr_sender(arr_sender[1]),
    .arr_end(arr_end[1]),
    .cls_valid(cls_valid[1]),
    .cls_slot(cls_slot[1]),
    .drop_valid(drop_valid[1])
  );

  occ_bank u_bank2 (
    .clk(clk),
    .rst(rst_bank[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[0]),
    .scan_out(bank_scan_out[2]),
    .cfg_window(window),
    .hdr_valid(hdr_bank_valid[2]),
    .hdr_slot(hdr_slot),
    .hdr_sender(hdr_sender),
    .hdr_end(hdr_end),
    .hqm_valid(hqm_bank_valid[2]),
    .hqm_open(hqm_open),
    .hqm_slot(hqm_slot),
    .hqm_sender(hqm_sender),
    .hqm_length(hqm_length),
    .gu_valid(gu_valid[2]),
    .gu_slot(gu_slot),
    .gu_gen(gu_gen),
    .gu_offset(gu_offset),
    .rv_valid(rv_valid),
    .rv_sender(rv_sender),
    .lift_valid(lift_valid),
    .lift_sender(lift_sender),
    .head_valid(head_valid[2]),
    .head_slot(head_slot[2]),
    .head_gen(head_gen[2]),
    .head_sender(head_sender[2]),
    .head_remaining(head_remaining[2]),
    .head_received(head_received[2]),
    .head_granted(head_granted[2]),
    .arr_valid(arr_valid[2]),
    .arr_slot(arr_slot[2]),
    .arr_sender(arr_sender[2]),
    .arr_end(arr_end[2]),
    .cls_valid(cls_valid[2]),
    .cls_slot(cls_slot[2]),
    .drop_valid(drop_valid[2])
  );

  occ_bank u_bank3 (
    .clk(clk),
    .rst(rst_bank[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[1]),
    .scan_out(bank_scan_out[3]),
    .cfg_window(window),
    .hdr_valid(hdr_bank_valid[3]),
    .hdr_slot(hdr_slot),
    .hdr_sender(hdr_sender),
    .hdr_end(hdr_end),
    .hqm_valid(hqm_bank_valid[3]),
    .hqm_open(hqm_open),
    .hqm_slot(hqm_slot),
    .hqm_sender(hqm_sender),
    .hqm_length(hqm_length),
    .gu_valid(gu_valid[3]),
    .gu_slot(gu_slot),
    .gu_gen(gu_gen),
    .gu_offset(gu_offset),
    .rv_valid(rv_valid),
    .rv_sender(rv_sender),
    .lift_valid(lift_valid),
    .lift_sender(lift_sender),
    .head_valid(head_valid[3]),
    .head_slot(head_slot[3]),
    .head_gen(head_gen[3]),
    .head_sender(head_sender[3]),
    .head_remaining(head_remaining[3]),
    .head_received(head_received[3]),
    .head_granted(head_granted[3]),
    .arr_valid(arr_valid[3]),
    .arr_slot(arr_slot[3]),
    .arr_sender(arr_sender[3]),
    .arr_end(arr_end[3]),
    .cls_valid(cls_valid[3]),
    .cls_slot(cls_slot[3]),
    .drop_valid(drop_valid[3])
  );

  occ_sched u_sched (
    .clk(clk),
    .rst(rst_sched),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[3]),
    .scan_out(sched_scan_out),
    .cfg_window(window),
    .cfg_timeout(timeout),
    .cfg_grant_en(grant_enable),
    .degree(degree),
    .bank0_head_valid(head_valid[0]),
    .bank0_head_slot(head_slot[0]),
    .bank0_head_gen(head_gen[0]),
    .bank0_head_sender(head_sender[0]),
    .bank0_head_remaining(head_remaining[0]),
    .bank0_head_received(head_received[0]),
    .bank0_head_granted(head_granted[0]),
    .bank0_arr_valid(arr_valid[0]),
    .bank0_arr_slot(arr_slot[0]),
    .bank0_arr_sender(arr_sender[0]),
    .bank0_arr_end(arr_end[0]),
    .bank0_cls_valid(cls_valid[0]),
    .bank0_cls_slot(cls_slot[0]),
    .bank1_head_valid(head_valid[1]),
    .bank1_head_slot(head_slot[1]),
    .bank1_head_gen(head_gen[1]),
    .bank1_head_sender(head_sender[1]),
    .bank1_head_remaining(head_remaining[1]),
    .bank1_head_received(head_received[1]),
    .bank1_head_granted(head_granted[1]),
    .bank1_arr_valid(arr_valid[1]),
    .bank1_arr_slot(arr_slot[1]),
    .bank1_arr_sender(arr_sender[1]),
    .bank1_arr_end(arr_end[1]),
    .bank1_cls_valid(cls_valid[1]),
    .bank1_cls_slot(cls_slot[1]),
    .bank2_head_valid(head_valid[2]),
    .bank2_head_slot(head_slot[2]),
    .bank2_head_gen(head_gen[2]),
    .bank2_head_sender(head_sender[2]),
    .bank2_head_remaining(head_remaining[2]),
    .bank2_head_received(head_received[2]),
    .bank2_head_granted(head_granted[2]),
    .bank2_arr_valid(arr_valid[2]),
    .bank2_arr_slot(arr_slot[2]),
    .bank2_arr_sender(arr_sender[2]),
    .bank2_arr_end(arr_end[2]),
    .bank2_cls_valid(cls_valid[2]),
    .bank2_cls_slot(cls_slot[2]),
    .bank3_head_valid(head_valid[3]),
    .bank3_head_slot(head_slot[3]),
    .bank3_head_gen(head_gen[3]),
    .bank3_head_sender(head_sender[3]),
    .bank3_head_remaining(head_remaining[3]),
    .bank3_head_received(head_received[3]),
    .bank3_head_granted(head_granted[3]),
    .bank3_arr_valid(arr_valid[3]),
    .bank3_arr_slot(arr_slot[3]),
    .bank3_arr_sender(arr_sender[3]),
    .bank3_arr_end(arr_end[3]),
    .bank3_cls_valid(cls_valid[3]),
    .bank3_cls_slot(cls_slot[3]),
    .in_valid(hdr_accepted),
    .in_sender(hdr_sender),
    .in_count(hdr_count),
    .credit_in(credit_in),
    .grant_valid(pick_valid),
    .grant_data(pick_data),
    .gu_valid(gu_valid),
    .gu_slot(gu_slot),
    .gu_gen(gu_gen),
    .gu_offset(gu_offset),
    .rv_valid(rv_valid),
    .rv_sender(rv_sender),
    .lift_valid(lift_valid),
    .lift_sender(lift_sender),
    .sr_req(sr_req),
    .sr_sel(sr_sel),
    .sr_sender(sr_sender),
    .sr_ack(sr_ack),
    .sr_data(sr_data),
    .st_outstanding(st_outstanding),
    .st_credits(st_credits),
    .st_revoke(st_revoke)
  );

  // scan chains: 0 to 3 through bank0 and bank2, 4 to 7 through bank1, bank3 and the scheduler
  assign scan_out = {sched_scan_out, bank_scan_out[2]};

endmodule

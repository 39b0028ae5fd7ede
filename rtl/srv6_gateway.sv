// Geneve-to-SRv6 gateway stage: LANES header lanes and their APB register and table access.
// Each port reset is synchronized in its own domain. The core reset reaches the register
// block through one register and each lane through two registers of its own, and the APB side
// learns that the core is in reset through a synchronizer. Table accesses cross from APB to
// the core in a four-phase request and acknowledge handshake and are copied into a register
// stage beside the target lane.
module srv6_gateway #(
  parameter int LANES = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [LANES-1:0]     hdr_in_tvalid,
  output logic [LANES-1:0]     hdr_in_tready,
  input  logic [320*LANES-1:0] hdr_in_tdata,
  input  logic [64*LANES-1:0]  hdr_in_tuser,

  output logic [LANES-1:0]     hdr_out_tvalid,
  input  logic [LANES-1:0]     hdr_out_tready,
  output logic [LANES-1:0]     hdr_out_tlast,
  output logic [512*LANES-1:0] hdr_out_tdata,
  output logic [64*LANES-1:0]  hdr_out_tuser,

  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [19:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic [8*LANES:0]     scan_in,
  output logic [8*LANES:0]     scan_out
);

  // Resets
  logic core_reset_synced;
  logic core_reset;
  logic register_reset;
  logic apb_reset;

  reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_synced)
  );

  // The configuration registers and the staging register take a copy of core_reset of their
  // own, which keeps more than two hundred loads off the register that the crossing reads.
  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_synced;
    register_reset <= core_reset_synced;
  end

  reset_sync u_apb_reset_sync (
    .clk     (apb_clk),
    .reset_n (apb_rst_n),
    .reset   (apb_reset)
  );

  // APB side of the crossing
  logic        request;
  logic        request_write;
  logic [19:2] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  apb_bridge u_apb_bridge (
    .clk             (apb_clk),
    .reset           (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_reset      (core_reset)
  );

  // Core side of the crossing and the registers
  logic [7:0]           hop_limit;
  logic [127:0]         source_address;
  logic [128*LANES-1:0] counter_values;
  logic [LANES-1:0]     issue;
  logic                 cancel;
  logic                 issue_write;
  logic [3:0]           issue_table;
  logic [7:0]           issue_index;
  logic [1:0]           issue_word;
  logic [127:0]         issue_wdata;
  logic [LANES-1:0]     reply;
  logic [LANES-1:0]     reply_error;
  logic [32*LANES-1:0]  reply_word;

  access_control #(
    .LANES (LANES)
  ) u_access_control (
    .clk             (core_clk),
    .reset           (core_reset),
    .register_reset  (register_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .hop_limit       (hop_limit),
    .source_address  (source_address),
    .counter_values  (counter_values),
    .issue           (issue),
    .cancel          (cancel),
    .issue_write     (issue_write),
    .issue_table     (issue_table),
    .issue_index     (issue_index),
    .issue_word      (issue_word),
    .issue_wdata     (issue_wdata),
    .reply           (reply),
    .reply_error     (reply_error),
    .reply_word      (reply_word)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         lane_reset_next;
    logic         lane_reset;
    logic         counter_reset;
    logic         access_request;
    logic         access_write;
    logic [3:0]   access_table;
    logic [7:0]   access_index;
    logic [127:0] access_wdata;
    logic         access_done;
    logic         access_error;
    logic [127:0] access_rdata;
    logic         count_header;
    logic         count_miss;
    logic         count_flagged;
    logic         count_timeout;

    // Reset distribution
    // lane_reset_next equals core_reset, but each lane has its own beside it, because the output
    // valid register is cleared by it one cycle ahead of the lane. The counters get their own copy
    // of the lane reset. These are equal registers, which synthesis must keep.
    always_ff @(posedge core_clk) begin
      lane_reset_next <= core_reset_synced;
      lane_reset <= lane_reset_next;
      counter_reset <= lane_reset_next;
    end

    lane_access_stage u_access_stage (
      .clk            (core_clk),
      .reset          (lane_reset),
      .issue          (issue[lane]),
      .cancel         (cancel),
      .issue_write    (issue_write),
      .issue_table    (issue_table),
      .issue_index    (issue_index),
      .issue_word     (issue_word),
      .issue_wdata    (issue_wdata),
      .reply          (reply[lane]),
      .reply_error    (reply_error[lane]),
      .reply_word     (reply_word[32*lane +: 32]),
      .access_request (access_request),
      .access_write   (access_write),
      .access_table   (access_table),
      .access_index   (access_index),
      .access_wdata   (access_wdata),
      .access_done    (access_done),
      .access_error   (access_error),
      .access_rdata   (access_rdata)
    );

    lane_counters u_counters (
      .clk            (core_clk),
      .reset          (counter_reset),
      .count_header   (count_header),
      .count_miss     (count_miss),
      .count_flagged  (count_flagged),
      .count_timeout  (count_timeout),
      .counter_values (counter_values[128*lane +: 128])
    );

    gateway_lane u_lane (
      .clk            (core_clk),
      .reset          (lane_reset),
      .reset_next     (lane_reset_next),
      .scan_en        (scan_en),
      .hdr_in_tvalid  (hdr_in_tvalid[lane]),
      .hdr_in_tready  (hdr_in_tready[lane]),
      .hdr_in_tdata   (hdr_in_tdata[320*lane +: 320]),
      .hdr_in_tuser   (hdr_in_tuser[64*lane +: 64]),
      .hdr_out_tvalid (hdr_out_tvalid[lane]),
      .hdr_out_tready (hdr_out_tready[lane]),
      .hdr_out_tlast  (hdr_out_tlast[lane]),
      .hdr_out_tdata  (hdr_out_tdata[512*lane +: 512]),
      .hdr_out_tuser  (hdr_out_tuser[64*lane +: 64]),
      .hop_limit      (hop_limit),
      .source_address (source_address),
      .access_request (access_request),
      .access_write   (access_write),
      .access_table   (access_table),
      .access_index   (access_index),
      .access_wdata   (access_wdata),
      .access_done    (access_done),
      .access_error   (access_error),
      .access_rdata   (access_rdata),
      .count_header   (count_header),
      .count_miss     (count_miss),
      .count_flagged  (count_flagged),
      .count_timeout  (count_timeout)
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

// Core half of the register crossing, with the registers, the staging register and the
// address decode. An access starts when the synchronized request rises, copies the held
// command from the APB side, decodes it and then either completes here (registers, staging,
// errors) or is issued to one lane and waits for that lane's reply. The result is held for the
// APB side while the acknowledge is high. After a core reset we act on a request only once we
// have seen it low, and a lane access is cancelled when the request falls before the reply.
module access_control #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 register_reset,

  input  logic                 request,
  input  logic                 request_write,
  input  logic [19:2]          request_address,
  input  logic [31:0]          request_wdata,
  output logic                 acknowledge,
  output logic [31:0]          response_data,
  output logic                 response_error,

  output logic [7:0]           hop_limit,
  output logic [127:0]         source_address,
  input  logic [128*LANES-1:0] counter_values,

  output logic [LANES-1:0]     issue,
  output logic                 cancel,
  output logic                 issue_write,
  output logic [3:0]           issue_table,
  output logic [7:0]           issue_index,
  output logic [1:0]           issue_word,
  output logic [127:0]         issue_wdata,
  input  logic [LANES-1:0]     reply,
  input  logic [LANES-1:0]     reply_error,
  input  logic [32*LANES-1:0]  reply_word
);

`ifdef SRH_THIRD_TLV
  localparam logic [7:0] REVISION = 8'd1;
`else
  localparam logic [7:0] REVISION = 8'd0;
`endif

  localparam logic [31:0] ID_VALUE = {16'h5336, REVISION, 8'(LANES)};
  localparam int COUNTERS = 4 * LANES;
  localparam int SOURCES = 6 + COUNTERS;

  // Read sources, in this order
  localparam int READ_ID = 0;
  localparam int READ_HOP_LIMIT = 1;
  localparam int READ_SOURCE_ADDRESS = 2;
  localparam int READ_COUNTER = 6;

  // Word offsets in the register region
  localparam logic [13:0] OFFSET_HOP_LIMIT = 14'h001;
  localparam logic [13:0] OFFSET_SOURCE_ADDRESS = 14'h004;
  localparam logic [13:0] OFFSET_COUNTER = 14'h040;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_LANE,
    STATE_ACKNOWLEDGE
  } state_type;

  state_type state;
  logic request_synced;
  logic request_seen_low;
  logic start;

  logic        command_write;
  logic [19:2] command_address;
  logic [31:0] command_wdata;

  logic [7:0]  hop_limit_value;
  logic [31:0] source_value [4];
  logic [31:0] staging [3];

  // Request synchronizer
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset)
      request_seen_low <= 1'b0;
    else if (!request_synced)
      request_seen_low <= 1'b1;
  end

  assign start = state == STATE_IDLE && request_synced && request_seen_low;

  // Command copy
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= request_write;
      command_address <= request_address;
      command_wdata <= request_wdata;
    end
  end

  // Address fields
  logic [3:0]  region;
  logic [13:0] offset;
  logic [3:0]  table_number;
  logic [1:0]  word;

  assign region = command_address[19:16];
  assign offset = command_address[15:2];
  assign table_number = command_address[15:12];
  assign word = command_address[3:2];

  // Register decode
  logic                register_region;
  logic                select_id;
  logic                select_hop_limit;
  logic [3:0]          select_source;
  logic [COUNTERS-1:0] select_counter;
  logic                register_hit;
  logic                read_only;

  assign register_region = region == 4'd0;
  assign select_id = register_region && offset == 14'd0;
  assign select_hop_limit = register_region && offset == OFFSET_HOP_LIMIT;

  for (genvar k = 0; k < 4; k++) begin : g_select_source
    assign select_source[k] = register_region && offset == OFFSET_SOURCE_ADDRESS + 14'(k);
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_select_counter
    assign select_counter[n] = register_region && offset == OFFSET_COUNTER + 14'(n);
  end

  assign register_hit = select_id || select_hop_limit || |select_source || |select_counter;
  assign read_only = select_id || |select_counter;

  // Table decode
  logic [LANES-1:0] select_lane;
  logic             class_map;
  logic             last_word;
  logic             table_hit;
  logic             staging_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select_lane
    assign select_lane[lane] = region == 4'(lane + 1);
  end

  assign class_map = table_number == 4'd8;
  assign last_word = class_map ? word == 2'd3 : word == 2'd1;
  assign table_hit = |select_lane && table_number <= 4'd8 && (class_map || !word[1]);
  assign staging_write = command_write && !last_word;

  // Decoded access
  logic                decoded_error;
  logic [SOURCES-1:0]  decoded_read;
  logic                decoded_hop_limit_write;
  logic [3:0]          decoded_source_write;
  logic [2:0]          decoded_staging_write;
  logic [LANES-1:0]    decoded_lane;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      decoded_error <= !(table_hit || (register_hit && !(command_write && read_only)));
      decoded_read <= command_write ? '0 : {select_counter, select_source, select_hop_limit, select_id};
      decoded_hop_limit_write <= command_write && select_hop_limit;
      decoded_source_write <= command_write ? select_source : 4'd0;
      for (int slot = 0; slot < 3; slot++)
        decoded_staging_write[slot] <= table_hit && staging_write && word == 2'(slot);
      decoded_lane <= (table_hit && !staging_write) ? select_lane : '0;
    end
  end

  // Registers and staging
  always_ff @(posedge clk) begin
    if (register_reset) begin
      hop_limit_value <= 8'd64;
      for (int k = 0; k < 4; k++)
        source_value[k] <= '0;
      for (int slot = 0; slot < 3; slot++)
        staging[slot] <= '0;
    end else if (state == STATE_EXECUTE) begin
      if (decoded_hop_limit_write)
        hop_limit_value <= command_wdata[7:0];
      for (int k = 0; k < 4; k++)
        if (decoded_source_write[k])
          source_value[k] <= command_wdata;
      for (int slot = 0; slot < 3; slot++)
        if (decoded_staging_write[slot])
          staging[slot] <= command_wdata;
    end
  end

  assign hop_limit = hop_limit_value;
  assign source_address = {source_value[0], source_value[1], source_value[2], source_value[3]};

  // Register read
  logic [31:0] read_source [SOURCES];
  logic [31:0] register_value;

  assign read_source[READ_ID] = ID_VALUE;
  assign read_source[READ_HOP_LIMIT] = {24'd0, hop_limit_value};

  for (genvar k = 0; k < 4; k++) begin : g_read_source
    assign read_source[READ_SOURCE_ADDRESS + k] = source_value[k];
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_read_counter
    assign read_source[READ_COUNTER + n] = counter_values[32*n +: 32];
  end

  always_comb begin
    register_value = '0;
    for (int i = 0; i < SOURCES; i++)
      register_value = register_value | (read_source[i] & {32{decoded_read[i]}});
  end

  // Lane issue
  // A commit takes the last word from the command and the lower words from the staging
  // register. 64-bit tables use bits 63:0, so bits 63:32 switch between the two layouts.
  logic lane_access;

  assign lane_access = |decoded_lane;
  assign issue = (state == STATE_EXECUTE && request_synced) ? decoded_lane : '0;
  assign cancel = state == STATE_LANE && !request_synced;
  assign issue_write = command_write;
  assign issue_table = table_number;
  assign issue_index = command_address[11:4];
  assign issue_word = word;
  assign issue_wdata = {command_wdata, staging[2], class_map ? staging[1] : command_wdata, staging[0]};

  // Lane reply
  logic        lane_reply;
  logic        lane_error;
  logic [31:0] lane_word;

  always_comb begin
    lane_reply = 1'b0;
    lane_error = 1'b0;
    lane_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reply = lane_reply | (reply[lane] & decoded_lane[lane]);
      lane_error = lane_error | (reply_error[lane] & decoded_lane[lane]);
      lane_word = lane_word | (reply_word[32*lane +: 32] & {32{decoded_lane[lane]}});
    end
  end

  // Response, held for the APB side while the acknowledge is high
  logic register_finish;
  logic lane_finish;

  assign register_finish = state == STATE_EXECUTE && !lane_access;
  assign lane_finish = state == STATE_LANE && lane_reply;

  always_ff @(posedge clk) begin
    if (register_finish) begin
      response_data <= register_value;
      response_error <= decoded_error;
    end else if (lane_finish) begin
      response_data <= (command_write || lane_error) ? 32'd0 : lane_word;
      response_error <= lane_error;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE:
          if (start)
            state <= STATE_DECODE;
        STATE_DECODE:
          state <= STATE_EXECUTE;
        STATE_EXECUTE:
          if (!request_synced) begin
            state <= STATE_IDLE;
          end else if (lane_access) begin
            state <= STATE_LANE;
          end else begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        STATE_LANE:
          if (!request_synced) begin
            state <= STATE_IDLE;
          end else if (lane_reply) begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        STATE_ACKNOWLEDGE:
          if (!request_synced) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
      endcase
    end
  end

endmodule

// One lane of the gateway: input stage, option walker, VNI resolver, SRH assembler, output
// stage, and the table port in front of the lane's nine SRAMs.
module gateway_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,

  input  logic         hdr_in_tvalid,
  output logic         hdr_in_tready,
  input  logic [319:0] hdr_in_tdata,
  input  logic [63:0]  hdr_in_tuser,

  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  output logic         hdr_out_tlast,
  output logic [511:0] hdr_out_tdata,
  output logic [63:0]  hdr_out_tuser,

  input  logic [7:0]   hop_limit,
  input  logic [127:0] source_address,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [3:0]   access_table,
  input  logic [7:0]   access_index,
  input  logic [127:0] access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [127:0] access_rdata,

  output logic         count_header,
  output logic         count_miss,
  output logic         count_flagged,
  output logic         count_timeout
);

  // Pipeline control
  logic         advance;
  logic         freeze_next;
  logic [12:0]  stage_valid;
  logic [12:1]  stage_load;
  logic [319:0] window;
  logic [63:0]  metadata;

  input_stage u_input (
    .clk           (clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .scan_en       (scan_en),
    .advance       (advance),
    .freeze_next   (freeze_next),
    .hdr_in_tvalid (hdr_in_tvalid),
    .hdr_in_tready (hdr_in_tready),
    .hdr_in_tdata  (hdr_in_tdata),
    .hdr_in_tuser  (hdr_in_tuser),
    .window        (window),
    .metadata      (metadata),
    .stage_valid   (stage_valid),
    .stage_load    (stage_load)
  );

  // VNI resolver
  logic         vni_read;
  logic [31:0]  vni_address;
  logic         list_read;
  logic [7:0]   class_address;
  logic [7:0]   sid_address;
  logic [255:0] vni_read_data;
  logic [127:0] class_read_data;
  logic [255:0] sid_read_data;
  logic         list_read_done;
  logic         miss;
  logic [7:0]   vrf;
  logic         two_carriers;
  logic [127:0] carrier_a;
  logic [127:0] carrier_b;

  vni_resolver u_resolver (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .stage_valid    (stage_valid),
    .stage_load     (stage_load),
    .vni            ({window[39:32], window[47:40], window[55:48]}),
    .vni_read       (vni_read),
    .vni_address    (vni_address),
    .list_read      (list_read),
    .class_address  (class_address),
    .sid_address    (sid_address),
    .vni_read_data  (vni_read_data),
    .sid_read_data  (sid_read_data),
    .list_read_done (list_read_done),
    .miss           (miss),
    .vrf            (vrf),
    .two_carriers   (two_carriers),
    .carrier_a      (carrier_a),
    .carrier_b      (carrier_b)
  );

  // Option walker
  logic [223:0]    option_data;
  logic [2:0]      tlv_present;
  logic [2:0][2:0] tlv_start;
  logic [2:0][2:0] tlv_length;
  logic [2:0][7:0] tlv_type;
  logic            flow_label_found;
  logic [19:0]     flow_label;
  logic            walk_malformed;
  logic            walk_truncated;
  logic            critical_unknown;

  option_walker u_walker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .stage_load       (stage_load),
    .options          (window[319:64]),
    .option_words     (window[5:0]),
    .class_read_data  (class_read_data),
    .list_read_done   (list_read_done),
    .miss             (miss),
    .option_data      (option_data),
    .tlv_present      (tlv_present),
    .tlv_start        (tlv_start),
    .tlv_length       (tlv_length),
    .tlv_type         (tlv_type),
    .flow_label_found (flow_label_found),
    .flow_label       (flow_label),
    .walk_malformed   (walk_malformed),
    .walk_truncated   (walk_truncated),
    .critical_unknown (critical_unknown)
  );

  // SRH assembler
  logic [511:0] beat_data;
  logic [63:0]  beat_user;

  srh_assembler u_assembler (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .stage_valid      (stage_valid),
    .stage_load       (stage_load),
    .version          (window[7:6]),
    .protocol_type    ({window[23:16], window[31:24]}),
    .metadata         (metadata),
    .miss             (miss),
    .vrf              (vrf),
    .two_carriers     (two_carriers),
    .carrier_a        (carrier_a),
    .carrier_b        (carrier_b),
    .option_data      (option_data),
    .tlv_present      (tlv_present),
    .tlv_start        (tlv_start),
    .tlv_length       (tlv_length),
    .tlv_type         (tlv_type),
    .flow_label_found (flow_label_found),
    .flow_label       (flow_label),
    .walk_malformed   (walk_malformed),
    .walk_truncated   (walk_truncated),
    .critical_unknown (critical_unknown),
    .hop_limit        (hop_limit),
    .source_address   (source_address),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .count_header     (count_header),
    .count_miss       (count_miss),
    .count_flagged    (count_flagged)
  );

  // Output stage
  // A header in stage 11 gives beat 0 on its next advance and beat 1 on the one after
  output_stage u_output (
    .clk            (clk),
    .reset          (reset),
    .reset_next     (reset_next),
    .scan_en        (scan_en),
    .advance        (advance),
    .freeze_next    (freeze_next),
    .beat_due       (stage_valid[11] || stage_valid[12]),
    .beat_last      (stage_valid[12]),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tlast  (hdr_out_tlast),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser)
  );

  // Table port
  logic [3:0]   vni_enable;
  logic [3:0]   vni_write_enable;
  logic [31:0]  vni_ram_address;
  logic         class_enable;
  logic         class_write_enable;
  logic [7:0]   class_ram_address;
  logic [3:0]   sid_enable;
  logic [3:0]   sid_write_enable;
  logic [31:0]  sid_ram_address;
  logic [127:0] write_data;

  lane_table_port u_table_port (
    .clk                (clk),
    .reset              (reset),
    .vni_read           (vni_read),
    .vni_address        (vni_address),
    .list_read          (list_read),
    .class_address      (class_address),
    .sid_address        (sid_address),
    .vni_enable         (vni_enable),
    .vni_write_enable   (vni_write_enable),
    .vni_ram_address    (vni_ram_address),
    .class_enable       (class_enable),
    .class_write_enable (class_write_enable),
    .class_ram_address  (class_ram_address),
    .sid_enable         (sid_enable),
    .sid_write_enable   (sid_write_enable),
    .sid_ram_address    (sid_ram_address),
    .write_data         (write_data),
    .vni_read_data      (vni_read_data),
    .class_read_data    (class_read_data),
    .sid_read_data      (sid_read_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_table       (access_table),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .count_timeout      (count_timeout)
  );

  // SRAMs
  for (genvar w = 0; w < 4; w++) begin : g_vni
    sram_256x64 u_vni_ram (
      .clk          (clk),
      .enable       (vni_enable[w]),
      .write_enable (vni_write_enable[w]),
      .address      (vni_ram_address[8*w +: 8]),
      .write_data   (write_data[63:0]),
      .read_data    (vni_read_data[64*w +: 64])
    );
  end

  sram_256x128 u_class_ram (
    .clk          (clk),
    .enable       (class_enable),
    .write_enable (class_write_enable),
    .address      (class_ram_address),
    .write_data   (write_data),
    .read_data    (class_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_sid
    sram_256x64 u_sid_ram (
      .clk          (clk),
      .enable       (sid_enable[b]),
      .write_enable (sid_write_enable[b]),
      .address      (sid_ram_address[8*b +: 8]),
      .write_data   (write_data[63:0]),
      .read_data    (sid_read_data[64*b +: 64])
    );
  end

endmodule

// Outer IPv6 header and SRH of one header, in two beats.
// Beat 0 has a fixed layout, and every variable offset lies in beat 1, where the TLVs are packed
// from byte 0 of a 32-byte block that follows Segment List[1] or starts the beat. Stage 7 turns
// the options taken into TLV offsets and one rotation of the option words for each TLV, and
// stage 9 rotates, masks and merges them into the block. The beats are muxed from stage 11 as
// they leave.
module srh_assembler (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            advance,
  input  logic [12:0]     stage_valid,
  input  logic [12:1]     stage_load,

  input  logic [1:0]      version,
  input  logic [15:0]     protocol_type,
  input  logic [63:0]     metadata,

  input  logic            miss,
  input  logic [7:0]      vrf,
  input  logic            two_carriers,
  input  logic [127:0]    carrier_a,
  input  logic [127:0]    carrier_b,

  input  logic [223:0]    option_data,
  input  logic [2:0]      tlv_present,
  input  logic [2:0][2:0] tlv_start,
  input  logic [2:0][2:0] tlv_length,
  input  logic [2:0][7:0] tlv_type,
  input  logic            flow_label_found,
  input  logic [19:0]     flow_label,
  input  logic            walk_malformed,
  input  logic            walk_truncated,
  input  logic            critical_unknown,

  input  logic [7:0]      hop_limit,
  input  logic [127:0]    source_address,

  output logic [511:0]    beat_data,
  output logic [63:0]     beat_user,
  output logic            count_header,
  output logic            count_miss,
  output logic            count_flagged
);

`ifdef SRH_THIRD_TLV
  localparam int TLVS = 3;
`else
  localparam int TLVS = 2;
`endif

  // Select copies, one for each 32-bit group of the TLV block and of the beat
  localparam int BLOCK_GROUPS = 8;
  localparam int BEAT_GROUPS = 16;

  // A big-endian value placed at increasing byte addresses of a beat
  function automatic logic [127:0] byte_order(input logic [127:0] value);
    for (int i = 0; i < 16; i++)
      byte_order[8*i +: 8] = value[120 - 8*i +: 8];
  endfunction

  // Rotate toward byte 0 by 4 x coarse + fine 2-byte steps, both given one-hot for each 32-bit
  // group of the result
  function automatic logic [255:0] rotate_halfwords(input logic [255:0] value,
                                                     input logic [BLOCK_GROUPS-1:0][3:0] coarse,
                                                     input logic [BLOCK_GROUPS-1:0][3:0] fine);
    logic [511:0] doubled;
    logic [255:0] partial;
    logic [255:0] rotated;
    doubled = {value, value};
    partial = '0;
    for (int g = 0; g < BLOCK_GROUPS; g++)
      for (int q = 0; q < 4; q++)
        partial[32*g +: 32] = partial[32*g +: 32] | (doubled[64*q + 32*g +: 32] & {32{coarse[g][q]}});
    doubled = {partial, partial};
    rotated = '0;
    for (int g = 0; g < BLOCK_GROUPS; g++)
      for (int q = 0; q < 4; q++)
        rotated[32*g +: 32] = rotated[32*g +: 32] | (doubled[16*q + 32*g +: 32] & {32{fine[g][q]}});
    return rotated;
  endfunction

  // Stage gates
  logic stage1_clk;
  logic stage3_clk;
  logic stage5_clk;
  logic stage7_clk;
  logic stage9_clk;
  logic stage11_clk;

  clock_gate u_stage1_gate (.clk(clk), .enable(stage_load[1]), .test_enable(scan_en), .gated_clk(stage1_clk));
  clock_gate u_stage3_gate (.clk(clk), .enable(stage_load[3]), .test_enable(scan_en), .gated_clk(stage3_clk));
  clock_gate u_stage5_gate (.clk(clk), .enable(stage_load[5]), .test_enable(scan_en), .gated_clk(stage5_clk));
  clock_gate u_stage7_gate (.clk(clk), .enable(stage_load[7]), .test_enable(scan_en), .gated_clk(stage7_clk));
  clock_gate u_stage9_gate (.clk(clk), .enable(stage_load[9]), .test_enable(scan_en), .gated_clk(stage9_clk));
  clock_gate u_stage11_gate (.clk(clk), .enable(stage_load[11]), .test_enable(scan_en), .gated_clk(stage11_clk));

  // Fixed fields
  logic [7:0] next_header;
  logic       header_malformed;

  always_comb begin
    header_malformed = version != 2'd0;
    case (protocol_type)
      16'h6558: next_header = 8'd143;
      16'h0800: next_header = 8'd4;
      16'h86DD: next_header = 8'd41;
      default: begin
        next_header = 8'd59;
        header_malformed = 1'b1;
      end
    endcase
  end

  // Stages 1 and 3
  logic [7:0]  next_header_1;
  logic        malformed_1;
  logic [63:0] metadata_1;
  logic [7:0]  next_header_3;
  logic        malformed_3;
  logic [63:0] metadata_3;

  always_ff @(posedge stage1_clk) begin
    next_header_1 <= next_header;
    malformed_1 <= header_malformed;
    metadata_1 <= metadata;
  end

  always_ff @(posedge stage3_clk) begin
    next_header_3 <= next_header_1;
    malformed_3 <= malformed_1;
    metadata_3 <= metadata_1;
  end

  // Stage 5
  logic [7:0]   next_header_5;
  logic         malformed_5;
  logic [63:0]  metadata_5;
  logic         miss_5;
  logic [7:0]   vrf_5;
  logic         two_carriers_5;
  logic [127:0] carrier_a_5;
  logic [127:0] carrier_b_5;

  always_ff @(posedge stage5_clk) begin
    next_header_5 <= next_header_3;
    malformed_5 <= malformed_3;
    metadata_5 <= metadata_3;
    miss_5 <= miss;
    vrf_5 <= vrf;
    two_carriers_5 <= two_carriers;
    carrier_a_5 <= carrier_a;
    carrier_b_5 <= carrier_b;
  end

  // TLV offsets and rotations
  // TLV k starts at byte offset[k] with its type and length, and its data follow from byte
  // offset[k] + 2. Each TLV is 2 + 4n bytes long, so all offsets are even and the padding is 0,
  // 2, 4 or 6 bytes, never a Pad1.
  logic [TLVS-1:0][4:0] tlv_bytes;
  logic [TLVS-1:0][4:0] tlv_offset;
  logic [TLVS-1:0][4:0] tlv_end;
  logic [TLVS-1:0][3:0] rotation;
  logic [5:0]           tlv_total;
  logic [2:0]           padded_words;

  always_comb begin
    logic [4:0] offset;
    offset = '0;
    for (int k = 0; k < TLVS; k++) begin
      tlv_bytes[k] = tlv_present[k] ? {tlv_length[k], 2'b10} : 5'd0;
      tlv_offset[k] = offset;
      offset = offset + tlv_bytes[k];
      tlv_end[k] = offset;
    end
    tlv_total = 6'(offset);
    padded_words = 3'((tlv_total + 6'd7) >> 3);
    // Data of option word start + 1 go to 2-byte step offset / 2 + 1
    for (int k = 0; k < TLVS; k++)
      rotation[k] = 4'({tlv_start[k], 1'b1}) - tlv_offset[k][4:1];
  end

  // Stage 7
  logic [TLVS-1:0]      present_7;
  logic [TLVS-1:0][3:0] rotation_7;
  logic [TLVS-1:0][3:0] tlv_step_7;
  logic [TLVS-1:0][3:0] tlv_end_step_7;
  logic [TLVS-1:0][2:0] tlv_length_7;
  logic [TLVS-1:0][7:0] tlv_type_7;
  logic [3:0]           tlv_total_steps_7;
  logic [2:0]           padded_words_7;
  logic [223:0]         option_data_7;
  logic [7:0]           next_header_7;
  logic                 malformed_7;
  logic                 truncated_7;
  logic                 critical_7;
  logic [7:0]           traffic_class_7;
  logic [19:0]          context_7;
  logic [15:0]          inner_length_7;
  logic [19:0]          flow_label_7;
  logic                 miss_7;
  logic [7:0]           vrf_7;
  logic                 two_carriers_7;
  logic [127:0]         carrier_a_7;
  logic [127:0]         carrier_b_7;

  always_ff @(posedge stage7_clk) begin
    for (int k = 0; k < TLVS; k++) begin
      present_7[k] <= tlv_present[k];
      rotation_7[k] <= rotation[k];
      tlv_step_7[k] <= tlv_offset[k][4:1];
      tlv_end_step_7[k] <= tlv_end[k][4:1];
      tlv_length_7[k] <= tlv_length[k];
      tlv_type_7[k] <= tlv_type[k];
    end
    tlv_total_steps_7 <= tlv_total[4:1];
    padded_words_7 <= padded_words;
    option_data_7 <= option_data;
    next_header_7 <= next_header_5;
    malformed_7 <= malformed_5 || walk_malformed;
    truncated_7 <= walk_truncated;
    critical_7 <= critical_unknown;
    traffic_class_7 <= metadata_5[23:16];
    context_7 <= metadata_5[63:44];
    inner_length_7 <= metadata_5[15:0];
    flow_label_7 <= flow_label_found ? flow_label : metadata_5[43:24];
    miss_7 <= miss_5;
    vrf_7 <= vrf_5;
    two_carriers_7 <= two_carriers_5;
    carrier_a_7 <= carrier_a_5;
    carrier_b_7 <= carrier_b_5;
  end

  // Header counts, once all flags are known
  assign count_header = advance && stage_valid[7];
  assign count_miss = count_header && miss_7;
  assign count_flagged = count_header && (malformed_7 || truncated_7 || critical_7);

  // TLV masks, one bit for each 2-byte step of the block
  logic [TLVS-1:0][15:0] data_mask;
  logic [TLVS-1:0][15:0] header_mask;
  logic [15:0]           pad_mask;
  logic [2:0]            pad_steps;

  always_comb begin
    pad_steps = 3'({padded_words_7, 2'd0} - {1'b0, tlv_total_steps_7});
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < TLVS; k++) begin
        header_mask[k][j] = present_7[k] && 4'(j) == tlv_step_7[k];
        data_mask[k][j] = 4'(j) > tlv_step_7[k] && 4'(j) < tlv_end_step_7[k];
      end
      pad_mask[j] = pad_steps != 3'd0 && 4'(j) == tlv_total_steps_7;
    end
  end

  // Stage 8
  logic                  stage8_clk;
  logic [TLVS-1:0][15:0] data_mask_8;
  logic [TLVS-1:0][15:0] header_mask_8;
  logic [15:0]           pad_mask_8;
  logic [1:0]            pad_length_8;
  logic [6:0]            srh_bytes_8;

  clock_gate u_stage8_gate (.clk(clk), .enable(stage_load[8]), .test_enable(scan_en), .gated_clk(stage8_clk));

  always_ff @(posedge stage8_clk) begin
    data_mask_8 <= data_mask;
    header_mask_8 <= header_mask;
    pad_mask_8 <= pad_mask;
    pad_length_8 <= 2'(pad_steps - 3'd1);
    srh_bytes_8 <= 7'd8 + (two_carriers_7 ? 7'd32 : 7'd16) + {1'b0, padded_words_7, 3'd0};
  end

  // Rotation selects
  // One register for a select bit would drive 256 mux inputs, and the rotation, mask and merge
  // behind it leave no time for that buffer tree. Each 32-bit group of the block has its own
  // copy instead. The copies are equal registers, which synthesis must keep.
  logic [TLVS-1:0][BLOCK_GROUPS-1:0][3:0] coarse_select;
  logic [TLVS-1:0][BLOCK_GROUPS-1:0][3:0] fine_select;

  for (genvar g = 0; g < BLOCK_GROUPS; g++) begin : g_rotation
    logic [TLVS-1:0][3:0] coarse_rotation_8;
    logic [TLVS-1:0][3:0] fine_rotation_8;

    always_ff @(posedge stage8_clk) begin
      for (int k = 0; k < TLVS; k++) begin
        coarse_rotation_8[k] <= 4'b0001 << rotation_7[k][3:2];
        fine_rotation_8[k] <= 4'b0001 << rotation_7[k][1:0];
      end
    end

    for (genvar k = 0; k < TLVS; k++) begin : g_tlv
      assign coarse_select[k][g] = coarse_rotation_8[k];
      assign fine_select[k][g] = fine_rotation_8[k];
    end
  end

  // TLV block
  // The option words and TLV headers come from stage 7, which still holds this header, since
  // the next one is two advances behind. The rotation is decoded and the SRH length summed one
  // stage ahead, so that neither is in this cycle's paths.
  logic [255:0] block;
  logic [15:0]  payload_length;

  always_comb begin
    logic [255:0] rotated;
    block = '0;
    for (int k = 0; k < TLVS; k++) begin
      rotated = rotate_halfwords({option_data_7, 32'd0}, coarse_select[k], fine_select[k]);
      for (int j = 0; j < 16; j++) begin
        if (header_mask_8[k][j])
          block[16*j +: 16] = block[16*j +: 16] | {3'd0, tlv_length_7[k], 2'd0, tlv_type_7[k]};
        if (data_mask_8[k][j])
          block[16*j +: 16] = block[16*j +: 16] | rotated[16*j +: 16];
      end
    end
    // PadN header after the last TLV
    for (int j = 0; j < 16; j++) begin
      if (pad_mask_8[j])
        block[16*j +: 16] = block[16*j +: 16] | {5'd0, pad_length_8, 1'b0, 8'd4};
    end
    payload_length = inner_length_7 + 16'(srh_bytes_8);
  end

  // Stages 9 and 11
  logic [255:0] block_9;
  logic [15:0]  payload_length_9;
  logic [2:0]   padded_words_9;
  logic [7:0]   next_header_9;
  logic [3:0]   flags_9;
  logic [7:0]   traffic_class_9;
  logic [19:0]  context_9;
  logic [15:0]  inner_length_9;
  logic [19:0]  flow_label_9;
  logic [7:0]   vrf_9;
  logic         two_carriers_9;
  logic [127:0] carrier_a_9;
  logic [127:0] carrier_b_9;

  logic [255:0] block_11;
  logic [15:0]  payload_length_11;
  logic [2:0]   padded_words_11;
  logic [7:0]   next_header_11;
  logic [3:0]   flags_11;
  logic [7:0]   traffic_class_11;
  logic [19:0]  context_11;
  logic [15:0]  inner_length_11;
  logic [19:0]  flow_label_11;
  logic [7:0]   vrf_11;
  logic         two_carriers_11;
  logic [127:0] carrier_a_11;
  logic [127:0] carrier_b_11;

  always_ff @(posedge stage9_clk) begin
    block_9 <= block;
    payload_length_9 <= payload_length;
    padded_words_9 <= padded_words_7;
    next_header_9 <= next_header_7;
    flags_9 <= {critical_7, truncated_7, malformed_7, miss_7};
    traffic_class_9 <= traffic_class_7;
    context_9 <= context_7;
    inner_length_9 <= inner_length_7;
    flow_label_9 <= flow_label_7;
    vrf_9 <= vrf_7;
    two_carriers_9 <= two_carriers_7;
    carrier_a_9 <= carrier_a_7;
    carrier_b_9 <= carrier_b_7;
  end

  always_ff @(posedge stage11_clk) begin
    block_11 <= block_9;
    payload_length_11 <= payload_length_9;
    padded_words_11 <= padded_words_9;
    next_header_11 <= next_header_9;
    flags_11 <= flags_9;
    traffic_class_11 <= traffic_class_9;
    context_11 <= context_9;
    inner_length_11 <= inner_length_9;
    flow_label_11 <= flow_label_9;
    vrf_11 <= vrf_9;
    two_carriers_11 <= two_carriers_9;
    carrier_a_11 <= carrier_a_9;
    carrier_b_11 <= carrier_b_9;
  end

  // Beats
  // Hop limit and source address are read as beat 0 leaves, so a register write applies to
  // every header whose beat 0 is assembled after it.
  logic [5:0]   beat1_bytes_11;
  logic [511:0] beat0_one;
  logic [511:0] beat0_two;
  logic [511:0] beat1_one;
  logic [511:0] beat1_two;

  assign beat1_bytes_11 = (two_carriers_11 ? 6'd16 : 6'd0) + {padded_words_11, 3'd0};

  // Beat 0 with one carrier
  assign beat0_one[31:0] = {flow_label_11[7:0], flow_label_11[15:8], traffic_class_11[3:0], flow_label_11[19:16],
                            4'd6, traffic_class_11[7:4]};
  assign beat0_one[47:32] = {payload_length_11[7:0], payload_length_11[15:8]};
  assign beat0_one[55:48] = 8'd43;
  assign beat0_one[63:56] = hop_limit;
  assign beat0_one[191:64] = byte_order(source_address);
  assign beat0_one[319:192] = byte_order(carrier_a_11);
  assign beat0_one[327:320] = next_header_11;
  assign beat0_one[335:328] = {4'd0, 4'd2 + {1'b0, padded_words_11}};
  assign beat0_one[343:336] = 8'd4;
  assign beat0_one[351:344] = 8'd0;
  assign beat0_one[359:352] = 8'd0;
  assign beat0_one[383:360] = 24'd0;
  assign beat0_one[511:384] = byte_order(carrier_a_11);

  // Beat 0 with two carriers
  assign beat0_two[327:0] = beat0_one[327:0];
  assign beat0_two[335:328] = {4'd0, 4'd4 + {1'b0, padded_words_11}};
  assign beat0_two[343:336] = 8'd4;
  assign beat0_two[351:344] = 8'd1;
  assign beat0_two[359:352] = 8'd1;
  assign beat0_two[383:360] = 24'd0;
  assign beat0_two[511:384] = byte_order(carrier_b_11);

  assign beat1_one = {256'd0, block_11};
  assign beat1_two = {128'd0, block_11, byte_order(carrier_a_11)};

  // Beat select
  // The miss, layout and beat selects would each drive 400 to 500 loads, so every 32-bit group
  // of the beat has its own copies. second_beat equals stage_valid[12]. The copies are equal
  // registers, which synthesis must keep.
  for (genvar g = 0; g < BEAT_GROUPS; g++) begin : g_beat
    logic        second_beat;
    logic        miss_copy;
    logic        two_carriers_copy;
    logic [31:0] beat0_word;
    logic [31:0] beat1_word;

    always_ff @(posedge clk) begin
      if (reset)
        second_beat <= 1'b0;
      else if (advance)
        second_beat <= stage_valid[11];
    end

    always_ff @(posedge stage11_clk) begin
      miss_copy <= flags_9[0];
      two_carriers_copy <= two_carriers_9;
    end

    assign beat0_word = two_carriers_copy ? beat0_two[32*g +: 32] : beat0_one[32*g +: 32];
    assign beat1_word = two_carriers_copy ? beat1_two[32*g +: 32] : beat1_one[32*g +: 32];
    assign beat_data[32*g +: 32] = miss_copy ? 32'd0 : (second_beat ? beat1_word : beat0_word);
  end

  // A miss has no TLVs, one segment and VRF 0 already
  assign beat_user = {8'd0, inner_length_11, 2'd0, beat1_bytes_11, flags_11, vrf_11, context_11};

endmodule

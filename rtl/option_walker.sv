// Geneve option walker: chain walk, selector match and the options taken.
// The lengths at all eight option words are decoded in parallel and the chain is resolved as a
// prefix over them, words 0 to 3 in cycle 1 and the rest in cycle 2. Options stay indexed by
// their start word, which keeps chain order without compacting them. The class and type compares
// are captured in the cycle after the class-map read, and the next two stages pick the first
// match of each selector and mux out the options taken.
module option_walker (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [12:1]     stage_load,

  input  logic [255:0]    options,
  input  logic [5:0]      option_words,
  input  logic [127:0]    class_read_data,
  input  logic            list_read_done,
  input  logic            miss,

  output logic [223:0]    option_data,
  output logic [2:0]      tlv_present,
  output logic [2:0][2:0] tlv_start,
  output logic [2:0][2:0] tlv_length,
  output logic [2:0][7:0] tlv_type,
  output logic            flow_label_found,
  output logic [19:0]     flow_label,
  output logic            walk_malformed,
  output logic            walk_truncated,
  output logic            critical_unknown
);

`ifdef SRH_THIRD_TLV
  localparam int TLVS = 3;
`else
  localparam int TLVS = 2;
`endif

  // TLV k is filled through selector 0, 1 or 3
  function automatic int tlv_selector(input int tlv);
    return (tlv == 2) ? 3 : tlv;
  endfunction

  function automatic logic [7:0] first_option(input logic [7:0] candidates);
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < 8; w++) begin
      first_option[w] = candidates[w] && !seen;
      seen = seen || candidates[w];
    end
  endfunction

  function automatic logic [4:0] word_length(input logic [255:0] area, input int word);
    return area[32*word + 24 +: 5];
  endfunction

  // Stage gates
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic capture_clk;

  clock_gate u_stage1_gate (.clk(clk), .enable(stage_load[1]), .test_enable(scan_en), .gated_clk(stage1_clk));
  clock_gate u_stage2_gate (.clk(clk), .enable(stage_load[2]), .test_enable(scan_en), .gated_clk(stage2_clk));
  clock_gate u_stage3_gate (.clk(clk), .enable(stage_load[3]), .test_enable(scan_en), .gated_clk(stage3_clk));
  clock_gate u_stage5_gate (.clk(clk), .enable(stage_load[5]), .test_enable(scan_en), .gated_clk(stage5_clk));
  clock_gate u_stage6_gate (.clk(clk), .enable(stage_load[6]), .test_enable(scan_en), .gated_clk(stage6_clk));
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (list_read_done || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Option ends and first chain steps
  logic [3:0] early_chain;
  logic [7:0] overrun;
  logic [7:0] crosses;
  logic [7:4] in_area;

  always_comb begin
    logic [5:0] option_end;
    logic [3:0] walked;
    logic       reached;
    for (int w = 0; w < 8; w++) begin
      option_end = 6'(w + 1) + 6'(word_length(options, w));
      overrun[w] = option_end > option_words;
      crosses[w] = option_end > 6'd8;
    end
    for (int w = 4; w < 8; w++)
      in_area[w] = 6'(w) < option_words;
    walked = '0;
    for (int w = 0; w < 4; w++) begin
      reached = (w == 0);
      for (int v = 0; v < w; v++)
        reached = reached || (walked[v] && word_length(options, v) == 5'(w - v - 1));
      walked[w] = reached && 6'(w) < option_words;
    end
    early_chain = walked;
  end

  // Stage 1
  logic [255:0] options_1;
  logic [3:0]   early_chain_1;
  logic [7:0]   overrun_1;
  logic [7:0]   crosses_1;
  logic [7:4]   in_area_1;
  logic         beyond_window_1;

  always_ff @(posedge stage1_clk) begin
    options_1 <= options;
    early_chain_1 <= early_chain;
    overrun_1 <= overrun;
    crosses_1 <= crosses;
    in_area_1 <= in_area;
    beyond_window_1 <= option_words > 6'd8;
  end

  // Rest of the chain and walk result
  logic [7:0] chain;
  logic [7:0] complete;
  logic [7:0] critical;
  logic [7:0] nonzero;

  always_comb begin
    logic [7:0] walked;
    logic       reached;
    for (int w = 0; w < 8; w++) begin
      critical[w] = options_1[32*w + 23];
      nonzero[w] = word_length(options_1, w) != 5'd0;
    end
    walked = {4'd0, early_chain_1};
    for (int w = 4; w < 8; w++) begin
      reached = 1'b0;
      for (int v = 0; v < w; v++)
        reached = reached || (walked[v] && word_length(options_1, v) == 5'(w - v - 1));
      walked[w] = reached && in_area_1[w];
    end
    chain = walked;
    complete = chain & ~overrun_1 & ~crosses_1;
  end

  // Stage 2
  logic [7:0] complete_2;
  logic [7:0] critical_2;
  logic [7:0] long_2;
  logic       malformed_2;
  logic       truncated_2;

  always_ff @(posedge stage2_clk) begin
    complete_2 <= complete;
    critical_2 <= complete & critical;
    long_2 <= complete & nonzero;
    malformed_2 <= |(chain & overrun_1);
    truncated_2 <= beyond_window_1 || |(chain & ~overrun_1 & crosses_1);
  end

  // Stage 3
  logic [255:0] options_3;
  logic [7:0]   complete_3;
  logic [7:0]   critical_3;
  logic [7:0]   long_3;
  logic         malformed_3;
  logic         truncated_3;

  always_ff @(posedge stage3_clk) begin
    options_3 <= options_1;
    complete_3 <= complete_2;
    critical_3 <= critical_2;
    long_3 <= long_2;
    malformed_3 <= malformed_2;
    truncated_3 <= truncated_2;
  end

  // Selector compare, captured in the cycle after the class-map read
  logic [3:0][7:0]      equal_4;
  logic [3:0]           selector_valid_4;
  logic [TLVS-1:0][7:0] tlv_type_4;

  always_ff @(posedge capture_clk) begin
    for (int s = 0; s < 4; s++) begin
      selector_valid_4[s] <= class_read_data[32*s +: 8] != 8'd0;
      for (int w = 0; w < 8; w++)
        equal_4[s][w] <= {options_3[32*w +: 8], options_3[32*w + 8 +: 8], options_3[32*w + 16 +: 8]}
                         == class_read_data[32*s + 8 +: 24];
    end
    for (int k = 0; k < TLVS; k++)
      tlv_type_4[k] <= class_read_data[32*tlv_selector(k) +: 8];
  end

  // First match per selector
  logic [3:0][7:0]      match;
  logic [TLVS-1:0][7:0] taken;
  logic [7:0]           label_taken;
  logic [7:0]           recognized;

  always_comb begin
    logic [7:0] used;
    for (int s = 0; s < 4; s++)
      match[s] = equal_4[s] & {8{selector_valid_4[s] && !miss}} & complete_3;
    used = '0;
    for (int k = 0; k < TLVS; k++) begin
      taken[k] = first_option(match[tlv_selector(k)] & ~used);
      used = used | taken[k];
    end
    label_taken = first_option(match[2] & long_3);
    recognized = match[0] | match[1] | match[2] | match[3];
  end

  // Stage 5
  logic [TLVS-1:0][7:0] taken_5;
  logic [TLVS-1:0][7:0] tlv_type_5;
  logic [7:0]           label_taken_5;
  logic [2:0]           first_length_5;
  logic                 critical_5;
  logic                 malformed_5;
  logic                 truncated_5;

  always_ff @(posedge stage5_clk) begin
    taken_5 <= taken;
    tlv_type_5 <= tlv_type_4;
    label_taken_5 <= label_taken;
    critical_5 <= |(critical_3 & ~recognized);
    malformed_5 <= malformed_3;
    truncated_5 <= truncated_3;
    option_data <= options_3[255:32];
    first_length_5 <= options_3[26:24];
  end

  // Start, length and flow label of the options taken
  // An option that is complete from word w has at most 7 - w data words, so three length bits
  // are enough, and one taken at word 7 has none.
  logic [7:0][2:0]      start_length;
  logic [TLVS-1:0]      present;
  logic [TLVS-1:0][2:0] start;
  logic [TLVS-1:0][2:0] length;
  logic [19:0]          label;

  always_comb begin
    start_length[0] = first_length_5;
    for (int w = 1; w < 7; w++)
      start_length[w] = option_data[32*(w - 1) + 24 +: 3];
    start_length[7] = 3'd0;
    for (int k = 0; k < TLVS; k++) begin
      present[k] = |taken_5[k];
      start[k] = '0;
      length[k] = '0;
      for (int w = 0; w < 8; w++) begin
        start[k] = start[k] | (3'(w) & {3{taken_5[k][w]}});
        length[k] = length[k] | (start_length[w] & {3{taken_5[k][w]}});
      end
    end
    label = '0;
    for (int w = 0; w < 7; w++)
      label = label | ({option_data[32*w + 8 +: 4], option_data[32*w + 16 +: 8], option_data[32*w + 24 +: 8]}
                       & {20{label_taken_5[w]}});
  end

  // Stage 6
  logic [TLVS-1:0]      present_6;
  logic [TLVS-1:0][2:0] start_6;
  logic [TLVS-1:0][2:0] length_6;
  logic [TLVS-1:0][7:0] tlv_type_6;

  always_ff @(posedge stage6_clk) begin
    present_6 <= present;
    start_6 <= start;
    length_6 <= length;
    tlv_type_6 <= tlv_type_5;
    flow_label_found <= |label_taken_5;
    flow_label <= label;
    critical_unknown <= critical_5;
    walk_malformed <= malformed_5;
    walk_truncated <= truncated_5;
  end

  for (genvar k = 0; k < 3; k++) begin : g_tlv
    if (k < TLVS) begin : g_used
      assign tlv_present[k] = present_6[k];
      assign tlv_start[k] = start_6[k];
      assign tlv_length[k] = length_6[k];
      assign tlv_type[k] = tlv_type_6[k];
    end else begin : g_unused
      assign tlv_present[k] = 1'b0;
      assign tlv_start[k] = '0;
      assign tlv_length[k] = '0;
      assign tlv_type[k] = '0;
    end
  end

endmodule

// Output register and skid entry of one lane.
// A beat arrives on every advancing edge at which a header's beat is due, and goes to the output
// register when that is empty or transferring, else to the skid entry. The lane stays frozen
// while the skid entry holds a beat, so no beat arrives then and one entry is enough. The freeze
// flag is that entry's valid register, which keeps hdr_out_tready off the stage clock-gate
// enables. Only the output register's own gate sees it.
module output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,

  output logic         advance,
  output logic         freeze_next,
  input  logic         beat_due,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_user,

  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  output logic         hdr_out_tlast,
  output logic [511:0] hdr_out_tdata,
  output logic [63:0]  hdr_out_tuser
);

  localparam int GROUPS = 18;

  logic         beat_valid;
  logic         output_valid;
  logic         output_free;
  logic         skid_valid;
  logic         skid_clk;
  logic         skid_last;
  logic [511:0] skid_data;
  logic [63:0]  skid_user;

  assign advance = !skid_valid;
  assign beat_valid = advance && beat_due;
  assign output_free = !output_valid || hdr_out_tready;
  assign freeze_next = !reset && !output_free && (skid_valid || beat_valid);

  // Valid and last
  // The valid register drives hdr_out_tvalid without a gate, so it is cleared one cycle ahead,
  // by the value that the lane reset takes next. It is then low in every cycle of the reset.
  always_ff @(posedge clk) begin
    if (reset || reset_next)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= skid_valid || beat_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_out_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        hdr_out_tlast <= skid_valid ? skid_last : beat_last;
      skid_valid <= freeze_next;
    end
  end

  assign hdr_out_tvalid = output_valid;

  // Output register
  // The register loads through its own clock gate, so the late hdr_out_tready reaches one
  // enable pin rather than a select on every bit. The next beat is chosen from registered state
  // alone, and each 32-bit group has its own copy of skid_valid for that choice, because one
  // register would drive more than a thousand loads. The copies are equal registers, which
  // synthesis must keep.
  logic         output_clk;
  logic [575:0] beat_word;
  logic [575:0] skid_word;
  logic [575:0] output_word;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (((skid_valid || beat_due) && output_free) || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign beat_word = {beat_user, beat_data};
  assign skid_word = {skid_user, skid_data};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        skid_select;
    logic [31:0] output_register;

    always_ff @(posedge clk) begin
      if (reset)
        skid_select <= 1'b0;
      else
        skid_select <= !output_free && (skid_select || beat_valid);
    end

    always_ff @(posedge output_clk) begin
      output_register <= skid_select ? skid_word[32*g +: 32] : beat_word[32*g +: 32];
    end

    assign output_word[32*g +: 32] = output_register;
  end

  assign hdr_out_tdata = output_word[511:0];
  assign hdr_out_tuser = output_word[575:512];

  // Skid entry
  // It takes every beat that arrives, and only a beat that finds the output register full
  // sets skid_valid.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= beat_last;
    skid_data <= beat_data;
    skid_user <= beat_user;
  end

endmodule

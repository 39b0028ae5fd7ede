// Output register and skid entry of one lane.
// A beat arrives on every advancing edge at which a header's beat is due, and goes to the output
// register when that is empty or transferring, else to the skid entry. The lane stays frozen
// while the skid entry holds a beat, so no beat arrives then and one entry is enough. The freeze
// flag is that entry's valid register, which keeps hdr_out_tready off the clock-gate enables.
module output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic         advance,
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

  // Valid and last
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      hdr_out_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || beat_valid;
        hdr_out_tlast <= skid_valid ? skid_last : beat_last;
      end
      skid_valid <= !output_free && (skid_valid || beat_valid);
    end
  end

  // Output register
  // The next beat is chosen from registered state alone, so the late hdr_out_tready only
  // enables the load.
  logic         next_valid;
  logic [511:0] next_data;
  logic [63:0]  next_user;

  assign next_valid = skid_valid || beat_valid;
  assign next_data = skid_valid ? skid_data : beat_data;
  assign next_user = skid_valid ? skid_user : beat_user;

  always_ff @(posedge clk) begin
    if (next_valid && output_free) begin
      hdr_out_tdata <= next_data;
      hdr_out_tuser <= next_user;
    end
  end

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

  assign hdr_out_tvalid = output_valid && !reset;

endmodule

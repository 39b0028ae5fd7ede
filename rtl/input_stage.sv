// Input register, accept pacing and the stage valid chain of one lane.
// A header is taken into the input register when the lane is not frozen and the previous
// unfrozen cycle accepted none. Its valid bit then walks down a chain that moves only on
// advancing edges, and each stage's data registers load only when a header enters them, so a
// stage holds its header until the next one arrives two or more advances later.
module input_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         freeze_next,

  input  logic         hdr_in_tvalid,
  output logic         hdr_in_tready,
  input  logic [319:0] hdr_in_tdata,
  input  logic [63:0]  hdr_in_tuser,

  output logic [319:0] window,
  output logic [63:0]  metadata,
  output logic [12:0]  stage_valid,
  output logic [12:1]  stage_load
);

  logic accept;
  logic control_clk;
  logic input_clk;

  // Accept pacing
  // The first valid bit is also the pacing register. It changes only on advancing edges, so it
  // tells whether the previous unfrozen cycle accepted a header. hdr_in_tready is high when the
  // lane is not frozen, the pacing register is clear and the lane is out of reset. It comes
  // straight from a register, which loads what these three will be in the next cycle, so the
  // port has no gate behind the freeze and reset registers.
  logic pacing_next;

  assign pacing_next = !reset && (advance ? accept : stage_valid[0]);

  always_ff @(posedge clk) begin
    hdr_in_tready <= !reset_next && !freeze_next && !pacing_next;
  end

  assign accept = hdr_in_tvalid && hdr_in_tready;

  // Valid chain
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[11:0], accept};
  end

  // Input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    window <= hdr_in_tdata;
    metadata <= hdr_in_tuser;
  end

  // Stage clock-gate enables
  assign stage_load = ({12{advance}} & stage_valid[11:0]) | {12{reset}};

endmodule

// Four-way hashed VNI lookup and the list reads that follow it.
// Cycle 1 drives the four way addresses from the hashes of the VNI. The way data are compared
// with the VNI in the next cycle and captured, frozen or not, since the macro output is lost one
// cycle later. Cycle 3 picks the lowest hitting way and drives the class map with its policy
// and the SID banks with its list, whose data are captured in the cycle after.
module vni_resolver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [12:0]  stage_valid,
  input  logic [12:1]  stage_load,
  input  logic [23:0]  vni,

  output logic         vni_read,
  output logic [31:0]  vni_address,
  output logic         list_read,
  output logic [7:0]   class_address,
  output logic [7:0]   sid_address,
  input  logic [255:0] vni_read_data,
  input  logic [255:0] sid_read_data,

  output logic         list_read_done,
  output logic         miss,
  output logic [7:0]   vrf,
  output logic         two_carriers,
  output logic [127:0] carrier_a,
  output logic [127:0] carrier_b
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Way addresses
  for (genvar w = 0; w < 4; w++) begin : g_hash
    assign vni_address[8*w +: 8] = vni[7:0]
                                 ^ rotate_left(vni[15:8], w + 1)
                                 ^ rotate_left(vni[23:16], (2*w + 3) % 8);
  end

  assign vni_read = advance && stage_valid[0];
  assign list_read = advance && stage_valid[2];

  // Read flags for the capture registers
  logic vni_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      vni_read_done <= 1'b0;
      list_read_done <= 1'b0;
    end else begin
      vni_read_done <= vni_read;
      list_read_done <= list_read;
    end
  end

  // Way compare and capture
  logic       vni_capture_clk;
  logic [3:0] way_hit;
  logic [3:0][7:0] way_vrf;
  logic [3:0][7:0] way_policy;
  logic [3:0][7:0] way_list;
  logic [3:0] way_two_carriers;

  clock_gate u_vni_capture_gate (
    .clk         (clk),
    .enable      (vni_read_done || reset),
    .test_enable (scan_en),
    .gated_clk   (vni_capture_clk)
  );

  always_ff @(posedge vni_capture_clk) begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] <= vni_read_data[64*w + 63] && vni_read_data[64*w + 39 +: 24] == vni;
      way_vrf[w] <= vni_read_data[64*w + 31 +: 8];
      way_policy[w] <= vni_read_data[64*w + 23 +: 8];
      way_list[w] <= vni_read_data[64*w + 15 +: 8];
      way_two_carriers[w] <= vni_read_data[64*w + 14];
    end
  end

  // Hit select, lowest way first
  logic [7:0] hit_vrf;
  logic       hit_two_carriers;

  always_comb begin
    hit_vrf = '0;
    hit_two_carriers = 1'b0;
    class_address = '0;
    sid_address = '0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_vrf = way_vrf[w];
        hit_two_carriers = way_two_carriers[w];
        class_address = way_policy[w];
        sid_address = way_list[w];
      end
    end
  end

  // Stage 3
  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_load[3]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    miss <= !(|way_hit);
    vrf <= hit_vrf;
    two_carriers <= hit_two_carriers;
  end

  // SID capture
  logic         sid_capture_clk;
  logic [255:0] sid_data;

  clock_gate u_sid_capture_gate (
    .clk         (clk),
    .enable      (list_read_done || reset),
    .test_enable (scan_en),
    .gated_clk   (sid_capture_clk)
  );

  always_ff @(posedge sid_capture_clk) begin
    sid_data <= sid_read_data;
  end

  // Carrier A is {bank 0, bank 1} and carrier B is {bank 2, bank 3}, big-endian
  assign carrier_a = {sid_data[63:0], sid_data[127:64]};
  assign carrier_b = {sid_data[191:128], sid_data[255:192]};

endmodule

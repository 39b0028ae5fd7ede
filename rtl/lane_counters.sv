// Event counters of one lane: headers, VNI misses, flagged headers, dropped commits
module lane_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         count_header,
  input  logic         count_miss,
  input  logic         count_flagged,
  input  logic         count_timeout,
  output logic [127:0] counter_values
);

  logic [3:0]  event_pulse;
  logic [31:0] count [4];

  // The pulses come from deep inside the lane, so they are registered before the adders.
  always_ff @(posedge clk) begin
    if (reset)
      event_pulse <= '0;
    else
      event_pulse <= {count_timeout, count_flagged, count_miss, count_header};
  end

  for (genvar c = 0; c < 4; c++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset)
        count[c] <= '0;
      else if (event_pulse[c])
        count[c] <= count[c] + 32'd1;
    end

    assign counter_values[32*c +: 32] = count[c];
  end

endmodule

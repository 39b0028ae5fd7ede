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

  logic [3:0] event_pulse;

  // The pulses come from deep inside the lane, so they are registered before the adders.
  always_ff @(posedge clk) begin
    if (reset)
      event_pulse <= '0;
    else
      event_pulse <= {count_timeout, count_flagged, count_miss, count_header};
  end

  // Each counter is four 8-bit segments. On an event a segment steps when every segment below
  // it is full, and the full flags are registered one event ahead, so no carry runs through more
  // than one segment. All segments step on the same edge, so a read never sees a half-updated
  // value.
  for (genvar c = 0; c < 4; c++) begin : g_count
    logic [3:0][7:0] segment;
    logic [2:0]      segment_full;
    logic [3:0]      step;

    assign step[0] = event_pulse[c];

    for (genvar s = 1; s < 4; s++) begin : g_step
      assign step[s] = step[s-1] && segment_full[s-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        segment <= '0;
        segment_full <= '0;
      end else begin
        for (int s = 0; s < 4; s++)
          if (step[s])
            segment[s] <= segment[s] + 8'd1;
        for (int s = 0; s < 3; s++)
          if (step[s])
            segment_full[s] <= segment[s] == 8'hFE;
      end
    end

    assign counter_values[32*c +: 32] = segment;
  end

endmodule

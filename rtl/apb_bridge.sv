// APB half of the register crossing.
// A transfer loads command, address and write data into holding registers and raises the
// request. The core half raises the acknowledge once the access is done, and we then take its
// read data and error, drop the request and end the transfer. While the core domain is in
// reset we end a transfer with PSLVERR and raise no request, and a request that is waiting
// when the core reset is seen is dropped and answered the same way.
module apb_bridge (
  input  logic        clk,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [19:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_reset
);

  logic acknowledge_synced;
  logic core_reset_synced;
  logic ending;
  logic idle;
  logic start;
  logic refuse;
  logic finish;

  // Synchronizers
  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset),
    .data_out (core_reset_synced)
  );

  // Transfer control
  // A transfer normally starts in its setup phase. It starts in the access phase instead when
  // the acknowledge of the previous one is still high, so idle must exclude the ending cycle.
  assign ending = apb_psel && apb_penable && apb_pready;
  assign idle = !request && !ending;
  assign refuse = idle && apb_psel && core_reset_synced;
  assign start = idle && apb_psel && !core_reset_synced && !acknowledge_synced;
  assign finish = request && acknowledge_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request <= start || (request && !acknowledge_synced && !core_reset_synced);
      apb_pready <= refuse || finish;
      apb_pslverr <= refuse || (finish && response_error);
    end
  end

  // Holding registers, stable while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[19:2];
      request_wdata <= apb_pwdata;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (finish)
      apb_prdata <= response_data;
    else if (refuse)
      apb_prdata <= '0;
  end

endmodule

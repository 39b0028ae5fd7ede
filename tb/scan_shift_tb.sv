// Scan shift through every chain of a layout netlist, checked flop by flop against the chain listing
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, LENGTH, FLIP, OUT_FLIP and the flop outputs in state[chain][position - 1]
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  // Long enough that every flop of the longest chain is checked while it holds known data for as many
  // cycles as the chain is long, so each scan_out shows a whole chain of its own pattern.
  localparam int CYCLES = 2 * MAX_LENGTH + 8;
  localparam int REPORT_LIMIT = 8;

  logic               clock = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  // Both clocks share the shift clock, scan_en is held high and every functional input stays idle.
  srv6_gateway dut (
    .core_clk       (clock),
    .core_rst_n     (1'b0),
    .hdr_in_tvalid  ('0),
    .hdr_in_tready  (),
    .hdr_in_tdata   ('0),
    .hdr_in_tuser   ('0),
    .hdr_out_tvalid (),
    .hdr_out_tready ('1),
    .hdr_out_tlast  (),
    .hdr_out_tdata  (),
    .hdr_out_tuser  (),
    .apb_clk        (clock),
    .apb_rst_n      (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bits shifted in, newest at bit 0, so the flop at position k holds sent[k - 1] after k inversions
  logic [MAX_LENGTH-1:0] sent [CHAINS];
  int shifts = 0;
  int flop_errors [CHAINS];
  int port_errors [CHAINS];
  int reports = 0;

  function automatic int first_set(logic [MAX_LENGTH-1:0] bits);
    for (int index = 0; index < MAX_LENGTH; index++)
      if (bits[index] !== 1'b0)
        return index;
    return -1;
  endfunction

  task automatic check_chains();
    logic [MAX_LENGTH-1:0] known;
    logic [MAX_LENGTH-1:0] expected;
    logic [MAX_LENGTH-1:0] wrong;
    int filled;
    logic expected_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      filled = shifts < LENGTH[chain] ? shifts : LENGTH[chain];
      known = ~({MAX_LENGTH{1'b1}} << filled);
      expected = (sent[chain] ^ FLIP[chain]) & known;
      wrong = (state[chain] & known) ^ expected;
      if (wrong !== '0) begin
        flop_errors[chain]++;
        if (reports < REPORT_LIMIT) begin
          $display("ERROR chain %0d after %0d shifts: flop at position %0d reads %b, expected %b",
                   chain, shifts, first_set(wrong) + 1, state[chain][first_set(wrong)],
                   expected[first_set(wrong)]);
          reports++;
        end
      end

      if (shifts >= LENGTH[chain]) begin
        expected_out = sent[chain][LENGTH[chain] - 1] ^ OUT_FLIP[chain];
        if (scan_out[chain] !== expected_out) begin
          port_errors[chain]++;
          if (reports < REPORT_LIMIT) begin
            $display("ERROR chain %0d after %0d shifts: scan_out reads %b, expected %b",
                     chain, shifts, scan_out[chain], expected_out);
            reports++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed;

    failed = 0;
    foreach (sent[chain]) begin
      sent[chain] = '0;
      flop_errors[chain] = 0;
      port_errors[chain] = 0;
    end

    // Each chain gets its own random stream, so a chain that reaches another's port is caught.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      #(PERIOD_NS / 2) clock = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain] = {sent[chain][MAX_LENGTH-2:0], scan_in[chain]};
      shifts++;
      #(PERIOD_NS / 2 - 1.0) check_chains();
      #1.0 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %0d shifts with a wrong flop, %0d with a wrong scan_out",
               chain, LENGTH[chain], flop_errors[chain], port_errors[chain]);
      if (flop_errors[chain] || port_errors[chain])
        failed++;
    end

    if (failed) begin
      $error("%0d of %0d scan chains fail", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// Registered copy of a table access beside its lane, and the word it returns
module lane_access_stage (
  input  logic         clk,
  input  logic         reset,

  input  logic         issue,
  input  logic         cancel,
  input  logic         issue_write,
  input  logic [3:0]   issue_table,
  input  logic [7:0]   issue_index,
  input  logic [1:0]   issue_word,
  input  logic [127:0] issue_wdata,
  output logic         reply,
  output logic         reply_error,
  output logic [31:0]  reply_word,

  output logic         access_request,
  output logic         access_write,
  output logic [3:0]   access_table,
  output logic [7:0]   access_index,
  output logic [127:0] access_wdata,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [127:0] access_rdata
);

  logic [1:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_request <= 1'b0;
      reply <= 1'b0;
    end else begin
      access_request <= issue || (access_request && !access_done && !cancel);
      reply <= access_request && access_done;
    end
  end

  // Access fields, stable while the request is high
  always_ff @(posedge clk) begin
    if (issue) begin
      access_write <= issue_write;
      access_table <= issue_table;
      access_index <= issue_index;
      access_wdata <= issue_wdata;
      word <= issue_word;
    end
  end

  // Returned word
  always_ff @(posedge clk) begin
    if (access_done) begin
      reply_error <= access_error;
      reply_word <= access_rdata[32*word +: 32];
    end
  end

endmodule

// Table access port of one lane, in front of its nine SRAMs.
// The pipeline's reads always take their cycle, and a table access goes into the next cycle
// in which its SRAM is idle. A class-map or SID commit first waits until the header that had
// read the VNI map when the commit arrived has issued its list read. After 64 blocked cycles
// the commit is dropped with an error. Access reads have their own capture register.
module lane_table_port (
  input  logic         clk,
  input  logic         reset,

  input  logic         vni_read,
  input  logic [31:0]  vni_address,
  input  logic         list_read,
  input  logic [7:0]   class_address,
  input  logic [7:0]   sid_address,

  output logic [3:0]   vni_enable,
  output logic [3:0]   vni_write_enable,
  output logic [31:0]  vni_ram_address,
  output logic         class_enable,
  output logic         class_write_enable,
  output logic [7:0]   class_ram_address,
  output logic [3:0]   sid_enable,
  output logic [3:0]   sid_write_enable,
  output logic [31:0]  sid_ram_address,
  output logic [127:0] write_data,
  input  logic [255:0] vni_read_data,
  input  logic [127:0] class_read_data,
  input  logic [255:0] sid_read_data,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [3:0]   access_table,
  input  logic [7:0]   access_index,
  input  logic [127:0] access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [127:0] access_rdata,
  output logic         count_timeout
);

  localparam logic [5:0] LAST_BLOCKED_CYCLE = 6'd63;

  // Target SRAM
  // Tables 9 to 15 never arrive here, so bit 3 alone selects the class map.
  logic       vni_table;
  logic [3:0] target_vni;
  logic [3:0] target_sid;
  logic       target_class;
  logic       interlocked;
  logic       slot_free;

  assign vni_table = access_table[3:2] == 2'b00;
  assign target_class = access_table[3];

  for (genvar w = 0; w < 4; w++) begin : g_target
    assign target_vni[w] = vni_table && access_table[1:0] == 2'(w);
    assign target_sid[w] = access_table[3:2] == 2'b01 && access_table[1:0] == 2'(w);
  end

  assign interlocked = access_write && !vni_table;
  assign slot_free = vni_table ? !vni_read : !list_read;

  // Write interlock
  // Headers are two advances apart, so at most one header is between its VNI read and its
  // list read, and one flag tracks it. A header that reads the VNI map in the commit's
  // arrival cycle already sees the new VNI entry and is not waited for. Once the marked
  // header has read, the commit is never blocked again, so the blocked count restarts at 0.
  logic       header_open;
  logic       header_marked;
  logic       waiting;
  logic       served;
  logic [5:0] blocked_cycles;
  logic       active;
  logic       marked;
  logic       blocked;
  logic       issue;
  logic       drop;
  logic       reading;

  assign active = access_request && !served;
  assign marked = waiting ? header_marked : header_open;
  assign blocked = interlocked && marked;
  assign issue = active && slot_free && !blocked;
  assign drop = active && blocked && blocked_cycles == LAST_BLOCKED_CYCLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_open <= 1'b0;
      header_marked <= 1'b0;
      waiting <= 1'b0;
      served <= 1'b0;
      blocked_cycles <= '0;
      reading <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      header_open <= vni_read || (header_open && !list_read);
      header_marked <= marked && !list_read;
      waiting <= active && !issue && !drop;
      served <= access_request && (served || issue || drop);
      if (active && blocked)
        blocked_cycles <= blocked_cycles + 6'd1;
      else
        blocked_cycles <= '0;
      reading <= issue && !access_write;
      access_done <= (issue && access_write) || drop || reading;
      access_error <= drop;
    end
  end

  assign count_timeout = access_error;

  // SRAM pins
  for (genvar w = 0; w < 4; w++) begin : g_pins
    assign vni_enable[w] = vni_read || (issue && target_vni[w]);
    assign vni_write_enable[w] = issue && target_vni[w] && access_write;
    assign vni_ram_address[8*w +: 8] = vni_read ? vni_address[8*w +: 8] : access_index;
    assign sid_enable[w] = list_read || (issue && target_sid[w]);
    assign sid_write_enable[w] = issue && target_sid[w] && access_write;
    assign sid_ram_address[8*w +: 8] = list_read ? sid_address : access_index;
  end

  assign class_enable = list_read || (issue && target_class);
  assign class_write_enable = issue && target_class && access_write;
  assign class_ram_address = list_read ? class_address : access_index;
  assign write_data = access_wdata;

  // Access read capture
  // The macro output is undefined after an idle edge, so this loads exactly one cycle after
  // the access read. The SRAM select is registered at the read to keep the table decode out
  // of this path. Bits 127:64 come from the class map alone, and 64-bit reads leave them
  // unused.
  logic [3:0]  read_vni;
  logic [3:0]  read_sid;
  logic        read_class;
  logic [63:0] read_low;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_vni <= target_vni;
      read_sid <= target_sid;
      read_class <= target_class;
    end
  end

  always_comb begin
    read_low = class_read_data[63:0] & {64{read_class}};
    for (int w = 0; w < 4; w++) begin
      read_low = read_low | (vni_read_data[64*w +: 64] & {64{read_vni[w]}});
      read_low = read_low | (sid_read_data[64*w +: 64] & {64{read_sid[w]}});
    end
  end

  // Each 32-bit word loads on its own copy of the read flag, because one register would drive
  // some 370 loads. The copies are equal registers, which synthesis must keep.
  logic [127:0] read_word;

  assign read_word = {class_read_data[127:64], read_low};

  for (genvar word = 0; word < 4; word++) begin : g_capture
    logic        capture;
    logic [31:0] captured;

    always_ff @(posedge clk) begin
      if (reset)
        capture <= 1'b0;
      else
        capture <= issue && !access_write;
    end

    always_ff @(posedge clk) begin
      if (capture)
        captured <= read_word[32*word +: 32];
    end

    assign access_rdata[32*word +: 32] = captured;
  end

endmodule

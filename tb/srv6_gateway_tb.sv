// Self-checking testbench of srv6_gateway against the reference model's vectors
`timescale 1ns/1ps

module srv6_gateway_tb;

  localparam int LANES = 4;
  localparam int APB_DEPTH = 2048;
  localparam int HDR_DEPTH = 1024;
  localparam int RING = 32;
  localparam int MAX_GROUPS = 64;
  localparam int STALL_PREFIX = 8;
  localparam int LATENCY = 13;
  localparam int RESET_CORE_CYCLES = 32;
  localparam int RESET_APB_CYCLES = 4;
  localparam int INTERLOCK_TIMEOUT = 64;
  // an APB transfer this many apb_clk cycles after core_rst_n rises is served normally
  localparam int CORE_RESET_APB_WINDOW = 8;
  localparam real WATCHDOG_NS = 400000.0;

`ifdef SRH_THIRD_TLV
  localparam string REVISION = "final";
  localparam int REVISION_CODE = 1;
`else
  localparam string REVISION = "base";
  localparam int REVISION_CODE = 0;
`endif

  // APB operation codes and flags, as model/gen_cases.py writes them
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_GROUP = 8'h10;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] FLAG_ERROR = 8'h01;
  localparam logic [7:0] FLAG_RETRY = 8'h02;
  localparam logic [7:0] FLAG_EITHER = 8'h04;
  localparam logic [7:0] FLAG_NO_CHECK = 8'h08;
  localparam logic [7:0] HEADER_END_GROUP = 8'hFF;

  // register map
  localparam logic [19:0] REG_ID = 20'h00000;
  localparam logic [19:0] REG_COUNTERS = 20'h00100;

  // receiver modes
  typedef enum int {READY_HIGH, READY_LOW, READY_PATTERN, READY_RANDOM, READY_LATE} ready_mode_t;

  // DUT ports
  logic                   core_clk;
  logic                   core_rst_n;
  logic [LANES-1:0]       hdr_in_tvalid;
  logic [LANES-1:0]       hdr_in_tready;
  logic [320*LANES-1:0]   hdr_in_tdata;
  logic [64*LANES-1:0]    hdr_in_tuser;
  logic [LANES-1:0]       hdr_out_tvalid;
  logic [LANES-1:0]       hdr_out_tready;
  logic [LANES-1:0]       hdr_out_tlast;
  logic [512*LANES-1:0]   hdr_out_tdata;
  logic [64*LANES-1:0]    hdr_out_tuser;
  logic                   apb_clk;
  logic                   apb_rst_n;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [19:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic [8*LANES:0]       scan_in;
  logic [8*LANES:0]       scan_out;

  srv6_gateway dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tlast  (hdr_out_tlast),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Errors and the verdict

  int errors = 0;
  string test = "";

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_bench();
  end

  // Clocks

  real core_period_ns = 0.741;
  longint cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #(high_ps * 0.001) core_clk = 1'b1;
      #((period_ps - high_ps) * 0.001) core_clk = 1'b0;
    end
  end

  // apb_clk starts at an odd phase, since the clocks are asynchronous
  real apb_period_ns = 5.0;

  initial begin
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    apb_clk = 1'b0;
    #0.613;
    forever begin
      #(apb_period_ns / 2.0) apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Vectors

  logic [127:0] apb_mem [APB_DEPTH];
  logic [1535:0] hdr_mem [HDR_DEPTH];
  int apb_group_first [MAX_GROUPS];

  function automatic int hdr_group(int i);
    return int'(hdr_mem[i][1535:1528]);
  endfunction

  function automatic int hdr_lane(int i);
    return int'(hdr_mem[i][1527:1520]);
  endfunction

  function automatic logic [319:0] hdr_tdata(int i);
    return hdr_mem[i][319:0];
  endfunction

  function automatic logic [63:0] hdr_tuser(int i);
    return hdr_mem[i][383:320];
  endfunction

  function automatic logic [511:0] hdr_beat(int i, int beat);
    return beat == 0 ? hdr_mem[i][895:384] : hdr_mem[i][1407:896];
  endfunction

  function automatic logic [63:0] hdr_user(int i);
    return hdr_mem[i][1471:1408];
  endfunction

  task automatic load_vectors();
    string directory;
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    directory = {cases, "/", REVISION, "/", test};
    for (int i = 0; i < APB_DEPTH; i++)
      apb_mem[i] = {OP_END, 120'h0};
    for (int i = 0; i < HDR_DEPTH; i++)
      hdr_mem[i] = {HEADER_END_GROUP, 1528'h0};
    $readmemh({directory, ".apb.hex"}, apb_mem);
    $readmemh({directory, ".hdr.hex"}, hdr_mem);

    for (int g = 0; g < MAX_GROUPS; g++)
      apb_group_first[g] = -1;
    for (int i = 0; i < APB_DEPTH && apb_mem[i][127:120] != OP_END; i++)
      if (apb_mem[i][127:120] == OP_GROUP && int'(apb_mem[i][111:96]) < MAX_GROUPS)
        apb_group_first[int'(apb_mem[i][111:96])] = i + 1;
    if (apb_group_first[0] < 0 || hdr_group(0) == int'(HEADER_END_GROUP))
      fail({"no vectors for run ", test, " in ", directory});
  endtask

  // Scoreboard: per lane, the accepted headers in order

  int ring_entry [LANES][RING];
  int ring_position [LANES][RING];
  longint ring_accept [LANES][RING];
  int ring_head [LANES];
  int ring_count [LANES];
  int out_beat [LANES];

  int count_headers [LANES];
  int count_misses [LANES];
  int count_flagged [LANES];
  int count_timeouts [LANES];
  longint total_accepts = 0;
  longint total_beats = 0;

  int latency_max = 0;
  int latency_samples = 0;

  // Table states for headers that meet APB commits: state_entry[l][k][p] is the expectation of
  // feed position p after the lane's first k commits, and a lane never goes back to a lower k.
  localparam int MAX_STATES = 8;
  localparam int MAX_POSITIONS = 64;
  int states = 0;
  int state_now [LANES];
  int state_entry [LANES][MAX_STATES][MAX_POSITIONS];
  bit state_final [LANES];

  // Feeds: what each lane's source offers next

  int feed_list [LANES][HDR_DEPTH];
  int expect_list [LANES][HDR_DEPTH];
  int feed_len [LANES];
  int feed_pos [LANES];
  bit feed_active [LANES];
  bit feed_loop [LANES];
  bit feed_stop [LANES];
  int accept_count [LANES];
  longint last_accept_cycle [LANES];
  bit prev_accept [LANES];
  logic [31:0] ready_history [LANES];
  int history_len [LANES];

  // Receivers

  ready_mode_t ready_mode [LANES];
  logic [15:0] ready_pattern [LANES];
  int ready_pattern_len [LANES];
  int ready_phase [LANES];
  int ready_percent [LANES];
  longint last_ready_low [LANES];

  // Reset state as the bench drives it

  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  bit released_once = 1'b0;
  longint core_assert_cycle = 0;
  longint core_release_cycle = 0;
  bit apb_abort = 1'b0;

  // AXI4-Stream stability state
  bit out_waiting [LANES];
  logic [511:0] out_last_data [LANES];
  logic [63:0] out_last_user [LANES];
  logic out_last_tlast [LANES];

  function automatic string lane_text(int lane);
    return $sformatf("lane %0d", lane);
  endfunction

  // Input side: source, accept, pacing rules
  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      bit accept;
      accept = hdr_in_tvalid[l] && hdr_in_tready[l];

      if (released_once && !core_in_reset && $isunknown(hdr_in_tready[l]))
        fail({lane_text(l), ": hdr_in_tready unknown"});

      if (core_in_reset && cycle > core_assert_cycle + 8) begin
        if (hdr_in_tready[l] !== 1'b0)
          fail($sformatf("%s: hdr_in_tready %b while in reset", lane_text(l), hdr_in_tready[l]));
        if (hdr_out_tvalid[l] !== 1'b0)
          fail($sformatf("%s: hdr_out_tvalid %b while in reset", lane_text(l), hdr_out_tvalid[l]));
      end

      // hdr_in_tready is low in the cycle after an accept
      if (prev_accept[l] && hdr_in_tready[l] === 1'b1)
        fail({lane_text(l), ": hdr_in_tready high in the cycle after an accept"});

      // With the receiver ready for a while the lane is never frozen, so pacing alone rules
      if (!core_in_reset && released_once && cycle > core_release_cycle + 12
          && last_ready_low[l] + 24 < cycle && !prev_accept[l] && hdr_in_tready[l] !== 1'b1)
        fail({lane_text(l), ": hdr_in_tready low in an unfrozen cycle after no accept"});

      if (accept) begin
        int entry;
        int slot;
        entry = expect_list[l][feed_pos[l]];
        if (ring_count[l] == RING)
          fail({lane_text(l), ": more headers in flight than the bench can track"});
        else begin
          slot = (ring_head[l] + ring_count[l]) % RING;
          ring_entry[l][slot] = entry;
          ring_position[l][slot] = feed_pos[l];
          ring_accept[l][slot] = cycle;
          ring_count[l]++;
        end
        count_headers[l]++;
        accept_count[l]++;
        total_accepts++;
        last_accept_cycle[l] = cycle;
        ready_history[l] = '0;
        history_len[l] = 0;

        feed_pos[l]++;
        if (feed_pos[l] == feed_len[l]) begin
          feed_pos[l] = 0;
          if (!feed_loop[l])
            feed_active[l] = 1'b0;
        end
      end else if (history_len[l] < 32) begin
        ready_history[l][history_len[l]] = hdr_in_tready[l];
        history_len[l]++;
      end
      prev_accept[l] = accept;

      // offer the next header
      if (!hdr_in_tvalid[l] || accept) begin
        if (feed_active[l] && !feed_stop[l]) begin
          hdr_in_tvalid[l] <= 1'b1;
          hdr_in_tdata[320*l +: 320] <= hdr_tdata(feed_list[l][feed_pos[l]]);
          hdr_in_tuser[64*l +: 64] <= hdr_tuser(feed_list[l][feed_pos[l]]);
        end else begin
          hdr_in_tvalid[l] <= 1'b0;
          feed_active[l] = 1'b0;
        end
      end
    end
  end

  // Output side: receiver, AXI4-Stream rules, comparison with the model
  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic valid;
      logic ready;
      logic [511:0] data;
      logic [63:0] user;
      bit next_ready;
      valid = hdr_out_tvalid[l];
      ready = hdr_out_tready[l];
      data = hdr_out_tdata[512*l +: 512];
      user = hdr_out_tuser[64*l +: 64];

      if (!ready)
        last_ready_low[l] = cycle;

      if (released_once && !core_in_reset && ($isunknown(valid) || $isunknown(hdr_out_tlast[l])))
        fail({lane_text(l), ": hdr_out_tvalid or hdr_out_tlast unknown"});

      if (core_in_reset || cycle < core_release_cycle + 2)
        out_waiting[l] = 1'b0;

      if (valid === 1'b1) begin
        if (out_waiting[l] && (data !== out_last_data[l] || user !== out_last_user[l]
                               || hdr_out_tlast[l] !== out_last_tlast[l]))
          fail({lane_text(l), ": hdr_out changed while valid and not ready"});
        if (ring_count[l] == 0 && !core_in_reset)
          fail({lane_text(l), $sformatf(": beat offered with no header accepted (tlast %b, user %h)",
                                         hdr_out_tlast[l], user)});
        else if (ready === 1'b1 && ring_count[l] > 0)
          compare_beat(l, data, user, hdr_out_tlast[l]);
      end else if (out_waiting[l] && valid === 1'b0)
        fail({lane_text(l), ": hdr_out_tvalid fell before the transfer"});

      out_waiting[l] = valid === 1'b1 && ready !== 1'b1;
      out_last_data[l] = data;
      out_last_user[l] = user;
      out_last_tlast[l] = hdr_out_tlast[l];

      case (ready_mode[l])
        READY_HIGH: next_ready = 1'b1;
        READY_LOW: next_ready = 1'b0;
        READY_PATTERN: begin
          next_ready = ready_pattern[l][ready_phase[l]];
          ready_phase[l] = (ready_phase[l] + 1) % ready_pattern_len[l];
        end
        READY_RANDOM: next_ready = $urandom_range(99) < ready_percent[l];
        READY_LATE: next_ready = valid === 1'b1 && ready !== 1'b1;
        default: next_ready = 1'b1;
      endcase
      hdr_out_tready[l] <= next_ready;
    end
  end

  task automatic compare_beat(int l, logic [511:0] data, logic [63:0] user, logic last);
    int entry;
    int beat;
    longint accepted;
    entry = ring_entry[l][ring_head[l]];
    accepted = ring_accept[l][ring_head[l]];
    beat = out_beat[l];
    total_beats++;

    if (beat == 0 && states > 0) begin
      int position;
      position = ring_position[l][ring_head[l]];
      entry = state_entry[l][state_now[l]][position];
      for (int k = state_now[l]; k < states; k++)
        if (data === hdr_beat(state_entry[l][k][position], 0) && user === hdr_user(state_entry[l][k][position])) begin
          entry = state_entry[l][k][position];
          state_now[l] = k;
          break;
        end
      ring_entry[l][ring_head[l]] = entry;
      state_final[l] = data === hdr_beat(state_entry[l][states - 1][position], 0)
                       && user === hdr_user(state_entry[l][states - 1][position]);
    end
    if (beat == 0) begin
      count_misses[l] += int'(hdr_user(entry)[28]);
      count_flagged[l] += int'(|hdr_user(entry)[31:29]);
    end

    if (last !== (beat == 1))
      fail($sformatf("lane %0d header %0d (group %0d): beat %0d has tlast %b", l, entry,
                     hdr_group(entry), beat, last));
    if (data !== hdr_beat(entry, beat))
      fail($sformatf("lane %0d header %0d (group %0d) beat %0d data\n  expected %h\n  seen     %h",
                     l, entry, hdr_group(entry), beat, hdr_beat(entry, beat), data));
    if (user !== hdr_user(entry))
      fail($sformatf("lane %0d header %0d (group %0d) beat %0d user: expected %h, seen %h",
                     l, entry, hdr_group(entry), beat, hdr_user(entry), user));

    // latency of headers that met no back-pressure
    if (beat == 0 && last_ready_low[l] + 24 < accepted) begin
      int latency;
      latency = int'(cycle - accepted);
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY)
        fail($sformatf("lane %0d header %0d: latency %0d cycles with no back-pressure", l, entry, latency));
    end

    if (beat == 1) begin
      ring_head[l] = (ring_head[l] + 1) % RING;
      ring_count[l]--;
      out_beat[l] = 0;
    end else
      out_beat[l] = 1;
  endtask

  // APB outputs are known once out of reset
  always @(posedge apb_clk)
    if (released_once && !apb_in_reset && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail("apb_pready or apb_pslverr unknown");

  // Feed and receiver control, used at negative edges

  task automatic feed_start(int lane, int group, bit loop);
    feed_len[lane] = 0;
    for (int i = 0; i < HDR_DEPTH && hdr_group(i) != int'(HEADER_END_GROUP); i++)
      if (hdr_group(i) == group && hdr_lane(i) == lane) begin
        feed_list[lane][feed_len[lane]] = i;
        expect_list[lane][feed_len[lane]] = i;
        feed_len[lane]++;
      end
    if (feed_len[lane] == 0)
      fail($sformatf("lane %0d: no headers in group %0d", lane, group));
    feed_pos[lane] = 0;
    feed_loop[lane] = loop;
    feed_stop[lane] = 1'b0;
    feed_active[lane] = feed_len[lane] > 0;
  endtask

  task automatic feed_all(int group, bit loop);
    for (int l = 0; l < LANES; l++)
      feed_start(l, group, loop);
  endtask

  // The same stimulus, judged by another group's expectations from now on
  task automatic feed_expect(int lane, int group);
    int count;
    count = 0;
    for (int i = 0; i < HDR_DEPTH && hdr_group(i) != int'(HEADER_END_GROUP); i++)
      if (hdr_group(i) == group && hdr_lane(i) == lane) begin
        if (count < feed_len[lane] && hdr_tdata(i) !== hdr_tdata(feed_list[lane][count]))
          fail($sformatf("lane %0d: group %0d does not repeat the stimulus", lane, group));
        expect_list[lane][count] = i;
        count++;
      end
    if (count != feed_len[lane])
      fail($sformatf("lane %0d: group %0d has %0d headers, the feed %0d", lane, group, count, feed_len[lane]));
  endtask

  task automatic feed_halt(int lane);
    feed_stop[lane] = 1'b1;
  endtask

  task automatic ready_set(int lane, ready_mode_t mode);
    ready_mode[lane] = mode;
  endtask

  task automatic ready_all(ready_mode_t mode);
    for (int l = 0; l < LANES; l++)
      ready_mode[l] = mode;
  endtask

  task automatic ready_pattern_all(logic [15:0] pattern, int length);
    for (int l = 0; l < LANES; l++) begin
      ready_pattern[l] = pattern;
      ready_pattern_len[l] = length;
      ready_phase[l] = 0;
      ready_mode[l] = READY_PATTERN;
    end
  endtask

  task automatic ready_random_all(int percent);
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l] = percent;
      ready_mode[l] = READY_RANDOM;
    end
  endtask

  function automatic bit lane_idle(int lane);
    return !feed_active[lane] && hdr_in_tvalid[lane] !== 1'b1 && ring_count[lane] == 0;
  endfunction

  task automatic drain(int lane_mask, int limit = 4000);
    int waited;
    bit idle;
    // a looping feed stops after its current header, any other runs to its end
    for (int l = 0; l < LANES; l++)
      if (lane_mask[l] && feed_loop[l])
        feed_halt(l);
    waited = 0;
    do begin
      cycles(1);
      waited++;
      idle = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (lane_mask[l] && !lane_idle(l))
          idle = 1'b0;
    end while (!idle && waited < limit);
    if (!idle)
      for (int l = 0; l < LANES; l++)
        if (lane_mask[l] && !lane_idle(l))
          fail($sformatf("lane %0d did not drain: %0d headers outstanding, ready mode %s", l,
                         ring_count[l], ready_mode[l].name()));
  endtask

  task automatic drain_all();
    ready_all(READY_HIGH);
    drain((1 << LANES) - 1);
  endtask

  // APB master

  longint apb_start_cycle;
  bit apb_busy = 1'b0;
  int apb_transfers = 0;
  int apb_last_length = 0;

  task automatic apb_transfer(input bit write, input logic [19:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit aborted);
    int waited;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge apb_clk);
    if (apb_abort) begin
      aborted = 1'b1;
      return;
    end
    apb_busy = 1'b1;
    apb_transfers++;
    apb_start_cycle = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s %h: no apb_pready", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_last_length = int'(cycle - apb_start_cycle);
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (error === 1'b1 && rdata !== 32'h0 && !write)
        fail($sformatf("APB read %h: PSLVERR with data %h", address, rdata));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [19:0] address, logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
  endtask

  task automatic apb_read(logic [19:0] address, output logic [31:0] data, output logic error);
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
  endtask

  task automatic apb_expect_read(logic [19:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s: read %h gave %h (PSLVERR %b), expected %h", what, address, data, error, expected));
  endtask

  // One operation of the vector file; returns whether the transfer ended with PSLVERR
  task automatic apb_op(int index, output logic error);
    logic [7:0] op;
    logic [7:0] flags;
    logic [19:0] address;
    logic [31:0] data;
    logic [31:0] alternative;
    logic [31:0] rdata;
    bit aborted;
    int tries;
    op = apb_mem[index][127:120];
    flags = apb_mem[index][119:112];
    address = apb_mem[index][83:64];
    data = apb_mem[index][63:32];
    alternative = apb_mem[index][31:0];
    tries = 0;
    do begin
      apb_transfer(op == OP_WRITE, address, data, rdata, error, aborted);
      tries++;
    end while ((flags & FLAG_RETRY) != 0 && error === 1'b1 && tries < CORE_RESET_APB_WINDOW);

    if ((flags & FLAG_NO_CHECK) != 0 || aborted)
      return;
    if (error !== ((flags & FLAG_ERROR) != 0))
      fail($sformatf("APB op %0d, %s %h: PSLVERR %b, expected %b", index, op == OP_WRITE ? "write" : "read",
                     address, error, (flags & FLAG_ERROR) != 0));
    else if (op == OP_READ && error === 1'b0) begin
      if ((flags & FLAG_EITHER) != 0) begin
        if (rdata !== data && rdata !== alternative)
          fail($sformatf("APB op %0d, read %h: %h, expected %h or %h", index, address, rdata, data, alternative));
      end else if (rdata !== data)
        fail($sformatf("APB op %0d, read %h: %h, expected %h", index, address, rdata, data));
    end
  endtask

  function automatic int apb_group_end(int group);
    int i;
    i = apb_group_first[group];
    while (i < APB_DEPTH && apb_mem[i][127:120] != OP_GROUP && apb_mem[i][127:120] != OP_END)
      i++;
    return i;
  endfunction

  task automatic apb_group(int group);
    logic error;
    if (apb_group_first[group] < 0) begin
      fail($sformatf("APB group %0d missing", group));
      return;
    end
    for (int i = apb_group_first[group]; i < apb_group_end(group); i++)
      apb_op(i, error);
  endtask

  // Resets

  task automatic reset_release_bookkeeping();
    for (int l = 0; l < LANES; l++) begin
      ring_head[l] = 0;
      ring_count[l] = 0;
      out_beat[l] = 0;
      count_headers[l] = 0;
      count_misses[l] = 0;
      count_flagged[l] = 0;
      count_timeouts[l] = 0;
    end
  endtask

  // Holds the chosen resets low for the minimum length (or longer), from a core_clk edge
  task automatic reset_pulse(bit core, bit apb, int core_cycles = RESET_CORE_CYCLES);
    int apb_edges;
    int core_edges;
    @(posedge core_clk);
    if (core) begin
      core_rst_n <= 1'b0;
      core_in_reset = 1'b1;
      core_assert_cycle = cycle;
    end
    if (apb) begin
      apb_rst_n <= 1'b0;
      apb_in_reset = 1'b1;
      apb_abort = 1'b1;
    end
    apb_edges = 0;
    core_edges = 0;
    fork
      begin
        while (apb_edges < RESET_APB_CYCLES + 1) begin
          @(posedge apb_clk);
          apb_edges++;
        end
      end
      begin
        while (core_edges < core_cycles) begin
          @(posedge core_clk);
          core_edges++;
        end
      end
    join
    @(posedge core_clk);
    if (core)
      core_rst_n <= 1'b1;
    if (apb)
      apb_rst_n <= 1'b1;
    @(negedge core_clk);
    if (core) begin
      core_release_cycle = cycle - 1;
      reset_release_bookkeeping();
      core_in_reset = 1'b0;
    end
    if (apb) begin
      apb_in_reset = 1'b0;
      apb_abort = 1'b0;
    end
  endtask

  // Every receiver holds hdr_out_tready low from power-up until after the first reset, so that
  // in a four-state run an output valid that only a ready receiver would clear stays unknown.
  task automatic start();
    core_rst_n <= 1'b0;
    apb_rst_n <= 1'b0;
    hdr_in_tvalid <= '0;
    hdr_in_tdata <= '0;
    hdr_in_tuser <= '0;
    hdr_out_tready <= '0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    scan_en <= 1'b0;
    scan_in <= '0;
    for (int l = 0; l < LANES; l++) begin
      feed_active[l] = 1'b0;
      feed_len[l] = 0;
      feed_pos[l] = 0;
      feed_loop[l] = 1'b0;
      feed_stop[l] = 1'b0;
      accept_count[l] = 0;
      last_accept_cycle[l] = 0;
      prev_accept[l] = 1'b0;
      ready_history[l] = '0;
      history_len[l] = 0;
      ready_mode[l] = READY_LOW;
      ready_pattern[l] = '1;
      ready_pattern_len[l] = 1;
      ready_phase[l] = 0;
      ready_percent[l] = 100;
      last_ready_low[l] = 0;
      out_waiting[l] = 1'b0;
    end
    reset_release_bookkeeping();
    load_vectors();
    cycles(8);
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    reset_pulse(1'b1, 1'b1, 40);
    released_once = 1'b1;
    apb_cycles(CORE_RESET_APB_WINDOW + 1);
    apb_expect_read(REG_ID, {16'h5336, 8'(REVISION_CODE), 8'(LANES)}, "ID");
    ready_all(READY_HIGH);
  endtask

  task automatic check_counters();
    string names [4] = '{"HEADERS", "MISSES", "FLAGGED", "TIMEOUTS"};
    for (int l = 0; l < LANES; l++) begin
      int expected [4];
      expected = '{count_headers[l], count_misses[l], count_flagged[l], count_timeouts[l]};
      for (int k = 0; k < 4; k++)
        apb_expect_read(REG_COUNTERS + 20'(16 * l + 4 * k), 32'(expected[k]),
                        $sformatf("%s%0d", names[k], l));
    end
  endtask

  task automatic finish_run();
    drain_all();
    check_counters();
    $display("%0d headers accepted, %0d beats checked, %0d APB transfers, %0d headers timed",
             total_accepts, total_beats, apb_transfers, latency_samples);
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  endtask

  // Stalls at a chosen position after a header's accept
  //
  // A lane offers its group's STALL_PREFIX headers at full rate, the last one being H, and
  // hdr_out_tready drops `offset` cycles after H's accept. With no header offered after H,
  // hdr_in_tready shows the freeze: it is low in H's first cycle (pacing) and then high exactly in
  // unfrozen cycles. The returned position is the number of cycles H advanced before the
  // freeze, or -1 when that cannot be told.

  task automatic stall_attempt(int lane, int group, int offset, output int position);
    int target;
    int ones;
    int k;
    ready_set(lane, READY_HIGH);
    feed_start(lane, group, 1'b0);
    target = accept_count[lane] + feed_len[lane];
    while (accept_count[lane] < target)
      cycles(1);
    cycles(offset);
    ready_set(lane, READY_LOW);
    cycles(16);

    position = -1;
    if (ready_history[lane][0] !== 1'b0)
      return;
    ones = 0;
    k = 1;
    while (k < 16 && ready_history[lane][k] === 1'b1) begin
      ones++;
      k++;
    end
    for (int j = k; j < 16; j++)
      if (ready_history[lane][j] !== 1'b0)
        return;
    if (ones > 0)
      position = 1 + ones;
  endtask

  task automatic stall_release(int lane);
    ready_set(lane, READY_HIGH);
    drain(1 << lane);
  endtask

  task automatic stall_at(int lane, int group, int wanted, output bit found);
    int position;
    found = 1'b0;
    for (int offset = 0; offset < 16 && !found; offset++) begin
      stall_attempt(lane, group, offset, position);
      if (position == wanted) begin
        found = 1'b1;
        $display("lane %0d held after %0d cycles, tready dropped %0d cycles after the accept", lane, wanted, offset);
      end
      else
        stall_release(lane);
    end
    if (!found)
      fail($sformatf("lane %0d: no stall found with the header held after %0d cycles", lane, wanted));
  endtask

  // A commit that must wait for the write interlock: the lane is released 40 cycles into the
  // transfer, which must not have ended before that.
  task automatic waiting_commit(int lane, int group);
    logic error;
    bit done;
    done = 1'b0;
    fork
      begin
        apb_op(apb_group_first[group], error);
        done = 1'b1;
      end
      begin
        while (!apb_busy)
          cycles(1);
        cycles(40);
        if (done)
          fail($sformatf("lane %0d: a commit in APB group %0d ended while a marked header was held", lane, group));
        ready_set(lane, READY_HIGH);
      end
    join
  endtask

  // Runs

  // Sustained workload: every lane at full rate, table writes in the idle slots and phases of
  // back-pressure. Gives the throughput and latency figures and the activity for power.
  task automatic run_workload();
    longint first;
    longint window_start;
    bit background_done;
    int window;
    real rate;
    start();
    apb_group(0);
    feed_all(0, 1'b1);
    ready_all(READY_HIGH);
    cycles(100);

    background_done = 1'b0;
    fork
      begin
        apb_group(1);
        background_done = 1'b1;
      end
    join_none

    window = 1200;
    first = total_accepts;
    window_start = cycle;
    cycles(window);
    rate = real'(total_accepts - first) / real'(cycle - window_start);
    $display("FIGURE headers_per_cycle %0.6f", rate);
    if (total_accepts - first != longint'(LANES * window / 2))
      fail($sformatf("throughput: %0d headers in %0d cycles", total_accepts - first, window));

    ready_random_all(70);
    cycles(800);
    ready_pattern_all(16'b0101, 4);
    cycles(200);
    ready_all(READY_HIGH);
    cycles(600);
    while (!background_done)
      cycles(10);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_samples == 0)
      fail("no header met the latency conditions");
    finish_run();
  endtask

  // Walker and assembler rules: the directed cases on every lane back to back, then random
  // headers under light back-pressure.
  task automatic run_walker();
    start();
    apb_group(0);
    feed_all(0, 1'b0);
    drain((1 << LANES) - 1);
    ready_random_all(80);
    feed_all(1, 1'b0);
    drain((1 << LANES) - 1);
    finish_run();
  endtask

  // Back-pressure: one cycle of hdr_out_tready low at each phase after an accept, alternating
  // patterns, and a receiver that raises tready only after it sees tvalid, both under traffic and
  // on a drained lane.
  task automatic run_stalls();
    int accepts;
    start();
    apb_group(0);
    feed_all(0, 1'b1);
    ready_all(READY_HIGH);
    cycles(60);

    for (int offset = 0; offset < 20; offset++) begin
      accepts = accept_count[0];
      while (accept_count[0] == accepts)
        cycles(1);
      cycles(offset);
      ready_all(READY_LOW);
      cycles(1);
      ready_all(READY_HIGH);
      cycles(40);
    end

    ready_pattern_all(16'b01, 2);
    cycles(200);
    ready_pattern_all(16'b10, 2);
    cycles(200);
    ready_pattern_all(16'b011, 3);
    cycles(150);
    ready_pattern_all(16'b001, 3);
    cycles(150);
    ready_pattern_all(16'b0111, 4);
    cycles(150);
    ready_all(READY_HIGH);
    cycles(60);

    ready_all(READY_LATE);
    cycles(300);
    ready_random_all(50);
    cycles(300);

    // Late receiver on a drained lane, every lane in turn while the others carry traffic. The
    // output is empty when hdr_out_tready falls, so the lane must keep advancing: the first
    // header shows tvalid after exactly the latency and every header accepted comes out.
    for (int l = 0; l < LANES; l++) begin
      longint accepted;
      ready_set(l, READY_HIGH);
      drain(1 << l);
      ready_set(l, READY_LATE);
      feed_start(l, 0, 1'b1);
      accepts = accept_count[l];
      while (accept_count[l] == accepts)
        cycles(1);
      accepted = last_accept_cycle[l];
      while (hdr_out_tvalid[l] !== 1'b1 && cycle < accepted + 4 * LATENCY)
        cycles(1);
      if (hdr_out_tvalid[l] !== 1'b1)
        fail($sformatf("lane %0d: no beat %0d cycles after an accept, behind a late receiver", l,
                       cycle - accepted));
      else if (cycle - accepted != LATENCY)
        fail($sformatf("lane %0d: first beat %0d cycles after its accept, behind a late receiver", l,
                       cycle - accepted));
      drain(1 << l);
      ready_set(l, READY_HIGH);
      feed_start(l, 0, 1'b1);
    end
    finish_run();
  endtask

  // Write interlock, on every lane in turn while the others carry traffic: a header held after
  // its VNI read keeps the old policy and list while they are rewritten, a commit to the next
  // lane meanwhile ends at once, and a commit held past the time-out ends with PSLVERR and is
  // repeated.
  localparam int INTERLOCK_GROUPS = 10;

  task automatic run_interlock();
    bit found;
    logic error;
    longint began;
    int first;
    start();
    apb_group(0);
    feed_all(4, 1'b1);

    for (int lane = 0; lane < LANES; lane++) begin
      first = 1 + INTERLOCK_GROUPS * lane;
      drain(1 << lane);

      // class-map commit waits, one on the next lane does not
      stall_at(lane, 0, 2, found);
      if (found) begin
        for (int i = apb_group_first[first]; i < apb_group_end(first); i++) begin
          apb_op(i, error);
          if (apb_last_length >= INTERLOCK_TIMEOUT)
            fail($sformatf("lane %0d held: an access to lane %0d took %0d cycles", lane,
                           (lane + 1) % LANES, apb_last_length));
        end
        apb_group(first + 1);
        waiting_commit(lane, first + 2);
        apb_group(first + 3);
        stall_release(lane);
      end

      // SID commit waits
      stall_at(lane, 1, 2, found);
      if (found) begin
        apb_group(first + 4);
        waiting_commit(lane, first + 5);
        apb_group(first + 6);
        stall_release(lane);
      end

      // time-out
      stall_at(lane, 2, 2, found);
      if (found) begin
        apb_group(first + 7);
        began = cycle;
        apb_op(apb_group_first[first + 8], error);
        if (cycle - began < longint'(INTERLOCK_TIMEOUT))
          fail($sformatf("lane %0d: interlock time-out after %0d cycles", lane, cycle - began));
        $display("lane %0d interlock time-out: the commit ended after %0d core cycles", lane, cycle - began);
        count_timeouts[lane]++;
        stall_release(lane);
        apb_group(first + 9);
      end

      feed_start(lane, 3, 1'b0);
      drain(1 << lane);
      feed_start(lane, 4, 1'b1);
    end
    finish_run();
  endtask

  // Capture registers: a lane held at every position after a header's lookups while APB reads
  // its three tables; the header must leave with its own data.
  task automatic run_capture();
    localparam int LANE = 2;
    int position;
    bit seen [16];
    for (int p = 0; p < 16; p++)
      seen[p] = 1'b0;
    start();
    apb_group(0);
    for (int l = 0; l < LANES; l++)
      if (l != LANE)
        feed_start(l, 1, 1'b1);
    for (int offset = 0; offset < 14; offset++) begin
      stall_attempt(LANE, 0, offset, position);
      if (position >= 0 && position < 16)
        seen[position] = 1'b1;
      apb_group(1);
      stall_release(LANE);
    end
    for (int p = 0; p < 16; p++)
      if (seen[p])
        $display("lane %0d held after %0d cycles while its tables were read", LANE, p);
    for (int p = 2; p <= 4; p++)
      if (!seen[p])
        fail($sformatf("no stall held the header after %0d cycles", p));
    finish_run();
  endtask

  // core_rst_n alone: minimum length in mid-traffic with hdr_out_tready held low, then traffic
  // and an APB access in the first cycle after it; then a long reset with accesses inside it.
  task automatic run_core_reset();
    longint released;
    bit accepted [LANES];
    start();
    apb_group(0);
    feed_all(0, 1'b1);
    ready_all(READY_HIGH);
    cycles(80);
    ready_all(READY_LOW);
    cycles(24);
    for (int l = 0; l < LANES; l++)
      feed_expect(l, 1);
    reset_pulse(1'b1, 1'b0);
    released = core_release_cycle;
    for (int l = 0; l < LANES; l++)
      accepted[l] = 1'b0;
    fork
      apb_group(1);
      begin
        cycles(20);
        ready_all(READY_HIGH);
      end
      begin
        // a header offered in the first cycle after the reset is taken 3 to 5 cycles later
        for (int k = 1; k <= 12; k++) begin
          cycles(1);
          for (int l = 0; l < LANES; l++)
            if (!accepted[l] && accept_count[l] > 0 && last_accept_cycle[l] > released) begin
              accepted[l] = 1'b1;
              if (last_accept_cycle[l] - released < 4 || last_accept_cycle[l] - released > 6)
                fail($sformatf("lane %0d: first accept %0d cycles after the reset", l,
                               last_accept_cycle[l] - released));
            end
        end
        for (int l = 0; l < LANES; l++)
          if (!accepted[l])
            fail($sformatf("lane %0d: no accept within 12 cycles of the reset", l));
      end
    join
    cycles(200);

    fork
      reset_pulse(1'b1, 1'b0, 260);
      begin
        apb_cycles(8);
        apb_group(2);
      end
    join
    apb_cycles(CORE_RESET_APB_WINDOW + 1);
    apb_group(3);
    cycles(100);
    finish_run();
  endtask

  // apb_rst_n alone: mid-traffic, during a waiting commit and during a transfer, each followed
  // by an access in the first APB cycle after it.
  task automatic run_apb_reset();
    localparam int LANE = 3;
    bit found;
    logic error;
    longint headers_before;
    start();
    apb_group(0);
    for (int l = 0; l < LANES; l++)
      if (l != LANE)
        feed_start(l, 0, 1'b1);
    cycles(100);
    reset_pulse(1'b0, 1'b1);
    apb_group(1);

    stall_at(LANE, 1, 2, found);
    if (found) begin
      apb_group(2);
      fork
        apb_op(apb_group_first[3], error);
        begin
          while (!apb_busy)
            cycles(1);
          cycles(20);
          reset_pulse(1'b0, 1'b1);
        end
      join
      apb_group(4);
      stall_release(LANE);
    end

    apb_op(apb_group_first[5], error);
    fork
      apb_op(apb_group_first[5] + 1, error);
      begin
        while (!apb_busy)
          cycles(1);
        cycles(9);
        reset_pulse(1'b0, 1'b1);
      end
    join
    apb_group(6);
    finish_run();
  endtask

  // Both resets together in mid-traffic, then resets of each kind started in every cycle of an
  // APB transfer into the core. A second run gives both clocks the shift-mode period of 10 ns,
  // where an APB reset can drop the request while the core half is still decoding it.
  int outcome_new;
  int outcome_old;
  int outcome_error;

  task automatic run_resets();
    int transfer_length;
    logic error;
    start();
    apb_group(0);
    feed_all(0, 1'b1);
    ready_random_all(90);
    cycles(120);
    for (int l = 0; l < LANES; l++)
      feed_expect(l, 1);
    reset_pulse(1'b1, 1'b1);
    apb_group(1);
    cycles(150);
    drain_all();
    check_counters();

    // the offsets span a whole transfer, from apb_psel to the cycle after apb_pready
    apb_write(PROBE_LOW, probe_value[31:0], error);
    transfer_length = apb_last_length;
    $display("an APB write takes %0d core cycles", transfer_length);
    for (int kind = 0; kind < 4; kind++) begin
      outcome_new = 0;
      outcome_old = 0;
      outcome_error = 0;
      for (int offset = 0; offset <= transfer_length + 2; offset++)
        reset_in_transfer(kind, offset);
      $display("reset kind %0d: %0d transfers took effect, %0d did not, %0d ended with PSLVERR",
               kind, outcome_new, outcome_old, outcome_error);
    end
    finish_run();
  endtask

  // kind 0: core reset in a commit, 1: APB reset in a commit, 2: both in a commit,
  // 3: core reset in a read
  // lane 0, SID bank 1, list 0xF0, which no run's traffic uses
  localparam logic [19:0] PROBE_LOW = 20'h15F00;
  localparam logic [19:0] PROBE_HIGH = 20'h15F04;
  logic [63:0] probe_value = 64'h0;
  bit probe_known = 1'b0;

  task automatic reset_in_transfer(int kind, int offset);
    logic [63:0] next_value;
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    logic commit_error;
    bit aborted;
    bit core;
    bit apb;
    core = kind != 1;
    apb = kind == 1 || kind == 2;
    next_value = {32'hA000_0000 | 32'(kind << 8) | 32'(offset), 32'h5000_0000 | 32'(offset << 4) | 32'(kind)};

    if (!probe_known) begin
      apb_write(PROBE_LOW, probe_value[31:0], error);
      apb_write(PROBE_HIGH, probe_value[63:32], error);
      probe_known = 1'b1;
    end

    if (kind != 3)
      apb_write(PROBE_LOW, next_value[31:0], error);
    fork
      begin
        if (kind == 3)
          apb_transfer(1'b0, PROBE_HIGH, 32'h0, rdata, error, aborted);
        else
          apb_transfer(1'b1, PROBE_HIGH, next_value[63:32], rdata, commit_error, aborted);
      end
      begin
        // Offset 0 asserts the reset at the first core edge after apb_psel rises, so that with
        // both clocks at 10 ns it still lands in the transfer's first APB cycle.
        wait (apb_busy);
        repeat (offset) @(posedge core_clk);
        reset_pulse(core, apb);
      end
    join
    apb_cycles(CORE_RESET_APB_WINDOW + 1);

    if (kind == 3) begin
      if (!aborted && error === 1'b0 && rdata !== probe_value[63:32])
        fail($sformatf("read cut by a core reset at %0d: %h, expected %h", offset, rdata, probe_value[63:32]));
      if (error === 1'b1)
        outcome_error++;
      else
        outcome_new++;
      return;
    end
    if (!aborted && commit_error === 1'b1)
      outcome_error++;

    apb_read(PROBE_LOW, low, error);
    if (error !== 1'b0)
      fail($sformatf("reset kind %0d at %0d: read after the reset ended with PSLVERR", kind, offset));
    apb_read(PROBE_HIGH, high, error);

    // the entry is whole, old or new, and new when the commit ended without PSLVERR
    if ({high, low} === next_value) begin
      probe_value = next_value;
      outcome_new++;
    end else if ({high, low} === probe_value) begin
      outcome_old++;
      if (!aborted && commit_error === 1'b0)
        fail($sformatf("reset kind %0d at %0d: commit ended without PSLVERR but left the entry old", kind, offset));
    end else
      fail($sformatf("reset kind %0d at %0d: entry %h is neither the old %h nor the new %h", kind, offset,
                     {high, low}, probe_value, next_value));
  endtask

  // APB commits to entries in use, racing the lookups of full-rate traffic: every header shows
  // one whole table state, and a lane's headers never go back to an older one.
  task automatic run_updates();
    bit done;
    start();
    apb_group(0);
    states = 0;
    for (int k = 0; k < MAX_STATES; k++)
      for (int i = 0; i < HDR_DEPTH && hdr_group(i) != int'(HEADER_END_GROUP); i++)
        if (hdr_group(i) == k)
          states = k + 1;
    for (int l = 0; l < LANES; l++) begin
      state_now[l] = 0;
      state_final[l] = 1'b0;
      for (int k = 0; k < states; k++) begin
        int position;
        position = 0;
        for (int i = 0; i < HDR_DEPTH && hdr_group(i) != int'(HEADER_END_GROUP); i++)
          if (hdr_group(i) == k && hdr_lane(i) == l && position < MAX_POSITIONS) begin
            state_entry[l][k][position] = i;
            position++;
          end
      end
    end

    feed_all(0, 1'b1);
    ready_all(READY_HIGH);
    cycles(40);
    done = 1'b0;
    fork
      begin
        apb_group(1);
        done = 1'b1;
      end
      begin
        cycles(400);
        ready_random_all(75);
        while (!done)
          cycles(1);
        ready_all(READY_HIGH);
      end
    join
    cycles(200);
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: headers went through %0d table states", l, state_now[l] + 1);
      if (!state_final[l])
        fail($sformatf("lane %0d: the last header does not show the last table state", l));
    end
    finish_run();
  endtask

  // Register map, every PSLVERR case, a word of its own in every table of every lane, and the
  // counters after traffic drains
  task automatic run_registers();
    start();
    apb_group(0);
    feed_all(0, 1'b0);
    drain((1 << LANES) - 1);
    check_counters();
    fork
      reset_pulse(1'b1, 1'b0, 260);
      begin
        apb_cycles(8);
        apb_group(1);
      end
    join
    apb_cycles(CORE_RESET_APB_WINDOW + 1);
    apb_group(2);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test= given");
      finish_bench();
    end
    $display("run %s, revision %s", test, REVISION);
    case (test)
      "workload": run_workload();
      "walker": run_walker();
      "stalls": run_stalls();
      "interlock": run_interlock();
      "capture": run_capture();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "resets": run_resets();
      "registers": run_registers();
      "updates": run_updates();
      default: begin
        fail({"unknown run ", test});
        finish_bench();
      end
    endcase
  end

endmodule

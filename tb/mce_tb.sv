module mce_tb;

  localparam int InWords       = 65536;
  localparam int OutWords      = 16384;
  localparam int TileBeats     = 8192;
  localparam int EmissionBeats = 512;
  localparam int LastEmission  = TileBeats - EmissionBeats;
  localparam int KernelBeats   = 16;
  localparam int ErrorLimit    = 10;
  localparam int AxiTimeout    = 100;
  localparam int MarchCycles   = 10 * 512;
  localparam int MbistLimit    = 8000;
  localparam int LatencyLimit  = 60;
  localparam real ScanPeriod   = 50.0;

  localparam logic [7:0] RegId           = 8'h00;
  localparam logic [7:0] RegControl      = 8'h04;
  localparam logic [7:0] RegStatus       = 8'h08;
  localparam logic [7:0] RegError        = 8'h0C;
  localparam logic [7:0] RegTileCount    = 8'h10;
  localparam logic [7:0] RegMbistControl = 8'h14;
  localparam logic [7:0] RegMbistStatus  = 8'h18;
  localparam logic [7:0] RegMbistFail    = 8'h1C;
  localparam logic [7:0] RegKernel       = 8'h20;

  localparam logic [31:0] IdValue       = 32'h4D43_4501;
  localparam logic [31:0] KernelValue   = 32'd16;
  localparam logic [31:0] StatusEnable  = 32'h1;
  localparam logic [31:0] StatusTile    = 32'h2;
  localparam logic [31:0] StatusIdle    = 32'h4;
  localparam logic [31:0] StatusInReset = 32'h8;
  localparam logic [31:0] ErrorFraming  = 32'h1;
  localparam logic [31:0] ErrorDrop     = 32'h2;
  localparam logic [31:0] ErrorRefused  = 32'h4;
  localparam logic [31:0] MbistRunning  = 32'h1;
  localparam logic [31:0] MbistDone     = 32'h2;
  localparam logic [31:0] MbistPass     = 32'h4;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] SlvErr = 2'b10;

  // ports
  logic         clk = 1'b0;
  logic         core_rst_n;
  logic         axi_aresetn;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_first;
  logic [191:0] out_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_clk_out;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  mce_top dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_aresetn   (axi_aresetn),
    .axi_clk_out   (axi_clk_out),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // core clock and cycle count
  real period_ns = 8.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the test_mode run clocks the core from scan_clk, and clk keeps running to show that it is ignored
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "test_mode") begin
      test_mode = 1'b1;
      forever #(ScanPeriod / 2.0) scan_clk = ~scan_clk;
    end
  end

  wire root_clk = test_mode ? scan_clk : clk;

  function automatic real root_period();
    return test_mode ? ScanPeriod : period_ns;
  endfunction

  int cycle = 0;

  always @(posedge root_clk)
    cycle <= cycle + 1;

  // run control
  string test = "";
  int    errors = 0;
  int    watchdog = 50000;
  bit    finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
    // hold the caller so that nothing prints after the verdict
    forever
      #1000;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= ErrorLimit)
      finish_run();
  endtask

  always @(negedge root_clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s is still running after %0d cycles", test, watchdog));
      finish_run();
    end

  // drive points are 1 ns after a rising edge
  task automatic next_cycle();
    @(posedge root_clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      next_cycle();
  endtask

  task automatic axi_next();
    @(posedge axi_clk_out);
    #1;
  endtask

  task automatic axi_wait_until(input int target);
    do
      axi_next();
    while (cycle < target);
  endtask

  // stimulus files
  string        case_dir = "tests/cases";
  logic [159:0] in_words  [0:InWords-1];
  logic [199:0] out_words [0:OutWords-1];
  int           in_count = 0;
  int           out_count = 0;
  int           gap_total = 0;

  task automatic load_case(input string name);
    string in_file;
    string out_file;
    in_file  = {case_dir, "/", name, ".in.hex"};
    out_file = {case_dir, "/", name, ".out.hex"};
    for (int i = 0; i < InWords; i++)
      in_words[i] = '1;
    for (int i = 0; i < OutWords; i++)
      out_words[i] = '1;
    $readmemh(in_file, in_words);
    $readmemh(out_file, out_words);
    if (in_words[0] === '1 || out_words[0] === '1) begin
      fail($sformatf("cannot read %s or %s", in_file, out_file));
      finish_run();
    end
    in_count  = int'(in_words[0][31:0]);
    out_count = int'(out_words[0][31:0]);
    if (in_count < 1 || in_count >= InWords || out_count >= OutWords
        || in_words[in_count] === '1 || (out_count > 0 && out_words[out_count] === '1)) begin
      fail($sformatf("case %s: counts %0d and %0d do not match the words read", name, in_count, out_count));
      finish_run();
    end
    gap_total = 0;
    for (int i = 1; i <= in_count; i++) begin
      if (in_words[i][143:130] != '0) begin
        fail($sformatf("%s: word %0d has bits set in its reserved field", in_file, i));
        finish_run();
      end
      gap_total += int'(in_words[i][159:144]);
    end
    for (int i = 1; i <= out_count; i++)
      if (out_words[i][199:193] != '0) begin
        fail($sformatf("%s: word %0d has bits set in its reserved field", out_file, i));
        finish_run();
      end
    $display("case %s: %0d input beats, %0d idle cycles, %0d output beats", name, in_count, gap_total,
             out_count);
  endtask

  // input stream
  int beats_sent = 0;
  int last_sent = 0;
  int last_cycle [0:OutWords-1];

  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'($urandom);
    in_last  = 1'($urandom);
    in_data  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic drive_beat(input logic [159:0] word);
    in_valid = 1'b1;
    in_first = word[128];
    in_last  = word[129];
    in_data  = word[127:0];
    beats_sent++;
    if (word[129]) begin
      if (last_sent < OutWords)
        last_cycle[last_sent] = cycle;
      last_sent++;
    end
  endtask

  task automatic stream_beat(input logic [159:0] word);
    next_cycle();
    drive_beat(word);
  endtask

  task automatic stream_idle(input int count);
    repeat (count) begin
      next_cycle();
      drive_idle();
    end
  endtask

  task automatic send_beats(input int first, input int count, input bit with_gaps);
    for (int i = first; i < first + count; i++) begin
      if (with_gaps)
        stream_idle(int'(in_words[1 + i][159:144]));
      stream_beat(in_words[1 + i]);
    end
    stream_idle(1);
  endtask

  function automatic logic [159:0] flag_word(input bit first, input bit last);
    return {16'd0, 14'd0, last, first, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic reset_stream_counts();
    beats_sent = 0;
    last_sent  = 0;
  endtask

  // output stream
  typedef enum int {ExpectNone, ExpectBeats} expect_t;

  expect_t      expect_mode = ExpectNone;
  bit           checking = 1'b0;
  bit           compare_data = 1'b1;
  bit           measure = 1'b0;
  int           out_index = 0;
  int           latency_max = -1;
  int           first_cycle = -1;
  int           tile_cycles_max = -1;
  int           tile_intervals = 0;
  logic [199:0] expected_word;

  always @(negedge root_clk) begin
    if (checking && out_valid !== 1'b0) begin
      if (expect_mode == ExpectNone) begin
        fail($sformatf("unexpected output beat, first %b data %h", out_first, out_data));
      end else if (out_index >= out_count) begin
        fail($sformatf("output beat %0d is beyond the %0d expected", out_index, out_count));
      end else begin
        expected_word = out_words[1 + out_index];
        if (out_first !== expected_word[192] || (compare_data && out_data !== expected_word[191:0]))
          fail($sformatf("output beat %0d: first %b data %h, expected first %b data %h", out_index,
                         out_first, out_data, expected_word[192], expected_word[191:0]));
        if (measure) begin
          if (out_index < last_sent && cycle - last_cycle[out_index] > latency_max)
            latency_max = cycle - last_cycle[out_index];
          if (out_first) begin
            if (first_cycle >= 0) begin
              tile_intervals++;
              if (cycle - first_cycle > tile_cycles_max)
                tile_cycles_max = cycle - first_cycle;
            end
            first_cycle = cycle;
          end
        end
      end
      out_index++;
    end
  end

  task automatic expect_none();
    expect_mode = ExpectNone;
  endtask

  task automatic expect_beats();
    out_index   = 0;
    expect_mode = ExpectBeats;
  endtask

  task automatic wait_outputs(input int timeout);
    int deadline;
    deadline = cycle + timeout;
    while (out_index < out_count && cycle < deadline)
      next_cycle();
    wait_cycles(100);
    if (out_index != out_count)
      fail($sformatf("%0d output beats seen, %0d expected", out_index, out_count));
  endtask

  function automatic int last_beats_before(input int limit);
    int count;
    count = 0;
    for (int k = 0; k < last_sent && k < OutWords; k++)
      if (last_cycle[k] <= limit)
        count++;
    return count;
  endfunction

  // axi samples, taken half a core cycle before each rising edge
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;
  int          snap_cycle;

  always @(negedge root_clk) begin
    snap_awready = s_axi_awready;
    snap_wready  = s_axi_wready;
    snap_bvalid  = s_axi_bvalid;
    snap_bresp   = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid  = s_axi_rvalid;
    snap_rdata   = s_axi_rdata;
    snap_rresp   = s_axi_rresp;
    snap_cycle   = cycle;
  end

  // axi_clk_out at half rate, with one long period where an AXI reset clears the divider
  realtime axi_rise = -1.0;
  realtime axi_reset_time = -1.0e9;
  realtime axi_gap;

  always @(posedge axi_clk_out) begin
    if (checking && axi_rise >= 0.0) begin
      axi_gap = $realtime - axi_rise;
      if (axi_gap < 1.5 * root_period())
        fail($sformatf("axi_clk_out rose %0.2f ns after its previous rise", axi_gap));
      else if (axi_gap > 3.5 * root_period()
               || (axi_gap > 2.5 * root_period() && $realtime - axi_reset_time > 8.0 * root_period()))
        fail($sformatf("axi_clk_out period of %0.2f ns", axi_gap));
    end
    axi_rise = $realtime;
  end

  always @(negedge root_clk)
    if (checking && axi_rise >= 0.0 && $realtime - axi_rise > 3.5 * root_period())
      fail("axi_clk_out has stopped");

  // every output changes on a rising edge of the core clock, and axi_clk_out is low while the
  // core clock is low, so nothing may change across a falling edge
  logic [234:0] outputs_before;
  wire  [234:0] outputs_now = {out_valid, out_first, out_data, s_axi_awready, s_axi_wready, s_axi_bvalid,
                               s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};

  always @(posedge root_clk) begin
    #(root_period() / 2.0 - 0.25);
    outputs_before = outputs_now;
    #0.5;
    if (checking && outputs_now !== outputs_before)
      fail($sformatf("outputs changed at a falling edge of the core clock (changed bits %h)",
                     outputs_now ^ outputs_before));
    if (checking && axi_clk_out !== 1'b0)
      fail("axi_clk_out is high while the core clock is low");
  end

  // no handshake or response from the reset's arrival to two cycles after its release
  int quiet_from = 0;
  int quiet_to = -1;

  always @(posedge axi_clk_out)
    if (checking && snap_cycle + 1 >= quiet_from && snap_cycle + 1 <= quiet_to
        && (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid))
      fail($sformatf("AXI ready or response high during the AXI reset (aw %b w %b ar %b b %b r %b)",
                     snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid));

  // axi master
  bit axi_abort = 1'b0;
  int last_read_edges = 0;
  int last_write_edges = 0;
  int read_edges_normal = 0;
  int write_edges_normal = 0;

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 8'($urandom);
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = $urandom;
    s_axi_wstrb   = 4'($urandom);
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 8'($urandom);
    s_axi_rready  = 1'b0;
  endtask

  task automatic axi_address(input logic [7:0] address, input int delay, output int accepted,
                             output int edges);
    accepted = -1;
    edges = 0;
    for (int i = 0; i < delay && !axi_abort; i++)
      axi_next();
    if (axi_abort)
      return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    forever begin
      @(posedge axi_clk_out);
      edges++;
      #1;
      if (axi_abort)
        break;
      if (snap_bvalid)
        fail("BVALID is high with no write outstanding");
      if (snap_awready) begin
        accepted = cycle;
        break;
      end
      if (edges > AxiTimeout) begin
        fail($sformatf("AWREADY never came for address 0x%02h", address));
        break;
      end
    end
    if (!axi_abort) begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr  = 8'($urandom);
    end
  endtask

  task automatic axi_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                          output int accepted, output int edges);
    accepted = -1;
    edges = 0;
    for (int i = 0; i < delay && !axi_abort; i++)
      axi_next();
    if (axi_abort)
      return;
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    forever begin
      @(posedge axi_clk_out);
      edges++;
      #1;
      if (axi_abort)
        break;
      if (snap_wready) begin
        accepted = cycle;
        break;
      end
      if (edges > AxiTimeout) begin
        fail("WREADY never came");
        break;
      end
    end
    if (!axi_abort) begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata  = $urandom;
      s_axi_wstrb  = 4'($urandom);
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int accepted, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
    int  address_cycle;
    int  data_cycle;
    int  address_edges;
    int  data_edges;
    int  edges;
    bit  seen;
    logic [1:0] held;
    response = 2'bxx;
    accepted = -1;
    fork
      axi_address(address, address_delay, address_cycle, address_edges);
      axi_data(data, strobe, data_delay, data_cycle, data_edges);
    join
    if (address_cycle < 0 || data_cycle < 0)
      return;
    accepted = (address_cycle > data_cycle) ? address_cycle : data_cycle;
    last_write_edges = (address_edges > data_edges) ? address_edges : data_edges;
    s_axi_bready = (response_delay == 0);
    edges = 0;
    seen = 1'b0;
    forever begin
      @(posedge axi_clk_out);
      edges++;
      #1;
      if (axi_abort)
        return;
      if (edges == 1 && !snap_bvalid)
        fail($sformatf("BVALID was not raised in the cycle after the write of 0x%02h", address));
      if (seen && !snap_bvalid)
        fail("BVALID fell before BREADY");
      if (seen && snap_bvalid && snap_bresp !== held)
        fail("BRESP changed while BVALID waited for BREADY");
      if (snap_bvalid) begin
        seen = 1'b1;
        held = snap_bresp;
      end
      if (snap_bvalid && s_axi_bready) begin
        response = snap_bresp;
        break;
      end
      if (edges >= response_delay)
        s_axi_bready = 1'b1;
      if (edges > AxiTimeout) begin
        fail($sformatf("no write response for address 0x%02h", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accepted, input int address_delay = 0, input int response_delay = 0);
    int  edges;
    bit  seen;
    logic [33:0] held;
    data = 'x;
    response = 2'bxx;
    accepted = -1;
    for (int i = 0; i < address_delay && !axi_abort; i++)
      axi_next();
    if (axi_abort)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    edges = 0;
    forever begin
      @(posedge axi_clk_out);
      edges++;
      #1;
      if (axi_abort)
        return;
      if (snap_rvalid)
        fail("RVALID is high with no read outstanding");
      if (snap_arready) begin
        accepted = cycle;
        break;
      end
      if (edges > AxiTimeout) begin
        fail($sformatf("ARREADY never came for address 0x%02h", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 8'($urandom);
    last_read_edges = edges;
    if (accepted < 0)
      return;
    s_axi_rready = (response_delay == 0);
    edges = 0;
    seen = 1'b0;
    forever begin
      @(posedge axi_clk_out);
      edges++;
      #1;
      if (axi_abort)
        return;
      if (edges == 1 && !snap_rvalid)
        fail($sformatf("RVALID was not raised in the cycle after the read of 0x%02h", address));
      if (seen && !snap_rvalid)
        fail("RVALID fell before RREADY");
      if (seen && snap_rvalid && {snap_rresp, snap_rdata} !== held)
        fail("RDATA or RRESP changed while RVALID waited for RREADY");
      if (snap_rvalid) begin
        seen = 1'b1;
        held = {snap_rresp, snap_rdata};
      end
      if (snap_rvalid && s_axi_rready) begin
        data = snap_rdata;
        response = snap_rresp;
        break;
      end
      if (edges >= response_delay)
        s_axi_rready = 1'b1;
      if (edges > AxiTimeout) begin
        fail($sformatf("no read response for address 0x%02h", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // registers
  function automatic string register_name(input logic [7:0] address);
    case (address & 8'hFC)
      RegId:           return "ID";
      RegControl:      return "CONTROL";
      RegStatus:       return "STATUS";
      RegError:        return "ERROR";
      RegTileCount:    return "TILE_COUNT";
      RegMbistControl: return "MBIST_CONTROL";
      RegMbistStatus:  return "MBIST_STATUS";
      RegMbistFail:    return "MBIST_FAIL";
      RegKernel:       return "KERNEL";
      default:         return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    int         accepted;
    axi_read(address, value, response, accepted);
    if (response !== Okay)
      fail($sformatf("read of %s answered %b", register_name(address), response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    int         accepted;
    axi_write(address, value, strobe, response, accepted);
    if (response !== Okay)
      fail($sformatf("write of %s answered %b", register_name(address), response));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    if (got !== value)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), got, value));
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int cycles);
    logic [31:0] got;
    int deadline;
    deadline = cycle + cycles;
    do
      read_register(address, got);
    while ((got & mask) !== value && cycle < deadline);
    if ((got & mask) !== value)
      fail($sformatf("%s reads 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                     register_name(address), got, cycles, value, mask));
  endtask

  task automatic set_stream(input bit enable);
    write_register(RegControl, 32'(enable));
    wait_register(RegStatus, StatusEnable, 32'(enable), 60);
  endtask

  task automatic run_mbist(output int cycles);
    logic [1:0]  response;
    logic [31:0] status;
    int          start;
    int          accepted;
    cycles = -1;
    axi_write(RegMbistControl, 32'h1, 4'hF, response, start);
    if (response !== Okay || start < 0) begin
      fail("MBIST start write failed");
      return;
    end
    while (cycle - start < MbistLimit + 2000) begin
      axi_read(RegMbistStatus, status, response, accepted);
      if (response !== Okay)
        fail("read of MBIST_STATUS failed during a run");
      if ((status & MbistDone) != 0) begin
        cycles = accepted - start;
        if ((status & MbistRunning) != 0)
          fail($sformatf("MBIST_STATUS 0x%08h shows running together with done", status));
        break;
      end
      if ((status & MbistRunning) == 0 && accepted - start > 8)
        fail($sformatf("MBIST_STATUS 0x%08h shows neither running nor done, %0d cycles after the start",
                       status, accepted - start));
    end
    if (cycles < 0)
      fail("MBIST never reported done");
  endtask

  // the slices see core_rst_n through the two-flop synchronizer and the slice reset register, so they
  // are held in reset in every cycle that follows a cycle with core_rst_n low by exactly three
  logic [3:0] core_reset_history = '1;

  always @(negedge root_clk) begin
    core_reset_history = {core_reset_history[2:0], core_rst_n};
    sram_model_pkg::slices_in_reset = !test_mode && core_reset_history[3] === 1'b0;
  end

  // resets at their minimum lengths, started at a drive point
  int core_assert = -1;
  int core_release = -1;
  int axi_assert = -1;
  int axi_release = -1;

  task automatic pulse_core_reset();
    core_rst_n  = 1'b0;
    core_assert = cycle;
    wait_cycles(4);
    core_rst_n   = 1'b1;
    core_release = cycle;
  endtask

  task automatic pulse_axi_reset();
    axi_abort      = 1'b1;
    axi_idle();
    axi_aresetn    = 1'b0;
    axi_assert     = cycle;
    axi_reset_time = $realtime;
    repeat (2)
      @(posedge axi_clk_out);
    #1;
    quiet_from = cycle + 1;
    quiet_to   = 32'h7FFF_FFFF;
    repeat (2)
      @(posedge axi_clk_out);
    #1;
    axi_aresetn = 1'b1;
    axi_release = cycle;
    // test mode takes the reset from its pin, so there is no synchronized release to wait for
    quiet_to    = test_mode ? cycle : cycle + 4;
    axi_abort   = 1'b0;
  endtask

  task automatic start_run();
    logic [31:0] value;
    logic [1:0]  response;
    int          accepted;
    core_rst_n  = 1'b0;
    axi_aresetn = 1'b0;
    axi_idle();
    drive_idle();
    wait_cycles(20);
    $asserton;
    core_rst_n = 1'b1;
    axi_next();
    axi_aresetn = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
    axi_next();
    axi_read(RegId, value, response, accepted);
    read_edges_normal = last_read_edges;
    if (response !== Okay || value !== IdValue)
      fail($sformatf("ID reads 0x%08h with response %b", value, response));
    axi_write(RegError, 32'h0, 4'hF, response, accepted);
    write_edges_normal = last_write_edges;
    if (response !== Okay)
      fail("first write answered an error");
    check_register(RegKernel, KernelValue);
    check_register(RegControl, 32'h0);
  endtask

  task automatic print_figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // arithmetic of the specification, for tiles that the testbench builds itself
  function automatic longint spline(input int piece, input int term);
    case (piece * 4 + term)
      0:       return -19945;
      1:       return -647;
      2:       return 205887;
      3:       return 0;
      4:       return -13584;
      5:       return -48948;
      6:       return 165852;
      7:       return 155290;
      8:       return -4788;
      9:       return -73905;
      10:      return 90614;
      default: return 235383;
    endcase
  endfunction

  function automatic longint arctangent(input int step);
    case (step)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      13:      return 1;
      14:      return 1;
      default: return 0;
    endcase
  endfunction

  // last Horner step of a reduced angle, the product before its shift and p after it
  function automatic longint horner_product(input int reduced, output longint p);
    int     piece;
    longint t;
    piece = (reduced < 6613) ? 0 : (reduced < 11630) ? 1 : 2;
    t = longint'(reduced) - ((piece == 0) ? 0 : (piece == 1) ? 6613 : 11630);
    p = ((spline(piece, 0) * t) >>> 13) + spline(piece, 1);
    p = ((p * t) >>> 13) + spline(piece, 2);
    horner_product = p * t;
    p = (horner_product >>> 13) + spline(piece, 3);
  endfunction

  function automatic int spec_sine(input int angle);
    int     quadrant;
    int     reduced;
    longint p;
    longint m;
    quadrant = (angle >> 14) & 3;
    reduced = (quadrant == 0 || quadrant == 2) ? (angle & 16'h3FFF) : 16384 - (angle & 16'h3FFF);
    void'(horner_product(reduced, p));
    m = (p + 64) >>> 7;
    m = (m < 0) ? 0 : (m > 2048) ? 2048 : m;
    if (quadrant >= 2)
      m = -m;
    return (m > 2047) ? 2047 : int'(m);
  endfunction

  // how far the unrounded last Horner step lies below the next step of m, in units of 2^-13 of p
  function automatic longint rounding_margin(input int reduced);
    longint product;
    longint p;
    product = horner_product(reduced, p);
    return (longint'(1) << 20) - ((((p + 64) & 127) << 13) + (product & 8191));
  endfunction

  function automatic int spec_angle(input longint r_re, input longint r_im);
    longint x;
    longint y;
    longint z;
    longint next_x;
    int     shift;
    shift = 0;
    while ((r_re >>> shift) < -32768 || (r_re >>> shift) > 32767 || (r_im >>> shift) < -32768
           || (r_im >>> shift) > 32767)
      shift++;
    x = r_re >>> shift;
    y = r_im >>> shift;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    x = x * 16;
    y = y * 16;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + arctangent(i);
      end else begin
        next_x = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - arctangent(i);
      end
      x = next_x;
    end
    return int'(z & 16'hFFFF);
  endfunction

  // a tile of the bench's own. the first emission is the unit voxel everywhere, the second turns each
  // kernel by one chosen angle and every later voxel is zero, so the output is the unit voxel plus the
  // second emission turned back. the angles are the 32 whose sine or cosine uses one of the four reduced
  // angles at which the last Horner step lies closest below a rounding step of the 12-bit result.
  task automatic build_rounding_tile();
    int          reduced [4];
    longint      margin [4];
    int          angles [32];
    int          angle;
    int          found;
    longint      voxel_i [32];
    longint      voxel_q [32];
    longint      candidate_i;
    longint      candidate_q;
    longint      offset;
    longint      cosine;
    longint      sine;
    longint      turned_i;
    longint      turned_q;
    longint      result_i;
    longint      result_q;
    real         phase;
    int          kernel;
    logic [31:0] voxel;
    logic [47:0] result;
    logic [159:0] word;

    for (int i = 0; i < 4; i++)
      margin[i] = longint'(1) << 40;
    for (int u = 0; u <= 16384; u += 2) begin
      longint value;
      int     slot;
      value = rounding_margin(u);
      slot = 4;
      while (slot > 0 && value < margin[slot - 1])
        slot--;
      for (int i = 3; i > slot; i--) begin
        margin[i]  = margin[i - 1];
        reduced[i] = reduced[i - 1];
      end
      if (slot < 4) begin
        margin[slot]  = value;
        reduced[slot] = u;
      end
    end
    $display("rounding tile: reduced angles %0d %0d %0d %0d, margins %0d %0d %0d %0d", reduced[0], reduced[1],
             reduced[2], reduced[3], margin[0], margin[1], margin[2], margin[3]);

    // sine angles of each reduced angle, and the cosine angles a quarter turn before them
    for (int i = 0; i < 4; i++) begin
      angles[8 * i]     = reduced[i];
      angles[8 * i + 1] = 32768 - reduced[i];
      angles[8 * i + 2] = 32768 + reduced[i];
      angles[8 * i + 3] = (65536 - reduced[i]) & 16'hFFFF;
      for (int k = 0; k < 4; k++)
        angles[8 * i + 4 + k] = (angles[8 * i + k] + 49152) & 16'hFFFF;
    end

    // a voxel near radius 24000 whose correlation with the unit reference has exactly that angle
    for (int j = 0; j < 32; j++) begin
      angle = angles[j];
      phase = 2.0 * 3.14159265358979 * real'(angle) / 65536.0;
      found = 0;
      for (int step = 0; step < 400 && found == 0; step++) begin
        offset = (step % 2 == 0) ? longint'(step / 2) : -longint'(step / 2 + 1);
        candidate_i = longint'(24000.0 * $cos(phase) - real'(offset) * $sin(phase));
        candidate_q = longint'(24000.0 * $sin(phase) + real'(offset) * $cos(phase));
        if (spec_angle(16 * candidate_i, 16 * candidate_q) == angle) begin
          voxel_i[j] = candidate_i;
          voxel_q[j] = candidate_q;
          found = 1;
        end
      end
      if (found == 0) begin
        fail($sformatf("rounding tile: no voxel near radius 24000 has the angle %0d", angle));
        finish_run();
      end
    end

    in_count = TileBeats;
    out_count = EmissionBeats;
    gap_total = 0;
    for (int beat = 0; beat < TileBeats; beat++) begin
      word = '0;
      word[128] = beat < EmissionBeats;
      word[129] = beat >= LastEmission;
      for (int lane = 0; lane < 4; lane++) begin
        kernel = ((beat % EmissionBeats) / KernelBeats + 8 * lane) % 32;
        if (beat < EmissionBeats)
          voxel = 32'h0000_0001;
        else if (beat < 2 * EmissionBeats)
          voxel = {16'(voxel_q[kernel]), 16'(voxel_i[kernel])};
        else
          voxel = '0;
        word[32 * lane +: 32] = voxel;
      end
      in_words[1 + beat] = word;
    end
    for (int position = 0; position < EmissionBeats; position++) begin
      out_words[1 + position] = '0;
      out_words[1 + position][192] = position == 0;
      for (int lane = 0; lane < 4; lane++) begin
        kernel = (position / KernelBeats + 8 * lane) % 32;
        cosine = spec_sine((angles[kernel] + 16384) & 16'hFFFF);
        sine = spec_sine(angles[kernel]);
        turned_i = voxel_i[kernel] * cosine + voxel_q[kernel] * sine;
        turned_q = voxel_q[kernel] * cosine - voxel_i[kernel] * sine;
        result_i = (256 + ((turned_i + 4) >>> 3) + 128) >>> 8;
        result_q = (((turned_q + 4) >>> 3) + 128) >>> 8;
        result = {24'(result_q), 24'(result_i)};
        out_words[1 + position][48 * lane +: 48] = result;
      end
    end
  endtask

  // tests
  task automatic test_workload();
    load_case("workload");
    watchdog = in_count + 6000;
    if (gap_total != 0)
      fail("the workload case has idle cycles, so its latency is not the gap-free figure");
    start_run();
    set_stream(1'b1);
    reset_stream_counts();
    measure = 1'b1;
    expect_beats();
    fork
      send_beats(0, in_count, 1'b1);
      begin
        for (int tile = 0; tile < in_count / TileBeats; tile++) begin
          wait (beats_sent >= tile * TileBeats + 3000);
          check_register(RegStatus, StatusEnable | StatusTile);
          check_register(RegTileCount, 32'(tile));
        end
      end
    join
    wait_outputs(400);
    print_figure("tile_cycles", tile_cycles_max);
    print_figure("latency_cycles", latency_max);
    if (tile_intervals != in_count / TileBeats - 1 || tile_intervals < 1)
      fail($sformatf("%0d tile intervals measured", tile_intervals));
    if (tile_cycles_max > TileBeats)
      fail($sformatf("a tile took %0d cycles, above %0d", tile_cycles_max, TileBeats));
    if (latency_max < 0 || latency_max > LatencyLimit)
      fail($sformatf("latency of %0d cycles, limit %0d", latency_max, LatencyLimit));
    check_register(RegTileCount, 32'(in_count / TileBeats));
    check_register(RegError, 32'h0);
    check_register(RegStatus, StatusEnable | StatusIdle);
  endtask

  task automatic test_stream_case(input string name);
    int pause;
    load_case(name);
    watchdog = in_count + gap_total + 6000;
    start_run();
    set_stream(1'b1);
    reset_stream_counts();
    expect_beats();
    if (name == "gaps") begin
      // a long gap after eight voxels of a kernel in the fourth emission. the earlier kernels have
      // been written by the time STATUS is read, but the open kernel is still in the slices.
      pause = 3 * EmissionBeats + 5 * KernelBeats + 8;
      watchdog += 200;
      send_beats(0, pause, 1'b1);
      stream_idle(100);
      check_register(RegStatus, StatusEnable | StatusTile);
      send_beats(pause, in_count - pause, 1'b1);
    end else begin
      send_beats(0, in_count, 1'b1);
    end
    wait_outputs(1000);
    check_register(RegStatus, StatusEnable | StatusIdle);
    if (name == "framing") begin
      check_register(RegError, ErrorFraming);
      write_register(RegError, ErrorFraming);
      check_register(RegError, 32'h0);
    end else begin
      check_register(RegError, 32'h0);
      if (in_count % TileBeats == 0)
        check_register(RegTileCount, 32'(in_count / TileBeats));
    end
  endtask

  task automatic test_extreme();
    test_stream_case("extreme");
    build_rounding_tile();
    watchdog = cycle + TileBeats + 3000;
    reset_stream_counts();
    expect_beats();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd2);
    check_register(RegError, 32'h0);
  endtask

  task automatic test_mbist();
    int cycles;
    int cut;
    load_case("clean");
    watchdog = 3 * MbistLimit + 3 * TileBeats + 6000;
    start_run();

    // run from idle
    check_register(RegMbistStatus, 32'h0);
    check_register(RegMbistFail, 32'h0);
    run_mbist(cycles);
    print_figure("mbist_cycles", cycles);
    if (cycles > MbistLimit || cycles < MarchCycles)
      fail($sformatf("MBIST took %0d cycles, expected %0d to %0d", cycles, MarchCycles, MbistLimit));
    check_register(RegMbistStatus, MbistDone | MbistPass);
    check_register(RegMbistFail, 32'h0);
    check_register(RegError, 32'h0);

    // run straight after a complete tile, while its last kernels drain
    set_stream(1'b1);
    reset_stream_counts();
    expect_beats();
    send_beats(0, TileBeats, 1'b0);
    axi_next();
    write_register(RegControl, 32'h0);
    run_mbist(cycles);
    check_register(RegMbistStatus, MbistDone | MbistPass);
    if (out_index != out_count)
      fail($sformatf("%0d of %0d output beats before the MBIST run finished", out_index, out_count));

    // run straight after a stop in the middle of a kernel
    cut = EmissionBeats + 5 * KernelBeats + 7;
    set_stream(1'b1);
    reset_stream_counts();
    for (int i = 0; i < cut; i++)
      stream_beat(in_words[1 + i]);
    stream_idle(1);
    axi_next();
    write_register(RegControl, 32'h0);
    run_mbist(cycles);
    check_register(RegMbistStatus, MbistDone | MbistPass);
    check_register(RegMbistFail, 32'h0);
    check_register(RegError, 32'h0);

    // clean tile, with done and pass kept
    set_stream(1'b1);
    reset_stream_counts();
    expect_beats();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd2);
    check_register(RegMbistStatus, MbistDone | MbistPass);
  endtask

  task automatic test_mbist_fault();
    int          cycles;
    int          fault;
    logic [31:0] mask;
    watchdog = 10000;
    if ($value$plusargs("sram_fault=%d", fault)) begin
      if (fault < 0 || fault > 11) begin
        fail("+sram_fault=N needs N from 0 to 11");
        finish_run();
      end
      mask = 32'h1 << fault;
    end else if ($value$plusargs("sram_fault_mask=%h", mask)) begin
      if (mask == 0 || mask > 32'hFFF) begin
        fail("+sram_fault_mask needs a mask of 1 to 12 bits");
        finish_run();
      end
    end else begin
      fail("mbist_fault needs +sram_fault=N or +sram_fault_mask=M");
      finish_run();
    end
    start_run();
    run_mbist(cycles);
    check_register(RegMbistStatus, MbistDone);
    check_register(RegMbistFail, mask);
  endtask

  task automatic test_reset_core();
    int          cut;
    int          prefix;
    int          lower;
    int          accepted;
    logic [31:0] value;
    logic [1:0]  response;
    bit          reset_view;
    load_case("clean");
    watchdog = 2 * TileBeats + 3000;
    cut = LastEmission + 205;
    start_run();
    set_stream(1'b1);
    write_register(RegMbistControl, 32'h1);
    check_register(RegError, ErrorRefused);
    check_register(RegMbistStatus, 32'h0);
    reset_stream_counts();
    expect_beats();
    fork
      begin
        for (int i = 0; i <= cut + 7; i++) begin
          stream_beat(in_words[1 + i]);
          if (i == cut) begin
            core_rst_n  = 1'b0;
            core_assert = cycle;
          end
          if (i == cut + 4) begin
            core_rst_n   = 1'b1;
            core_release = cycle;
          end
        end
        // the clean tile starts two cycles after the synchronized release
        prefix = out_index;
        lower  = last_beats_before(core_assert - (LatencyLimit - 2));
        expect_beats();
        reset_stream_counts();
        send_beats(0, TileBeats, 1'b0);
      end
      begin
        wait (beats_sent >= cut - 2);
        fork
          begin
            axi_read(RegStatus, value, response, accepted, 0, 8);
            if (response !== Okay || accepted < 0)
              fail("a read in flight across the core reset failed");
            else if (value !== (StatusEnable | StatusTile) && value !== StatusInReset)
              fail($sformatf("STATUS read across the core reset gave 0x%08h", value));
          end
          begin
            wait (core_rst_n === 1'b0);
            wait (core_rst_n === 1'b1);
            axi_next();
            axi_write(RegError, 32'h0, 4'hF, response, accepted);
            if (response !== Okay || last_write_edges > write_edges_normal)
              fail($sformatf("write in the first AXI cycle after the core reset: response %b after %0d edges",
                             response, last_write_edges));
          end
        join
        check_register(RegControl, 32'h1);
        check_register(RegTileCount, 32'h0);
        check_register(RegError, ErrorRefused);
      end
    join
    $display("core reset in cycles %0d to %0d: %0d of the cut tile's output beats seen, at least %0d due",
             core_assert, core_release - 1, prefix, lower);
    if (prefix < lower)
      fail($sformatf("only %0d output beats of the cut tile, %0d entered more than %0d cycles before the reset",
                     prefix, lower, LatencyLimit - 2));
    wait_outputs(400);
    check_register(RegTileCount, 32'd1);

    // a longer core reset shows the reset view of the core registers
    reset_view = 1'b0;
    fork
      begin
        next_cycle();
        core_rst_n = 1'b0;
        wait_cycles(40);
        core_rst_n = 1'b1;
      end
      begin
        wait_cycles(8);
        read_register(RegStatus, value);
        reset_view = (value === StatusInReset);
        check_register(RegTileCount, 32'h0);
        check_register(RegMbistStatus, 32'h0);
        check_register(RegControl, 32'h1);
      end
    join
    if (!reset_view)
      fail($sformatf("STATUS reads 0x%08h during a core reset", value));
    wait_register(RegStatus, 32'hF, StatusEnable | StatusIdle, 40);
    check_register(RegTileCount, 32'h0);
    check_register(RegError, ErrorRefused);

    // a core reset in the sixth emission, with reference and accumulator writes in flight. the cut tile
    // gives no output, and the clean tile then starts in cycle r+4.
    watchdog = cycle + 2 * TileBeats + 2000;
    cut = 5 * EmissionBeats + 203;
    reset_stream_counts();
    expect_none();
    for (int i = 0; i <= cut + 7; i++) begin
      stream_beat(in_words[1 + i]);
      if (i == cut) begin
        core_rst_n  = 1'b0;
        core_assert = cycle;
      end
      if (i == cut + 4) begin
        core_rst_n   = 1'b1;
        core_release = cycle;
      end
    end
    expect_beats();
    reset_stream_counts();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd1);
    check_register(RegError, ErrorRefused);
  endtask

  task automatic test_reset_axi();
    int          cut;
    int          prefix;
    int          lower;
    int          accepted;
    logic [31:0] value;
    logic [1:0]  response;
    load_case("clean");
    watchdog = 2 * TileBeats + 3000;
    cut = LastEmission + 205;
    start_run();
    set_stream(1'b1);
    write_register(RegMbistControl, 32'h1);
    check_register(RegError, ErrorRefused);
    reset_stream_counts();
    expect_beats();
    fork
      begin
        for (int i = 0; i <= cut + 40; i++)
          stream_beat(in_words[1 + i]);
        stream_idle(1);
      end
      begin
        wait (beats_sent >= cut - 2);
        fork
          axi_read(RegStatus, value, response, accepted, 0, 20);
          begin
            wait (beats_sent >= cut + 1);
            axi_next();
            pulse_axi_reset();
          end
        join
        axi_wait_until(quiet_to);
        axi_read(RegControl, value, response, accepted);
        if (response !== Okay || value !== 32'h0 || last_read_edges > read_edges_normal)
          fail($sformatf("read of CONTROL in the first AXI cycle after the AXI reset: 0x%08h, response %b, %0d edges",
                         value, response, last_read_edges));
        check_register(RegError, 32'h0);
        wait_register(RegStatus, StatusEnable, 32'h0, 40);
      end
    join
    wait_cycles(100);
    prefix = out_index;
    lower  = last_beats_before(axi_assert) / KernelBeats * KernelBeats;
    $display("AXI reset in cycles %0d to %0d: %0d of the cut tile's output beats seen, at least %0d due",
             axi_assert, axi_release - 1, prefix, lower);
    if (prefix < lower)
      fail($sformatf("only %0d output beats of the cut tile, its complete kernels hold %0d", prefix, lower));
    check_register(RegTileCount, 32'h0);

    set_stream(1'b1);
    expect_beats();
    reset_stream_counts();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd1);
    check_register(RegError, 32'h0);
  endtask

  // random traffic that leaves MBIST idle
  bit control_shadow = 1'b0;
  int control_changed = 0;
  bit random_stop = 1'b0;

  task automatic random_access();
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  wanted;
    int          accepted;
    address = 8'($urandom_range(0, 63));
    wanted  = ((address & 8'hFC) <= RegKernel) ? Okay : SlvErr;
    if ($urandom_range(0, 1) == 1) begin
      data   = $urandom;
      strobe = 4'($urandom);
      if ((address & 8'hFC) == RegMbistControl && !(control_shadow && cycle - control_changed > 40))
        address = RegError;
      if ((address & 8'hFC) == RegControl && data[0] == 1'b0 && $urandom_range(0, 3) != 0)
        data[0] = 1'b1;
      axi_write(address, data, strobe, response, accepted, $urandom_range(0, 2), $urandom_range(0, 2),
                $urandom_range(0, 2));
      if (accepted >= 0 && !axi_abort) begin
        if (response !== wanted)
          fail($sformatf("random write of 0x%02h answered %b", address, response));
        if ((address & 8'hFC) == RegControl && strobe[0] && data[0] != control_shadow) begin
          control_shadow  = data[0];
          control_changed = cycle;
        end
      end
    end else begin
      axi_read(address, data, response, accepted, $urandom_range(0, 2), $urandom_range(0, 2));
      if (accepted >= 0 && !axi_abort) begin
        if (response !== wanted)
          fail($sformatf("random read of 0x%02h answered %b", address, response));
        case (address & 8'hFC)
          RegId:           if (data !== IdValue) fail("random read of ID");
          RegKernel:       if (data !== KernelValue) fail("random read of KERNEL");
          RegControl:      if (data !== 32'(control_shadow)) fail("random read of CONTROL");
          RegMbistControl: if (data !== 32'h0) fail("random read of MBIST_CONTROL");
          RegMbistStatus:  if (data !== 32'h0) fail("random read of MBIST_STATUS");
          default:         if (wanted == SlvErr && data !== 32'h0) fail("random read outside the map");
        endcase
      end
    end
  endtask

  task automatic random_stream(input int count);
    int   run;
    logic first;
    logic last;
    run = 0;
    for (int n = 0; n < count; n++) begin
      if (run == 0) begin
        run   = $urandom_range(1, 40);
        first = ($urandom_range(0, 2) == 0);
        last  = ($urandom_range(0, 3) == 0);
      end
      run--;
      if ($urandom_range(0, 9) < 8)
        stream_beat(flag_word(first, last));
      else
        stream_idle(1);
    end
  endtask

  function automatic bit monotone(input int count, input bit outcome [0:63]);
    bit kept;
    kept = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (kept && !outcome[i])
        return 1'b0;
      kept |= outcome[i];
    end
    return 1'b1;
  endfunction

  task automatic test_reset_both();
    int          length;
    int          latency;
    int          accepted;
    int          drive;
    int          offsets [0:63];
    bit          outcome [0:63];
    int          points;
    int          beat;
    logic [31:0] value;
    logic [1:0]  response;
    load_case("clean");
    watchdog = TileBeats + 12000;
    start_run();
    expect_none();

    // random traffic, then both resets at once
    length = $urandom_range(300, 1500);
    random_stop = 1'b0;
    control_shadow = 1'b0;
    fork
      begin
        random_stream(length);
        // one core cycle after an axi_clk_out edge, the phase that reset_axi does not use
        axi_next();
        drive_idle();
        next_cycle();
        random_stop = 1'b1;
        fork
          pulse_core_reset();
          pulse_axi_reset();
          random_stream(8);
        join
        stream_idle(1);
      end
      while (!random_stop)
        random_access();
    join
    $display("random traffic for %0d cycles, core reset in cycles %0d to %0d, AXI reset in cycles %0d to %0d",
             length, core_assert, core_release - 1, axi_assert, axi_release - 1);
    axi_wait_until(quiet_to);
    axi_read(RegId, value, response, accepted);
    if (response !== Okay || value !== IdValue || last_read_edges > read_edges_normal)
      fail($sformatf("read of ID in the first AXI cycle after both resets: 0x%08h, response %b, %0d edges",
                     value, response, last_read_edges));
    check_register(RegControl, 32'h0);
    check_register(RegError, 32'h0);
    wait_register(RegStatus, 32'hF, StatusIdle, 40);
    check_register(RegTileCount, 32'h0);
    check_register(RegMbistStatus, 32'h0);
    check_register(RegMbistFail, 32'h0);
    check_register(RegMbistControl, 32'h0);
    check_register(RegKernel, KernelValue);
    control_shadow = 1'b0;

    // core reset against every cycle of a CONTROL write reaching the core
    axi_next();
    drive = cycle;
    axi_write(RegControl, 32'h0, 4'hF, response, accepted);
    latency = accepted - drive;
    points = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      control_shadow = !control_shadow;
      axi_next();
      drive = cycle + 10;
      fork
        begin
          axi_wait_until(drive);
          axi_write(RegControl, 32'(control_shadow), 4'hF, response, accepted);
        end
        begin
          wait_until(drive + latency + offset);
          pulse_core_reset();
        end
      join
      offsets[points] = core_assert - accepted;
      points++;
      check_register(RegControl, 32'(control_shadow));
      wait_register(RegStatus, 32'hF, StatusIdle | 32'(control_shadow), 40);
    end
    for (int i = 1; i < points; i++)
      if (offsets[i] != offsets[i - 1] + 1)
        fail($sformatf("the CONTROL sweep skipped from offset %0d to %0d", offsets[i - 1], offsets[i]));
    $display("core reset swept from %0d to %0d cycles against the CONTROL write", offsets[0],
             offsets[points - 1]);
    check_register(RegError, 32'h0);

    // core reset against every cycle of a framing error reaching ERROR
    if (!control_shadow)
      set_stream(1'b1);
    points = 0;
    for (int offset = -7; offset <= 10; offset++) begin
      next_cycle();
      beat = cycle + 10;
      fork
        begin
          wait_until(beat - 4);
          stream_beat(flag_word(1'b1, 1'b0));
          stream_idle(2);
          stream_beat(flag_word(1'b0, 1'b0));
          stream_idle(1);
        end
        begin
          wait_until(beat + offset);
          pulse_core_reset();
        end
      join
      offsets[points] = core_assert - beat;
      wait_cycles(20);
      wait_register(RegStatus, 32'hF, StatusEnable | StatusIdle, 40);
      read_register(RegError, value);
      outcome[points] = value[0];
      points++;
      if ((value & ~ErrorFraming) != 0)
        fail($sformatf("ERROR reads 0x%08h in the framing sweep", value));
      write_register(RegError, ErrorFraming);
    end
    for (int i = 0; i < points; i++)
      $display("core reset %0d cycles after a malformed beat: framing %b", offsets[i], outcome[i]);
    if (!monotone(points, outcome) || outcome[0] || !outcome[points - 1])
      fail("ERROR.framing is not kept from one reset offset onwards in the framing sweep");

    // clean tile
    check_register(RegTileCount, 32'h0);
    expect_beats();
    reset_stream_counts();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd1);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0]  response;
    logic [1:0]  other_response;
    int          accepted;
    int          read_accepted;
    int          same_cycle;
    int          latency;
    int          drive;
    int          points;
    int          offsets [0:63];
    bit          outcome [0:63];
    int          malformed;
    int          first_start;
    int          second_start;
    int          done_cycle;
    bit          current;
    int          delays [0:5][0:2];
    watchdog = MbistLimit + 8000;
    start_run();
    expect_none();

    // identity and reset values
    check_register(RegId, IdValue);
    check_register(RegKernel, KernelValue);
    check_register(RegControl, 32'h0);
    check_register(RegStatus, StatusIdle);
    check_register(RegError, 32'h0);
    check_register(RegTileCount, 32'h0);
    check_register(RegMbistControl, 32'h0);
    check_register(RegMbistStatus, 32'h0);
    check_register(RegMbistFail, 32'h0);
    check_register(8'h03, IdValue);
    check_register(8'h22, KernelValue);

    // outside the map
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h24 : (i == 1) ? 8'h3C : (i == 2) ? 8'h80 : 8'hFF;
      axi_read(address, value, response, accepted);
      if (response !== SlvErr || value !== 32'h0)
        fail($sformatf("read of 0x%02h gave 0x%08h with response %b", address, value, response));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response, accepted);
      if (response !== SlvErr)
        fail($sformatf("write of 0x%02h answered %b", address, response));
    end
    check_register(RegControl, 32'h0);
    check_register(RegError, 32'h0);
    check_register(RegMbistStatus, 32'h0);

    // read-only registers ignore writes
    write_register(RegId, 32'h0);
    write_register(RegStatus, 32'hFFFF_FFFF);
    write_register(RegTileCount, 32'hFFFF_FFFF);
    write_register(RegMbistStatus, 32'hFFFF_FFFF);
    write_register(RegMbistFail, 32'hFFFF_FFFF);
    write_register(RegKernel, 32'h0);
    check_register(RegId, IdValue);
    check_register(RegKernel, KernelValue);
    check_register(RegStatus, StatusIdle);
    check_register(RegTileCount, 32'h0);
    check_register(RegMbistStatus, 32'h0);
    check_register(RegMbistFail, 32'h0);

    // byte strobes
    write_register(RegControl, 32'hFFFF_FFFF, 4'b1110);
    check_register(RegControl, 32'h0);
    write_register(RegControl, 32'h1, 4'b0001);
    check_register(RegControl, 32'h1);
    write_register(RegControl, 32'h0, 4'b0000);
    check_register(RegControl, 32'h1);
    write_register(8'h05, 32'h0, 4'b0001);
    check_register(RegControl, 32'h0);

    // address and data in either order, responses held
    axi_write(RegControl, 32'h1, 4'hF, response, accepted, 0, 3, 2);
    check_register(RegControl, 32'h1);
    axi_write(RegControl, 32'h0, 4'hF, response, accepted, 3, 0, 0);
    axi_read(RegControl, value, response, accepted, 0, 3);
    if (value !== 32'h0)
      fail("CONTROL after a write with its data first");

    // a read and a write accepted together
    delays = '{'{0, 0, 0}, '{0, 0, 1}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 0}, '{0, 0, 2}};
    same_cycle = 0;
    current = 1'b0;
    for (int i = 0; i < 6; i++) begin
      axi_next();
      fork
        axi_write(RegControl, 32'(!current), 4'hF, response, accepted, delays[i][0], delays[i][1]);
        axi_read(RegControl, value, other_response, read_accepted, delays[i][2]);
      join
      if (read_accepted == accepted)
        same_cycle++;
      if (value !== 32'((read_accepted <= accepted) ? current : !current))
        fail($sformatf("CONTROL read accepted %0d cycles after a write of %b gave 0x%08h",
                       read_accepted - accepted, !current, value));
      current = !current;
    end
    if (same_cycle == 0)
      fail("no read of CONTROL was accepted in the cycle of a write to it");
    axi_next();
    fork
      axi_write(RegControl, 32'(!current), 4'hF, response, accepted);
      axi_read(RegKernel, value, other_response, read_accepted);
    join
    if (value !== KernelValue || other_response !== Okay || response !== Okay)
      fail($sformatf("KERNEL read beside a CONTROL write gave 0x%08h", value));
    current = !current;
    check_register(RegControl, 32'(current));
    $display("%0d reads of CONTROL accepted in the cycle of a write to it", same_cycle);

    // mbist start refused while the stream is enabled
    set_stream(1'b1);
    write_register(RegMbistControl, 32'h1);
    check_register(RegError, ErrorRefused);
    wait_cycles(20);
    check_register(RegMbistStatus, 32'h0);
    write_register(RegError, ErrorRefused, 4'b0000);
    check_register(RegError, ErrorRefused);
    write_register(RegError, 32'hFFFF_FFFE);
    check_register(RegError, 32'h0);

    // framing error set in the cycle of its clear
    axi_next();
    drive = cycle;
    axi_write(RegError, ErrorFraming, 4'hF, response, accepted);
    latency = accepted - drive;
    points = 0;
    for (int offset = -12; offset <= 6; offset++) begin
      axi_next();
      drive = cycle + 20;
      malformed = drive + latency + offset;
      fork
        begin
          axi_wait_until(drive);
          axi_write(RegError, ErrorFraming, 4'hF, response, accepted);
        end
        begin
          wait_until(malformed - 4);
          stream_beat(flag_word(1'b1, 1'b0));
          stream_idle(2);
          stream_beat(flag_word(1'b0, 1'b0));
          stream_idle(1);
        end
      join
      offsets[points] = malformed - accepted;
      wait_cycles(20);
      read_register(RegError, value);
      outcome[points] = value[0];
      points++;
    end
    latency = 0;
    for (int i = 0; i < points; i++) begin
      $display("malformed beat %0d cycles after the ERROR clear: framing %b", offsets[i], outcome[i]);
      if (offsets[i] >= 0 && !outcome[i])
        latency++;
    end
    if (latency > 0)
      fail($sformatf("ERROR.framing lost for %0d malformed beats at or after the clear", latency));
    if (!monotone(points, outcome) || outcome[0] || !outcome[points - 1])
      fail("ERROR.framing is not kept from one offset onwards in the clear sweep");
    write_register(RegError, 32'h7);
    check_register(RegError, 32'h0);

    // stream enabled during a run, and a second start ignored
    set_stream(1'b0);
    axi_write(RegMbistControl, 32'h1, 4'hF, response, first_start);
    if (response !== Okay)
      fail("MBIST start write failed");
    wait_cycles(40);
    check_register(RegMbistStatus, MbistRunning);
    wait_cycles(1000);
    axi_write(RegMbistControl, 32'h1, 4'hF, response, second_start);
    check_register(RegMbistStatus, MbistRunning);
    set_stream(1'b1);
    stream_beat(flag_word(1'b1, 1'b0));
    for (int i = 0; i < 40; i++)
      stream_beat(flag_word(1'b1, 1'b0));
    stream_idle(1);
    check_register(RegError, ErrorDrop);
    done_cycle = -1;
    while (done_cycle < 0 && cycle - first_start < MbistLimit + 1000) begin
      axi_read(RegMbistStatus, value, response, accepted);
      if ((value & MbistDone) != 0)
        done_cycle = accepted;
    end
    if (done_cycle < 0 || done_cycle - first_start > MbistLimit)
      fail("MBIST with the stream enabled did not finish in time");
    else if (done_cycle - second_start >= MarchCycles)
      fail($sformatf("a second MBIST start restarted the run (done %0d cycles after it)", done_cycle - second_start));
    check_register(RegMbistStatus, MbistDone | MbistPass);
    check_register(RegMbistFail, 32'h0);
    check_register(RegError, ErrorDrop);
    write_register(RegError, ErrorDrop);
    check_register(RegError, 32'h0);
    set_stream(1'b0);
  endtask

  // in test mode the core reset reaches the output register from its pin, so the outputs fall
  // within one cycle of its assertion
  bit hold_check = 1'b0;

  always @(negedge root_clk)
    if (hold_check && core_rst_n === 1'b0 && cycle > core_assert && (out_valid !== 1'b0 || out_first !== 1'b0))
      fail("out_valid or out_first is high while core_rst_n is held low in test mode");

  task automatic test_test_mode();
    int          cut;
    int          prefix;
    int          lower;
    logic [31:0] value;
    load_case("clean");
    watchdog = 3 * TileBeats + 4000;
    // the collars hold every macro in BIST mode with its enables low, so no memory is read or
    // written and the voxel values are unknown. only the beats and out_first are compared.
    compare_data = 1'b0;
    start_run();

    // a tile on scan_clk
    set_stream(1'b1);
    reset_stream_counts();
    measure = 1'b1;
    expect_beats();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    measure = 1'b0;
    $display("test mode: largest latency %0d scan_clk cycles", latency_max);
    if (latency_max < 0 || latency_max > LatencyLimit)
      fail($sformatf("latency of %0d cycles in test mode, limit %0d", latency_max, LatencyLimit));
    check_register(RegTileCount, 32'd1);
    check_register(RegStatus, StatusEnable | StatusIdle);

    // core reset held in the last emission of the next tile
    cut = LastEmission + 205;
    hold_check = 1'b1;
    reset_stream_counts();
    expect_beats();
    fork
      begin
        for (int i = 0; i <= cut + 44; i++) begin
          stream_beat(in_words[1 + i]);
          if (i == cut) begin
            core_rst_n  = 1'b0;
            core_assert = cycle;
          end
          if (i == cut + 40) begin
            core_rst_n   = 1'b1;
            core_release = cycle;
          end
        end
        stream_idle(1);
      end
      begin
        wait (core_rst_n === 1'b0);
        wait_cycles(4);
        check_register(RegStatus, StatusInReset);
        check_register(RegTileCount, 32'h0);
        check_register(RegControl, 32'h1);
        if (core_rst_n !== 1'b0)
          fail("the register reads did not finish inside the core reset");
      end
    join
    hold_check = 1'b0;
    prefix = out_index;
    lower  = last_beats_before(core_assert - LatencyLimit);
    $display("core reset in cycles %0d to %0d: %0d of the cut tile's output beats seen, at least %0d due",
             core_assert, core_release - 1, prefix, lower);
    if (prefix < lower)
      fail($sformatf("only %0d output beats of the cut tile, %0d entered %0d or more cycles before the reset",
                     prefix, lower, LatencyLimit));
    expect_beats();
    reset_stream_counts();
    send_beats(0, TileBeats, 1'b0);
    wait_outputs(400);
    check_register(RegTileCount, 32'd1);

    // AXI reset from its pin
    axi_next();
    pulse_axi_reset();
    axi_wait_until(quiet_to);
    check_register(RegControl, 32'h0);
    check_register(RegError, 32'h0);
    wait_register(RegStatus, StatusEnable, 32'h0, 40);
    check_register(RegTileCount, 32'd1);
    check_register(RegId, IdValue);
  endtask

  // the design's own assertions judge nothing until both resets have acted, since gate-level runs start from
  // random register contents
  initial begin
    $assertoff;
    axi_idle();
    drive_idle();
    core_rst_n  = 1'b0;
    axi_aresetn = 1'b0;
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test= given");
      finish_run();
    end
    $display("test %s, core clock period %0.3f ns", test, period_ns);
    case (test)
      "workload":    test_workload();
      "gaps":        test_stream_case("gaps");
      "framing":     test_stream_case("framing");
      "extreme":     test_extreme();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_both":  test_reset_both();
      "axi":         test_axi();
      "test_mode":   test_test_mode();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

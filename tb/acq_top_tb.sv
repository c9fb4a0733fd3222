`timescale 1ns/1ps

module acq_top_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CONFIG_ADDR       = 12'h004;
  localparam logic [11:0] CONTROL_ADDR      = 12'h008;
  localparam logic [11:0] COMMAND_ADDR      = 12'h00C;
  localparam logic [11:0] STATUS_ADDR       = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR   = 12'h014;
  localparam logic [11:0] IRQ_STATUS_ADDR   = 12'h018;
  localparam logic [11:0] BLOCK_COUNT_ADDR  = 12'h01C;
  localparam logic [11:0] DROP_COUNT_ADDR   = 12'h020;
  localparam logic [11:0] RESULT_COUNT_ADDR = 12'h024;
  localparam logic [11:0] DISP_BASE_ADDR    = 12'h030;
  localparam logic [11:0] DISP_STEP_ADDR    = 12'h034;
  localparam logic [11:0] SHIFT_BASE_ADDR   = 12'h038;
  localparam logic [11:0] TBL_ADDR_ADDR     = 12'h040;
  localparam logic [11:0] TBL_DATA_LO_ADDR  = 12'h044;
  localparam logic [11:0] TBL_DATA_HI_ADDR  = 12'h048;
  localparam logic [11:0] TBL_READ_LO_ADDR  = 12'h04C;
  localparam logic [11:0] TBL_READ_HI_ADDR  = 12'h050;
  localparam logic [11:0] PROD_ADDR_ADDR    = 12'h058;
  localparam logic [11:0] PROD_READ_LO_ADDR = 12'h05C;
  localparam logic [11:0] PROD_READ_HI_ADDR = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4143_5101;

  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] RUN = 32'h2;

  localparam logic [31:0] CORE_READY      = 32'h01;
  localparam logic [31:0] SEARCH_BUSY     = 32'h02;
  localparam logic [31:0] RESULT_FULL     = 32'h04;
  localparam logic [31:0] CAPTURE_WRITING = 32'h08;
  localparam logic [31:0] START_PENDING   = 32'h10;

  localparam logic [31:0] IRQ_RESULT = 32'h1;
  localparam logic [31:0] IRQ_DROP   = 32'h2;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;

  // BENCH SIZES
  localparam int BEATS = 128;
  localparam int BINS = 256;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_LOG = 1024;
  localparam int MAX_RESULTS = 16;
  localparam int CLAIM_SLACK = 32;         // cycles from start condition to claim
  localparam int AXI_TIMEOUT = 400;        // clk_axi edges
  localparam logic [95:0] IDLE_DATA = {3{32'h9E37_79B9}};
  localparam int OPEN = 32'h3FFF_FFFF;      // edge number of a window not yet closed

  // PORTS
  logic         clk;
  logic         probe;
  logic         rst_n;
  logic         axi_rst_n;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;
  logic         fft_valid;
  logic         fft_block_start;
  logic [95:0]  fft_data;
  logic         res_valid;
  logic         res_ready;
  logic [47:0]  res_data;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  acq_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .axi_phase       (axi_phase),
    .fft_valid       (fft_valid),
    .fft_block_start (fft_block_start),
    .fft_data        (fft_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .irq             (irq),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK
  // Inputs change on the falling edge of clk and outputs are sampled on
  // probe, a quarter period before the rising edge, so no bench action
  // races an edge of clk or of the divided clock inside the design.
  real period_ns;
  int  cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    cycle = 0;
    clk = 1'b0;
    probe = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 4.0);
      probe = 1'b0;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      probe = 1'b1;
      #(period_ns / 4.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // FAILURE AND WATCHDOG
  string test_name;
  int    errors;
  int    max_errors;
  int    watchdog_cycles;
  int    planned_searches;      // sets the watchdog once R is known
  int    planned_cycles;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= max_errors)
      $finish;
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s cycle %0d: watchdog", test_name, cycle);
      $finish;
    end

  // CASE DATA
  string       case_name;
  int          case_blocks;
  logic [95:0] fft_memory [0:MAX_BLOCKS*BEATS-1];
  logic [63:0] table_memory [0:BINS-1];
  logic [63:0] product_memory [0:MAX_BLOCKS*BINS-1];
  logic [63:0] expect_memory [0:MAX_BLOCKS-1];
  logic [31:0] config_memory [0:2];

  // $readmemh only warns about a missing file, so each one is opened first.
  task automatic load_case(input string name);
    string kinds [0:4] = '{"table", "config", "fft", "expect", "prod"};
    int handle;
    case_name = name;
    foreach (kinds[i]) begin
      handle = $fopen({"tests/cases/", name, ".", kinds[i], ".hex"}, "r");
      if (handle == 0) begin
        fail({"cannot open tests/cases/", name, ".", kinds[i], ".hex"});
        $finish;
        return;
      end
      $fclose(handle);
    end
    for (int i = 0; i < MAX_BLOCKS; i++)
      expect_memory[i] = '1;
    $readmemh({"tests/cases/", name, ".table.hex"}, table_memory);
    $readmemh({"tests/cases/", name, ".config.hex"}, config_memory);
    $readmemh({"tests/cases/", name, ".fft.hex"}, fft_memory);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_memory);
    $readmemh({"tests/cases/", name, ".prod.hex"}, product_memory);
    case_blocks = 0;
    while (case_blocks < MAX_BLOCKS && expect_memory[case_blocks] != '1)
      case_blocks++;
    if (case_blocks == 0)
      fail({"case ", name, " has no expected results"});
    $display("case %s: %0d blocks", name, case_blocks);
  endtask

  // REGISTER MODEL
  logic [31:0] model [0:31];
  logic [31:0] config_value;
  bit          config_known;
  int          ramps_per_lane;

  function automatic logic [11:0] word_address(input logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (word_address(address))
      CONTROL_ADDR:     return 32'h0000_0003;
      IRQ_ENABLE_ADDR:  return 32'h0000_0003;
      DISP_BASE_ADDR:   return 32'h0000_FFFF;
      DISP_STEP_ADDR:   return 32'h0000_FFFF;
      SHIFT_BASE_ADDR:  return 32'h0000_00FF;
      TBL_ADDR_ADDR:    return 32'h0000_03FF;
      TBL_DATA_LO_ADDR: return 32'hFFFF_FFFF;
      PROD_ADDR_ADDR:   return 32'h0000_01FF;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic bit is_read_write(input logic [11:0] address);
    return field_mask(address) != 32'h0;
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = word_address(address);
    return word <= RESULT_COUNT_ADDR
        || (word >= DISP_BASE_ADDR && word <= SHIFT_BASE_ADDR)
        || (word >= TBL_ADDR_ADDR && word <= TBL_READ_HI_ADDR)
        || (word >= PROD_ADDR_ADDR && word <= PROD_READ_HI_ADDR);
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 32; i++)
      model[i] = 32'h0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] value,
                                      input logic [3:0] strobe);
    logic [31:0] byte_mask;
    int index;
    index = int'(address[6:2]);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (!is_mapped(address))
      return;
    if (is_read_write(address))
      model[index] = (model[index] & ~byte_mask) | (value & byte_mask & field_mask(address));
    if (word_address(address) == TBL_DATA_HI_ADDR)
      model[TBL_ADDR_ADDR[6:2]][7:0] = model[TBL_ADDR_ADDR[6:2]][7:0] + 8'd1;
  endfunction

  function automatic void check_response(input string what, input logic [11:0] address,
                                         input logic [1:0] response, input int expected);
    if (expected != ANY && response !== 2'(expected))
      fail($sformatf("%s 0x%03h: response %0d, expected %0d", what, address, response, expected));
  endfunction

  function automatic void check_read(input logic [11:0] address, input logic [31:0] value,
                                     input logic [1:0] response, input int expected);
    logic [11:0] word;
    word = word_address(address);
    check_response("read", address, response, expected);
    if (response === 2'(SLVERR) && value !== 32'h0)
      fail($sformatf("read 0x%03h: SLVERR with data 0x%08h", address, value));
    if (response !== 2'(OKAY))
      return;
    if (!is_mapped(address) && value !== 32'h0)
      fail($sformatf("unmapped read 0x%03h returned 0x%08h", address, value));
    if (is_read_write(address) && value !== model[address[6:2]])
      fail($sformatf("read 0x%03h returned 0x%08h, model 0x%08h", address, value, model[address[6:2]]));
    if (word == ID_ADDR && value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    if (word == CONFIG_ADDR && config_known && value !== config_value)
      fail($sformatf("CONFIG reads 0x%08h, earlier 0x%08h", value, config_value));
    if ((word == COMMAND_ADDR || word == TBL_DATA_HI_ADDR) && value !== 32'h0)
      fail($sformatf("write-only 0x%03h reads 0x%08h", address, value));
  endfunction

  // AXI MASTER
  bit axi_busy;
  int response_delay;      // clk_axi edges to hold bready or rready low
  int last_aw_edge;
  int last_ar_edge;
  int last_b_edge;
  int last_r_edge;

  task automatic axi_edge();
    int waited;
    waited = 0;
    do begin
      @(posedge probe);
      waited++;
      if (waited > 64) begin
        fail("axi_phase does not toggle");
        $finish;
        return;
      end
    end while (axi_phase !== 1'b1);
  endtask

  bit trace_axi;

  // One process runs every access, so the handshake code exists once.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_write_address;
  logic [31:0] request_write_value;
  logic [3:0]  request_strobe;
  bit          request_read;
  logic [11:0] request_read_address;
  logic [1:0]  reply_write_response;
  logic [31:0] reply_read_value;
  logic [1:0]  reply_read_response;
  bit          request_check;
  int          request_expected;

  task automatic axi_access(input bit do_write, input logic [11:0] write_address,
                            input logic [31:0] write_value, input logic [3:0] strobe,
                            input bit do_read, input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [31:0] read_value,
                            output logic [1:0] read_response);
    while (axi_busy)
      @(posedge probe);
    axi_busy = 1;
    request_write = do_write;
    request_write_address = write_address;
    request_write_value = write_value;
    request_strobe = strobe;
    request_read = do_read;
    request_read_address = read_address;
    request_pending = 1;
    wait (!request_pending);
    request_check = 0;
    write_response = reply_write_response;
    read_value = reply_read_value;
    read_response = reply_read_response;
    axi_busy = 0;
  endtask

  always begin : axi_server
    wait (request_pending);
    axi_serve();
    if (request_check && request_write) begin
      check_response("write", request_write_address, reply_write_response, request_expected);
      if (reply_write_response === 2'(OKAY))
        model_write(request_write_address, request_write_value, request_strobe);
    end
    if (request_check && request_read)
      check_read(request_read_address, reply_read_value, reply_read_response, request_expected);
    if (trace_axi)
      $display("axi %0d: write %0b 0x%03h 0x%08h resp %0d, read %0b 0x%03h 0x%08h resp %0d", cycle,
               request_write, request_write_address, request_write_value, reply_write_response,
               request_read, request_read_address, reply_read_value, reply_read_response);
    request_pending = 0;
  end

  task automatic axi_serve();
    bit aw_wait;
    bit w_wait;
    bit b_wait;
    bit ar_wait;
    bit r_wait;
    int b_seen;
    int r_seen;
    int edges;
    logic [1:0] b_held;
    logic [31:0] r_held;
    logic [1:0] r_response_held;
    bit do_write;
    bit do_read;

    do_write = request_write;
    do_read = request_read;
    reply_write_response = 2'b11;
    reply_read_value = 32'hx;
    reply_read_response = 2'b11;
    b_seen = 0;
    r_seen = 0;
    edges = 0;

    @(negedge clk);
    aw_wait = do_write;
    w_wait = do_write;
    b_wait = do_write;
    ar_wait = do_read;
    r_wait = do_read;
    s_axi_awvalid = do_write;
    s_axi_awaddr = request_write_address;
    s_axi_wvalid = do_write;
    s_axi_wdata = request_write_value;
    s_axi_wstrb = request_strobe;
    s_axi_arvalid = do_read;
    s_axi_araddr = request_read_address;
    s_axi_bready = response_delay == 0;
    s_axi_rready = response_delay == 0;

    while (aw_wait || w_wait || b_wait || ar_wait || r_wait) begin
      axi_edge();

      // responses before this edge's address handshakes
      if (b_wait && !aw_wait && !w_wait && s_axi_bvalid === 1'b1) begin
        if (b_seen > 0 && s_axi_bresp !== b_held)
          fail("bresp changed while bready was low");
        b_held = s_axi_bresp;
        b_seen++;
        if (s_axi_bready) begin
          reply_write_response = s_axi_bresp;
          b_wait = 0;
          last_b_edge = cycle + 1;
        end
      end
      if (r_wait && !ar_wait && s_axi_rvalid === 1'b1) begin
        if (r_seen > 0 && (s_axi_rdata !== r_held || s_axi_rresp !== r_response_held))
          fail("read data changed while rready was low");
        r_held = s_axi_rdata;
        r_response_held = s_axi_rresp;
        r_seen++;
        if (s_axi_rready) begin
          reply_read_value = s_axi_rdata;
          reply_read_response = s_axi_rresp;
          r_wait = 0;
          last_r_edge = cycle + 1;
        end
      end

      if (aw_wait && s_axi_awready === 1'b1) begin
        aw_wait = 0;
        last_aw_edge = cycle + 1;
      end
      if (w_wait && s_axi_wready === 1'b1)
        w_wait = 0;
      if (ar_wait && s_axi_arready === 1'b1) begin
        ar_wait = 0;
        last_ar_edge = cycle + 1;
      end

      edges++;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("AXI access timed out (write %0b 0x%03h, read %0b 0x%03h)",
                       do_write, request_write_address, do_read, request_read_address));
        break;
      end

      @(negedge clk);
      if (!aw_wait)
        s_axi_awvalid = 1'b0;
      if (!w_wait)
        s_axi_wvalid = 1'b0;
      if (!ar_wait)
        s_axi_arvalid = 1'b0;
      if (b_seen >= response_delay)
        s_axi_bready = 1'b1;
      if (r_seen >= response_delay)
        s_axi_rready = 1'b1;
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value,
                           input int expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [31:0] unused_value;
    logic [1:0] unused_response;
    while (axi_busy)
      @(posedge probe);
    request_check = 1;
    request_expected = expected;
    axi_access(1'b1, address, value, strobe, 1'b0, 12'h0, response, unused_value, unused_response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value,
                          input int expected = OKAY);
    logic [1:0] response;
    logic [1:0] unused_response;
    while (axi_busy)
      @(posedge probe);
    request_check = 1;
    request_expected = expected;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, unused_response, value, response);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected_value,
                            input int expected = OKAY);
    logic [31:0] value;
    reg_read(address, value, expected);
    if (value !== expected_value)
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", address, value, expected_value));
  endtask

  task automatic reg_expect_masked(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected_value);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== expected_value)
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", address, value,
                     expected_value, mask));
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  task automatic check_model_registers();
    reg_check(CONTROL_ADDR);
    reg_check(IRQ_ENABLE_ADDR);
    reg_check(DISP_BASE_ADDR);
    reg_check(DISP_STEP_ADDR);
    reg_check(SHIFT_BASE_ADDR);
    reg_check(TBL_ADDR_ADDR);
    reg_check(TBL_DATA_LO_ADDR);
    reg_check(PROD_ADDR_ADDR);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(STATUS_ADDR, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS 0x%08h, waited for 0x%08h under mask 0x%08h", status, value, mask));
        break;
      end
    end while ((status & mask) !== value);
  endtask

  // AXI PROTOCOL MONITOR
  int reads_open;
  int writes_open;

  always @(posedge probe) begin
    if (axi_rst_n !== 1'b1) begin
      reads_open = 0;
      writes_open = 0;
    end else if (axi_phase === 1'b1) begin
      if (s_axi_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read outstanding");
      if (s_axi_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        reads_open++;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        writes_open++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        reads_open--;
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        writes_open--;
    end
  end

  // AXI READY WINDOW
  // Ready must be low at every clk_axi edge numbered in this window.
  int ready_low_from;
  int ready_low_to;

  always @(posedge probe)
    if (axi_phase === 1'b1 && cycle + 1 >= ready_low_from && cycle + 1 <= ready_low_to)
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high at edge %0d in reset (aw %b w %b ar %b)", cycle + 1,
                       s_axi_awready, s_axi_wready, s_axi_arready));

  // AXI PHASE
  bit   phase_check;

  // Gate-level runs start every register at random, so the result port and
  // the design's assertions are judged only once the first reset has acted.
  bit   powered_up;

  logic phase_previous;

  initial
    $assertoff;

  always @(posedge probe) begin
    if (phase_check && (axi_phase === phase_previous || $isunknown(axi_phase)))
      fail("axi_phase lost its pattern");
    phase_previous = axi_phase;
  end

  // FFT SOURCE
  int log_count;
  int log_case [0:MAX_LOG-1];
  int log_start [0:MAX_LOG-1];
  int log_last [0:MAX_LOG-1];
  int log_end [0:MAX_LOG-1];
  int log_beats [0:MAX_LOG-1];
  bit log_taken [0:MAX_LOG-1];
  bit log_complete [0:MAX_LOG-1];
  bit log_used [0:MAX_LOG-1];
  int current_block;
  bit fft_busy;
  bit stream_on;
  int stream_next;

  task automatic fft_idle();
    @(negedge clk);
    fft_valid = 1'b0;
    fft_block_start = 1'b0;
    fft_data = IDLE_DATA;
  endtask

  // A beat without a start only counts while a block is open.
  task automatic feed_block(input int case_block, input int first_beat, input int beat_count,
                            input bit with_start, input bit taken, input int gap_period = 0,
                            input bit idle_after = 1);
    while (fft_busy)
      @(negedge clk);
    fft_busy = 1;

    for (int beat = first_beat; beat < first_beat + beat_count; beat++) begin
      if (gap_period > 0 && beat % gap_period == gap_period - 1) begin
        @(negedge clk);
        fft_valid = 1'b0;
        fft_block_start = 1'b0;
        fft_data = ~fft_memory[case_block * BEATS + beat];
      end

      @(negedge clk);
      fft_valid = 1'b1;
      fft_block_start = with_start && beat == first_beat;
      fft_data = fft_memory[case_block * BEATS + beat];

      if (fft_block_start && log_count == MAX_LOG) begin
        fail("block log full");
        $finish;
        return;
      end
      if (fft_block_start) begin
        if (current_block >= 0 && !log_complete[current_block] && log_end[current_block] == OPEN)
          log_end[current_block] = cycle + 1;
        current_block = log_count;
        log_case[log_count] = case_block;
        log_start[log_count] = cycle + 1;
        log_last[log_count] = -1;
        log_end[log_count] = OPEN;
        log_beats[log_count] = 0;
        log_taken[log_count] = taken;
        log_complete[log_count] = 0;
        log_used[log_count] = 0;
        log_count++;
      end
      if (current_block >= 0 && !log_complete[current_block] && log_end[current_block] == OPEN) begin
        log_beats[current_block]++;
        if (log_beats[current_block] == BEATS) begin
          log_complete[current_block] = 1;
          log_last[current_block] = cycle + 1;
          log_end[current_block] = cycle + 2;
        end
      end
    end

    if (idle_after)
      fft_idle();
    fft_busy = 0;
  endtask

  task automatic feed_stream();
    while (stream_on) begin
      feed_block(stream_next % case_blocks, 0, BEATS, 1'b1, 1'b1, 0, 1'b0);
      stream_next++;
    end
    fft_idle();
  endtask

  // RESULT MONITOR
  int          results_seen;
  int          handoffs;
  logic [47:0] result_data [0:MAX_RESULTS-1];
  int          result_edge [0:MAX_RESULTS-1];
  int          handoff_edge [0:MAX_RESULTS-1];
  logic        result_previous_valid;
  logic        result_previous_ready;
  logic [47:0] result_previous_data;
  bit          result_hold_low;
  int          result_ready_period;
  int          result_low_from;
  int          result_low_to;
  int          handoff_planned;   // res_ready is high at this edge in any case

  always @(posedge probe) begin
    if (cycle >= result_low_from && cycle <= result_low_to && res_valid !== 1'b0)
      fail("res_valid high during core reset");

    if (res_valid === 1'b1 && powered_up) begin
      if (!result_previous_valid || result_previous_ready) begin
        if (results_seen < MAX_RESULTS) begin
          result_data[results_seen] = res_data;
          result_edge[results_seen] = cycle;
        end
        results_seen++;
        $display("result %0d at cycle %0d: 0x%012h", results_seen - 1, cycle, res_data);
      end else if (res_data !== result_previous_data)
        fail("res_data changed while res_ready was low");
    end else if (res_valid !== 1'b0) begin
      if (rst_n === 1'b1 && phase_check)
        fail("res_valid unknown");
    end else if (result_previous_valid && !result_previous_ready && rst_n === 1'b1
                 && !(cycle >= result_low_from - 3 && cycle <= result_low_to + 1))
      fail("res_valid fell without a hand-off");

    if (res_valid === 1'b1 && res_ready && powered_up) begin
      if (handoffs < MAX_RESULTS)
        handoff_edge[handoffs] = cycle + 1;
      handoffs++;
    end

    result_previous_valid = res_valid === 1'b1;
    result_previous_ready = res_ready;
    result_previous_data = res_data;
  end

  always @(negedge clk)
    res_ready = (!result_hold_low && (result_ready_period == 0 || cycle % result_ready_period == 0))
             || cycle + 1 == handoff_planned;

  // RESULT CHECK
  function automatic int search_cycles();
    return 768 / (4 * ramps_per_lane) * BINS + 200;
  endfunction

  int results_checked;
  int grid_worst;

  // Block that capture grants to a claim made at edge t.
  function automatic int granted_at(input int t);
    int open_block;
    open_block = -1;
    for (int i = 0; i < log_count; i++)
      if (log_taken[i] && log_start[i] <= t && t <= log_end[i] + 1)
        open_block = i;
    if (open_block >= 0) begin
      for (int i = open_block; i < log_count; i++)
        if (log_taken[i] && log_complete[i])
          return i;
      return -1;
    end
    for (int i = log_count - 1; i >= 0; i--)
      if (log_taken[i] && log_complete[i] && !log_used[i] && log_last[i] < t)
        return i;
    for (int i = 0; i < log_count; i++)
      if (log_taken[i] && log_complete[i] && log_start[i] > t)
        return i;
    return -1;
  endfunction

  // The claim edge is not visible at the ports, so every block that capture
  // could grant inside the window is accepted and the match is named.
  task automatic check_result(input int claim_from, input int claim_to, output int block);
    bit candidates [0:MAX_LOG-1];
    logic [47:0] data;
    int start;
    int grid;
    int index;
    int deadline;

    index = results_checked;
    deadline = cycle + 2 * search_cycles();
    while (results_seen <= index && cycle < deadline)
      @(posedge probe);
    block = -1;
    if (results_seen <= index) begin
      fail($sformatf("result %0d never came", index));
      $finish;
      return;
    end

    for (int i = 0; i < MAX_LOG; i++)
      candidates[i] = 0;
    for (int t = claim_from - 2; t <= claim_to + 2; t++) begin
      int granted;
      granted = granted_at(t);
      if (granted >= 0)
        candidates[granted] = 1;
    end

    data = result_data[index];
    block = -1;
    for (int i = 0; i < log_count; i++)
      if (candidates[i] && expect_memory[log_case[i]][47:0] === data)
        block = i;

    if (block < 0) begin
      fail($sformatf("result %0d is 0x%012h, from no block that can be newest", index, data));
      for (int i = 0; i < log_count; i++)
        if (candidates[i])
          $display("  candidate block %0d (case block %0d) expects 0x%012h", i, log_case[i],
                   expect_memory[log_case[i]][47:0]);
    end else begin
      log_used[block] = 1;
      start = log_last[block];
      if (index > 0 && handoff_edge[index - 1] > start)
        start = handoff_edge[index - 1];
      grid = result_edge[index] - start;
      if (grid > grid_worst)
        grid_worst = grid;
      $display("result %0d from block %0d (case block %0d), grid %0d cycles", index, block,
               log_case[block], grid);
    end
    results_checked++;
  endtask

  function automatic int last_handoff();
    return handoff_edge[results_checked - 1];
  endfunction

  task automatic wait_handoff(input int count);
    int deadline;
    deadline = cycle + 2 * search_cycles();
    while (handoffs < count && cycle < deadline)
      @(posedge probe);
    if (handoffs < count) begin
      fail($sformatf("hand-off %0d never came", count - 1));
      $finish;
      return;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge probe);
  endtask

  task automatic wait_block_end(input int block);
    while (log_end[block] == OPEN)
      @(posedge probe);
  endtask

  // SETUP
  task automatic power_up();
    logic [31:0] value;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (12)
      @(negedge clk);
    powered_up = 1;
    $asserton;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    @(posedge probe);
    value[0] = axi_phase;
    repeat (40) begin
      @(posedge probe);
      if (axi_phase !== value[0] && !$isunknown(axi_phase))
        break;
    end
    if (axi_phase === value[0] || $isunknown(axi_phase))
      fail("axi_phase does not start after reset");
    phase_check = 1;

    wait_status(CORE_READY, CORE_READY, 200);
    reg_expect(ID_ADDR, ID_VALUE);
    reg_read(CONFIG_ADDR, value);
    ramps_per_lane = int'(value[3:0]);
    if (value[31:4] !== 28'h0_30_10_4 || ramps_per_lane < 2 || ramps_per_lane > 4)
      fail($sformatf("CONFIG reads 0x%08h", value));
    config_value = value;
    config_known = 1;
    watchdog_cycles = cycle + planned_searches * (search_cycles() + 1000) + planned_cycles;
    check_model_registers();
  endtask

  task automatic load_table();
    reg_write(TBL_ADDR_ADDR, 32'h0);
    for (int word = 0; word < BINS; word++) begin
      reg_write(TBL_DATA_LO_ADDR, table_memory[word][31:0]);
      reg_write(TBL_DATA_HI_ADDR, table_memory[word][63:32]);
    end
    reg_check(TBL_ADDR_ADDR);
  endtask

  task automatic load_config();
    reg_write(DISP_BASE_ADDR, config_memory[0]);
    reg_write(DISP_STEP_ADDR, config_memory[1]);
    reg_write(SHIFT_BASE_ADDR, config_memory[2]);
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    power_up();
    load_table();
    load_config();
  endtask

  // Sets CONTROL and returns the edges that bound the sequencer's claim.
  task automatic write_control(input logic [31:0] value, output int claim_from, output int claim_to);
    reg_write(CONTROL_ADDR, value);
    claim_from = last_aw_edge;
    claim_to = last_b_edge + CLAIM_SLACK;
  endtask

  task automatic start_command(output int claim_from, output int claim_to);
    reg_write(COMMAND_ADDR, 32'h1);
    claim_from = last_aw_edge;
    claim_to = last_b_edge + CLAIM_SLACK;
  endtask

  task automatic check_table_word(input int lane, input int word);
    logic [31:0] value;
    reg_write(TBL_ADDR_ADDR, (lane << 8) | word);
    reg_expect(TBL_READ_LO_ADDR, table_memory[word][31:0]);
    reg_expect(TBL_READ_HI_ADDR, table_memory[word][63:32]);
  endtask

  logic [31:0] last_product_high;

  // Returns a bit per bank: that bank holds the case block at these bins.
  task automatic product_banks(input int case_block, output logic [1:0] holds);
    int sampled_bins [0:11] = '{0, 1, 2, 3, 126, 127, 128, 129, 200, 253, 254, 255};
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    holds = 2'b11;
    for (int bank = 0; bank < 2; bank++)
      foreach (sampled_bins[i]) begin
        reg_write(PROD_ADDR_ADDR, (bank << 8) | sampled_bins[i]);
        reg_read(PROD_READ_LO_ADDR, low);
        reg_read(PROD_READ_HI_ADDR, high);
        last_product_high = high;
        expected = product_memory[case_block * BINS + sampled_bins[i]];
        if ({high, low} !== expected)
          holds[bank] = 1'b0;
      end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int claim_from;
    int claim_to;
    int block;

    setup_case("workload");
    write_control(ARM | RUN, claim_from, claim_to);

    wait_cycles(8);
    stream_on = 1;
    fork
      feed_stream();
    join_none

    check_result(claim_from, claim_to, block);
    for (int n = 1; n < 3; n++) begin
      wait_handoff(n);
      check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
    end
    wait_handoff(3);
    stream_on = 0;

    $display("FIGURE grid_cycles %0d", grid_worst);
    $display("FIGURE ramps_per_lane %0d", ramps_per_lane);
  endtask

  // ONE SEARCH PER BLOCK
  // Each block arrives while the search before it runs, so it is the
  // newest complete block at the next hand-off.
  task automatic test_blocks(input string name, input int gap_period);
    int claim_from;
    int claim_to;
    int block;
    int previous;

    setup_case(name);
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(0, 0, BEATS, 1'b1, 1'b1, gap_period);

    for (int n = 0; n < case_blocks; n++) begin
      previous = log_count - 1;
      if (n + 1 < case_blocks) begin
        wait_cycles(2000);
        feed_block(n + 1, 0, BEATS, 1'b1, 1'b1, gap_period);
      end
      if (n == 0)
        check_result(claim_from, claim_to, block);
      else
        check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
      if (block != previous)
        fail($sformatf("search %0d returned block %0d, expected %0d", n, block, previous));
      wait_handoff(n + 1);
    end
  endtask

  // ZEROS
  task automatic test_zeros();
    int claim_from;
    int claim_to;
    int block;

    setup_case("zeros");
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(0, 0, BEATS, 1'b1, 1'b1);
    check_result(claim_from, claim_to, block);
    if (result_data[0][9:0] !== 10'h0)
      fail("all-zero block does not give d = 0 and s = 0");
    wait_handoff(1);
  endtask

  // BACKPRESSURE
  int interrupts_served;

  task automatic service_interrupts(input int count);
    for (int event_index = 0; event_index < count; event_index++) begin
      while (irq !== 1'b1)
        @(posedge probe);
      if (handoffs != event_index + 1)
        fail($sformatf("irq %0d raised after %0d hand-offs", event_index, handoffs));
      else if (cycle - handoff_edge[event_index] > 64)
        fail($sformatf("irq %0d came %0d cycles after its hand-off", event_index,
                       cycle - handoff_edge[event_index]));
      reg_expect(IRQ_STATUS_ADDR, IRQ_RESULT);
      reg_write(IRQ_STATUS_ADDR, IRQ_RESULT);
      reg_expect(IRQ_STATUS_ADDR, 32'h0);
      @(posedge probe);
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
      interrupts_served++;
    end
  endtask

  task automatic test_backpressure();
    int claim_from;
    int claim_to;
    int block;
    int previous;

    setup_case("workload");
    reg_write(IRQ_ENABLE_ADDR, IRQ_RESULT);
    result_hold_low = 1;
    write_control(ARM | RUN, claim_from, claim_to);

    wait_cycles(8);
    stream_on = 1;
    fork
      feed_stream();
      service_interrupts(3);
    join_none

    check_result(claim_from, claim_to, block);
    previous = block;
    wait_cycles(16000);
    reg_expect_masked(STATUS_ADDR, ~CAPTURE_WRITING, CORE_READY | RESULT_FULL);
    while (cycle < log_start[0] + 40000)
      @(posedge probe);
    if (handoffs != 0 || results_seen != 1)
      fail("result handed off or replaced while res_ready was low");
    if (irq !== 1'b0)
      fail("irq high before any hand-off");

    result_ready_period = 23;
    result_hold_low = 0;
    for (int n = 1; n < 3; n++) begin
      wait_handoff(n);
      check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
      if (block <= previous)
        fail($sformatf("result %0d from block %0d, not newer than %0d", n, block, previous));
      previous = block;
    end
    wait_handoff(3);
    stream_on = 0;
    wait_cycles(200);
    reg_expect(RESULT_COUNT_ADDR, 32'd3);
    if (results_seen != 3)
      fail($sformatf("%0d results for 3 hand-offs", results_seen));
    if (interrupts_served != 3)
      fail($sformatf("%0d interrupts for 3 hand-offs", interrupts_served));
  endtask

  // CORE RESET
  task automatic core_reset_release(output int first_axi_edge);
    int release_cycle;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    result_low_to = release_cycle + 3;

    // E0 to E2 are edges release+1 to release+3, and CORE_READY rises at
    // the second clk_axi edge after E2.
    do
      @(posedge probe);
    while (!(cycle >= release_cycle + 3 && axi_phase === 1'b1));
    first_axi_edge = cycle + 1;
  endtask

  // The reset clears both banks, so no logged block can be granted after it.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    result_low_from = cycle + 3;
    result_low_to = OPEN;
    for (int i = 0; i < log_count; i++)
      log_taken[i] = 0;
  endtask

  task automatic test_core_reset();
    int claim_from;
    int claim_to;
    int block;
    int first_axi_edge;
    int word;
    logic [1:0] response;
    logic [31:0] value;
    logic [1:0] unused_response;

    setup_case("control");
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(0, 0, BEATS, 1'b1, 1'b1);
    wait_cycles(3000);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL);

    // reset during a search, with a block starting inside it
    core_reset_assert();
    fork
      begin
        wait_cycles(4);
        feed_block(1, 0, 60, 1'b1, 1'b0);
      end
    join_none
    wait_status(CORE_READY, 32'h0, 40);
    reg_write(CONTROL_ADDR, 32'h0);
    reg_write(TBL_ADDR_ADDR, 32'h0000_0123);
    reg_write(TBL_DATA_HI_ADDR, 32'h5555_AAAA, SLVERR);
    reg_check(TBL_ADDR_ADDR);
    reg_expect(TBL_READ_LO_ADDR, 32'h0, SLVERR);
    reg_expect(PROD_READ_LO_ADDR, 32'h0, SLVERR);
    reg_write(COMMAND_ADDR, 32'h1, SLVERR);
    reg_expect(STATUS_ADDR, 32'h0, ANY);
    reg_check(DISP_BASE_ADDR);
    while (fft_busy || cycle < result_low_from + 140)
      @(posedge probe);

    // access at the last edge with CORE_READY low
    core_reset_release(first_axi_edge);
    fork
      begin
        wait_cycles(12);
        feed_block(1, 60, BEATS - 60, 1'b0, 1'b0);
      end
    join_none
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, TBL_READ_LO_ADDR, unused_response, value, response);
    check_read(TBL_READ_LO_ADDR, value, response, SLVERR);
    if (last_ar_edge != first_axi_edge + 2)
      fail($sformatf("address handshake at edge %0d, planned %0d", last_ar_edge, first_axi_edge + 2));
    while (fft_busy)
      @(posedge probe);
    wait_cycles(8);
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_expect(BLOCK_COUNT_ADDR, 32'h0);
    reg_expect(DROP_COUNT_ADDR, 32'h0);
    reg_expect(RESULT_COUNT_ADDR, 32'h0);

    // reset three cycles after a table read is accepted
    word = 37;
    reg_write(TBL_ADDR_ADDR, (2 << 8) | word);
    fork
      begin
        while (s_axi_arvalid !== 1'b1 || s_axi_arready !== 1'b1 || axi_phase !== 1'b1)
          @(posedge probe);
        wait_cycles(3);
        core_reset_assert();
      end
    join_none
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, TBL_READ_LO_ADDR, unused_response, value, response);
    if (response === 2'(OKAY) && value === table_memory[word][31:0])
      $display("table read finished before the reset reached the slave");
    else
      check_read(TBL_READ_LO_ADDR, value, response, SLVERR);
    $display("table read across core reset: response %0d after %0d cycles", response,
             last_r_edge - last_ar_edge);
    if (last_r_edge - last_ar_edge > 64)
      fail($sformatf("table read answered %0d cycles after its address", last_r_edge - last_ar_edge));
    while (cycle < result_low_from + 12)
      @(posedge probe);

    // access at the first edge with CORE_READY high
    core_reset_release(first_axi_edge);
    while (cycle + 1 < first_axi_edge + 2)
      @(posedge probe);
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, TBL_READ_LO_ADDR, unused_response, value, response);
    check_read(TBL_READ_LO_ADDR, value, response, OKAY);
    if (last_ar_edge != first_axi_edge + 4)
      fail($sformatf("address handshake at edge %0d, planned %0d", last_ar_edge, first_axi_edge + 4));
    if (value !== table_memory[word][31:0])
      fail($sformatf("table word %0d reads 0x%08h after core reset", word, value));
    reg_expect(TBL_READ_HI_ADDR, table_memory[word][63:32]);

    // full search after the reset, its result held in the port
    result_hold_low = 1;
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(1, 0, BEATS, 1'b1, 1'b1);
    reg_write(CONTROL_ADDR, 32'h0);
    check_result(claim_from, claim_to, block);
    if (block != log_count - 1)
      fail("search after core reset did not use the new block");
    wait_cycles(50);
    reg_expect(STATUS_ADDR, CORE_READY | RESULT_FULL);
    reg_expect(BLOCK_COUNT_ADDR, 32'h1);
    reg_expect(RESULT_COUNT_ADDR, 32'h0);

    // reset with a result waiting
    core_reset_assert();
    wait_cycles(12);
    core_reset_release(first_axi_edge);
    result_hold_low = 0;
    wait_cycles(100);
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_expect(BLOCK_COUNT_ADDR, 32'h0);
    if (results_seen != 1 || handoffs != 0)
      fail($sformatf("%0d results and %0d hand-offs, expected 1 and none", results_seen, handoffs));
  endtask

  // AXI RESET
  // Pulses axi_rst_n with a read of `address` presented during the pulse,
  // and checks that the read is taken at the first edge with ready high.
  task automatic axi_reset_pulse(input logic [11:0] address, output logic [31:0] value,
                                 output logic [1:0] response);
    int fall_axi_edges;
    int rise_axi_edges;
    int planned_edge;
    logic [1:0] unused_response;

    @(negedge clk);
    axi_rst_n = 1'b0;
    model_reset();

    // no handshake from the second clk_axi edge of the reset on
    fall_axi_edges = 0;
    while (fall_axi_edges < 2) begin
      @(posedge probe);
      if (axi_phase === 1'b1)
        fall_axi_edges++;
    end
    ready_low_from = cycle + 1;
    ready_low_to = OPEN;

    fork
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, unused_response, value, response);
    join_none
    wait_cycles(20);

    @(negedge clk);
    axi_rst_n = 1'b1;
    rise_axi_edges = 0;
    while (rise_axi_edges < 1) begin
      @(posedge probe);
      if (axi_phase === 1'b1)
        rise_axi_edges++;
    end
    planned_edge = cycle + 1 + 6;
    ready_low_to = planned_edge - 1;

    while (axi_busy)
      @(posedge probe);
    if (last_ar_edge != planned_edge)
      fail($sformatf("read held over AXI reset taken at edge %0d, planned %0d", last_ar_edge,
                     planned_edge));
  endtask

  task automatic test_axi_reset();
    int claim_from;
    int claim_to;
    int block;
    int word;
    logic [1:0] response;
    logic [31:0] value;
    logic [1:0] unused_response;

    setup_case("control");
    reg_write(IRQ_ENABLE_ADDR, IRQ_RESULT);
    reg_write(PROD_ADDR_ADDR, 32'h1AB);
    reg_write(TBL_DATA_LO_ADDR, 32'hCAFE_F00D);
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(0, 0, BEATS, 1'b1, 1'b1);
    wait_cycles(2000);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL);

    // reset during a search
    axi_reset_pulse(DISP_BASE_ADDR, value, response);
    check_read(DISP_BASE_ADDR, value, response, OKAY);
    check_model_registers();
    reg_expect(IRQ_STATUS_ADDR, 32'h0);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL);
    reg_expect(BLOCK_COUNT_ADDR, 32'h1);
    check_result(claim_from, claim_to, block);
    wait_handoff(1);
    wait_cycles(40);
    reg_expect(IRQ_STATUS_ADDR, IRQ_RESULT);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE cleared by the AXI reset");
    reg_write(IRQ_STATUS_ADDR, IRQ_RESULT);
    reg_expect(STATUS_ADDR, CORE_READY);

    // reset during a table read-back
    word = 64;
    while (word < BINS - 1 && table_memory[word][31:0] == table_memory[0][31:0])
      word++;
    if (table_memory[word][31:0] == table_memory[0][31:0])
      fail("table has no word that differs from word 0");
    reg_write(TBL_ADDR_ADDR, (3 << 8) | word);

    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = TBL_READ_LO_ADDR;
    axi_busy = 1;
    do
      axi_edge();
    while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    axi_busy = 0;

    axi_reset_pulse(TBL_READ_LO_ADDR, value, response);
    check_read(TBL_READ_LO_ADDR, value, response, OKAY);
    if (value !== table_memory[0][31:0])
      fail($sformatf("first read after AXI reset returned 0x%08h, word 0 is 0x%08h, word %0d is 0x%08h",
                     value, table_memory[0][31:0], word, table_memory[word][31:0]));
    reg_expect(TBL_READ_HI_ADDR, table_memory[0][63:32]);
    check_table_word(3, word);
    check_model_registers();
    if (results_seen != 1)
      fail($sformatf("%0d results, expected 1", results_seen));
  endtask

  // SEARCH START AGAINST A CORE ACCESS
  // The waiting result is handed off `offset` edges after the address
  // handshake, so the next search is decided while the access is still on its
  // way to the core. Either may go first, and the caller checks that the
  // access was carried out whole (OKAY) or not at all (SLVERR).
  task automatic race_access(input bit do_write, input logic [11:0] address, input logic [31:0] data,
                             input int offset, output logic [1:0] response, output logic [31:0] value);
    int handoffs_before;
    logic [1:0] unused_response;
    logic [31:0] unused_value;

    handoffs_before = handoffs;
    fork
      begin
        while (!(axi_phase === 1'b1
                 && (do_write ? s_axi_awvalid && s_axi_awready === 1'b1
                              : s_axi_arvalid && s_axi_arready === 1'b1)))
          @(posedge probe);
        handoff_planned = cycle + 1 + offset;
      end
    join_none
    if (do_write)
      axi_access(1'b1, address, data, 4'hF, 1'b0, 12'h0, response, unused_value, unused_response);
    else
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, unused_response, value, response);

    wait_cycles(8);
    if (handoffs != handoffs_before + 1)
      fail($sformatf("no hand-off planned %0d edges after the access to 0x%03h", offset, address));
    else if (handoff_edge[handoffs_before] != (do_write ? last_aw_edge : last_ar_edge) + offset)
      fail($sformatf("hand-off at edge %0d, planned %0d", handoff_edge[handoffs_before],
                     (do_write ? last_aw_edge : last_ar_edge) + offset));
    handoff_planned = OPEN;
    $display("access to 0x%03h with a hand-off %0d edges after its address: response %0d", address,
             offset, response);
    if (response !== 2'(OKAY) && response !== 2'(SLVERR))
      fail($sformatf("access to 0x%03h: response %0d", address, response));
    if (!do_write && response === 2'(SLVERR) && value !== 32'h0)
      fail($sformatf("read 0x%03h: SLVERR with data 0x%08h", address, value));
  endtask

  task automatic test_race();
    int claim_from;
    int claim_to;
    int block;
    int first_axi_edge;
    int word;
    int other;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] first_low;
    logic [31:0] first_high;
    logic [31:0] second_low;
    logic [31:0] second_high;
    logic [63:0] new_word;

    setup_case("control");
    result_hold_low = 1;
    write_control(ARM | RUN, claim_from, claim_to);
    feed_block(0, 0, BEATS, 1'b1, 1'b1);
    check_result(claim_from, claim_to, block);
    feed_block(1, 0, BEATS, 1'b1, 1'b1);
    wait_cycles(40);
    reg_expect(STATUS_ADDR, CORE_READY | RESULT_FULL);

    // table read
    word = 200;
    other = 201;
    while (other < BINS - 1 && (table_memory[other][31:0] == table_memory[word][31:0]
                                || table_memory[other][63:32] == table_memory[word][63:32]))
      other++;
    check_table_word(0, other);
    reg_write(TBL_ADDR_ADDR, (1 << 8) | word);
    race_access(1'b0, TBL_READ_LO_ADDR, 32'h0, 2, response, value);
    if (response === 2'(OKAY)) begin
      if (value !== table_memory[word][31:0])
        fail($sformatf("table read with OKAY returned 0x%08h, word %0d is 0x%08h", value, word,
                       table_memory[word][31:0]));
      reg_expect(TBL_READ_HI_ADDR, table_memory[word][63:32]);
    end else
      reg_expect(TBL_READ_HI_ADDR, table_memory[other][63:32]);
    check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
    if (block != 1)
      fail($sformatf("search after the table read used block %0d", block));
    wait_cycles(40);

    // product read
    reg_write(CONTROL_ADDR, RUN);
    reg_write(PROD_ADDR_ADDR, 32'h011);
    reg_read(PROD_READ_LO_ADDR, first_low);
    reg_read(PROD_READ_HI_ADDR, first_high);
    reg_write(PROD_ADDR_ADDR, 32'h028);
    reg_read(PROD_READ_LO_ADDR, second_low);
    reg_read(PROD_READ_HI_ADDR, second_high);
    if (second_low == first_low || second_high == first_high)
      fail("bins 17 and 40 of bank 0 hold equal halves, choose others");
    reg_write(PROD_ADDR_ADDR, 32'h011);
    race_access(1'b0, PROD_READ_LO_ADDR, 32'h0, 3, response, value);
    if (response === 2'(OKAY)) begin
      if (value !== first_low)
        fail($sformatf("product read with OKAY returned 0x%08h, earlier 0x%08h", value, first_low));
      reg_expect(PROD_READ_HI_ADDR, first_high);
    end else
      reg_expect(PROD_READ_HI_ADDR, second_high);
    reg_expect_masked(STATUS_ADDR, SEARCH_BUSY, SEARCH_BUSY);
    reg_write(CONTROL_ADDR, ARM | RUN);
    feed_block(0, 0, BEATS, 1'b1, 1'b1);
    check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
    if (block != log_count - 1)
      fail($sformatf("search after the product read used block %0d", block));
    wait_cycles(40);

    // table write
    word = 90;
    new_word = ~table_memory[word];
    reg_write(TBL_ADDR_ADDR, word);
    reg_write(TBL_DATA_LO_ADDR, new_word[31:0]);
    race_access(1'b1, TBL_DATA_HI_ADDR, new_word[63:32], 1, response, value);
    if (response === 2'(OKAY)) begin
      model_write(TBL_DATA_HI_ADDR, new_word[63:32], 4'hF);
      table_memory[word] = new_word;
    end
    reg_check(TBL_ADDR_ADDR);

    // The search waits for a block that never comes, and a core reset ends it
    // so that the table can be read back.
    reg_write(CONTROL_ADDR, 32'h0);
    reg_expect_masked(STATUS_ADDR, SEARCH_BUSY, SEARCH_BUSY);
    core_reset_assert();
    wait_cycles(12);
    core_reset_release(first_axi_edge);
    wait_status(CORE_READY, CORE_READY, 200);
    reg_expect(STATUS_ADDR, CORE_READY);
    for (int lane = 0; lane < 4; lane++)
      check_table_word(lane, word);
    if (results_seen != 3)
      fail($sformatf("%0d results, expected 3", results_seen));
  endtask

  // ACCESS
  task automatic test_access();
    int claim_from;
    int claim_to;
    int block;
    int first_search;
    int cut_block;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] value;
    logic [1:0] holds;
    logic [1:0] holds_other;
    int lanes [0:5] = '{0, 1, 2, 3, 1, 2};
    int words [0:5] = '{0, 1, 127, 128, 254, 255};

    load_case("workload");
    power_up();

    // unmapped addresses
    reg_check(12'h028);
    reg_check(12'h02C);
    reg_check(12'h03C);
    reg_check(12'h054);
    reg_check(12'h064);
    reg_check(12'hFFC);
    reg_write(12'h028, 32'hFFFF_FFFF);
    reg_write(12'h3FC, 32'hFFFF_FFFF);
    check_model_registers();

    // byte enables and ignored address bits
    reg_write(TBL_DATA_LO_ADDR, 32'h1122_3344);
    reg_write(TBL_DATA_LO_ADDR, 32'hAABB_CCDD, OKAY, 4'b0101);
    reg_write(DISP_BASE_ADDR, 32'hFFFF_FFFF, OKAY, 4'b0010);
    reg_write(DISP_STEP_ADDR, 32'h1234_5678, OKAY, 4'b1101);
    reg_write(TBL_ADDR_ADDR, 32'hFFFF_FFFF, OKAY, 4'b1110);
    reg_write(SHIFT_BASE_ADDR, 32'h0000_00AB, OKAY, 4'b0000);
    reg_write(PROD_ADDR_ADDR | 12'h3, 32'hFFFF_FFFF);
    check_model_registers();
    reg_check(CONTROL_ADDR | 12'h1);
    reg_check(DISP_BASE_ADDR | 12'h2);
    reg_expect(COMMAND_ADDR, 32'h0);

    // write and read in the same cycle
    axi_access(1'b1, DISP_STEP_ADDR, 32'h0000_5A3C, 4'hF, 1'b1, DISP_STEP_ADDR, write_response, value,
               response);
    check_response("write", DISP_STEP_ADDR, write_response, OKAY);
    model_write(DISP_STEP_ADDR, 32'h0000_5A3C, 4'hF);
    if (last_aw_edge != last_ar_edge)
      fail("write and read were not presented in one cycle");
    check_read(DISP_STEP_ADDR, value, response, OKAY);
    axi_access(1'b1, IRQ_ENABLE_ADDR, 32'h3, 4'hF, 1'b1, IRQ_ENABLE_ADDR, write_response, value, response);
    check_response("write", IRQ_ENABLE_ADDR, write_response, OKAY);
    model_write(IRQ_ENABLE_ADDR, 32'h3, 4'hF);
    check_read(IRQ_ENABLE_ADDR, value, response, OKAY);
    reg_write(IRQ_ENABLE_ADDR, 32'h0);

    // stalled responses
    response_delay = 3;
    reg_write(SHIFT_BASE_ADDR, 32'h0000_0042);
    reg_check(SHIFT_BASE_ADDR);
    response_delay = 0;

    // table load and read-back
    load_table();
    load_config();
    foreach (lanes[i])
      check_table_word(lanes[i], words[i]);
    reg_expect(TBL_DATA_HI_ADDR, 32'h0);

    // product read while armed
    reg_write(IRQ_ENABLE_ADDR, IRQ_RESULT | IRQ_DROP);
    reg_write(CONTROL_ADDR, ARM);
    reg_expect(PROD_READ_LO_ADDR, 32'h0, SLVERR);

    // stray beats, a cut block, then a block with gaps
    feed_block(3, 0, 5, 1'b0, 1'b0);
    cut_block = log_count;
    feed_block(4, 0, 40, 1'b1, 1'b1, 0, 1'b0);
    first_search = log_count;
    fork
      feed_block(0, 0, BEATS, 1'b1, 1'b1, 2);
    join_none
    wait_cycles(6);
    reg_write(CONTROL_ADDR, 32'h0);
    reg_expect(STATUS_ADDR, CORE_READY | CAPTURE_WRITING);
    reg_expect(PROD_READ_LO_ADDR, 32'h0, SLVERR);
    if (log_complete[first_search])
      fail("block finished before the access checks, lengthen its gaps");
    wait_block_end(first_search);
    wait_cycles(10);
    if (log_end[cut_block] != log_start[first_search])
      fail("bench log lost the cut block");
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_expect(BLOCK_COUNT_ADDR, 32'h1);
    reg_expect(DROP_COUNT_ADDR, 32'h1);
    reg_expect(IRQ_STATUS_ADDR, IRQ_DROP);
    if (irq !== 1'b1)
      fail("irq low with DROP set and enabled");

    // enable per cause
    reg_write(IRQ_ENABLE_ADDR, IRQ_RESULT);
    @(posedge probe);
    if (irq !== 1'b0)
      fail("irq high with DROP set but only RESULT enabled");
    reg_write(IRQ_ENABLE_ADDR, IRQ_DROP);
    @(posedge probe);
    if (irq !== 1'b1)
      fail("irq low with DROP set and enabled");
    reg_write(IRQ_ENABLE_ADDR, IRQ_RESULT | IRQ_DROP);

    // write one to clear
    reg_write(IRQ_STATUS_ADDR, 32'h0);
    reg_expect(IRQ_STATUS_ADDR, IRQ_DROP);
    reg_write(IRQ_STATUS_ADDR, IRQ_RESULT);
    reg_expect(IRQ_STATUS_ADDR, IRQ_DROP);
    reg_write(IRQ_STATUS_ADDR, IRQ_DROP);
    reg_expect(IRQ_STATUS_ADDR, 32'h0);
    @(posedge probe);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    // product read while disarmed and idle
    product_banks(0, holds);
    if (holds == 2'b00)
      fail("no bank holds the stored products of the complete block");
    $display("stored products of the first block found in banks %b", holds);

    // a block cut while disarmed, by a start that is not taken
    reg_write(CONTROL_ADDR, ARM);
    fork
      feed_block(5, 0, 60, 1'b1, 1'b1, 2, 1'b0);
    join_none
    wait_cycles(4);
    reg_write(CONTROL_ADDR, 32'h0);
    feed_block(1, 0, BEATS, 1'b1, 1'b0);
    wait_cycles(10);
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_expect(BLOCK_COUNT_ADDR, 32'h1);
    reg_expect(DROP_COUNT_ADDR, 32'h2);
    reg_expect(IRQ_STATUS_ADDR, IRQ_DROP);
    reg_write(IRQ_STATUS_ADDR, IRQ_DROP);

    // START with RUN clear
    start_command(claim_from, claim_to);
    wait_cycles(300);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL);

    // table and product access during the search
    reg_write(TBL_ADDR_ADDR, 32'h0000_0010);
    reg_write(TBL_DATA_LO_ADDR, 32'hFFFF_FFFF);
    reg_write(TBL_DATA_HI_ADDR, 32'hFFFF_FFFF, SLVERR);
    reg_check(TBL_ADDR_ADDR);
    reg_expect(TBL_READ_LO_ADDR, 32'h0, SLVERR);
    reg_expect(TBL_READ_HI_ADDR, table_memory[words[5]][63:32]);
    reg_expect(PROD_READ_LO_ADDR, 32'h0, SLVERR);
    reg_expect(PROD_READ_HI_ADDR, last_product_high);

    // START while the search runs, and a block overwritten before the next
    reg_write(COMMAND_ADDR, 32'h1);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL | START_PENDING);
    reg_write(CONTROL_ADDR, ARM);
    feed_block(1, 0, BEATS, 1'b1, 1'b1);
    wait_cycles(20);
    feed_block(2, 0, BEATS, 1'b1, 1'b1);
    reg_write(CONTROL_ADDR, 32'h0);
    reg_expect(BLOCK_COUNT_ADDR, 32'h3);
    reg_expect(DROP_COUNT_ADDR, 32'h2);

    check_result(claim_from, claim_to, block);
    if (block != first_search)
      fail($sformatf("START search used block %0d, expected %0d", block, first_search));
    wait_handoff(1);
    wait_cycles(300);
    reg_expect(STATUS_ADDR, CORE_READY | SEARCH_BUSY | RESULT_FULL);
    check_result(last_handoff(), last_handoff() + CLAIM_SLACK, block);
    if (block != log_count - 1)
      fail($sformatf("pending START used block %0d, expected the newest %0d", block, log_count - 1));
    wait_handoff(2);
    wait_cycles(40);
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_expect(RESULT_COUNT_ADDR, 32'h2);
    reg_expect(IRQ_STATUS_ADDR, IRQ_RESULT);
    if (irq !== 1'b1)
      fail("irq low with RESULT set and enabled");
    reg_write(IRQ_STATUS_ADDR, IRQ_RESULT);

    // table unchanged, read from every lane
    for (int lane = 0; lane < 4; lane++)
      check_table_word(lane, 16);
    check_table_word(0, 17);

    // both banks after the searches
    product_banks(0, holds);
    product_banks(2, holds_other);
    if (!((holds[0] && holds_other[1]) || (holds[1] && holds_other[0])))
      fail($sformatf("banks hold %b of the first block and %b of the last", holds, holds_other));
    $display("after both searches, banks %b hold the first block and %b the last", holds, holds_other);

    // no second search without a command
    reg_write(CONTROL_ADDR, ARM);
    feed_block(3, 0, BEATS, 1'b1, 1'b1);
    wait_cycles(300);
    reg_expect(STATUS_ADDR, CORE_READY);
    reg_write(CONTROL_ADDR, 32'h0);
    if (results_seen != 2)
      fail($sformatf("%0d results, expected 2", results_seen));
  endtask

  // MAIN
  initial begin
    errors = 0;
    max_errors = 1;
    watchdog_cycles = 3000;
    planned_searches = 0;
    planned_cycles = 12000;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b1;
    fft_valid = 1'b0;
    fft_block_start = 1'b0;
    fft_data = IDLE_DATA;
    res_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'h0;
    axi_busy = 0;
    request_pending = 0;
    request_check = 0;
    response_delay = 0;
    last_aw_edge = 0;
    last_ar_edge = 0;
    last_b_edge = 0;
    last_r_edge = 0;
    reads_open = 0;
    writes_open = 0;
    ready_low_from = OPEN;
    ready_low_to = 0;
    phase_check = 0;
    phase_previous = 1'b0;
    log_count = 0;
    current_block = -1;
    fft_busy = 0;
    stream_on = 0;
    stream_next = 0;
    results_seen = 0;
    handoffs = 0;
    results_checked = 0;
    grid_worst = 0;
    result_previous_valid = 1'b0;
    result_previous_ready = 1'b1;
    result_previous_data = 48'h0;
    result_hold_low = 0;
    result_ready_period = 0;
    result_low_from = OPEN;
    result_low_to = 0;
    handoff_planned = OPEN;
    interrupts_served = 0;
    config_known = 0;
    config_value = 32'h0;
    ramps_per_lane = 0;
    model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_axi = $test$plusargs("trace_axi");

    case (test_name)
      "workload": begin
        planned_searches = 3;
        test_workload();
      end
      "dispersion": begin
        planned_searches = 4;
        test_blocks("dr01_dispersion", 0);
      end
      "jones": begin
        planned_searches = 4;
        test_blocks("dr02_jones", 9);
      end
      "arith": begin
        planned_searches = 4;
        test_blocks("arith", 5);
      end
      "zeros": begin
        planned_searches = 1;
        test_zeros();
      end
      "backpressure": begin
        planned_searches = 3;
        planned_cycles = 40000;
        test_backpressure();
      end
      "core_reset": begin
        planned_searches = 2;
        test_core_reset();
      end
      "axi_reset": begin
        planned_searches = 1;
        test_axi_reset();
      end
      "access": begin
        planned_searches = 2;
        test_access();
      end
      "lanes": begin
        planned_searches = 8;
        test_blocks("lanes", 0);
      end
      "fullscale": begin
        planned_searches = 2;
        test_blocks("fullscale", 0);
      end
      "race": begin
        planned_searches = 4;
        test_race();
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    wait_cycles(4);
    if (errors == 0) begin
      $display("%s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule

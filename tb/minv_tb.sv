// ============================================================================
// minv_tb.sv : self-checking testbench of the inversion engine
// ============================================================================

module minv_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int MAX_TONES      = 256;
  localparam int SETS           = 3;
  localparam int GRAM_STRIDE    = 10;
  localparam int INVERSE_STRIDE = 10 * SETS;

  localparam real REG_PERIOD_NS = 4.069;

  // Minimum reset lengths (Lethem-MINV Specification, section 7.4)
  localparam int CORE_RESET_CYCLES = 6;
  localparam int REG_RESET_CYCLES  = 5;

  // Ports close two or three cycles after the reset pin falls, and stay
  // closed while the synchronized reset is low
  localparam int CORE_GATE_EDGES = 4;
  localparam int REG_GATE_EDGES  = 4;
  localparam int GATE_TAIL_EDGES = 3;

  // Bounds of Lethem-MINV Interface, section 7, in reg_clk cycles: image
  // taken after reg_ack, counter updated after its event, gram_tready open
  // after a core reset, reg_ack after a register reset
  localparam int IMAGE_CYCLES        = 10;
  localparam int COUNT_CYCLES        = 16;
  localparam int CORE_REOPEN_CYCLES  = 7;
  localparam int REG_REOPEN_CYCLES   = 6;

  localparam int REG_TIMEOUT    = 64;
  localparam int ENABLE_CYCLES  = 240;
  localparam int DRAIN_CYCLES   = 20000;
  localparam int REPORT_LIMIT   = 24;

  localparam int CATEGORY_RANDOM = 0;
  localparam int CATEGORY_RANGE  = 1;
  localparam int CATEGORY_PIVOT  = 2;
  localparam int CATEGORY_EDGE   = 3;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_CLEAR   = 8'h08;
  localparam logic [7:0] ADDR_PIVOT   = 8'h0C;
  localparam logic [7:0] ADDR_DROP    = 8'h10;
  localparam logic [7:0] ADDR_LAMBDA  = 8'h20;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_ONE    = 3;

  localparam int FRAME_IDLE   = 0;
  localparam int FRAME_PACKET = 1;
  localparam int FRAME_HUNT   = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [127:0] gram_tdata;
  logic [5:0]   gram_tuser;
  logic         gram_tvalid;
  logic         gram_tlast;
  logic         gram_tready;
  logic [127:0] inv_tdata;
  logic [10:0]  inv_tuser;
  logic         inv_tvalid;
  logic         inv_tlast;
  logic         inv_tready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  minv dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gram_tdata  (gram_tdata),
    .gram_tuser  (gram_tuser),
    .gram_tvalid (gram_tvalid),
    .gram_tlast  (gram_tlast),
    .gram_tready (gram_tready),
    .inv_tdata   (inv_tdata),
    .inv_tuser   (inv_tuser),
    .inv_tvalid  (inv_tvalid),
    .inv_tlast   (inv_tlast),
    .inv_tready  (inv_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [127:0] gram_mem    [0:MAX_TONES*GRAM_STRIDE-1];
  logic [127:0] inverse_mem [0:MAX_TONES*INVERSE_STRIDE-1];
  logic [31:0]  lambda_mem  [0:8*SETS-1];
  logic [31:0]  catalog_mem [0:15];

  int tone_count;
  int category_first [0:3];
  int category_count [0:3];

  function automatic logic [127:0] gram_beat(input int tone, input int beat);
    return gram_mem[tone*GRAM_STRIDE+1+beat];
  endfunction

  function automatic logic [4:0] gram_exponent(input int tone);
    return gram_mem[tone*GRAM_STRIDE][4:0];
  endfunction

  function automatic logic [127:0] inverse_beat(input int tone, input int set, input int beat);
    return inverse_mem[tone*INVERSE_STRIDE+set*10+1+beat];
  endfunction

  function automatic logic [9:0] inverse_tuser(input int tone, input int set);
    return inverse_mem[tone*INVERSE_STRIDE+set*10][9:0];
  endfunction

  function automatic int category_tone(input int category, input int n);
    return category_first[category] + (n % category_count[category]);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generators, one per process, so every simulator draws the same values
  logic [31:0] random_main;
  logic [31:0] random_ready;
  logic [31:0] random_idle;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned draw(input int unsigned limit);
    random_main = next_random(random_main);
    return random_main % limit;
  endfunction

  function automatic logic [31:0] idle_word();
    random_idle = next_random(random_idle);
    return random_idle;
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  // Loop bounds held in variables, so the simulator does not unroll loops
  // around calls
  int tone_beats;
  int user_count;
  int set_count;
  int round_count;

  string test_name;
  int    seed;
  real   clk_period_ns;
  int    errors;
  int    lanes;
  int    frame_cycles;
  bit    monitor_on;
  bit    fixed_rate_check;
  longint cycle;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both start a picosecond late, once the main process has read the
  // settings
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  real reg_phase_ns;

  initial begin
    reg_clk = 1'b0;
    #0.001;
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Gram driver
  // --------------------------------------------------------------------------

  // Beats waiting to be driven: data comes from beat index of tone source;
  // tone is what the monitor is told (-1 for a beat of a malformed packet)
  int queued_source [$];
  int queued_index  [$];
  bit queued_start  [$];
  bit queued_last   [$];
  int queued_tone   [$];
  int queued_gap    [$];

  int gram_tone;
  bit driver_busy;
  int driver_gap;

  task automatic queue_beat(input int source, input int index, input bit start, input bit last,
                            input int tone, input int gap);
    queued_source.push_back(source);
    queued_index.push_back(index);
    queued_start.push_back(start);
    queued_last.push_back(last);
    queued_tone.push_back(tone);
    queued_gap.push_back(gap);
  endtask

  task automatic queue_tone(input int tone, input int gap, input int inner_gap);
    for (int beat = 0; beat < tone_beats; beat++) begin
      queue_beat(tone, beat, beat == 0, beat == tone_beats - 1, tone,
                 (beat == 0) ? gap : ((inner_gap > 0) ? draw(inner_gap + 1) : 0));
    end
  endtask

  task automatic queue_tones(input int category, input int first, input int count);
    for (int n = 0; n < count; n++) begin
      queue_tone(category_tone(category, first + n), 0, 0);
    end
  endtask

  function automatic bit driver_idle();
    return queued_source.size() == 0 && !driver_busy && driver_gap == 0;
  endfunction

  function automatic void drop_queued_beat();
    void'(queued_source.pop_front());
    void'(queued_index.pop_front());
    void'(queued_start.pop_front());
    void'(queued_last.pop_front());
    void'(queued_tone.pop_front());
    void'(queued_gap.pop_front());
  endfunction

  // Beats after the first carry junk in the exponent field, which the feeder
  // must ignore
  function automatic void present_beat();
    logic [4:0] junk;
    junk        = idle_word();
    gram_tdata  = gram_beat(queued_source[0], queued_index[0]);
    gram_tuser  = {queued_start[0], queued_start[0] ? gram_exponent(queued_source[0]) : junk};
    gram_tlast  = queued_last[0];
    gram_tone   = queued_tone[0];
    gram_tvalid = 1'b1;
    driver_busy = 1'b1;
    drop_queued_beat();
  endfunction

  function automatic void present_idle();
    gram_tvalid = 1'b0;
    gram_tdata  = {idle_word(), idle_word(), idle_word(), idle_word()};
    gram_tuser  = idle_word();
    gram_tlast  = idle_word();
  endfunction

  // Inputs change just after the rising edge, so the edge itself sees the
  // old values
  always @(posedge clk) begin
    if (gram_tvalid === 1'b1 && gram_tready === 1'b1) begin
      driver_busy = 1'b0;
    end
    if (!driver_busy) begin
      if (driver_gap == 0 && queued_source.size() > 0 && queued_gap[0] > 0) begin
        driver_gap = queued_gap[0];
        queued_gap[0] = 0;
      end
      #0.05;
      if (driver_gap > 0) begin
        driver_gap--;
        present_idle();
      end else if (queued_source.size() > 0) begin
        present_beat();
      end else begin
        present_idle();
      end
    end
  end

  // Drops the rest of a packet that a reset cut, and presents the next
  // packet's first beat at once, between clock edges
  task automatic restart_input_now();
    if (driver_busy && gram_tuser[5] !== 1'b1) begin
      driver_busy = 1'b0;
      gram_tvalid = 1'b0;
    end
    while (queued_source.size() > 0 && !queued_start[0]) begin
      drop_queued_beat();
    end
    if (!driver_busy && queued_source.size() > 0) begin
      driver_gap = 0;
      present_beat();
    end
  endtask

  // --------------------------------------------------------------------------
  // Output ready
  // --------------------------------------------------------------------------

  int ready_mode;
  int ready_percent;

  always @(posedge clk) begin
    random_ready = next_random(random_ready);
    case (ready_mode)
      READY_HIGH:   inv_tready <= 1'b1;
      READY_RANDOM: inv_tready <= (random_ready % 100) < ready_percent;
      READY_LOW:    inv_tready <= 1'b0;
      default: begin
        if (inv_tvalid === 1'b1 && inv_tready === 1'b1 && inv_tlast === 1'b1) begin
          inv_tready <= 1'b0;
          ready_mode = READY_LOW;
        end else begin
          inv_tready <= 1'b1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Core domain monitor
  // --------------------------------------------------------------------------

  // Tones accepted and not yet seen at the output, oldest first
  int     expected_tone   [$];
  int     expected_mask   [$];
  int     expected_number [$];
  longint expected_cycle  [$];

  int core_mask;
  int core_low_edges;
  int core_high_edges;
  int core_resets;

  int frame_state;
  int frame_beats;
  int frame_tone;
  int frame_mask;
  bit frame_mixed;
  int beats_accepted;
  int tones_accepted;
  int drops_expected;
  int tones_dropped;
  int last_accepted_tone;

  int     out_beat;
  int     out_tone;
  int     out_mask;
  int     out_match;
  int     out_number;
  longint out_accept_cycle;
  bit     out_reported;
  bit     out_stray;
  int     tones_checked;
  int     pivots_expected;
  int     packets_cut;
  longint latency_max;
  longint tlast_cycle [$];

  bit           stall_pending;
  logic [127:0] stall_data;
  logic [10:0]  stall_user;
  logic         stall_last;

  function automatic void drop_packet();
    drops_expected++;
  endfunction

  function automatic void start_frame();
    frame_state = FRAME_PACKET;
    frame_beats = 1;
    frame_tone  = gram_tone;
    frame_mask  = core_mask;
    frame_mixed = 1'b0;
    if (gram_tlast === 1'b1) begin
      drop_packet();
      frame_state = FRAME_HUNT;
    end
  endfunction

  function automatic void accept_tone();
    if (frame_mixed || frame_tone < 0) begin
      fail($sformatf("testbench sent a packet of mixed tones (tone %0d)", frame_tone));
    end
    expected_tone.push_back(frame_tone);
    expected_mask.push_back(frame_mask);
    expected_number.push_back(tones_accepted);
    expected_cycle.push_back(cycle);
    last_accepted_tone = frame_tone;
    tones_accepted++;
  endfunction

  function automatic void input_beat();
    bit start;
    bit last;
    start = gram_tuser[5];
    last  = gram_tlast;
    beats_accepted++;
    case (frame_state)
      FRAME_IDLE: begin
        if (start) begin
          start_frame();
        end else begin
          drop_packet();
          frame_state = FRAME_HUNT;
        end
      end
      FRAME_PACKET: begin
        if (start) begin
          drop_packet();
          start_frame();
        end else begin
          frame_beats++;
          if (gram_tone != frame_tone) begin
            frame_mixed = 1'b1;
          end
          if (last) begin
            if (frame_beats == 9) begin
              accept_tone();
              frame_state = FRAME_IDLE;
            end else begin
              drop_packet();
              frame_state = FRAME_HUNT;
            end
          end else if (frame_beats == 9) begin
            drop_packet();
            frame_state = FRAME_HUNT;
          end
        end
      end
      default: begin
        if (start) begin
          start_frame();
        end
      end
    endcase
  endfunction

  function automatic string set_list(input int mask);
    string text;
    text = "";
    for (int set = 0; set < set_count; set++) begin
      if (mask[set]) begin
        text = {text, $sformatf("%0d", set)};
      end
    end
    return text;
  endfunction

  function automatic void output_beat();
    int    set;
    int    matched;
    string name;

    // Packet framing
    if (inv_tuser[10] === 1'b1) begin
      if (out_beat != 0) begin
        fail($sformatf("output packet of tone %0d restarted at beat %0d without a core reset",
                       out_number, out_beat + 1));
      end
      out_beat     = 0;
      out_stray    = 1'b0;
      out_reported = 1'b0;
      if (expected_tone.size() == 0) begin
        fail("output packet with no tone accepted for it");
        out_tone = -1;
      end else begin
        out_tone         = expected_tone.pop_front();
        out_mask         = expected_mask.pop_front();
        out_number       = expected_number.pop_front();
        out_accept_cycle = expected_cycle.pop_front();
        out_match        = out_mask;
      end
    end else if (out_beat == 0) begin
      if (!out_stray) begin
        fail($sformatf("output beat without a start bit outside a packet (tuser %03x)", inv_tuser));
      end
      out_stray = 1'b1;
      return;
    end
    if (out_tone < 0) begin
      out_beat = (inv_tlast === 1'b1) ? 0 : out_beat + 1;
      return;
    end

    // Data and flags against every regularization set still possible
    matched = 0;
    for (set = 0; set < set_count; set++) begin
      if (out_match[set]) begin
        if (inv_tdata === inverse_beat(out_tone, set, out_beat) &&
            inv_tuser[9:0] === inverse_tuser(out_tone, set)) begin
          matched[set] = 1'b1;
        end
      end
    end
    out_match = matched;
    if (out_match == 0 && !out_reported) begin
      set = 0;
      while (!out_mask[set]) begin
        set++;
      end
      name = $sformatf("output tone %0d (case %0d, set %s) beat %0d", out_number, out_tone,
                       set_list(out_mask), out_beat + 1);
      fail($sformatf("%s: expected data %032x tuser %03x, got data %032x tuser %03x",
                     name, inverse_beat(out_tone, set, out_beat), inverse_tuser(out_tone, set),
                     inv_tdata, inv_tuser[9:0]));
      out_reported = 1'b1;
    end

    // Last beat
    if ((inv_tlast === 1'b1) != (out_beat == 8)) begin
      fail($sformatf("output tone %0d: inv_tlast %b on beat %0d", out_number, inv_tlast, out_beat + 1));
    end
    if (inv_tlast === 1'b1 || out_beat == 8) begin
      tones_checked++;
      tlast_cycle.push_back(cycle);
      if (cycle - out_accept_cycle > latency_max) begin
        latency_max = cycle - out_accept_cycle;
      end
      set = 0;
      while (set < SETS - 1 && !out_mask[set]) begin
        set++;
      end
      if (inverse_tuser(out_tone, set) >> 8 & 1) begin
        pivots_expected++;
      end
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  function automatic void core_reset_released();
    core_resets++;
    tones_dropped += expected_tone.size();
    expected_tone.delete();
    expected_mask.delete();
    expected_number.delete();
    expected_cycle.delete();
    if (out_beat != 0) begin
      packets_cut++;
    end
    out_beat    = 0;
    frame_state = FRAME_HUNT;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Reset state of the core domain
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0 && monitor_on) begin
        core_reset_released();
      end
      core_low_edges = 0;
      core_high_edges++;
    end

    // Ports closed while the domain is in reset
    if (core_low_edges >= CORE_GATE_EDGES ||
        (core_high_edges >= 1 && core_high_edges <= GATE_TAIL_EDGES && monitor_on)) begin
      if (gram_tready !== 1'b0) begin
        fail($sformatf("gram_tready %b in core reset", gram_tready));
      end
      if (inv_tvalid !== 1'b0) begin
        fail($sformatf("inv_tvalid %b in core reset", inv_tvalid));
      end
    end

    if (monitor_on && rst_n === 1'b1) begin
      if ($isunknown({gram_tready, inv_tvalid})) begin
        fail($sformatf("unknown gram_tready %b or inv_tvalid %b", gram_tready, inv_tvalid));
      end

      // Input side, which never stalls a packet once it has started
      if (frame_state == FRAME_PACKET && core_high_edges > GATE_TAIL_EDGES && gram_tready !== 1'b1) begin
        fail($sformatf("gram_tready low after beat %0d of a packet", frame_beats));
      end
      if (gram_tvalid === 1'b1 && gram_tready === 1'b1) begin
        input_beat();
      end
      if (fixed_rate_check && gram_tvalid === 1'b1 && gram_tready !== 1'b1) begin
        fail($sformatf("gram_tready held back a beat of tone %0d at the fixed rate", gram_tone));
      end

      // Output side, which must hold a stalled beat
      if (stall_pending && core_high_edges > 1) begin
        if (inv_tvalid !== 1'b1 || inv_tdata !== stall_data || inv_tuser !== stall_user ||
            inv_tlast !== stall_last) begin
          fail("output beat changed while inv_tready was low");
        end
      end
      if (inv_tvalid === 1'b1 && inv_tready === 1'b1) begin
        if ($isunknown(inv_tlast)) begin
          fail("unknown inv_tlast");
        end
        output_beat();
      end
      stall_pending = inv_tvalid === 1'b1 && inv_tready !== 1'b1;
      stall_data    = inv_tdata;
      stall_user    = inv_tuser;
      stall_last    = inv_tlast;
    end else begin
      stall_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register domain monitor
  // --------------------------------------------------------------------------

  int reg_low_edges;
  int reg_high_edges;
  bit reg_ack_before;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (reg_low_edges >= REG_GATE_EDGES ||
        (reg_high_edges >= 1 && reg_high_edges <= GATE_TAIL_EDGES && monitor_on)) begin
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b in register reset", reg_ack));
      end
    end else if (monitor_on && reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown reg_ack");
      end
      if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
        fail("reg_ack without a request");
      end
      if (reg_ack === 1'b1 && reg_ack_before) begin
        fail("reg_ack high for more than one cycle");
      end
    end
    reg_ack_before = reg_ack === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register accesses
  // --------------------------------------------------------------------------

  logic [31:0] register_image [0:7];
  logic        register_enable;

  // One agent process makes every access. It drives and samples at falling
  // edges, away from the edge the block uses. With now set it raises the
  // request at once instead of at the next falling edge.
  bit          agent_busy;
  bit          agent_write;
  bit          agent_now;
  logic [7:0]  agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_result;
  realtime     agent_ack_time;

  initial begin
    int waited;
    agent_busy = 1'b0;
    forever begin
      wait (agent_busy);
      if (!agent_now) begin
        @(negedge reg_clk);
      end
      reg_req   = 1'b1;
      reg_we    = agent_write;
      reg_addr  = agent_address;
      reg_wdata = agent_write ? agent_data : idle_word();
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for %s of 0x%02x", agent_write ? "write" : "read", agent_address));
      end
      agent_result = reg_rdata;
      agent_ack_time = $realtime;
      @(negedge reg_clk);
      reg_req   = 1'b0;
      reg_we    = idle_word();
      reg_addr  = idle_word();
      reg_wdata = idle_word();
      agent_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit now, output logic [31:0] read_data);
    agent_write   = write;
    agent_address = address;
    agent_data    = data;
    agent_now     = now;
    agent_busy    = 1'b1;
    wait (!agent_busy);
    read_data = agent_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%02x read %08x, expected %08x", address, data, expected));
    end
  endtask

  // Counters are read once their events have had time to cross
  task automatic counter_expect(input logic [7:0] address, input logic [31:0] expected);
    repeat (COUNT_CYCLES + 1) @(posedge reg_clk);
    reg_expect(address, expected);
  endtask

  task automatic wait_image();
    repeat (IMAGE_CYCLES) @(posedge reg_clk);
  endtask

  task automatic program_set(input int set);
    for (int k = 0; k < user_count; k++) begin
      reg_write(ADDR_LAMBDA + 8'(4 * k), lambda_mem[set*8+k]);
      register_image[k] = lambda_mem[set*8+k];
    end
  endtask

  task automatic use_set(input int set);
    core_mask = core_mask | (1 << set);
    program_set(set);
    wait_image();
    core_mask = 1 << set;
  endtask

  task automatic expect_registers(input int set);
    reg_expect(ADDR_CONTROL, {31'h0, register_enable});
    for (int k = 0; k < user_count; k++) begin
      reg_expect(ADDR_LAMBDA + 8'(4 * k), lambda_mem[set*8+k]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  realtime core_release_time;
  realtime reg_release_time;

  // Pin edges fall between clock edges, at a random phase
  task automatic core_reset(input bit restart, input int tone, input int mask);
    #(clk_period_ns * (50 + draw(900)) / 1000.0);
    rst_n = 1'b0;
    if (mask != 0) begin
      core_mask = mask;
    end
    #(clk_period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_time = $realtime;
    if (tone >= 0) begin
      queue_tone(tone, 0, 0);
    end
    if (restart) begin
      restart_input_now();
    end
  endtask

  task automatic reg_reset();
    #(REG_PERIOD_NS * (50 + draw(900)) / 1000.0);
    reg_rst_n = 1'b0;
    #(REG_PERIOD_NS * REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  // After a core reset alone, with ENABLE set, the image arrives and the
  // feeder opens within its bound
  task automatic expect_reopen();
    while (gram_tready !== 1'b1 &&
           $realtime - core_release_time < CORE_REOPEN_CYCLES * REG_PERIOD_NS + clk_period_ns) begin
      @(posedge clk);
    end
    if (gram_tready !== 1'b1) begin
      fail($sformatf("gram_tready still low %0d reg_clk cycles after a core reset", CORE_REOPEN_CYCLES));
    end
  endtask

  // Register reset with a read that either waits through it or is raised in
  // the first cycle after it
  task automatic reg_reset_and_read(input bit through, input logic [7:0] address,
                                    input logic [31:0] expected);
    logic [31:0] data;
    fork
      reg_reset();
      begin
        wait (reg_rst_n === 1'b0);
        if (through) begin
          wait (reg_low_edges >= 3);
          #0.1;
        end else begin
          @(posedge reg_rst_n);
        end
        reg_access(1'b0, address, 32'h0, 1'b1, data);
        if (data !== expected) begin
          fail($sformatf("read %s register reset: 0x%02x read %08x, expected %08x",
                         through ? "through" : "after", address, data, expected));
        end
      end
    join

    // The acknowledge is sampled on the falling edge after it
    if (agent_ack_time - reg_release_time > (REG_REOPEN_CYCLES + 0.5) * REG_PERIOD_NS + 0.01) begin
      fail($sformatf("reg_ack %0.1f ns after a register reset", agent_ack_time - reg_release_time));
    end
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_input_sent();
    int waited;
    waited = 0;
    while (!driver_idle() && waited < DRAIN_CYCLES * 4) begin
      @(posedge clk);
      waited++;
    end
    if (!driver_idle()) begin
      fail($sformatf("input stalled with %0d beats left", queued_source.size()));
    end
  endtask

  task automatic wait_drain();
    int waited;
    wait_input_sent();
    repeat (4) @(posedge clk);
    waited = 0;
    while ((expected_tone.size() > 0 || out_beat != 0) && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (expected_tone.size() > 0) begin
      fail($sformatf("%0d accepted tones never left, first is tone %0d (case %0d)",
                     expected_tone.size(), expected_number[0], expected_tone[0]));
      expected_tone.delete();
      expected_mask.delete();
      expected_number.delete();
      expected_cycle.delete();
    end
  endtask

  task automatic wait_ready_high(input int limit);
    int waited;
    waited = 0;
    while (gram_tready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (gram_tready !== 1'b1) begin
      fail("gram_tready never rose");
    end
  endtask

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  task automatic start_up();
    logic [31:0] id;

    // Both resets from time zero, at their minimum lengths
    fork
      begin
        #(0.001 + clk_period_ns * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        #(reg_phase_ns + 0.001 + REG_PERIOD_NS * REG_RESET_CYCLES);
        reg_rst_n = 1'b1;
      end
    join
    @(posedge clk);
    monitor_on = 1'b1;

    reg_read(ADDR_ID, id);
    lanes = id[15:0];
    if (id[31:16] !== 16'h4D49 || (lanes != 1 && lanes != 2)) begin
      fail($sformatf("ID read %08x", id));
      lanes = 2;
    end
    frame_cycles = 128 / lanes;
    wait_ready_high(ENABLE_CYCLES);
  endtask

  task automatic finish_run();
    wait_drain();
    repeat (300) @(posedge clk);
    if (expected_tone.size() != 0 || out_beat != 0) begin
      fail("output left unfinished");
    end
    $display("%0d cycles, tones accepted %0d, checked %0d, dropped by resets %0d, packets cut %0d",
             cycle, tones_accepted, tones_checked, tones_dropped, packets_cut);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint span;
    use_set(1);
    ready_mode = READY_HIGH;
    queue_tones(CATEGORY_RANDOM, 0, 220);
    wait_drain();
    if (tlast_cycle.size() < 200) begin
      fail($sformatf("only %0d tones left the engine", tlast_cycle.size()));
    end else begin
      span = tlast_cycle[199] - tlast_cycle[99];
      if (span % 100 == 0) begin
        $display("FIGURE interval_cycles %0d", span / 100);
      end else begin
        $display("FIGURE interval_cycles %0.2f", span / 100.0);
      end
      $display("FIGURE lanes %0d", lanes);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: fixed rate
  // --------------------------------------------------------------------------

  task automatic run_fixed_rate();
    use_set(2);
    ready_mode = READY_HIGH;
    @(posedge clk);
    fixed_rate_check = 1'b1;
    for (int n = 0; n < 72; n++) begin
      queue_tone(n % tone_count, (n == 0) ? 0 : 64 - tone_beats, 0);
    end
    wait_input_sent();
    @(posedge clk);
    fixed_rate_check = 1'b0;
    if (tones_accepted != 72) begin
      fail($sformatf("%0d of 72 tones accepted", tones_accepted));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    int held;
    int in_engine;
    int released;
    longint gap;

    longint latency;

    use_set(1);
    queue_tones(CATEGORY_RANDOM, 63, 1);
    wait_drain();
    latency = latency_max;

    // Random stalls
    ready_mode = READY_RANDOM;
    for (int n = 0; n < round_count; n++) begin
      ready_percent = 20 + draw(70);
      queue_tones(CATEGORY_RANDOM, 10 * n, 10);
      wait_input_sent();
    end
    wait_drain();

    // Both rings full: gram_tready stays low once the chain has emptied into
    // the output ring
    ready_mode = READY_LOW;
    queue_tones(CATEGORY_RANDOM, 3, 150);
    held = 0;
    while (held < latency + 4 * frame_cycles) begin
      @(posedge clk);
      held = (gram_tready === 1'b1) ? 0 : held + 1;
    end
    in_engine = tones_accepted - tones_checked;
    $display("tones held with both rings full: %0d", in_engine);
    if (in_engine < 112) begin
      fail($sformatf("only %0d tones held with inv_tready low, expected at least 112", in_engine));
    end

    // One tone at a time, the first ones long enough apart for the next
    // tone to reach the output ring beside an unread slot
    released = 0;
    while (queued_source.size() > 0) begin
      ready_mode = READY_ONE;
      wait (ready_mode == READY_LOW);
      released++;
      gap = (released <= 6) ? latency + 2 * frame_cycles : draw(3 * frame_cycles);
      repeat (int'(gap)) @(posedge clk);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] lambda_pattern(input int round, input int k);
    logic [31:0] pattern;
    pattern = 32'h0A5F_3C96 ^ (32'h0001_1111 * k) ^ (32'h0000_0100 << k);
    case (round)
      0:       return pattern;
      1:       return ~pattern;
      2:       return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic run_registers();
    logic [7:0]  unmapped [0:8];
    int          accepted;
    int          pivot_base;

    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h44, 8'h60, 8'h80, 8'hC0, 8'hFC};

    // Reset values
    reg_expect(ADDR_ID, 32'h4D49_0000 + lanes);
    reg_expect(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CLEAR, 32'h0);
    reg_expect(ADDR_PIVOT, 32'h0);
    reg_expect(ADDR_DROP, 32'h0);
    for (int k = 0; k < user_count; k++) begin
      reg_expect(ADDR_LAMBDA + 8'(4 * k), 32'h0);
    end
    foreach (unmapped[n]) begin
      reg_expect(unmapped[n], 32'h0);
    end

    // LAMBDA bits, each register with its own pattern
    for (int round = 0; round < round_count; round++) begin
      for (int k = 0; k < user_count; k++) begin
        reg_write(ADDR_LAMBDA + 8'(4 * k), lambda_pattern(round, k));
      end
      for (int k = 0; k < user_count; k++) begin
        reg_expect(ADDR_LAMBDA + 8'(4 * k), lambda_pattern(round, k) & 32'h001F_FFFF);
      end
    end

    // Address bits 1:0 are ignored
    reg_write(ADDR_LAMBDA + 8'd7, 32'h0012_3456);
    reg_expect(ADDR_LAMBDA + 8'd4, 32'h0012_3456);
    reg_expect(ADDR_LAMBDA + 8'd6, 32'h0012_3456);
    reg_expect(ADDR_LAMBDA, 32'h0);
    reg_write(ADDR_LAMBDA + 8'd4, 32'h0);

    // Read-only, write-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PIVOT, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP, 32'hFFFF_FFFF);
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFC);
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, 32'h4D49_0000 + lanes);
    reg_expect(ADDR_PIVOT, 32'h0);
    reg_expect(ADDR_DROP, 32'h0);
    reg_expect(ADDR_CLEAR, 32'h0);
    foreach (unmapped[n]) begin
      reg_expect(unmapped[n], 32'h0);
    end
    for (int k = 0; k < user_count; k++) begin
      reg_expect(ADDR_LAMBDA + 8'(4 * k), 32'h0);
    end

    // CONTROL keeps bit 0 only
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1);

    // ENABLE = 0 holds gram_tready low, and 1 lets the tone in
    reg_write(ADDR_CONTROL, 32'h0);
    wait_image();
    accepted = beats_accepted;
    queue_tone(category_tone(CATEGORY_RANDOM, 5), 0, 0);
    repeat (ENABLE_CYCLES) begin
      @(posedge clk);
      if (gram_tready !== 1'b0) begin
        fail("gram_tready high with ENABLE = 0");
        break;
      end
    end
    if (beats_accepted != accepted) begin
      fail("beats accepted with ENABLE = 0");
    end
    reg_write(ADDR_CONTROL, 32'h1);
    wait_drain();

    // ENABLE cleared in mid-traffic stops the feeder between tones
    for (int n = 0; n < 30; n++) begin
      queue_tone(category_tone(CATEGORY_RANDOM, 20 + n), 30, 0);
    end
    repeat (300) @(posedge clk);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_image();
    repeat (20) @(posedge clk);
    accepted = beats_accepted;
    repeat (ENABLE_CYCLES) @(posedge clk);
    if (beats_accepted != accepted || accepted % 9 != 0) begin
      fail($sformatf("feeder took beats after ENABLE = 0 (%0d then %0d)", accepted, beats_accepted));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    wait_drain();

    // Each regularization set reaches the feeder
    for (int set = 1; set <= SETS; set++) begin
      use_set(set % SETS);
      queue_tones(CATEGORY_RANDOM, 7 * set, 4);
      queue_tones(CATEGORY_PIVOT, set, 1);
      wait_drain();
    end

    // Counters and CLEAR, each cleared only once it has settled, because an
    // increment still crossing could land after the clear
    counter_expect(ADDR_PIVOT, pivots_expected);
    reg_expect(ADDR_DROP, drops_expected);
    reg_write(ADDR_CLEAR, 32'h3);
    reg_expect(ADDR_PIVOT, 32'h0);
    reg_expect(ADDR_DROP, 32'h0);
    pivot_base = pivots_expected;
    queue_tones(CATEGORY_PIVOT, 0, 3);
    queue_beat(0, 0, 1'b1, 1'b1, 0, 0);
    queue_tones(CATEGORY_RANDOM, 0, 1);
    queue_beat(0, 1, 1'b0, 1'b1, 0, 0);
    queue_tones(CATEGORY_RANDOM, 1, 1);
    wait_drain();
    counter_expect(ADDR_PIVOT, 32'd3);
    reg_expect(ADDR_DROP, 32'd2);
    if (pivots_expected - pivot_base != 3 || drops_expected != 2) begin
      fail("testbench miscounted its pivot or drop cases");
    end
    reg_write(ADDR_CLEAR, 32'h1);
    reg_expect(ADDR_CLEAR, 32'h0);
    reg_expect(ADDR_PIVOT, 32'd0);
    reg_expect(ADDR_DROP, 32'd2);
    queue_tones(CATEGORY_PIVOT, 4, 1);
    wait_drain();
    counter_expect(ADDR_PIVOT, 32'd1);
    reg_write(ADDR_CLEAR, 32'h2);
    reg_expect(ADDR_DROP, 32'd0);
    reg_expect(ADDR_PIVOT, 32'd1);
    reg_write(ADDR_CLEAR, 32'h3);
    reg_expect(ADDR_PIVOT, 32'd0);
    reg_expect(ADDR_DROP, 32'd0);
  endtask

  // --------------------------------------------------------------------------
  // Run: malformed packets
  // --------------------------------------------------------------------------

  task automatic queue_cut(input int tone, input int beats, input bit last);
    for (int beat = 0; beat < beats; beat++) begin
      queue_beat(tone, beat, beat == 0, last && beat == beats - 1, -1, draw(3));
    end
  endtask

  task automatic run_malformed();
    int tone;
    int drops;

    use_set(1);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    drops = 0;
    for (int round = 0; round < 2; round++) begin
      tone = category_tone(CATEGORY_RANDOM, 11 * round);

      // Short packets
      queue_cut(tone, 5, 1'b1);
      drops++;
      queue_tone(tone + 1, 0, 2);
      queue_cut(tone, 1, 1'b1);
      drops++;
      queue_tone(tone + 2, 1, 0);
      queue_cut(tone, 8, 1'b1);
      drops++;
      queue_tone(tone + 3, 0, 0);

      // Long packets: beat 9 without gram_tlast, then one or three more
      queue_cut(tone, 9, 1'b0);
      queue_beat(tone, 0, 1'b0, 1'b1, -1, 0);
      drops++;
      queue_tone(tone + 4, 0, 1);
      queue_cut(tone, 9, 1'b0);
      queue_beat(tone, 1, 1'b0, 1'b0, -1, 0);
      queue_beat(tone, 2, 1'b0, 1'b0, -1, 0);
      queue_beat(tone, 3, 1'b0, 1'b1, -1, 0);
      drops++;
      queue_tone(tone + 5, 0, 0);

      // Missing start bit
      for (int beat = 0; beat < tone_beats; beat++) begin
        queue_beat(tone, beat, 1'b0, beat == tone_beats - 1, -1, 0);
      end
      drops++;
      queue_tone(tone + 6, 0, 0);
      queue_beat(tone, 4, 1'b0, 1'b1, -1, 2);
      drops++;
      queue_tone(tone + 7, 0, 0);

      // Start bit in mid-packet: the cut packet is dropped, the new one kept
      queue_cut(tone, 4, 1'b0);
      queue_tone(tone + 8, 0, 0);
      drops++;
      queue_cut(tone, 1, 1'b0);
      queue_tone(tone + 9, 0, 0);
      drops++;
      queue_cut(tone, 8, 1'b0);
      queue_tone(tone + 11, 0, 0);
      drops++;

      // A single start beat with gram_tlast at beat 9 drops both packets
      queue_cut(tone, 8, 1'b0);
      queue_beat(tone, 8, 1'b1, 1'b1, -1, 0);
      drops += 2;
      queue_tone(tone + 12, 0, 0);

      // Beats after a short packet are discarded up to the next start
      queue_cut(tone, 3, 1'b1);
      for (int beat = 3; beat < tone_beats; beat++) begin
        queue_beat(tone, beat, 1'b0, beat == tone_beats - 1, -1, 0);
      end
      drops++;
      queue_tone(tone + 10, 0, 3);
    end
    wait_drain();

    // Malformed packets back to back while the launcher frees ring slots
    ready_mode = READY_HIGH;
    queue_tones(CATEGORY_RANDOM, 30, 24);
    for (int n = 0; n < 180; n++) begin
      tone = category_tone(CATEGORY_RANDOM, n);
      case (n % 3)
        0: begin
          queue_beat(tone, 0, 1'b1, 1'b0, -1, 0);
          queue_beat(tone, 1, 1'b1, 1'b1, -1, 0);
          drops += 2;
        end
        1: begin
          queue_beat(tone, 0, 1'b1, 1'b0, -1, 0);
          queue_beat(tone, 1, 1'b0, 1'b1, -1, 0);
          drops++;
        end
        default: queue_tone(tone, 0, 0);
      endcase
    end
    wait_drain();
    if (drops != drops_expected) begin
      fail($sformatf("testbench counted %0d drops, its framing model %0d", drops, drops_expected));
    end
    counter_expect(ADDR_DROP, drops);
    reg_expect(ADDR_PIVOT, 32'h0);
    reg_write(ADDR_CLEAR, 32'h2);
    reg_expect(ADDR_DROP, 32'h0);

    // DROP_COUNT saturates, with drops in the cycles where the launcher
    // frees a ring slot: mostly a start beat followed by a start beat with
    // gram_tlast, which drops two
    queue_tones(CATEGORY_RANDOM, 40, 40);
    for (int n = 0; n < 33100; n++) begin
      tone = n % tone_count;
      queue_beat(tone, 0, 1'b1, 1'b0, -1, 0);
      queue_beat(tone, 1, n % 4 != 3 || n >= 2560, 1'b1, -1, 0);
    end
    queue_tone(category_tone(CATEGORY_RANDOM, 3), 0, 0);
    wait_drain();
    counter_expect(ADDR_DROP, 32'h0000_FFFF);
    reg_write(ADDR_CLEAR, 32'h2);
    reg_expect(ADDR_DROP, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: pivots and exponent range
  // --------------------------------------------------------------------------

  task automatic run_pivots();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int round = 0; round < set_count; round++) begin
      use_set(round);
      queue_tones(CATEGORY_PIVOT, 0, category_count[CATEGORY_PIVOT]);
      queue_tones(CATEGORY_RANGE, 0, category_count[CATEGORY_RANGE]);
      queue_tones(CATEGORY_EDGE, 0, category_count[CATEGORY_EDGE]);
      wait_drain();
      counter_expect(ADDR_PIVOT, pivots_expected);
    end
    if (pivots_expected == 0) begin
      fail("no tone with a clamped pivot was checked");
    end
    reg_expect(ADDR_DROP, 32'h0);
    reg_write(ADDR_CLEAR, 32'h1);
    reg_expect(ADDR_PIVOT, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: core resets
  // --------------------------------------------------------------------------

  task automatic run_core_resets();
    int          cuts;
    int          cut_tone;
    logic [31:0] data;

    use_set(1);

    // In mid-traffic, with an output packet in progress and a register read
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int round = 0; round < 3; round++) begin
      queue_tones(CATEGORY_RANDOM, 13 * round, 24);
      wait (tones_checked > 4 + 8 * round && out_beat >= 2 && out_beat <= 6);
      ready_mode = READY_LOW;
      cuts = packets_cut;
      fork
        begin
          core_reset(1'b1, -1, 0);
          expect_reopen();
        end
        begin
          repeat (4) @(posedge clk);
          reg_read(ADDR_LAMBDA + 8'd12, data);
          if (data !== lambda_mem[8+3]) begin
            fail($sformatf("LAMBDA3 read %08x during core reset", data));
          end
        end
      join
      repeat (3) @(posedge clk);
      if (packets_cut != cuts + 1) begin
        fail("output packet in progress was not cut by the core reset");
      end
      ready_mode = READY_RANDOM;
      wait_drain();
    end

    // In each beat of an input packet, held in a gap after that beat. Odd
    // beats: the rest of the cut packet follows. Even beats: a new packet
    // starts in the first cycle after the reset.
    ready_mode = READY_HIGH;
    for (int beat = 1; beat <= tone_beats; beat++) begin
      cut_tone = category_tone(CATEGORY_RANDOM, 30 + beat);
      queue_tone(category_tone(CATEGORY_RANDOM, beat), 0, 0);
      for (int n = 0; n < tone_beats; n++) begin
        queue_beat(cut_tone, n, n == 0, n == tone_beats - 1, cut_tone, (n == beat) ? 40 : 0);
      end
      if (beat == 9) begin
        queue_beat(cut_tone, 0, 1'b0, 1'b0, -1, 40);
      end
      queue_tone(category_tone(CATEGORY_RANDOM, 40 + beat), 0, 0);
      queue_tone(category_tone(CATEGORY_RANDOM, 50 + beat), 0, 0);
      wait (frame_state == FRAME_PACKET && frame_beats == beat && frame_tone == cut_tone ||
            beat == 9 && last_accepted_tone == cut_tone);
      @(posedge clk);
      fork
        core_reset(beat % 2 == 0, -1, 0);
        begin
          wait (rst_n === 1'b0);
          @(posedge rst_n);
          reg_access(1'b0, ADDR_LAMBDA + 8'(4 * (beat % 8)), 32'h0, 1'b1, data);
          if (data !== lambda_mem[8+beat%8]) begin
            fail($sformatf("LAMBDA%0d read %08x right after a core reset", beat % 8, data));
          end
        end
      join
      expect_reopen();
      wait_drain();
    end

    // Registers keep their values
    expect_registers(1);
  endtask

  // --------------------------------------------------------------------------
  // Run: register resets
  // --------------------------------------------------------------------------

  task automatic run_register_resets();
    logic [31:0] data;

    use_set(1);
    queue_tones(CATEGORY_PIVOT, 4, 1);
    queue_tones(CATEGORY_RANDOM, 0, 4);
    queue_tones(CATEGORY_PIVOT, 4, 1);
    wait_drain();
    counter_expect(ADDR_PIVOT, 32'd2);

    // Quiet reset: registers and counters return to reset values, and the
    // regularization terms to zero
    reg_reset_and_read(1'b1, ADDR_LAMBDA + 8'd8, 32'h0);
    register_enable = 1'b1;
    expect_registers(0);
    reg_expect(ADDR_PIVOT, 32'h0);
    reg_expect(ADDR_DROP, 32'h0);
    wait_image();
    core_mask = 1 << 0;
    queue_tones(CATEGORY_RANDOM, 8, 4);
    wait_drain();

    // Mid-traffic resets do not touch tones in flight
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int round = 0; round < 3; round++) begin
      queue_tones(CATEGORY_RANDOM, 17 * round, 12);
      repeat (200 + draw(600)) @(posedge clk);
      reg_reset_and_read(round % 2 == 0, ADDR_CONTROL, 32'h1);
      wait_drain();
    end

    // Terms in force at a mid-traffic reset apply until the new image
    use_set(2);
    queue_tones(CATEGORY_RANDOM, 40, 16);
    repeat (300 + draw(300)) @(posedge clk);
    core_mask = (1 << 2) | (1 << 0);
    fork
      reg_reset_and_read(1'b0, ADDR_LAMBDA, 32'h0);
      begin
        wait (reg_rst_n === 1'b0);
        @(posedge reg_rst_n);
        core_mask = 1 << 0;
      end
    join
    queue_tones(CATEGORY_RANDOM, 50, 4);
    wait_drain();

    // A write waiting through a reset completes after it
    fork
      reg_reset();
      begin
        wait (reg_rst_n === 1'b0);
        wait (reg_low_edges >= 3);
        #0.1;
        reg_access(1'b1, ADDR_LAMBDA + 8'd28, lambda_mem[8+7], 1'b1, data);
      end
    join
    reg_expect(ADDR_LAMBDA + 8'd28, lambda_mem[8+7]);
    reg_expect(ADDR_LAMBDA, 32'h0);
    reg_write(ADDR_LAMBDA + 8'd28, 32'h0);
    wait_image();
    queue_tones(CATEGORY_RANDOM, 60, 2);
  endtask

  // --------------------------------------------------------------------------
  // Run: both resets
  // --------------------------------------------------------------------------

  task automatic run_joint_resets();
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int round = 0; round < round_count; round++) begin
      use_set(1 + round % 2);
      queue_tones(CATEGORY_RANDOM, 9 * round, 16);
      repeat (400 + draw(400)) @(posedge clk);

      // Together, or one starting inside the other
      fork
        begin
          if (round == 2) begin
            #(REG_PERIOD_NS * 2);
          end
          core_reset(1'b1, -1, 1 << 0);
        end
        begin
          if (round == 3) begin
            #(clk_period_ns * 6);
          end
          reg_reset();
          reg_access(1'b0, ADDR_LAMBDA + 8'd4, 32'h0, 1'b1, data);
          if (data !== 32'h0) begin
            fail($sformatf("LAMBDA1 read %08x after both resets", data));
          end
        end
      join
      register_enable = 1'b1;
      queue_tones(CATEGORY_RANDOM, 40 + round, 3);
      wait_drain();
      expect_registers(0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: resets in each cycle of a register-to-core transfer
  // --------------------------------------------------------------------------

  task automatic expect_closed(input string where);
    int accepted;
    accepted = beats_accepted;
    repeat (ENABLE_CYCLES) begin
      @(posedge clk);
      if (gram_tready !== 1'b0) begin
        fail($sformatf("gram_tready high with ENABLE = 0 after %s", where));
        break;
      end
    end
    if (beats_accepted != accepted) begin
      fail($sformatf("feeder took a beat with ENABLE = 0 after %s", where));
    end
  endtask

  task automatic run_transfer_resets();
    logic [31:0] data;
    int          set;

    // ENABLE written to 0, core reset at each clk cycle after the write:
    // the register keeps 0, so the feeder must stay closed
    ready_mode = READY_HIGH;
    for (int offset = 0; offset < 48; offset++) begin
      queue_tone(category_tone(CATEGORY_RANDOM, offset), 0, 0);
      wait_input_sent();
      reg_write(ADDR_CONTROL, 32'h0);
      repeat (offset) @(posedge clk);
      core_reset(1'b1, category_tone(CATEGORY_RANDOM, offset + 1), 0);
      expect_closed($sformatf("a core reset %0d cycles into the transfer", offset));
      reg_write(ADDR_CONTROL, 32'h1);
      wait_input_sent();
      if (offset % 8 == 7) begin
        wait_drain();
      end
    end
    wait_drain();

    // ENABLE written to 0, register reset at each reg_clk cycle after it:
    // ENABLE returns to 1
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(ADDR_CONTROL, 32'h0);
      repeat (offset) @(posedge reg_clk);
      reg_reset();
      queue_tone(category_tone(CATEGORY_RANDOM, offset + 20), 0, 0);
      wait_ready_high(ENABLE_CYCLES);
      wait_input_sent();
      reg_expect(ADDR_CONTROL, 32'h1);
    end
    wait_drain();

    // Regularization terms, core reset at each reg_clk cycle after the last
    // write: the terms in the registers apply
    for (int offset = 0; offset < 2 * round_count; offset++) begin
      set = 1 + offset % 2;
      program_set(set);
      repeat (offset) @(posedge reg_clk);
      core_reset(1'b1, category_tone(CATEGORY_RANDOM, offset + 30), 1 << set);
      expect_reopen();
      wait_drain();
    end

    // Register reset at each reg_clk cycle after the last write: the terms
    // return to zero
    for (int offset = 0; offset < 2 * round_count; offset++) begin
      program_set(1 + offset % 2);
      repeat (offset) @(posedge reg_clk);
      reg_reset();
      wait_image();
      core_mask = 1 << 0;
      queue_tone(category_tone(CATEGORY_RANDOM, offset + 40), 0, 0);
      wait_input_sent();
    end
    reg_read(ADDR_LAMBDA, data);
    if (data !== 32'h0) begin
      fail($sformatf("LAMBDA0 read %08x after register reset", data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    longint watchdog_cycles;

    // Inputs and resets from time zero
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    gram_tvalid = 1'b0;
    gram_tdata  = '0;
    gram_tuser  = '0;
    gram_tlast  = 1'b0;
    gram_tone   = -1;
    inv_tready  = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    tone_beats       = 9;
    user_count       = 8;
    set_count        = SETS;
    round_count      = 4;
    errors           = 0;
    monitor_on       = 1'b0;
    fixed_rate_check = 1'b0;
    cycle            = 0;
    driver_busy      = 1'b0;
    driver_gap       = 0;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    core_mask        = 1;
    core_low_edges   = 0;
    core_high_edges  = 0;
    core_resets      = 0;
    frame_state      = FRAME_HUNT;
    frame_beats      = 0;
    frame_tone       = -1;
    frame_mixed      = 1'b0;
    beats_accepted   = 0;
    tones_accepted   = 0;
    drops_expected   = 0;
    tones_dropped    = 0;
    last_accepted_tone = -1;
    out_beat         = 0;
    out_tone         = -1;
    out_mask         = 0;
    out_match        = 0;
    out_number       = 0;
    out_accept_cycle = 0;
    out_reported     = 1'b0;
    out_stray        = 1'b0;
    tones_checked    = 0;
    pivots_expected  = 0;
    packets_cut      = 0;
    latency_max      = 0;
    stall_pending    = 1'b0;
    reg_low_edges    = 0;
    reg_high_edges   = 0;
    reg_ack_before   = 1'b0;
    register_enable  = 1'b1;
    for (int k = 0; k < user_count; k++) begin
      register_image[k] = 32'h0;
    end

    clk_period_ns = 1.017;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.3f ns", clk_period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_main  = 32'h9E37_79B9 ^ seed;
    random_ready = 32'h7F4A_7C15 ^ (seed << 8);
    random_idle  = 32'h94D0_49BB ^ (seed << 16);
    reg_phase_ns = REG_PERIOD_NS * draw(1000) / 1000.0;

    $readmemh("tests/cases/gram.hex", gram_mem);
    $readmemh("tests/cases/inverse.hex", inverse_mem);
    $readmemh("tests/cases/lambda.hex", lambda_mem);
    $readmemh("tests/cases/catalog.hex", catalog_mem);
    tone_count = catalog_mem[0];
    for (int category = 0; category < 4; category++) begin
      category_first[category] = catalog_mem[2+2*category];
      category_count[category] = catalog_mem[3+2*category];
    end
    if (tone_count < 1 || tone_count > MAX_TONES || catalog_mem[1] != SETS) begin
      $display("ERROR case files unreadable (%0d tones, %0d sets)", tone_count, catalog_mem[1]);
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "workload":        watchdog_cycles = 60000;
      "fixed_rate":      watchdog_cycles = 20000;
      "backpressure":    watchdog_cycles = 90000;
      "registers":       watchdog_cycles = 40000;
      "malformed":       watchdog_cycles = 150000;
      "pivots":          watchdog_cycles = 40000;
      "core_resets":     watchdog_cycles = 60000;
      "register_resets": watchdog_cycles = 40000;
      "joint_resets":    watchdog_cycles = 40000;
      "transfer_resets": watchdog_cycles = 80000;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("test %s, seed %0d", test_name, seed);

    fork
      begin
        #(clk_period_ns * watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload":        run_workload();
      "fixed_rate":      run_fixed_rate();
      "backpressure":    run_backpressure();
      "registers":       run_registers();
      "malformed":       run_malformed();
      "pivots":          run_pivots();
      "core_resets":     run_core_resets();
      "register_resets": run_register_resets();
      "joint_resets":    run_joint_resets();
      default:           run_transfer_resets();
    endcase
    finish_run();
  end

endmodule

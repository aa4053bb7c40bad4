// ============================================================================
// minv_crossings_tb.sv : resets and crossings with modelled synchronizers
// ============================================================================

// The reset block, the register block, both crossings and the feeder, joined
// as in minv.sv, with minv_sync_model.sv in place of the synchronizer. The
// clocks run at their functional periods and are asynchronous. Episodes of
// core and register resets, alone, overlapping and in pairs, meet register
// writes and Gram packets, and these checks run throughout:
//
//   lost      a transfer that the register side withdraws on an acknowledge
//             was taken by the core (an image transfer is never lost)
//   image     a packet accepted after a reset uses an image at least as new
//             as the registers when the reset ended, with their data
//   quiet     after a pause in writes and resets, the core's image equals the
//             registers, both handshakes are idle and the crossings are out
//             of reset, with no unknown bit
//   status    every group of events is counted once, with its increments, and
//             none raised inside a core reset or before a register reset
//   reopen    gram_tready rises within Lethem-MINV Interface, section 7.5,
//             after a core reset with ENABLE set
//
// Plusargs: +test=random|pairs|writes|reopen, +episodes=N, and those of the
// synchronizer model. The seed is the simulator's.

`timescale 1ps/1ps

module minv_crossings_tb;

  localparam longint TC = 1017;   // clk period in ps (983.04 MHz)
  localparam longint TR = 4069;   // reg_clk period in ps (245.76 MHz)

  // Lethem-MINV Interface, section 7.5: reg_clk cycles from rst_n rising to
  // gram_tready, after one core reset and after a second one that meets the
  // end of the first one's handshake
  localparam int REOPEN_SINGLE = 10;
  localparam int REOPEN_PAIR   = 13;

  // Minimum reset lengths of Lethem-MINV Specification, section 7.4
  localparam longint CORE_RESET_MIN = 6 * TC;
  localparam longint REG_RESET_MIN  = 5 * TR;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic       core_port_rst_n;
  logic       core_rst_n;
  logic       core_cross_rst_n;
  logic       reg_port_rst_n;
  logic       reg_unit_rst_n;
  logic       reg_cross_rst_n;
  logic [7:0] tile_rst_n;

  minv_reset u_reset (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .core_unit_rst_n  (core_rst_n),
    .tile_rst_n       (tile_rst_n),
    .core_cross_rst_n (core_cross_rst_n),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_unit_rst_n   (reg_unit_rst_n),
    .reg_cross_rst_n  (reg_cross_rst_n)
  );

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         register_ack;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         register_enable;
  logic [167:0] register_lambdas;
  logic         register_changed;
  logic         status_update;
  logic [7:0]   pivot_increment;
  logic [7:0]   drop_increment;
  logic [168:0] core_image;
  logic         image_valid;
  logic         image_pending;
  logic         take_ok;
  logic         pivot_event  = 1'b0;
  logic [1:0]   drop_events  = '0;
  logic [1:0]   feeder_drops;

  minv_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_unit_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (register_ack),
    .reg_rdata       (reg_rdata),
    .enable          (register_enable),
    .lambdas         (register_lambdas),
    .image_changed   (register_changed),
    .status_update   (status_update),
    .pivot_increment (pivot_increment),
    .drop_increment  (drop_increment)
  );

  minv_image_crossing #(
    .WIDTH (169)
  ) u_image (
    .reg_clk            (reg_clk),
    .reg_cross_rst_n    (reg_cross_rst_n),
    .reg_image          ({register_lambdas, register_enable}),
    .reg_changed        (register_changed),
    .clk                (clk),
    .core_cross_rst_n   (core_cross_rst_n),
    .core_take_ok       (take_ok),
    .core_image         (core_image),
    .core_image_valid   (image_valid),
    .core_image_pending (image_pending)
  );

  // Events come from the bench, so that the status crossing is busy
  minv_status_crossing u_status (
    .clk                 (clk),
    .core_cross_rst_n    (core_cross_rst_n),
    .core_pivot_event    (pivot_event),
    .core_drop_events    (drop_events),
    .reg_clk             (reg_clk),
    .reg_cross_rst_n     (reg_cross_rst_n),
    .reg_update          (status_update),
    .reg_pivot_increment (pivot_increment),
    .reg_drop_increment  (drop_increment)
  );

  assign reg_ack = register_ack & reg_port_rst_n;

  logic [127:0] gram_tdata  = '0;
  logic [5:0]   gram_tuser  = '0;
  logic         gram_tvalid = 1'b0;
  logic         gram_tlast  = 1'b0;
  logic         feeder_ready;
  logic         gram_tready;
  logic         tone_written;
  logic         slot_free   = 1'b0;
  logic         bank_request;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_write_data;

  // A tone leaves the input ring one cycle after it is written
  minv_feeder u_feeder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (1'b0),
    .gram_tdata      (gram_tdata),
    .gram_tuser      (gram_tuser),
    .gram_tvalid     (gram_tvalid),
    .gram_tlast      (gram_tlast),
    .gram_ready      (feeder_ready),
    .image_valid     (image_valid),
    .image_pending   (image_pending),
    .enable          (core_image[0]),
    .lambdas         (core_image[168:1]),
    .take_ok         (take_ok),
    .slot_free       (slot_free),
    .tone_written    (tone_written),
    .drop_events     (feeder_drops),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (256'd0)
  );

  assign gram_tready = feeder_ready & core_port_rst_n;

  always @(posedge clk) slot_free <= tone_written;

  // --------------------------------------------------------------------------
  // Clocks, at a random phase to each other
  // --------------------------------------------------------------------------

  initial begin
    #(longint'($urandom_range(0, TC - 1)));
    forever begin
      clk = 1'b1;
      #(TC / 2);
      clk = 1'b0;
      #(TC - TC / 2);
    end
  end

  initial begin
    #(longint'($urandom_range(0, TR - 1)));
    forever begin
      reg_clk = 1'b1;
      #(TR / 2);
      reg_clk = 1'b0;
      #(TR - TR / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Image versions: every change of the registers' image is a version
  // --------------------------------------------------------------------------

  logic [168:0] register_image;
  assign register_image = {register_lambdas, register_enable};

  int           version = 0;
  logic [168:0] version_value [int];

  always @(register_image) begin
    version++;
    version_value[version] = register_image;
  end

  // Each transfer is named by the time at which its copy was made
  int     held_version = 0;
  int     core_version = 0;
  longint copy_time    = 0;
  longint taken_time   = -1;
  int     takes        = 0;

  always @(posedge reg_clk) begin
    if (u_image.start) begin
      held_version <= version;
      copy_time    <= $time;
    end
  end

  always @(posedge clk) begin
    if (u_image.take) begin
      core_version <= held_version;
      taken_time   <= copy_time;
      takes++;
    end
  end

  // lost: the register side withdraws a request on an acknowledge only for
  // a transfer that the core has taken
  always @(posedge reg_clk) begin
    if (reg_cross_rst_n && u_image.request && u_image.acknowledge_seen && !u_image.start
        && taken_time != copy_time) begin
      fail($sformatf("lost: transfer copied at %0t ps withdrawn on an acknowledge, the core last took the one copied at %0t ps",
                     copy_time, taken_time));
    end
  end

  // image: a packet accepted after a reset uses an image no older than the
  // registers were when the core reset ended and when the register reset ended
  int version_at_core_rise = 0;
  int version_at_reg_rise  = 0;
  int packets              = 0;

  always @(posedge rst_n) version_at_core_rise = version;
  always @(posedge reg_unit_rst_n) version_at_reg_rise = version;

  always @(posedge clk) begin
    if (u_feeder.start_new && core_rst_n && core_port_rst_n) begin
      packets++;
      if (core_version < version_at_core_rise || core_version < version_at_reg_rise) begin
        fail($sformatf("image: packet accepted with image version %0d (ENABLE = %0b), registers were at version %0d when rst_n rose and %0d when the register reset ended",
                       core_version, core_image[0], version_at_core_rise, version_at_reg_rise));
      end
      if (core_image !== version_value[core_version]) begin
        fail($sformatf("image: the core's image differs from version %0d", core_version));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status events and their groups
  // --------------------------------------------------------------------------

  // Events are drawn in the core; each group that the status crossing loads
  // records the times of its first and last event and whether its side was
  // in reset.
  int     event_percent = 8;
  longint event_time    = 0;

  always @(posedge clk) begin
    logic       pivot;
    logic [1:0] drops;
    pivot = ($urandom_range(0, 99) < event_percent);
    drops = ($urandom_range(0, 99) < event_percent) ? 2'd1 : 2'd0;
    pivot_event <= pivot;
    drop_events <= drops;
    if (pivot || drops != 0) event_time <= $time;
  end

  int     group        = 0;
  int     held_group   = 0;
  int     group_pivot   [int];
  int     group_drop    [int];
  longint group_time    [int];
  longint group_first   [int];
  longint group_last    [int];
  int     group_counted [int];
  longint delay_first   [5];
  longint pending_first = 0;
  longint pending_last  = 0;
  longint last_cross_reset = 0;

  always @(posedge clk) if (!core_cross_rst_n) last_cross_reset = $time;
  always @(posedge reg_clk) if (!reg_cross_rst_n) last_cross_reset = $time;

  // Follows the crossing's five-stage event delay by the events' times
  always @(posedge clk) begin
    if (u_status.start) begin
      group++;
      held_group           = group;
      group_pivot[group]   = u_status.pivot_pending;
      group_drop[group]    = u_status.drop_pending;
      group_time[group]    = $time;
      group_first[group]   = pending_first;
      group_last[group]    = pending_last;
      group_counted[group] = core_cross_rst_n ? 0 : -1;
    end
    if (!core_cross_rst_n) begin
      for (int i = 0; i < 5; i++) delay_first[i] = 0;
      pending_first = 0;
      pending_last  = 0;
    end else begin
      if (u_status.start) begin
        pending_first = 0;
        pending_last  = 0;
      end
      if (u_status.event_delay[4] != 0) begin
        if (pending_first == 0) pending_first = delay_first[4];
        pending_last = delay_first[4];
      end
      for (int i = 4; i > 0; i--) delay_first[i] = delay_first[i-1];
      delay_first[0] = ({pivot_event, drop_events} != 0) ? event_time : 0;
    end
  end

  longint core_fall_list [$];
  longint core_release_list [$];
  longint reg_fall_list [$];
  longint reg_release_list [$];

  always @(negedge rst_n) core_fall_list.push_back($time);
  always @(posedge core_cross_rst_n) core_release_list.push_back($time);
  always @(negedge reg_rst_n) reg_fall_list.push_back($time);
  always @(posedge reg_unit_rst_n) reg_release_list.push_back($time);

  int counted = 0;

  always @(posedge reg_clk) begin
    if (status_update && reg_unit_rst_n) begin
      counted++;
      if (group_counted.exists(held_group) && group_counted[held_group] > 0) begin
        fail($sformatf("status: group %0d loaded at %0t ps counted twice", held_group, group_time[held_group]));
      end
      if (group_counted.exists(held_group) && group_counted[held_group] < 0) begin
        fail($sformatf("status: group %0d counted, loaded at %0t ps while the core side was in reset",
                       held_group, group_time[held_group]));
      end
      if (group_pivot.exists(held_group) &&
          (pivot_increment != 8'(group_pivot[held_group]) || drop_increment != 8'(group_drop[held_group]))) begin
        fail($sformatf("status: increments differ from those of group %0d", held_group));
      end
      if (group_counted.exists(held_group)) group_counted[held_group] = group_counted[held_group] + 1;

      // No event raised between a core reset's fall and the core side's release
      foreach (core_fall_list[i]) begin
        longint release_time;
        release_time = 64'h7fff_ffff_ffff_ffff;
        foreach (core_release_list[j]) begin
          if (core_release_list[j] > core_fall_list[i]) begin
            release_time = core_release_list[j];
            break;
          end
        end
        if (group_first.exists(held_group) && group_first[held_group] != 0 &&
            group_last[held_group] >= core_fall_list[i] && group_first[held_group] < release_time) begin
          fail($sformatf("status: group %0d with events from %0t to %0t ps counted, inside the core reset from %0t to %0t ps",
                         held_group, group_first[held_group], group_last[held_group], core_fall_list[i], release_time));
        end
      end

      // No event raised before a register reset counted after it
      foreach (reg_fall_list[i]) begin
        longint release_time;
        release_time = -1;
        foreach (reg_release_list[j]) begin
          if (reg_release_list[j] > reg_fall_list[i]) begin
            release_time = reg_release_list[j];
            break;
          end
        end
        if (release_time >= 0 && $time > release_time && group_first.exists(held_group) &&
            group_first[held_group] != 0 && group_first[held_group] < reg_fall_list[i] &&
            group_time[held_group] < $time) begin
          fail($sformatf("status: group %0d with an event at %0t ps counted after the register reset at %0t ps",
                         held_group, group_first[held_group], reg_fall_list[i]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port: writes at random, paused around the checks
  // --------------------------------------------------------------------------

  bit pause_writes = 1'b1;

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int cycles;
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (cycles >= 200) fail("register write not acknowledged");
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
  endtask

  initial begin
    wait (!pause_writes);
    forever begin
      if (pause_writes) begin
        @(posedge reg_clk);
      end else begin
        if ($urandom_range(0, 9) < 3) begin
          reg_write(8'h04, {31'd0, ($urandom_range(0, 99) < 80)});
        end else begin
          reg_write(8'h20 + 8'(4 * $urandom_range(0, 7)), {11'd0, 21'($urandom)});
        end
        repeat ($urandom_range(0, 12)) @(posedge reg_clk);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gram packets of nine beats with idle gaps, dropped at a core reset
  // --------------------------------------------------------------------------

  int idle_percent = 50;

  initial begin
    @(posedge rst_n);
    forever begin
      bit cut;
      cut = 1'b0;
      for (int beat = 0; beat < 9 && !cut; beat++) begin
        if ($urandom_range(0, 99) < idle_percent) begin
          #1 gram_tvalid = 1'b0;
          repeat ($urandom_range(1, 22)) @(posedge clk);
        end
        #1;
        gram_tvalid = 1'b1;
        gram_tuser  = (beat == 0) ? (6'h20 | 6'($urandom_range(0, 31))) : 6'd0;
        gram_tlast  = (beat == 8);
        gram_tdata  = {$urandom, $urandom, $urandom, $urandom};
        forever begin
          @(posedge clk);
          if (!rst_n) begin
            cut = 1'b1;
            break;
          end
          if (gram_tready) break;
        end
      end
      #1 gram_tvalid = 1'b0;
      if (cut || !rst_n) begin
        wait (rst_n == 1'b1);
        @(posedge clk);
      end else begin
        repeat ($urandom_range(0, 6)) @(posedge clk);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quiet check
  // --------------------------------------------------------------------------

  int quiet_checks = 0;

  task automatic quiet_check(input string where);
    quiet_checks++;
    if (core_image !== register_image || image_valid !== 1'b1) begin
      fail($sformatf("quiet (%s): the core's image is version %0d with ENABLE = %0b, the registers' is version %0d with ENABLE = %0b",
                     where, core_version, core_image[0], version, register_image[0]));
    end
    if (u_image.request !== 1'b0 || u_image.request_seen !== 1'b0 ||
        u_image.acknowledge !== 1'b0 || u_image.acknowledge_seen !== 1'b0) begin
      fail($sformatf("quiet (%s): the image handshake is not idle", where));
    end
    if (core_cross_rst_n !== 1'b1 || reg_cross_rst_n !== 1'b1) begin
      fail($sformatf("quiet (%s): a side of the crossings is still in reset (core %b, register %b)",
                     where, core_cross_rst_n, reg_cross_rst_n));
    end
    foreach (group_time[g]) begin
      if (group_time[g] > last_cross_reset && group_time[g] < $time - 40 * TR && group_counted[g] == 0) begin
        fail($sformatf("quiet (%s): status group %0d loaded at %0t ps never counted", where, g, group_time[g]));
      end
    end
  endtask

  task automatic quiet_window(input string where);
    pause_writes = 1'b1;
    #(100 * TR);
    quiet_check(where);
    pause_writes = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_core(input longint length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg(input longint length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  function automatic longint draw(input longint low, input longint high);
    return low + longint'($urandom_range(0, int'(high - low)));
  endfunction

  // reopen: gram_tready after rst_n rises, with ENABLE set and no write
  longint reopen_max [2];
  int     reopen_count [2];

  task automatic expect_reopen(input int pair);
    longint rise;
    int     limit;
    bit     open;
    rise  = $time;
    limit = pair ? REOPEN_PAIR : REOPEN_SINGLE;
    open  = 1'b0;
    while ($time - rise <= 3 * limit * TR) begin
      @(posedge clk);
      if (gram_tready) begin
        open = 1'b1;
        break;
      end
    end
    if (!open) begin
      fail("reopen: gram_tready never rose after a core reset with ENABLE set");
    end else begin
      if ($time - rise > reopen_max[pair]) reopen_max[pair] = $time - rise;
      reopen_count[pair]++;
      if ($time - rise > limit * TR) begin
        fail($sformatf("reopen: gram_tready rose %0d ps after rst_n, above %0d reg_clk cycles", $time - rise, limit));
      end
    end
  endtask

  task automatic set_enable();
    pause_writes = 1'b1;
    #(30 * TR);
    reg_write(8'h04, 32'd1);
    #(60 * TR);
  endtask

  // Episode kinds
  typedef enum int {
    NONE, CORE, REG, CORE_THEN_REG, REG_THEN_CORE, CORE_PAIR, REG_PAIR, CORE_AND_REG,
    PAIR_SWEPT, PAIR_WRITE, REOPEN_ONE, REOPEN_TWO
  } kind_t;

  int episodes = 200;
  int episode  = 0;

  task automatic run_episode(input kind_t kind);
    longint offset;
    case (kind)
      NONE: ;
      CORE: pulse_core(draw(CORE_RESET_MIN, 20 * TC));
      REG:  pulse_reg(draw(REG_RESET_MIN, 7 * TR));
      CORE_THEN_REG: begin
        offset = draw(0, 40000);
        fork
          pulse_core(draw(CORE_RESET_MIN, 16 * TC));
          begin
            #(offset);
            pulse_reg(draw(REG_RESET_MIN, 6 * TR));
          end
        join
      end
      REG_THEN_CORE: begin
        offset = draw(0, 40000);
        fork
          pulse_reg(draw(REG_RESET_MIN, 6 * TR));
          begin
            #(offset);
            pulse_core(draw(CORE_RESET_MIN, 16 * TC));
          end
        join
      end
      CORE_PAIR: begin
        pulse_core(draw(CORE_RESET_MIN, 20 * TC));
        #(draw(300, 25000));
        pulse_core(draw(CORE_RESET_MIN, 8 * TC));
      end
      REG_PAIR: begin
        pulse_reg(draw(REG_RESET_MIN, 6 * TR));
        #(draw(300, 45000));
        pulse_reg(draw(REG_RESET_MIN, 6 * TR));
      end
      CORE_AND_REG: begin
        pulse_core(draw(CORE_RESET_MIN, 10 * TC));
        #(draw(0, 40000));
        pulse_reg(draw(REG_RESET_MIN, 6 * TR));
      end
      // A long core reset and a second one at the minimum after a gap swept
      // over the first one's handshake
      PAIR_SWEPT: begin
        pulse_core(draw(8 * TC, 20 * TC));
        #(300 + (episode * 41) % 24700);
        pulse_core(CORE_RESET_MIN + draw(0, 200));
      end
      // As PAIR_SWEPT with ENABLE set, writes paused and one write of
      // ENABLE = 0 near the second reset, which the core must end with
      PAIR_WRITE: begin
        set_enable();
        offset = draw(0, 40000);
        fork
          begin
            pulse_core(draw(8 * TC, 20 * TC));
            #(300 + (episode * 41) % 24700);
            pulse_core(CORE_RESET_MIN + draw(0, 200));
          end
          begin
            #(offset);
            reg_write(8'h04, 32'd0);
          end
        join
        #(60 * TR);
        quiet_check($sformatf("episode %0d, a pair of core resets and a write", episode));
        reg_write(8'h04, 32'd1);
        pause_writes = 1'b0;
      end
      REOPEN_ONE: begin
        set_enable();
        pulse_core(draw(CORE_RESET_MIN, 8 * TC));
        expect_reopen(0);
        pause_writes = 1'b0;
      end
      REOPEN_TWO: begin
        set_enable();
        pulse_core(draw(CORE_RESET_MIN, 20 * TC));
        #(draw(300, 30000));
        pulse_core(draw(CORE_RESET_MIN, 7 * TC));
        expect_reopen(1);
        pause_writes = 1'b0;
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    string test;
    kind_t kind;
    if (!$value$plusargs("test=%s", test)) test = "random";
    void'($value$plusargs("episodes=%d", episodes));
    if (test != "random" && test != "pairs" && test != "writes" && test != "reopen") begin
      $display("ERROR unknown test %s", test);
      $display("CROSSINGS FAIL");
      $finish;
    end

    // Power-up: both resets from time zero, the register reset ends first
    #(50000);
    reg_rst_n = 1'b1;
    #(7000);
    rst_n = 1'b1;
    #(100 * TR);
    quiet_check("power-up");
    reg_write(8'h20, 32'h0001_0100);
    reg_write(8'h04, 32'd1);
    pause_writes = 1'b0;

    for (episode = 0; episode < episodes; episode++) begin
      case (test)
        "pairs":  kind = (episode % 2 == 0) ? PAIR_SWEPT : CORE_PAIR;
        "writes": kind = PAIR_WRITE;
        "reopen": kind = (episode % 2 == 0) ? REOPEN_ONE : REOPEN_TWO;
        default:  kind = kind_t'($urandom_range(0, 11));
      endcase
      #(draw(0, 30000));
      run_episode(kind);
      if ($urandom_range(0, 3) == 0) quiet_window($sformatf("after episode %0d, %s", episode, kind.name()));
    end
    quiet_window("end");

    $display("test %s: %0d episodes, %0d packets, %0d image transfers taken, %0d status groups, %0d counted, %0d quiet checks",
             test, episodes, packets, takes, group, counted, quiet_checks);
    if (reopen_count[0] + reopen_count[1] > 0) begin
      $display("reopen after one core reset: at most %0.2f reg_clk cycles over %0d; after a pair: at most %0.2f over %0d",
               real'(reopen_max[0]) / TR, reopen_count[0], real'(reopen_max[1]) / TR, reopen_count[1]);
    end
    if (errors == 0 && quiet_checks > 0) begin
      $display("CROSSINGS PASS");
    end else begin
      $display("%0d errors", errors);
      $display("CROSSINGS FAIL");
    end
    $finish;
  end

endmodule

// Register transfers raised in the first register clock cycle after a reset pulse

`ifndef DUT
`define DUT sokcho_dm
`endif
`ifndef LANES
`define LANES 1
`endif

module port_reset_tb;
  localparam int LANES = `LANES;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] COMMIT = 12'h002;
  localparam logic [11:0] MISSED_FRAMES = 12'h003;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] GEOMETRY = 12'h010;
  localparam logic [11:0] TARGET_RANGE = 12'h011;
  localparam logic [11:0] DETAIL_GAIN = 12'h012;

  localparam logic [31:0] EOL_ERRORS = 32'h0000_000C;
  localparam logic [31:0] OUTSIDE_BEAT = 32'h0000_0020;
  localparam logic [31:0] OUTPUT_STALL = 32'h0000_0040;
  localparam logic [31:0] WRITE_LOCKED = 32'h0000_0080;
  localparam logic [31:0] COMMIT_DONE = 32'h0000_0200;
  localparam logic [31:0] CLEAR_ALL = 32'h0000_02FF;

  // Host timing
  localparam real HOST_DELAY = 0.2;
  localparam real BEAT_DELAY = 0.1;
  localparam int ACK_TIMEOUT = 200;
  localparam real WATCHDOG_NS = 5.0e6;

  real pclk_period;
  real cfg_period;
  int map_revision;

  logic pclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic prst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [36*LANES-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [36*LANES-1:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire stat_irq;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  `DUT dut (
    .pclk(pclk), .prst_n(prst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast), .m_axis_tready(m_axis_tready),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata), .stat_irq(stat_irq),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Results
  int checks;
  int failures;

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      failures++;
      $error("%s", message);
    end
  endfunction

  // Clocks
  real pclk_target = -1.0;

  task automatic run_cfg_clock();
    forever begin
      #(cfg_period / 2.0) cfg_clk = 1'b1;
      #(cfg_period / 2.0) cfg_clk = 1'b0;
    end
  endtask

  // A new phase is taken by stretching one low phase of pclk, which the design
  // sees as one slow cycle and never as a glitch.
  task automatic run_pixel_clock();
    real rise = pclk_period / 2.0;
    forever begin
      #(rise - $realtime) pclk = 1'b1;
      #(rise + pclk_period / 2.0 - $realtime) pclk = 1'b0;
      rise += pclk_period;
      if (pclk_target >= 0.0) begin
        rise = pclk_target - $floor((pclk_target - rise) / pclk_period) * pclk_period;
        pclk_target = -1.0;
      end
    end
  endtask

  // Port sampling
  logic ack_sampled;
  logic req_sampled;
  logic [31:0] rdata_sampled;
  bit watching;
  logic ack_before;

  always @(posedge cfg_clk) begin
    ack_sampled <= cfg_ack;
    rdata_sampled <= cfg_rdata;
    req_sampled <= cfg_req;
    ack_before <= cfg_ack;
    if (watching) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        check(0, $sformatf("cfg_ack is %b at %0.3f ns", cfg_ack, $realtime));
      if (cfg_ack === 1'b1 && ack_before === 1'b1)
        check(0, $sformatf("cfg_ack high for a second cycle at %0.3f ns", $realtime));
      if (cfg_ack === 1'b1 && req_sampled !== 1'b1)
        check(0, $sformatf("cfg_ack at %0.3f ns without a request", $realtime));
    end
  end

  // Pixel domain reset seen at the port
  bit ready_dropped;
  always @(posedge pclk)
    if (s_axis_tready !== 1'b1) ready_dropped = 1'b1;

  // Host transfers
  real ack_time;

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(HOST_DELAY);
  endtask

  // Called just after a cfg_clk edge, returns just after the edge that saw cfg_ack
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    int cycles = 0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      wait_cfg(1);
      cycles++;
    end while (ack_sampled !== 1'b1 && cycles < ACK_TIMEOUT);
    rdata = rdata_sampled;
    ack_time = $realtime - HOST_DELAY;
    check(ack_sampled === 1'b1, $sformatf("%s of %03x raised at %0.3f ns: no cfg_ack in %0d cfg_clk cycles",
      write ? "write" : "read", address, $realtime - cycles * cfg_period - HOST_DELAY, ACK_TIMEOUT));
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    transfer(1'b0, address, '0, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: read of %03x returned %08x, expected %08x", label, address, value, expected));
  endtask

  // Frames
  int active_words = 0;
  bit frame_busy;
  real first_beat_time;

  function automatic logic [36*LANES-1:0] beat_data(input int line, input int beat);
    logic [36*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int x = beat * LANES + lane;
      data[36*lane +: 36] = {12'(x * 29 + line * 7), 12'(x * 13 + 600), 12'(x * 41 + line * 300)};
    end
    return data;
  endfunction

  // One frame of 8 lines of words x 32 pixels, its first beat entering the input
  // port register at the first pclk edge from start_at on
  task automatic send_frame(input int words, input real start_at);
    int beats = words * 32 / LANES;
    real ready_low_at = -1.0;
    frame_busy = 1'b1;
    while ($realtime + pclk_period < start_at) @(posedge pclk);
    @(posedge pclk);
    #(BEAT_DELAY);
    for (int line = 0; line < 8; line++)
      for (int beat = 0; beat < beats; beat++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = line == 0 && beat == 0;
        s_axis_tlast = beat == beats - 1;
        s_axis_tdata = beat_data(line, beat);
        @(posedge pclk);
        if (line == 0 && beat == 0) first_beat_time = $realtime;
        if (s_axis_tready !== 1'b1 && ready_low_at < 0.0) ready_low_at = $realtime;
        #(BEAT_DELAY);
      end
    check(ready_low_at < 0.0, $sformatf("frame from %0.3f ns: s_axis_tready low at %0.3f ns, outside a pixel clock reset",
      first_beat_time, ready_low_at));
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (60) @(posedge pclk);
    frame_busy = 1'b0;
  endtask

  task automatic send_frame_now(input int words);
    send_frame(words, 0.0);
    #(HOST_DELAY);
    @(posedge cfg_clk);
    #(HOST_DELAY);
  endtask

  // A beat outside a frame with m_axis_tready low, which sets OUTSIDE_BEAT and OUTPUT_STALL
  task automatic outside_beat();
    @(posedge pclk);
    #(BEAT_DELAY);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data(3, 5);
    @(posedge pclk);
    #(BEAT_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    repeat (40) @(posedge pclk);
    wait_cfg(1);
  endtask

  // Register values the bench expects
  logic [31:0] range_value = 32'h0FFF_0000;
  logic [31:0] enable_value = 32'h0000_0001;
  logic [31:0] gain_value = 32'h0000_0040;
  logic [31:0] enable_mask;

  // Reset pulses
  real rise_time;
  int pulse_port;
  real ack_delay_min[2] = '{1.0e9, 1.0e9};
  real ack_delay_max[2] = '{0.0, 0.0};

  function automatic void note_ack();
    real delay = ack_time - rise_time;
    if (delay < ack_delay_min[pulse_port]) ack_delay_min[pulse_port] = delay;
    if (delay > ack_delay_max[pulse_port]) ack_delay_max[pulse_port] = delay;
  endfunction

  // A cfg_rst_n pulse that falls fall_after ns past a cfg_clk edge and lasts width
  // cycles, with pclk rising phase periods after the next edge. It returns just after
  // the first cfg_clk edge that samples the port high.
  task automatic config_pulse(input real fall_after, input real width, input real phase);
    @(posedge cfg_clk);
    pclk_target = $realtime + cfg_period + phase * pclk_period;
    #(fall_after) cfg_rst_n = 1'b0;
    #(width * cfg_period) cfg_rst_n = 1'b1;
    rise_time = $realtime;
    pulse_port = 0;
    @(posedge cfg_clk);
    #(HOST_DELAY);
  endtask

  // A prst_n pulse of width pclk cycles, falling phase periods after a pclk edge
  task automatic pixel_pulse(input real width, input real phase, input real delay);
    #(delay);
    @(posedge pclk);
    ready_dropped = 1'b0;
    #(phase * pclk_period) prst_n = 1'b0;
    #(width * pclk_period) prst_n = 1'b1;
    rise_time = $realtime;
    pulse_port = 1;
    @(posedge cfg_clk);
    #(HOST_DELAY);
  endtask

  // A width in cycles that keeps the rising edge at least 50 ps from a clock edge
  function automatic real clear_width(input real fall_after, input real width, input real period);
    real rise = fall_after + width * period;
    real offset = rise - $floor(rise / period) * period;
    if (offset < 0.05 || offset > period - 0.05) return width + 0.1 / period;
    return width;
  endfunction

  function automatic string pulse_name(input string port, input real width, input real fall_after);
    return $sformatf("%s pulse of %0.2f cycles falling %0.2f ns after an edge", port, width, fall_after);
  endfunction

  // One transfer in the first cycle after the pulse, checked against the value from
  // before it and read back. A second execution leaves the value of the first in
  // cfg_rdata, which is how a double write shows.
  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] prior,
                               input logic [31:0] after, input string label);
    logic [31:0] rdata;
    transfer(1'b1, address, data, rdata);
    note_ack();
    if (rdata !== prior && rdata === after && after !== prior)
      check(0, $sformatf(
        "%s: write of %08x to %03x acknowledged with %08x, the value it leaves, not %08x from before it: carried out twice",
        label, data, address, rdata, prior));
    else
      check(rdata === prior, $sformatf("%s: write of %08x to %03x acknowledged with %08x, expected %08x from before it",
        label, data, address, rdata, prior));
    wait_cfg(2);
    expect_register(address, after, {label, ", read back"});
  endtask

  task automatic range_write(input string label);
    logic [31:0] next = range_value == 32'h0ABC_0123 ? 32'h0DEF_0456 : 32'h0ABC_0123;
    checked_write(TARGET_RANGE, next, range_value, next, label);
    range_value = next;
  endtask

  task automatic enable_write(input string label);
    logic [31:0] next = enable_value == (32'h0000_029A & enable_mask) ? 32'h0000_0080 : 32'h0000_029A & enable_mask;
    checked_write(IRQ_ENABLE, next, enable_value, next, label);
    enable_value = next;
  endtask

  // W1C of OUTSIDE_BEAT alone, with OUTPUT_STALL left set beside it
  task automatic status_trial(input real fall_after, input real width, input real phase);
    string label = pulse_name("cfg_rst_n", width, fall_after);
    logic [31:0] prior;
    outside_beat();
    read_register(STATUS, prior);
    check((prior & (OUTSIDE_BEAT | OUTPUT_STALL)) === (OUTSIDE_BEAT | OUTPUT_STALL),
      $sformatf("%s: STATUS reads %08x before the pulse, without OUTSIDE_BEAT and OUTPUT_STALL", label, prior));
    config_pulse(fall_after, width, phase);
    checked_write(STATUS, OUTSIDE_BEAT, prior, prior & ~OUTSIDE_BEAT, label);
  endtask

  // Two frames, so that at least one frame end finds STAT_READY set
  task automatic missed_trial(input real fall_after, input real width, input real phase);
    string label = pulse_name("cfg_rst_n", width, fall_after);
    logic [31:0] prior;
    send_frame_now(active_words);
    send_frame_now(active_words);
    read_register(MISSED_FRAMES, prior);
    check(prior !== 32'd0 && !$isunknown(prior),
      $sformatf("%s: MISSED_FRAMES reads %08x before the pulse, expected a count", label, prior));
    config_pulse(fall_after, width, phase);
    checked_write(MISSED_FRAMES, 32'h0, prior, 32'h0, label);
  endtask

  task automatic range_read(input string label);
    logic [31:0] rdata;
    transfer(1'b0, TARGET_RANGE, '0, rdata);
    check(rdata === range_value, $sformatf("%s: read of %03x returned %08x, expected %08x", label, TARGET_RANGE,
      rdata, range_value));
  endtask

  // Commit in the first cycle after the pulse, with a frame starting beat_after ns
  // after the port rose. The frame carries the new geometry, so it shows no line
  // error exactly when it took the commit. A single commit is then either taken by
  // that frame or still pending after cfg_ack, never both.
  int commit_trials;
  int frames_before_ack;
  int commits_taken;
  int taken_before_ack;

  task automatic commit_write(input real fall_after, input real width, input real phase, input real beat_after);
    string label = $sformatf("%s, COMMIT with a frame %0.1f ns after the rise", pulse_name("cfg_rst_n", width,
      fall_after), beat_after);
    int words = active_words == 4 ? 5 : 4;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] pending;
    real commit_ack;
    bit before_ack;
    bit taken;

    write_register(GEOMETRY, {16'h0001, 16'(words)});
    expect_register(GEOMETRY, {16'h0001, 16'(words)}, {label, ", new geometry"});
    write_register(STATUS, CLEAR_ALL);

    config_pulse(fall_after, width, phase);
    frame_busy = 1'b1;
    fork
      send_frame(words, rise_time + beat_after);
    join_none
    transfer(1'b1, COMMIT, 32'h1, rdata);
    note_ack();
    commit_ack = ack_time;
    if (rdata === 32'h1)
      check(0, $sformatf("%s: write of 1 to COMMIT acknowledged with COMMIT already pending: carried out twice", label));
    else
      check(rdata === 32'h0, $sformatf("%s: write of 1 to COMMIT acknowledged with %08x, expected 00000000", label, rdata));
    wait (frame_busy == 1'b0);
    wait_cfg(1);
    commit_trials++;
    before_ack = first_beat_time < commit_ack;
    if (before_ack) frames_before_ack++;

    read_register(STATUS, status);
    read_register(COMMIT, pending);
    taken = (status & EOL_ERRORS) == 0;
    if (taken) commits_taken++;
    if (taken && before_ack) taken_before_ack++;
    if (taken && pending[0] === 1'b1)
      check(0, $sformatf("%s: the frame took the commit and COMMIT still reads 1 after cfg_ack: carried out twice", label));
    else
      check(taken || pending[0] === 1'b1, $sformatf(
        "%s: the frame kept the old geometry (STATUS %08x) and COMMIT reads %08x: the commit was lost", label, status, pending));

    // a commit that came after the frame's first beat waits for the next frame
    if (!taken && pending[0] === 1'b1) begin
      write_register(STATUS, CLEAR_ALL);
      send_frame_now(words);
      read_register(STATUS, status);
      check((status & EOL_ERRORS) == 0, $sformatf("%s: the next frame did not take the pending commit (STATUS %08x)",
        label, status));
      expect_register(COMMIT, 32'h0, {label, ", after the next frame"});
    end
    active_words = words;

    if (map_revision >= 3)
      check((status & COMMIT_DONE) != 0, $sformatf("%s: COMMIT_DONE clear after the commit was taken (STATUS %08x)",
        label, status));

    // a shadow write is refused only while a commit is busy
    gain_value = gain_value == 32'h40 ? 32'h5A : 32'h40;
    write_register(DETAIL_GAIN, gain_value);
    read_register(STATUS, status);
    check((status & WRITE_LOCKED) == 0, $sformatf("%s: a shadow write after the commit set WRITE_LOCKED (STATUS %08x)",
      label, status));
    expect_register(DETAIL_GAIN, gain_value, {label, ", shadow write after the commit"});

    // no second commit is left for a later frame
    if (map_revision >= 3) begin
      write_register(STATUS, COMMIT_DONE);
      send_frame_now(words);
      read_register(STATUS, status);
      check((status & (COMMIT_DONE | EOL_ERRORS)) == 0, $sformatf(
        "%s: a further frame set COMMIT_DONE or a line error (STATUS %08x): the commit was taken twice", label, status));
      expect_register(COMMIT, 32'h0, {label, ", after a further frame"});
    end
  endtask

  // Sweeps
  real falls[7] = '{0.07, 0.8, 1.6, 2.4, 3.2, 4.0, 4.85};
  real short_widths[10] = '{1.5, 1.62, 1.8, 2.0, 2.24, 2.32, 2.5, 2.7, 2.85, 3.0};
  real long_widths[4] = '{4.3, 7.6, 12.5, 31.0};
  real phases[4] = '{0.0, 0.27, 0.5, 0.81};
  real commit_widths[3] = '{1.62, 2.32, 2.7};
  real commit_falls[2] = '{0.07, 2.6};
  real beat_delays[14] = '{3.0, 6.0, 9.0, 12.0, 15.0, 20.0, 28.0, 40.0, 55.0, 65.0, 72.0, 78.0, 84.0, 100.0};
  real pixel_widths[3] = '{2.2, 2.6, 3.0};
  real pixel_phases[3] = '{0.1, 0.45, 0.8};

  task automatic short_pulses();
    int trial = 0;
    foreach (short_widths[w])
      foreach (falls[f]) begin
        real width = clear_width(falls[f], short_widths[w], cfg_period);
        string label = pulse_name("cfg_rst_n", width, falls[f]);
        config_pulse(falls[f], width, phases[trial % 4]);
        case (trial % 4)
          0: range_write(label);
          1: if (map_revision >= 2) enable_write(label); else range_write(label);
          2: range_read(label);
          3: if (map_revision >= 2) enable_write(label); else range_write(label);
        endcase
        wait_cfg(3);
        trial++;
      end
  endtask

  task automatic status_pulses();
    int trial = 0;
    foreach (commit_widths[w])
      foreach (falls[f]) begin
        status_trial(falls[f], clear_width(falls[f], commit_widths[w], cfg_period), phases[trial % 4]);
        wait_cfg(3);
        trial++;
      end
  endtask

  task automatic missed_pulses();
    int trial = 0;
    foreach (commit_widths[w])
      foreach (commit_falls[f]) begin
        missed_trial(commit_falls[f], clear_width(commit_falls[f], commit_widths[w], cfg_period), phases[trial % 4]);
        wait_cfg(3);
        trial++;
      end
  endtask

  task automatic commit_pulses();
    int trial = 0;
    foreach (commit_widths[w])
      foreach (commit_falls[f])
        foreach (beat_delays[b]) begin
          commit_write(commit_falls[f], clear_width(commit_falls[f], commit_widths[w], cfg_period),
            phases[trial % 4], beat_delays[b]);
          wait_cfg(3);
          trial++;
        end
  endtask

  task automatic long_pulses();
    int trial = 0;
    foreach (long_widths[w])
      foreach (commit_falls[f]) begin
        real width = clear_width(commit_falls[f], long_widths[w], cfg_period);
        string label = pulse_name("cfg_rst_n", width, commit_falls[f]);
        config_pulse(commit_falls[f], width, phases[trial % 4]);
        if (map_revision >= 2 && trial % 2 == 1) enable_write(label); else range_write(label);
        wait_cfg(2);
        status_trial(commit_falls[f], width, phases[(trial + 1) % 4]);
        wait_cfg(3);
        trial++;
      end
  endtask

  // The pixel clock domain's reset returns the registers to their reset values
  // before the transfer is carried out
  task automatic pixel_pulses();
    int trial = 0;
    foreach (pixel_widths[w])
      foreach (pixel_phases[p]) begin
        string label = pulse_name("prst_n", pixel_widths[w], pixel_phases[p] * pclk_period);
        bit enable = map_revision >= 2 && trial % 2 == 1;
        logic [31:0] next = enable ? 32'h0000_0080 : 32'h0ABC_0123;
        logic [31:0] reset_value = enable ? 32'h0000_0001 : 32'h0FFF_0000;
        logic [11:0] address = enable ? IRQ_ENABLE : TARGET_RANGE;
        write_register(address, enable ? 32'h0000_009A : 32'h0DEF_0456);
        pixel_pulse(pixel_widths[w], pixel_phases[p], trial * 1.37);
        checked_write(address, next, reset_value, next, label);
        check(ready_dropped, $sformatf("%s: s_axis_tready never fell, so the reset did not act", label));
        wait_cfg(3);
        trial++;
      end
    pixel_pulse(40.0, 0.3, 0.0);
    checked_write(TARGET_RANGE, 32'h0ABC_0123, 32'h0FFF_0000, 32'h0ABC_0123, pulse_name("prst_n", 40.0, 0.3 * pclk_period));
    check(ready_dropped, "prst_n pulse of 40 cycles: s_axis_tready never fell");
  endtask

  // Setup
  task automatic start();
    logic [31:0] id;
    logic [31:0] status;
    #(20 * cfg_period);
    cfg_rst_n = 1'b1;
    #(1.3) prst_n = 1'b1;
    repeat (100) if (s_axis_tready !== 1'b1) @(posedge cfg_clk);
    check(s_axis_tready === 1'b1, "s_axis_tready did not rise after the first reset");
    wait_cfg(4);
    watching = 1'b1;

    read_register(ID, id);
    check(id[31:8] === 24'h5344_4D && id[3:0] === 4'(map_revision) && id[7:4] === 4'(LANES - 1),
      $sformatf("ID reads %08x: not register map revision %0d with %0d lanes", id, map_revision, LANES));
    enable_mask = map_revision >= 3 ? 32'h0000_02FF : 32'h0000_00FF;
    if (map_revision >= 2) expect_register(IRQ_ENABLE, 32'h1, "after the first reset");

    write_register(GEOMETRY, 32'h0001_0004);
    write_register(COMMIT, 32'h1);
    send_frame_now(4);
    active_words = 4;
    expect_register(COMMIT, 32'h0, "first frame");
    read_register(STATUS, status);
    check((status & EOL_ERRORS) == 0, $sformatf("first frame: line errors after the commit of GEOMETRY (STATUS %08x)", status));
    write_register(STATUS, CLEAR_ALL);
  endtask

  initial begin
    bit found;
    found = $value$plusargs("pclk_ns=%f", pclk_period);
    found &= $value$plusargs("cfg_clk_ns=%f", cfg_period);
    found &= $value$plusargs("map_revision=%d", map_revision);
    if (!found || pclk_period <= 0.0 || cfg_period <= 0.0) begin
      $error("+pclk_ns, +cfg_clk_ns and +map_revision must be given");
      $display("PORT RESET FAIL: no run");
      $finish;
    end
    $display("port reset: %0d lanes, register map revision %0d, pclk %0.3f ns, cfg_clk %0.3f ns",
      LANES, map_revision, pclk_period, cfg_period);
    fork
      run_cfg_clock();
      run_pixel_clock();
    join_none

    start();
    short_pulses();
    status_pulses();
    missed_pulses();
    commit_pulses();
    long_pulses();
    pixel_pulses();

    check(taken_before_ack > 0 && frames_before_ack > taken_before_ack, $sformatf(
      "of %0d commit trials, %0d had the frame's first beat before cfg_ack and %0d of these took the commit: both outcomes are needed",
      commit_trials, frames_before_ack, taken_before_ack));
    $display("port reset: cfg_ack %0.1f to %0.1f ns after cfg_rst_n rose, %0.1f to %0.1f ns after prst_n rose",
      ack_delay_min[0], ack_delay_max[0], ack_delay_min[1], ack_delay_max[1]);
    $display("port reset: %0d commit trials, %0d taken by the frame after the pulse, %0d of them with its first beat before cfg_ack",
      commit_trials, commits_taken, taken_before_ack);
    $display("port reset: %0d commit trials with the frame's first beat before cfg_ack, %0d of them left pending for the next frame",
      frames_before_ack, frames_before_ack - taken_before_ack);
    if (failures == 0) $display("PORT RESET PASS: %0d checks", checks);
    else $display("PORT RESET FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    check(0, $sformatf("the run did not end within %0.0f ns", WATCHDOG_NS));
    $display("PORT RESET FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end
endmodule

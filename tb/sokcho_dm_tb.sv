`timescale 1ns / 1ps

module sokcho_dm_tb;

  localparam integer LANES = 1;
  localparam integer WIDTH = 36 * LANES;
  localparam integer LATENCY = 15;

  // operation codes, as written by tests/gen_cases.py
  localparam [3:0] P_BEAT = 4'd0;
  localparam [3:0] P_IDLE = 4'd1;
  localparam [3:0] P_WAIT_HOST = 4'd2;
  localparam [3:0] P_END = 4'd15;

  localparam [3:0] H_WRITE = 4'd0;
  localparam [3:0] H_READ = 4'd1;
  localparam [3:0] H_WAIT_PIX = 4'd2;
  localparam [3:0] H_WAIT_OUT = 4'd3;
  localparam [3:0] H_IDLE = 4'd4;
  localparam [3:0] H_PRST = 4'd5;
  localparam [3:0] H_CRST = 4'd6;
  localparam [3:0] H_IRQ = 4'd7;
  localparam [3:0] H_END = 4'd15;

  localparam [3:0] SEL_ONE = 4'd0;
  localparam [3:0] SEL_EITHER = 4'd1;
  localparam [3:0] SEL_PRST = 4'd2;
  localparam [3:0] SEL_CRST = 4'd3;

  localparam integer QUEUE = 256;

  // clocks
  real period_ns = 0.889;
  real pclk_high = 0.444;
  real pclk_low = 0.445;

  logic pclk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      pclk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      pclk_low = period_ns - pclk_high;
    end
  end

  always begin
    #(pclk_low) pclk = 1'b1;
    #(pclk_high) pclk = 1'b0;
  end

  always #2.5 cfg_clk = ~cfg_clk;

  // ports
  logic prst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [WIDTH-1:0] s_tdata = '0;
  logic s_tvalid = 1'b0;
  logic s_tuser = 1'b0;
  logic s_tlast = 1'b0;
  wire s_tready;
  wire [WIDTH-1:0] m_tdata;
  wire m_tvalid;
  wire m_tuser;
  wire m_tlast;
  logic m_tready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire stat_irq;
  wire [16:0] scan_out;

  sokcho_dm dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_tdata),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tuser(s_tuser),
    .s_axis_tlast(s_tlast),
    .s_axis_tready(s_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tuser(m_tuser),
    .m_axis_tlast(m_tlast),
    .m_axis_tready(m_tready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .stat_irq(stat_irq),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // case files
  logic [79:0] pixel_ops [0:131071];
  logic [191:0] host_ops [0:8191];
  logic [75:0] expected [0:131071];
  logic [95:0] alternatives [0:131071];
  logic [55:0] groups [0:255];
  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    $readmemh({"tests/cases/", test, "_pixels.hex"}, pixel_ops);
    $readmemh({"tests/cases/", test, "_host.hex"}, host_ops);
    $readmemh({"tests/cases/", test, "_expect.hex"}, expected);
    $readmemh({"tests/cases/", test, "_alt.hex"}, alternatives);
    $readmemh({"tests/cases/", test, "_groups.hex"}, groups);
  end

  // failures
  integer errors = 0;
  string first_error = "";

  task automatic finish_run;
    if (errors != 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (errors == 0) begin
      first_error = text;
    end
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  // shared state
  integer cycle = 0;
  integer position = 0;
  integer beats_issued = 0;
  integer beats_done = 0;
  integer beats_checked = 0;
  integer beats_flushed = 0;
  integer host_done = 0;
  integer transfers = 0;
  logic started = 1'b0;
  logic driver_done = 1'b0;
  logic host_finished = 1'b0;
  logic pixel_checks = 1'b0;
  logic cfg_checks = 1'b0;

  always @(posedge pclk) begin
    cycle <= cycle + 1;
  end

  // start
  initial begin
    #20.3;
    prst_n = 1'b1;
    #4.1;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    started = 1'b1;
  end

  initial begin
    #40;
    pixel_checks = 1'b1;
    cfg_checks = 1'b1;
  end

  // resets
  integer prst_pulses = 0;
  integer crst_pulses = 0;
  integer prst_fall_cycle = -100;
  realtime prst_fall_time = 0.0;
  logic reset_busy = 1'b0;

  task automatic pulse_prst(input real delay_ns, input real low_ns);
    reset_busy = 1'b1;
    #(delay_ns);
    prst_n = 1'b0;
    prst_fall_time = $realtime;
    prst_fall_cycle = cycle;
    prst_pulses = prst_pulses + 1;
    #(low_ns);
    prst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  logic req_active = 1'b0;
  logic request_dropped = 1'b0;
  logic drop_pending = 1'b0;
  logic drop_acked = 1'b0;
  integer crst_since_fall = 100;

  task automatic pulse_crst(input real delay_ns, input real low_ns);
    reset_busy = 1'b1;
    #(delay_ns);
    cfg_rst_n = 1'b0;
    crst_pulses = crst_pulses + 1;
    // The host sits in the register clock domain, so it loses its request with the reset.
    crst_since_fall = 0;
    if (req_active) begin
      request_dropped = 1'b1;
      drop_pending = 1'b1;
      drop_acked = 1'b0;
    end
    req_active = 1'b0;
    cfg_req = 1'b0;
    #(low_ns);
    cfg_rst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // pixel driver
  logic accepted = 1'b0;
  integer driver_op = 0;

  task automatic idle_inputs;
    s_tvalid = 1'b0;
    s_tdata = {$urandom, $urandom, $urandom};
    s_tuser = $urandom % 2;
    s_tlast = $urandom % 2;
    m_tready = 1'b1;
  endtask

  initial begin : driver
    logic [79:0] op;
    integer count;
    idle_inputs();
    wait (started);
    @(negedge pclk);
    forever begin
      op = pixel_ops[driver_op];
      if (op[79:76] == P_END) begin
        break;
      end
      case (op[79:76])
        P_BEAT: begin
          s_tdata = op[WIDTH-1:0];
          s_tuser = op[73];
          s_tlast = op[74];
          s_tvalid = 1'b1;
          m_tready = !op[75];
          accepted = 1'b0;
          do begin
            @(negedge pclk);
          end while (!accepted);
          position = position + 1;
          beats_issued = beats_issued + 1;
          idle_inputs();
        end
        P_IDLE: begin
          count = op[31:0];
          repeat (count) begin
            idle_inputs();
            @(negedge pclk);
            position = position + 1;
          end
        end
        P_WAIT_HOST: begin
          while (host_done <= op[31:0]) begin
            idle_inputs();
            @(negedge pclk);
          end
        end
        default: begin
          fail($sformatf("unknown pixel operation %h at %0d", op, driver_op));
        end
      endcase
      driver_op = driver_op + 1;
    end
    idle_inputs();
    driver_done = 1'b1;
  end

  // accepted beats, in order
  integer queue_index [0:QUEUE-1];
  integer queue_cycle [0:QUEUE-1];
  integer queue_epoch [0:QUEUE-1];
  integer head = 0;
  integer tail = 0;
  integer epoch = 0;
  integer flush_limit = 0;

  always @(posedge pclk) begin
    if (s_tvalid && s_tready) begin
      queue_index[tail % QUEUE] = beats_issued;
      queue_cycle[tail % QUEUE] = cycle + 1;
      queue_epoch[tail % QUEUE] = epoch;
      tail = tail + 1;
      accepted = 1'b1;
      if (tail - head > QUEUE - 8) begin
        fail("more beats in flight than the pipeline can hold");
      end
    end
  end

  // pixel clock reset as seen at the stream ports
  integer prst_low_edges = 0;
  logic ready_before = 1'b0;

  always @(posedge pclk) begin
    if (!prst_n) begin
      prst_low_edges <= prst_low_edges + 1;
    end else begin
      prst_low_edges <= 0;
    end
  end

  always @(negedge pclk) begin
    if (pixel_checks) begin
      // the reset acts at the fifth pclk edge after prst_n falls
      if (prst_low_edges >= 5 && s_tready) begin
        fail("s_axis_tready high during a pixel clock reset");
      end
      if (prst_low_edges >= 5 && m_tvalid) begin
        fail("m_axis_tvalid high during a pixel clock reset");
      end
      if (!s_tready && ready_before) begin
        if (prst_n && cycle > prst_fall_cycle + 12) begin
          fail("s_axis_tready fell with no pixel clock reset");
        end
        epoch = epoch + 1;
        flush_limit = cycle + 4;
      end
      // beats accepted before the reset never come out once it has acted
      if (s_tready && !ready_before) begin
        while (head != tail && queue_epoch[head % QUEUE] != epoch) begin
          head = head + 1;
          beats_done = beats_done + 1;
          beats_flushed = beats_flushed + 1;
        end
      end
    end
    ready_before = s_tready;
  end

  // output checks
  integer alt_next = 0;
  integer group_next = 0;
  logic in_group = 1'b0;
  logic [1:0] alive = 2'b00;
  integer group_sof_cycle = 0;
  integer outcome_early = 0;
  integer outcome_late = 0;
  integer latency_min = 1 << 30;
  integer latency_max = -1;
  integer frame_start = 0;
  integer frame_beats = 0;
  logic frame_open = 1'b0;
  longint frame_cycles_total = 0;
  longint frame_beats_total = 0;
  integer frames_measured = 0;

  integer raise_cycle [0:15];
  integer ack_cycle [0:15];

  function automatic string lanes_text(input logic [WIDTH-1:0] word);
    string text;
    text = $sformatf("%09h", word[35:0]);
    for (int lane = 1; lane < LANES; lane++) begin
      text = {$sformatf("%09h_", word[36 * lane +: 36]), text};
    end
    return text;
  endfunction

  task automatic resolve_group(input integer slot);
    logic early;
    logic late;
    early = ack_cycle[slot] >= 0 && ack_cycle[slot] < group_sof_cycle;
    late = raise_cycle[slot] >= group_sof_cycle;
    case (alive)
      2'b01: begin
        outcome_late = outcome_late + 1;
        if (early) begin
          fail($sformatf("group %0d: write acknowledged at cycle %0d, before the start of frame at %0d, yet the frame kept the old settings",
                         group_next, ack_cycle[slot], group_sof_cycle));
        end
      end
      2'b10: begin
        outcome_early = outcome_early + 1;
        if (late) begin
          fail($sformatf("group %0d: write raised at cycle %0d, after the start of frame at %0d, yet the frame took it",
                         group_next, raise_cycle[slot], group_sof_cycle));
        end
      end
      default: begin
        fail($sformatf("group %0d: outcome not told apart", group_next));
      end
    endcase
  endtask

  task automatic check_beat(input integer index, input integer in_cycle);
    logic [75:0] entry;
    logic [WIDTH-1:0] old_data;
    logic [WIDTH-1:0] new_data;
    logic has_alt;
    logic [55:0] group;
    logic match_old;
    logic match_new;
    entry = expected[index];
    old_data = entry[WIDTH-1:0];
    while (alternatives[alt_next][95:72] < index) begin
      alt_next = alt_next + 1;
    end
    has_alt = alternatives[alt_next][95:72] == index;
    new_data = has_alt ? alternatives[alt_next][WIDTH-1:0] : old_data;
    group = groups[group_next];
    if (!in_group && group[47:24] == index) begin
      in_group = 1'b1;
      alive = 2'b11;
      group_sof_cycle = in_cycle;
    end
    // unknown bits never match
    match_old = m_tdata === old_data;
    match_new = m_tdata === new_data;
    if (in_group) begin
      alive = alive & {match_new, match_old};
      if (alive == 2'b00) begin
        fail($sformatf("beat %0d: got %s, expected %s (old settings) or %s (new settings), with no mixture in one frame",
                       index, lanes_text(m_tdata), lanes_text(old_data), lanes_text(new_data)));
        alive = 2'b11;
      end
    end else if (!match_old) begin
      fail($sformatf("beat %0d: got %s, expected %s", index, lanes_text(m_tdata), lanes_text(old_data)));
    end
    if (m_tuser !== entry[72] || m_tlast !== entry[73]) begin
      fail($sformatf("beat %0d: tuser %b tlast %b, expected %b %b", index, m_tuser, m_tlast, entry[72], entry[73]));
    end
    if (in_group && group[23:0] == index) begin
      resolve_group(group[51:48]);
      in_group = 1'b0;
      group_next = group_next + 1;
    end

    // frame rate, from the start of frame beat to the frame end beat
    if (entry[72]) begin
      frame_open = 1'b1;
      frame_start = in_cycle;
      frame_beats = 0;
    end
    frame_beats = frame_beats + 1;
    if (entry[75] && frame_open) begin
      frame_cycles_total = frame_cycles_total + (in_cycle - frame_start + 1);
      frame_beats_total = frame_beats_total + frame_beats;
      frames_measured = frames_measured + 1;
      frame_open = 1'b0;
    end
  endtask

  always @(negedge pclk) begin
    integer index;
    integer in_cycle;
    integer latency;
    if (pixel_checks) begin
      if (m_tvalid) begin
        if (head == tail) begin
          fail($sformatf("output beat %s with no input beat in flight", lanes_text(m_tdata)));
        end else begin
          index = queue_index[head % QUEUE];
          in_cycle = queue_cycle[head % QUEUE];
          if (queue_epoch[head % QUEUE] != epoch && cycle > flush_limit) begin
            fail($sformatf("beat %0d from before a pixel clock reset came out after it", index));
          end
          head = head + 1;
          latency = cycle - in_cycle;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != LATENCY) begin
            fail($sformatf("beat %0d: latency %0d cycles, expected %0d", index, latency, LATENCY));
          end
          check_beat(index, in_cycle);
          beats_done = beats_done + 1;
          beats_checked = beats_checked + 1;
        end
      end else if (m_tdata !== '0) begin
        fail($sformatf("m_axis_tdata %s while m_axis_tvalid is low", lanes_text(m_tdata)));
      end
    end
  end

  // register port protocol
  integer crst_low_edges = 0;
  integer prst_low_cfg_edges = 0;
  logic ack_before = 1'b0;
  logic [31:0] ack_data = '0;
  integer ack_count = 0;
  realtime ack_time = 0.0;
  integer ack_prst_pulses = 0;
  logic ack_prst_low = 1'b0;
  logic [191:0] drop_op = '0;

  // After cfg_rst_n rises, the register clock half stays in reset through the
  // synchronizer and one tree stage (3 edges) and its hold (4 + 1 + 3 edges),
  // and a transfer then needs 3 more edges, so no cfg_ack comes before edge 15.
  // A pulse shorter than two cycles may be missed, so it is not held to this.
  localparam integer CRST_FIRST_ACK = 15;
  integer crst_high_edges = 0;
  realtime crst_fall_time = 0.0;
  logic crst_long = 1'b1;

  always @(negedge cfg_rst_n) begin
    crst_fall_time = $realtime;
  end

  always @(posedge cfg_rst_n) begin
    crst_long = $realtime - crst_fall_time >= 10.0;
  end

  always @(posedge cfg_clk) begin
    crst_high_edges <= cfg_rst_n ? crst_high_edges + 1 : 0;
  end

  always @(negedge cfg_clk) begin
    crst_low_edges = cfg_rst_n ? 0 : crst_low_edges + 1;
    crst_since_fall = crst_since_fall + 1;
    prst_low_cfg_edges = prst_n ? 0 : prst_low_cfg_edges + 1;
    if (cfg_checks) begin
      if (cfg_ack) begin
        // A reset acts at the fifth edge of its clock, and a pixel clock reset
        // reaches this side through the hold flag synchronizer too. So a request
        // dropped by the host at cfg_rst_n can still be acknowledged up to five
        // falls later, and one cut by prst_n up to about 16 ns later.
        if (ack_before) begin
          fail("cfg_ack high for more than one cycle");
        end
        if (crst_low_edges > 5 || prst_low_cfg_edges > 4) begin
          fail("cfg_ack while a reset is active");
        end
        if (crst_long && crst_high_edges < CRST_FIRST_ACK && crst_since_fall > 5) begin
          fail($sformatf("cfg_ack %0d cycles after cfg_rst_n rose, before the reset handshake can end", crst_high_edges));
        end
        if (drop_pending && crst_since_fall <= 5) begin
          drop_pending = 1'b0;
          drop_acked = 1'b1;
          if (drop_op[191:188] == H_READ && (cfg_rdata & drop_op[95:64]) !== (drop_op[159:128] & drop_op[95:64])) begin
            fail($sformatf("read of %03h dropped by a register clock reset returned %08h, expected %08h",
                           drop_op[171:160], cfg_rdata, drop_op[159:128]));
          end
        end else if (!req_active) begin
          fail("cfg_ack with no request");
        end else begin
          ack_data = cfg_rdata;
          ack_time = $realtime;
          ack_prst_pulses = prst_pulses;
          ack_prst_low = !prst_n;
          ack_count = ack_count + 1;
        end
      end
      if (crst_since_fall > 5) begin
        drop_pending = 1'b0;
      end
      if (crst_low_edges > 5 && stat_irq) begin
        fail("stat_irq high during a register clock reset");
      end
    end
    ack_before = cfg_ack;
  end

  // register host
  integer host_op = 0;
  logic inflight_acked = 1'b0;

  // An acknowledge of a transfer carried out just before a pixel clock reset
  // can still arrive up to about 16 ns after prst_n falls, seen here half a
  // cfg_clk cycle later, so in that window both outcomes are allowed.
  localparam real RESET_SEEN_NS = 18.5;
  localparam [1:0] ACK_EARLY = 2'd0;
  localparam [1:0] ACK_EITHER = 2'd1;
  localparam [1:0] ACK_LATE = 2'd2;
  logic [1:0] inflight_class = ACK_EARLY;

  function automatic logic is_transfer(input logic [191:0] op);
    return op[191:188] == H_WRITE || op[191:188] == H_READ;
  endfunction

  task automatic idle_port;
    cfg_req = 1'b0;
    cfg_we = $urandom % 2;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
  endtask

  task automatic check_read(input logic [191:0] op, input logic [31:0] data, input logic [1:0] early, input logic acked);
    logic [31:0] mask;
    logic [31:0] got;
    logic [31:0] first;
    logic [31:0] second;
    logic ok;
    mask = op[95:64];
    got = data & mask;
    first = op[159:128] & mask;
    second = op[127:96] & mask;
    case (op[187:184])
      SEL_ONE: ok = got === first;
      SEL_EITHER: ok = got === first || got === second;
      SEL_PRST: ok = early == ACK_EARLY ? got === first : early == ACK_LATE ? got === second : (got === first || got === second);
      SEL_CRST: ok = acked ? got === second : (got === first || got === second);
      default: ok = 1'b0;
    endcase
    if (!ok) begin
      fail($sformatf("host op %0d: read of %03h returned %08h, expected %08h%s (mask %08h)", host_op, op[171:160], data,
                     op[187:184] == SEL_PRST && early == ACK_LATE ? second : first,
                     op[187:184] == SEL_EITHER || (op[187:184] == SEL_CRST && !acked) || (op[187:184] == SEL_PRST && early == ACK_EITHER) ?
                     $sformatf(" or %08h", second) : "",
                     mask));
    end
  endtask

  task automatic transfer(input logic [191:0] op, input logic [191:0] next);
    logic write;
    logic [3:0] flags;
    logic [3:0] slot;
    logic got_ack;
    logic [31:0] data;
    integer pulses;
    integer acks;
    real delay_ns;
    real low_ns;
    integer deadline;
    write = op[191:188] == H_WRITE;
    flags = op[183:180];
    slot = op[179:176];
    delay_ns = op[47:32] * 0.01;
    low_ns = op[63:48] * 0.01;
    deadline = op[31:0];

    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = op[171:160];
    cfg_wdata = write ? op[159:128] : $urandom;
    req_active = 1'b1;
    request_dropped = 1'b0;
    pulses = prst_pulses;
    acks = ack_count;
    if (flags[2]) begin
      drop_op = op;
      drop_acked = 1'b0;
    end
    if (flags[0]) begin
      raise_cycle[slot] = cycle;
      ack_cycle[slot] = -1;
    end
    if (flags[1]) begin
      fork
        pulse_prst(delay_ns, low_ns);
      join_none
    end
    if (flags[2]) begin
      fork
        pulse_crst(delay_ns, low_ns);
      join_none
    end
    #0;

    // wait for the acknowledge, or for a register clock reset to drop the request
    wait (ack_count != acks || request_dropped);
    got_ack = ack_count != acks;
    data = ack_data;
    if (got_ack) begin
      transfers = transfers + 1;
      if (flags[0]) begin
        ack_cycle[slot] = cycle;
      end
      if (deadline != 0 && position > deadline) begin
        fail($sformatf("host op %0d: acknowledged at stimulus cycle %0d, after the window of its case ended at %0d",
                       host_op, position, deadline));
      end
    end
    if (flags[1]) begin
      if (ack_prst_pulses == pulses || ack_prst_low) begin
        inflight_class = ACK_EARLY;
      end else if (ack_time < prst_fall_time + RESET_SEEN_NS) begin
        inflight_class = ACK_EITHER;
      end else begin
        inflight_class = ACK_LATE;
      end
    end
    if (flags[2]) begin
      inflight_acked = got_ack;
    end

    if (op[191:188] == H_READ && got_ack) begin
      check_read(op, data, inflight_class, inflight_acked || drop_acked);
    end

    // drop the request unless the next transfer follows at once
    if (!request_dropped && (flags != 0 || !is_transfer(next) || next[183:180] != 0)) begin
      @(posedge cfg_clk);
      #1;
      idle_port();
      req_active = 1'b0;
    end else if (request_dropped) begin
      idle_port();
    end
    if (flags[1] || flags[2]) begin
      wait (!reset_busy);
      wait (prst_n && cfg_rst_n);
    end
  endtask

  initial begin : host
    logic [191:0] op;
    logic [191:0] next;
    integer argument;
    real delay_ns;
    real low_ns;
    for (integer slot = 0; slot < 16; slot = slot + 1) begin
      raise_cycle[slot] = 0;
      ack_cycle[slot] = -1;
    end
    idle_port();
    wait (started);
    forever begin
      op = host_ops[host_op];
      next = host_ops[host_op + 1];
      argument = op[63:32];
      delay_ns = op[47:32] * 0.01;
      low_ns = op[63:48] * 0.01;
      if (op[191:188] == H_END) begin
        break;
      end
      case (op[191:188])
        H_WRITE, H_READ: begin
          transfer(op, next);
        end
        H_WAIT_PIX: begin
          while (position < argument) @(posedge cfg_clk);
        end
        H_WAIT_OUT: begin
          while (beats_done < argument) @(posedge cfg_clk);
        end
        H_IDLE: begin
          repeat (argument) @(posedge cfg_clk);
        end
        H_PRST: begin
          @(posedge cfg_clk);
          pulse_prst(delay_ns, low_ns);
        end
        H_CRST: begin
          @(posedge cfg_clk);
          pulse_crst(delay_ns, low_ns);
        end
        H_IRQ: begin
          repeat (4) @(posedge cfg_clk);
          @(negedge cfg_clk);
          if (stat_irq !== op[128]) begin
            fail($sformatf("host op %0d: stat_irq %b, expected %b", host_op, stat_irq, op[128]));
          end
        end
        default: begin
          fail($sformatf("unknown host operation %h at %0d", op, host_op));
        end
      endcase
      host_op = host_op + 1;
      host_done = host_op;
    end
    host_finished = 1'b1;
  end

  // watchdog
  integer quiet_cycles = 0;
  integer progress_before = 0;

  always @(posedge pclk) begin
    integer progress;
    progress = position + host_done + beats_done + beats_issued + transfers;
    if (progress != progress_before) begin
      progress_before = progress;
      quiet_cycles = 0;
    end else begin
      quiet_cycles = quiet_cycles + 1;
    end
    if (quiet_cycles > 40000 || cycle > 3000000) begin
      fail($sformatf("watchdog: no progress (pixel op %0d, host op %0d, %0d of %0d beats out)",
                     driver_op, host_op, beats_done, beats_issued));
      finish_run();
    end
  end

  // end of run
  initial begin
    wait (driver_done && host_finished);
    while (beats_done < beats_issued) @(negedge pclk);
    repeat (40) @(negedge pclk);

    if (in_group) begin
      fail("a group of frames was left open");
    end
    if (groups[group_next][47:24] != 24'hffffff) begin
      fail($sformatf("group %0d never started", group_next));
    end
    if (group_next != 0 && (outcome_early == 0 || outcome_late == 0)) begin
      fail($sformatf("the commit sweep did not straddle the sampling cycle (%0d early, %0d late)", outcome_early, outcome_late));
    end

    $display("run %s: %0d beats checked, %0d dropped by resets, %0d register transfers, %0d pixel and %0d register clock resets",
             test, beats_checked, beats_flushed, transfers, prst_pulses, crst_pulses);
    if (group_next != 0) begin
      $display("run %s: %0d groups, %0d took the write early, %0d late", test, group_next, outcome_early, outcome_late);
    end
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (test == "workload") begin
      if (frames_measured == 0) begin
        fail("no complete frame measured");
      end else begin
        $display("FIGURE pixels_per_cycle %0.3f", (frame_beats_total * LANES * 1.0) / frame_cycles_total);
      end
      $display("FIGURE lanes %0d", LANES);
    end
    finish_run();
  end

endmodule

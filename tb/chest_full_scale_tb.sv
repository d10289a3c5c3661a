// Top-level testbench of chest with the STATUS.FULL_SCALE checks of release 1.2
`timescale 1ns/1ps

module chest_full_scale_tb;

  // register map
  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_IRQ         = 8'h08;
  localparam logic [7:0] REG_LTF_COUNT   = 8'h0C;
  localparam logic [7:0] REG_CSD0        = 8'h10;
  localparam logic [7:0] REG_WINDOW      = 8'h20;
  localparam logic [7:0] REG_NDP_CYCLES  = 8'h24;
  localparam logic [7:0] REG_LANE_CYCLES = 8'h28;
  localparam logic [7:0] REG_ID          = 8'h2C;
  localparam logic [7:0] REG_LTF_SIGN0   = 8'h40;

  localparam logic [31:0] WINDOW_DEFAULT = 32'h0200_0000;
  localparam logic [31:0] ID_BASE = 32'h4348_0100;

  // The lane's schedule repeats every 558 cycles a vector, and the last write of a pair shows one cycle later.
  localparam int VECTOR_CYCLES = 558;
  localparam int LANE_PAIR_CYCLES = 2 * VECTOR_CYCLES + 1;

  // capacities
  localparam int IN_DEPTH = 49152;
  localparam int OUT_DEPTH = 12288;
  localparam int NDP_DEPTH = 24;
  localparam int CASE_DEPTH = 8;
  localparam int TAG_DEPTH = 1024;
  localparam int MAX_ERRORS = 10;

  // time limits
  localparam int APB_WAIT_LIMIT = 64;
  localparam int DONE_WAIT_LIMIT = 40000;
  localparam int OUTCOME_WAIT_LIMIT = 2000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [7:0]   paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         test_mode = 1'b0;
  wire  [7:0]   scan_out;

  chest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // run state
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_ns = 0.709;
  real         pclk_ns = 5.0;
  real         pclk_offset_ns = 0.0;
  int          errors = 0;
  bit          finished = 1'b0;
  bit          checking = 1'b0;
  longint      clk_cycle = 0;
  bit          irq_enabled = 1'b0;

  // random streams, one a process
  logic [31:0] rng_control = 32'h1;
  logic [31:0] rng_input = 32'h2;
  logic [31:0] rng_output = 32'h3;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int random_control(input int range);
    rng_control = xorshift(rng_control);
    return int'(rng_control % range);
  endfunction

  function automatic int random_input(input int range);
    rng_input = xorshift(rng_input);
    return int'(rng_input % range);
  endfunction

  function automatic int random_output(input int range);
    rng_output = xorshift(rng_output);
    return int'(rng_output % range);
  endfunction

  // verdict
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  task automatic fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    errors++;
    $display("ERROR: %s", message);
    $display("ERROR: test %s stopped at %0.3f ns, clk cycle %0d, after %0d error(s)", test_name, $realtime, clk_cycle, errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic error(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR: %s (at %0.3f ns, clk cycle %0d)", message, $realtime, clk_cycle);
    if (errors >= MAX_ERRORS)
      fail("too many errors");
  endtask

  task automatic note(input string message);
    if (!finished)
      $display("%s", message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // cycle counters
  initial forever begin
    @(posedge clk);
    clk_cycle++;
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // case store
  logic [67:0]  in_mem [IN_DEPTH];
  logic [259:0] out_mem [OUT_DEPTH];
  logic [32:0]  ndp_mem [NDP_DEPTH * 32];
  logic [32:0]  count_mem [1];
  string        case_names [CASE_DEPTH];
  int           case_first [CASE_DEPTH];
  int           case_count [CASE_DEPTH];
  int           ndp_in_base [NDP_DEPTH];
  int           ndp_out_base [NDP_DEPTH];
  int           ndp_case [NDP_DEPTH];
  int           cases_loaded = 0;
  int           ndps_loaded = 0;
  int           in_used = 0;
  int           out_used = 0;

  initial begin
    foreach (in_mem[i])
      in_mem[i] = {1'b1, 67'b0};
    foreach (out_mem[i])
      out_mem[i] = {1'b1, 259'b0};
    foreach (ndp_mem[i])
      ndp_mem[i] = {1'b1, 32'b0};
  end

  function automatic logic [31:0] ndp_word(input int ndp, input int index);
    return ndp_mem[ndp * 32 + index][31:0];
  endfunction

  function automatic int ltf_of(input int ndp);
    return int'(ndp_word(ndp, 0));
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(fd);
  endtask

  task automatic load_case_body(input string name, output int first);
    string dir;
    int id;
    int count;
    int in_total;
    int beats;
    int ltf;
    for (int i = 0; i < cases_loaded; i++)
      if (case_names[i] == name) begin
        first = case_first[i];
        return;
      end
    if (cases_loaded == CASE_DEPTH)
      fail("too many cases");
    dir = {"tests/cases/", name, "/"};
    require_file({dir, "count.hex"});
    require_file({dir, "ndp.hex"});
    require_file({dir, "in.hex"});
    require_file({dir, "out.hex"});
    if (finished)
      return;

    // count and configurations
    count_mem[0] = {1'b1, 32'b0};
    $readmemh({dir, "count.hex"}, count_mem);
    if (count_mem[0][32] || count_mem[0] == 0)
      fail($sformatf("%scount.hex holds no NDP count", dir));
    count = int'(count_mem[0][31:0]);
    if (ndps_loaded + count > NDP_DEPTH)
      fail($sformatf("case %s has %0d NDPs, more than the bench holds", name, count));
    if (finished)
      return;
    $readmemh({dir, "ndp.hex"}, ndp_mem, ndps_loaded * 32);
    if (ndp_mem[(ndps_loaded + count) * 32 - 1][32] || ((ndps_loaded + count) * 32 < NDP_DEPTH * 32 && !ndp_mem[(ndps_loaded + count) * 32][32]))
      fail($sformatf("%sndp.hex does not hold exactly %0d NDPs", dir, count));

    // beat counts
    in_total = 0;
    for (int j = 0; j < count; j++) begin
      int n;
      n = ndps_loaded + j;
      ltf = ltf_of(n);
      if (!(ltf == 1 || ltf == 2 || ltf == 4) || ndp_word(n, 22) != 512 * ltf || ndp_word(n, 23) != 512)
        fail($sformatf("case %s NDP %0d: LTF count %0d with %0d input and %0d output beats", name, j, ltf, ndp_word(n, 22), ndp_word(n, 23)));
      ndp_in_base[n] = in_used + in_total;
      ndp_out_base[n] = out_used + 512 * j;
      ndp_case[n] = cases_loaded;
      in_total += 512 * ltf;
    end
    if (in_used + in_total > IN_DEPTH || out_used + 512 * count > OUT_DEPTH)
      fail($sformatf("case %s is larger than the bench holds", name));
    if (finished)
      return;

    // beats
    $readmemh({dir, "in.hex"}, in_mem, in_used);
    if (in_mem[in_used + in_total - 1][67] || (in_used + in_total < IN_DEPTH && !in_mem[in_used + in_total][67]))
      fail($sformatf("%sin.hex does not hold exactly %0d beats", dir, in_total));
    $readmemh({dir, "out.hex"}, out_mem, out_used);
    if (out_mem[out_used + 512 * count - 1][259] || (out_used + 512 * count < OUT_DEPTH && !out_mem[out_used + 512 * count][259]))
      fail($sformatf("%sout.hex does not hold exactly %0d beats", dir, 512 * count));

    // stored beat framing
    for (int j = 0; j < count; j++) begin
      int n;
      n = ndps_loaded + j;
      beats = 512 * ltf_of(n);
      for (int b = 0; b < beats; b++) begin
        logic [67:0] beat;
        beat = in_mem[ndp_in_base[n] + b];
        if (beat[65:64] != 2'(b / 512) || beat[66] != (b % 512 == 511))
          fail($sformatf("case %s NDP %0d input beat %0d: symbol index %0d, tlast %0d", name, j, b, beat[65:64], beat[66]));
      end
      for (int k = 0; k < 512; k++)
        if (out_mem[ndp_out_base[n] + k][256] != (k == 511) || out_mem[ndp_out_base[n] + k][258:257] != 0)
          fail($sformatf("case %s NDP %0d output beat %0d: bad tlast or padding", name, j, k));
    end

    id = cases_loaded;
    case_names[id] = name;
    case_first[id] = ndps_loaded;
    case_count[id] = count;
    cases_loaded++;
    ndps_loaded += count;
    in_used += in_total;
    out_used += 512 * count;
    first = case_first[id];
    note($sformatf("case %s: %0d NDP(s), %0d input beats", name, count, in_total));
  endtask

  function automatic int count_of(input string name);
    for (int i = 0; i < cases_loaded; i++)
      if (case_names[i] == name)
        return case_count[i];
    return 0;
  endfunction

  // NDPs started in this run
  int     tag_ndp [TAG_DEPTH];
  longint tag_in_last [TAG_DEPTH];
  longint tag_out_last [TAG_DEPTH];
  int     tags_used = 0;

  task automatic new_tag(input int ndp, output int tag);
    if (tags_used == TAG_DEPTH)
      fail("too many NDPs in one run");
    tag = tags_used;
    tags_used++;
    tag_ndp[tag] = ndp;
    tag_in_last[tag] = -1;
    tag_out_last[tag] = -1;
  endtask

  function automatic string tag_name(input int tag);
    int n;
    n = tag_ndp[tag];
    return $sformatf("NDP %0d (%s #%0d, LTF %0d)", tag, case_names[ndp_case[n]], n - case_first[ndp_case[n]], ltf_of(n));
  endfunction

  function automatic bit is_pilot(input int tone);
    case (tone)
      12, 46, 79, 113, 133, 167, 200, 234, 278, 312, 345, 379, 399, 433, 466, 500: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // input driver
  typedef struct packed {
    logic        last;
    logic [15:0] tag;
    logic [15:0] delay;
    logic [66:0] beat;
  } in_item_t;

  in_item_t in_queue [$];
  in_item_t in_current = '0;
  bit       in_current_valid = 1'b0;
  bit       in_take = 1'b0;
  bit       in_pause = 1'b0;
  bit       in_present_at_release = 1'b0;
  int       in_gap_percent = 0;
  int       in_idle = 0;
  longint   in_accepted = 0;

  task automatic drive_input();
    if (in_current_valid) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = in_current.beat[66];
      s_axis_tuser = in_current.beat[65:64];
      s_axis_tdata = in_current.beat[63:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'(random_input(2));
      s_axis_tuser = 2'(random_input(4));
      s_axis_tdata = {32'(random_input(32'h7fff_ffff)), 32'(random_input(32'h7fff_ffff))};
    end
  endtask

  // A beat seen valid and ready at a falling edge is taken at the next rising edge and replaced at the falling edge after it.
  // A queued beat with a delay waits that many idle cycles after the beat before it.
  initial forever begin
    @(negedge clk);
    if (in_take) begin
      in_take = 1'b0;
      in_accepted++;
      if (in_current.last)
        tag_in_last[in_current.tag] = clk_cycle;
      in_current_valid = 1'b0;
      in_idle = 0;
    end
    if (!in_current_valid && checking && !in_pause && in_queue.size() > 0) begin
      if (in_idle < int'(in_queue[0].delay))
        in_idle++;
      else if (random_input(100) >= in_gap_percent) begin
        in_current = in_queue.pop_front();
        in_current_valid = 1'b1;
      end
    end
    drive_input();
    in_take = in_current_valid && s_axis_tready === 1'b1;
  end

  initial forever begin
    @(posedge rst_n);
    if (in_present_at_release) begin
      in_present_at_release = 1'b0;
      in_pause = 1'b0;
      if (!in_current_valid && in_queue.size() > 0) begin
        in_current = in_queue.pop_front();
        in_current_valid = 1'b1;
        drive_input();
      end
    end
  end

  task automatic flush_input();
    in_queue.delete();
    in_current_valid = 1'b0;
    in_take = 1'b0;
    in_idle = 0;
    drive_input();
  endtask

  task automatic push_beat(input logic [66:0] beat, input int tag, input bit last, input int delay = 0);
    in_item_t item;
    item.last = last;
    item.tag = 16'(tag);
    item.delay = 16'(delay);
    item.beat = beat;
    in_queue.push_back(item);
  endtask

  function automatic logic [66:0] stored_beat(input int ndp, input int index);
    return in_mem[ndp_in_base[ndp] + index][66:0];
  endfunction

  task automatic send_input(input int tag, input int first = 0);
    int n;
    int beats;
    n = tag_ndp[tag];
    beats = 512 * ltf_of(n);
    for (int i = first; i < beats; i++)
      push_beat(stored_beat(n, i), tag, i == beats - 1);
  endtask

  // Every beat waits spacing idle cycles, and the two gap tones of each symbol wait their own gaps instead.
  task automatic send_shaped(input int tag, input int spacing, input int tone_a, input int gap_a, input int tone_b = -1, input int gap_b = 0);
    int n;
    int beats;
    int delay;
    n = tag_ndp[tag];
    beats = 512 * ltf_of(n);
    for (int i = 0; i < beats; i++) begin
      delay = spacing;
      if (i % 512 == tone_a)
        delay = gap_a;
      if (i % 512 == tone_b)
        delay = gap_b;
      push_beat(stored_beat(n, i), tag, i == beats - 1, delay);
    end
  endtask

  task automatic wait_input_idle(input int limit = DONE_WAIT_LIMIT);
    int count;
    count = 0;
    while (in_queue.size() > 0 || in_current_valid) begin
      @(negedge clk);
      count++;
      if (count > limit)
        fail($sformatf("s_axis: %0d beat(s) not taken after %0d cycles (s_axis_tready low)", in_queue.size() + int'(in_current_valid), limit));
    end
  endtask

  task automatic wait_accepted(input longint target, input int limit = DONE_WAIT_LIMIT);
    int count;
    count = 0;
    while (in_accepted < target) begin
      @(negedge clk);
      count++;
      if (count > limit)
        fail($sformatf("s_axis: beat %0d not taken after %0d cycles", target, limit));
    end
  endtask

  // output checker
  typedef struct packed {
    logic [15:0]  tag;
    logic [9:0]   tone;
    logic [256:0] data;
  } out_item_t;

  out_item_t    expected_queue [$];
  int           out_ready_percent = 100;
  bit           out_stall = 1'b0;
  longint       out_accepted = 0;
  int           pilots_checked = 0;
  bit           out_held = 1'b0;
  logic [256:0] out_held_data = '0;
  int           core_reset_count = 0;
  int           out_held_resets = 0;

  // Full-scale flag
  // Every STATUS read is judged. A recorded done with ERROR 0 takes the flag of the beats received
  // since the last tone 0, ERROR 1 takes 0, and ERROR 2 and an accepted START keep the value.
  // A START accepted before its NDP's outcome was read leaves that outcome's code unknown, so the
  // flag is not judged until the code is learned or a later outcome is read.
  bit fs_seen = 1'b0;
  bit fs_expected = 1'b0;
  bit fs_known = 1'b1;
  bit fs_open = 1'b0;
  bit fs_unresolved = 1'b0;
  bit fs_restart_valid = 1'b0;
  bit fs_restart_seen = 1'b0;
  int fs_checks = 0;
  int fs_set = 0;
  int fs_unjudged = 0;

  function automatic bit full_scale_beat(input logic [255:0] data);
    for (int i = 0; i < 16; i++)
      if (data[16 * i +: 16] == 16'h8000 || data[16 * i +: 16] == 16'h7fff)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit full_scale_stored(input int ndp);
    for (int k = 0; k < 512; k++)
      if (full_scale_beat(out_mem[ndp_out_base[ndp] + k][255:0]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_full_scale_tone(input int ndp);
    for (int k = 0; k < 512; k++)
      if (full_scale_beat(out_mem[ndp_out_base[ndp] + k][255:0]))
        return k;
    return -1;
  endfunction

  task automatic expect_output(input int tag);
    out_item_t item;
    int n;
    n = tag_ndp[tag];
    for (int k = 0; k < 512; k++) begin
      item.tag = 16'(tag);
      item.tone = 10'(k);
      item.data = out_mem[ndp_out_base[n] + k][256:0];
      expected_queue.push_back(item);
    end
  endtask

  task automatic compare_beat(input out_item_t expected, input logic [256:0] got);
    int tag;
    int tone;
    tag = int'(expected.tag);
    tone = int'(expected.tone);
    if (got !== expected.data) begin
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 4; s++)
          if (got[32 * (4 * c + s) +: 32] !== expected.data[32 * (4 * c + s) +: 32])
            error($sformatf("m_axis %s beat %0d (out.hex line %0d) tone %0d%s stream %0d chain %0d: expected %08h got %08h",
                            tag_name(tag), tone, ndp_out_base[tag_ndp[tag]] - ndp_out_base[case_first[ndp_case[tag_ndp[tag]]]] + tone + 1,
                            tone, pick(is_pilot(tone), " (pilot)", ""), s, c,
                            expected.data[32 * (4 * c + s) +: 32], got[32 * (4 * c + s) +: 32]));
      if (got[256] !== expected.data[256])
        error($sformatf("m_axis %s beat %0d tone %0d: tlast expected %0d got %b", tag_name(tag), tone, tone, expected.data[256], got[256]));
    end
    if (is_pilot(tone))
      pilots_checked++;
  endtask

  initial forever begin
    @(negedge clk);

    // stalled beat held
    if (out_held && checking && rst_n === 1'b1 && core_reset_count == out_held_resets)
      if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== out_held_data)
        error($sformatf("m_axis: stalled beat withdrawn or changed (tvalid %b)", m_axis_tvalid));

    if (!checking)
      m_axis_tready = 1'b0;
    else if (out_stall)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = random_output(100) < out_ready_percent;

    if (checking && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
      error("m_axis_tvalid is unknown");

    out_held = 1'b0;
    if (checking && m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) begin
        out_item_t expected;
        out_accepted++;
        if (expected_queue.size() == 0)
          error($sformatf("m_axis: unexpected beat (tlast %b, tdata[31:0] %08h)", m_axis_tlast, m_axis_tdata[31:0]));
        else begin
          expected = expected_queue.pop_front();
          if (expected.tone == 0)
            fs_seen = 1'b0;
          if (full_scale_beat(m_axis_tdata))
            fs_seen = 1'b1;
          compare_beat(expected, {m_axis_tlast, m_axis_tdata});
          if (expected.tone == 511)
            tag_out_last[expected.tag] = clk_cycle + 1;
        end
      end else begin
        out_held = 1'b1;
        out_held_data = {m_axis_tlast, m_axis_tdata};
        out_held_resets = core_reset_count;
      end
    end
  end

  function automatic int pending_beats(input int tag);
    int count;
    count = 0;
    foreach (expected_queue[i])
      if (int'(expected_queue[i].tag) == tag)
        count++;
    return count;
  endfunction

  // outputs in reset
  int core_low_edges = 0;
  int core_since_release = 1000;
  int core_last_low = 0;
  int apb_low_edges = 0;
  int apb_since_release = 1000;
  int apb_last_low = 0;
  int apb_reset_count = 0;
  int core_reported = -1;
  int apb_reported = -1;

  initial forever begin
    @(negedge rst_n);
    core_reset_count++;
    core_low_edges = 0;
  end

  initial forever begin
    @(posedge rst_n);
    core_last_low = core_low_edges;
    core_since_release = 0;
  end

  initial forever begin
    @(negedge presetn);
    apb_reset_count++;
    apb_low_edges = 0;
  end

  initial forever begin
    @(posedge presetn);
    apb_last_low = apb_low_edges;
    apb_since_release = 0;
  end

  initial forever begin
    @(posedge clk);
    if (rst_n === 1'b0)
      core_low_edges++;
    else if (core_since_release < 1000)
      core_since_release++;
  end

  initial forever begin
    @(posedge pclk);
    if (presetn === 1'b0)
      apb_low_edges++;
    else if (apb_since_release < 1000)
      apb_since_release++;
  end

  // The reset synchronizers take three edges each way, so we judge from the fifth edge in reset to the second after release.
  // In test mode the reset comes straight from the pin, so we judge from the second edge until the release.
  initial forever begin
    @(negedge clk);
    if ((rst_n === 1'b0 && core_low_edges >= (test_mode ? 2 : 5))
        || (rst_n === 1'b1 && !test_mode && core_since_release <= 2 && core_last_low >= 5)) begin
      if ((s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) && core_reported != core_reset_count) begin
        core_reported = core_reset_count;
        error($sformatf("core reset %0d: s_axis_tready %b, m_axis_tvalid %b, expected both low %0d edge(s) %s",
                        core_reset_count, s_axis_tready, m_axis_tvalid,
                        rst_n ? core_since_release : core_low_edges, pick(rst_n, "after release", "into reset")));
      end
    end else if (checking && rst_n === 1'b1 && (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1))
      error("s_axis_tready is unknown");
  end

  initial forever begin
    @(negedge pclk);
    if ((presetn === 1'b0 && apb_low_edges >= (test_mode ? 2 : 4))
        || (presetn === 1'b1 && apb_since_release <= 2 && apb_last_low >= (test_mode ? 2 : 4))) begin
      if ((pready !== 1'b0 || irq !== 1'b0) && apb_reported != apb_reset_count) begin
        apb_reported = apb_reset_count;
        error($sformatf("APB reset %0d: pready %b, irq %b, expected both low %0d edge(s) %s",
                        apb_reset_count, pready, irq,
                        presetn ? apb_since_release : apb_low_edges, pick(presetn, "after release", "into reset")));
      end
    end else if (checking && presetn === 1'b1 && ((pready !== 1'b0 && pready !== 1'b1) || (irq !== 1'b0 && irq !== 1'b1)))
      error($sformatf("pready %b or irq %b is unknown", pready, irq));
  end

  // APB master
  realtime apb_idle_at = -1.0;

  function automatic string reg_name(input logic [7:0] addr);
    case (addr)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_IRQ: return "IRQ";
      REG_LTF_COUNT: return "LTF_COUNT";
      8'h10, 8'h14, 8'h18, 8'h1C: return $sformatf("CSD%0d", (addr - REG_CSD0) / 4);
      REG_WINDOW: return "WINDOW";
      REG_NDP_CYCLES: return "NDP_CYCLES";
      REG_LANE_CYCLES: return "LANE_CYCLES";
      REG_ID: return "ID";
      default:
        if (addr >= REG_LTF_SIGN0 && addr <= 8'h7C)
          return $sformatf("LTF_SIGN%0d", (addr - REG_LTF_SIGN0) / 4);
        else
          return $sformatf("unmapped 0x%02h", addr);
    endcase
  endfunction

  // Every task call is inlined by Verilator, so one process runs all APB accesses and callers only post a request.
  bit          apb_request = 1'b0;
  bit          apb_write = 1'b0;
  logic [7:0]  apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  bit          apb_immediate = 1'b0;
  bit          apb_check = 1'b0;
  bit          apb_refused = 1'b0;
  logic [31:0] apb_expected = '0;
  logic [31:0] apb_mask = '0;
  logic [31:0] apb_rdata = '0;
  logic        apb_slverr = 1'b0;
  bit          apb_aborted = 1'b0;
  logic        apb_irq_setup = 1'b0;
  logic        apb_irq_access = 1'b0;

  // Setup is driven at a falling edge, or at once when a reset has just ended, so that the next rising edge takes it.
  task automatic apb_transfer();
    int waits;
    apb_rdata = '0;
    apb_slverr = 1'b0;
    apb_aborted = 1'b0;
    if (!apb_immediate && $realtime != apb_idle_at)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_write;
    paddr = apb_addr;
    pwdata = apb_write ? apb_wdata : 32'(random_control(32'h7fff_ffff));
    apb_irq_setup = irq;
    @(posedge pclk);
    @(negedge pclk);
    apb_irq_access = irq;
    if (presetn !== 1'b1) begin
      psel = 1'b0;
      apb_aborted = 1'b1;
      apb_idle_at = $realtime;
      return;
    end
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        psel = 1'b0;
        penable = 1'b0;
        apb_aborted = 1'b1;
        apb_idle_at = $realtime;
        return;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of %s: pready low for %0d pclk cycles", pick(apb_write, "write", "read"), reg_name(apb_addr), waits));
    end
    apb_rdata = prdata;
    apb_slverr = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'(random_control(2));
    paddr = 8'(random_control(256));
    pwdata = 32'(random_control(32'h7fff_ffff));
    apb_idle_at = $realtime;
  endtask

  task automatic full_scale_observe();
    if (apb_write && apb_addr == REG_CTRL && apb_wdata[0] && apb_slverr !== 1'b1) begin
      if (fs_open) begin
        fs_restart_valid = !fs_unresolved;
        fs_restart_seen = fs_seen;
        fs_unresolved = 1'b1;
        fs_known = 1'b0;
      end
      fs_open = 1'b1;
    end else if (!apb_write && apb_addr == REG_STATUS && !apb_aborted && apb_slverr === 1'b0) begin
      if (fs_open && apb_rdata[1:0] === 2'b10) begin
        fs_open = 1'b0;
        fs_unresolved = 1'b0;
        if (apb_rdata[3:2] === 2'd0) begin
          fs_expected = fs_seen;
          fs_known = 1'b1;
        end else if (apb_rdata[3:2] === 2'd1) begin
          fs_expected = 1'b0;
          fs_known = 1'b1;
        end
      end
      if (!fs_known)
        fs_unjudged++;
      else begin
        fs_checks++;
        if (fs_expected)
          fs_set++;
        if (apb_rdata[4] !== fs_expected)
          error($sformatf("STATUS %08h: FULL_SCALE %b, expected %0d", apb_rdata, apb_rdata[4], fs_expected));
      end
    end
  endtask

  initial forever begin
    wait (apb_request);
    apb_transfer();
    full_scale_observe();
    if (apb_check) begin
      if (apb_aborted)
        error($sformatf("APB %s of %s aborted by the APB reset", pick(apb_write, "write", "read"), reg_name(apb_addr)));
      else if (apb_slverr !== apb_refused)
        error($sformatf("APB %s %s%s: pslverr expected %0d got %b", pick(apb_write, "write", "read"), reg_name(apb_addr),
                        apb_write ? $sformatf(" = %08h", apb_wdata) : "", apb_refused, apb_slverr));
      else if ((apb_rdata & apb_mask) !== (apb_expected & apb_mask))
        error($sformatf("APB read %s: expected %08h (mask %08h) got %08h", reg_name(apb_addr), apb_expected, apb_mask, apb_rdata));
    end
    apb_request = 1'b0;
  end

  task automatic apb_call(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit check, input bit refused,
                          input logic [31:0] expected, input logic [31:0] mask, input bit immediate);
    wait (!apb_request);
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_check = check;
    apb_refused = refused;
    apb_expected = expected;
    apb_mask = mask;
    apb_immediate = immediate;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input bit refused = 1'b0, input bit immediate = 1'b0);
    apb_call(1'b1, addr, data, 1'b1, refused, '0, '0, immediate);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input bit refused = 1'b0, input bit immediate = 1'b0);
    apb_call(1'b0, addr, '0, 1'b1, refused, '0, '0, immediate);
    data = apb_rdata;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff,
                            input bit refused = 1'b0, input bit immediate = 1'b0);
    apb_call(1'b0, addr, '0, 1'b1, refused, expected, mask, immediate);
  endtask

  task automatic start(input bit refused = 1'b0);
    reg_write(REG_CTRL, 32'h1, refused);
  endtask

  task automatic enable_irq();
    reg_write(REG_IRQ, 32'h2);
    irq_enabled = 1'b1;
  endtask

  // operation bodies
  task automatic first_access_body();
    logic [31:0] data;
    reg_read(REG_ID, data, 1'b0, 1'b1);
    if ((data & 32'hffff_fff0) !== ID_BASE)
      error($sformatf("ID %08h read in the first cycle after a reset, expected %08h with LANES in bits [3:0]", data, ID_BASE));
  endtask

  // After an APB reset only the registers that differ from their reset values need a write.
  task automatic program_body(input int ndp, input bit changed_only = 1'b0);
    if (!changed_only || ndp_word(ndp, 0) != 32'h1)
      reg_write(REG_LTF_COUNT, ndp_word(ndp, 0));
    for (int i = 0; i < 4; i++)
      if (!changed_only || ndp_word(ndp, 1 + i) != 32'h0)
        reg_write(8'(REG_CSD0 + 4 * i), ndp_word(ndp, 1 + i));
    if (!changed_only || ndp_word(ndp, 5) != WINDOW_DEFAULT)
      reg_write(REG_WINDOW, ndp_word(ndp, 5));
    for (int i = 0; i < 16; i++)
      if (!changed_only || ndp_word(ndp, 6 + i) != 32'h0)
        reg_write(8'(REG_LTF_SIGN0 + 4 * i), ndp_word(ndp, 6 + i));
  endtask

  task automatic wait_irq_body(input string what, input int limit);
    int count;
    count = 0;
    while (irq !== 1'b1) begin
      @(negedge clk);
      count++;
      if (count > limit)
        fail($sformatf("%s: no interrupt after %0d clk cycles (%0d output and %0d input beat(s) outstanding)",
                       what, limit, expected_queue.size(), in_queue.size() + int'(in_current_valid)));
    end
  endtask

  task automatic wait_pending_body(input string what, input int limit_pclk);
    logic [31:0] data;
    int count;
    count = 0;
    data = '0;
    while (data[0] !== 1'b1) begin
      pclk_cycles(4);
      reg_read(REG_IRQ, data);
      count += 6;
      if (irq !== 1'b0 && !irq_enabled)
        error($sformatf("%s: irq high with IRQ.ENABLE clear", what));
      if (count > limit_pclk)
        fail($sformatf("%s: IRQ.PENDING not set after %0d pclk cycles", what, limit_pclk));
    end
  endtask

  task automatic wait_done_body(input string what, input int limit);
    if (irq_enabled)
      wait_irq_body(what, limit);
    else
      wait_pending_body(what, limit / 7 + 10);
  endtask

  task automatic clear_pending_body(input string what);
    reg_write(REG_IRQ, {30'b0, irq_enabled, 1'b1});
    pclk_cycles(3);
    if (irq !== 1'b0)
      error($sformatf("%s: irq still high three pclk cycles after IRQ.PENDING was cleared", what));
    reg_expect(REG_IRQ, {30'b0, irq_enabled, 1'b0});
  endtask

  // NDP_CYCLES must match our own count up to a fixed latency offset, the same for every NDP of a run.
  bit     offset_known = 1'b0;
  longint cycle_offset = 0;
  longint worst_ndp_cycles = 0;
  longint worst_lane_cycles = 0;
  int     ndps_checked = 0;
  bit     keep_pending = 1'b0;

  task automatic check_cycles_body(input int tag);
    logic [31:0] ndp_cycles;
    logic [31:0] lane_cycles;
    longint measured;
    reg_read(REG_NDP_CYCLES, ndp_cycles);
    reg_read(REG_LANE_CYCLES, lane_cycles);
    if (tag_in_last[tag] < 0 || tag_out_last[tag] < 0) begin
      error($sformatf("%s: last input or output beat not seen", tag_name(tag)));
      return;
    end
    measured = tag_out_last[tag] - tag_in_last[tag];
    if (!offset_known) begin
      offset_known = 1'b1;
      cycle_offset = longint'(ndp_cycles) - measured;
      if (cycle_offset < -3 || cycle_offset > 3)
        error($sformatf("%s: NDP_CYCLES %0d, bench measured %0d", tag_name(tag), ndp_cycles, measured));
    end else if (longint'(ndp_cycles) - measured != cycle_offset)
      error($sformatf("%s: NDP_CYCLES %0d, bench measured %0d, offset %0d differs from the earlier %0d",
                      tag_name(tag), ndp_cycles, measured, longint'(ndp_cycles) - measured, cycle_offset));
    if (lane_cycles != LANE_PAIR_CYCLES)
      error($sformatf("%s: LANE_CYCLES %0d, expected %0d for every stream pair", tag_name(tag), lane_cycles, LANE_PAIR_CYCLES));
    if (measured > worst_ndp_cycles)
      worst_ndp_cycles = measured;
    if (longint'(lane_cycles) > worst_lane_cycles)
      worst_lane_cycles = longint'(lane_cycles);
    ndps_checked++;
    note($sformatf("%s: %0d cycles from the last input tone to the last output beat (NDP_CYCLES %0d), LANE_CYCLES %0d",
             tag_name(tag), measured, ndp_cycles, lane_cycles));
  endtask

  // Reads STATUS and IRQ after a done and clears the interrupt. A negative discard count is not checked.
  task automatic check_done_body(input int tag, input int error_code, input int discards_expected, output int discards);
    logic [31:0] status;
    string what;
    what = tag >= 0 ? tag_name(tag) : "NDP";
    reg_read(REG_STATUS, status);
    discards = int'(status[31:16]);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[3:2] !== 2'(error_code))
      error($sformatf("%s: STATUS %08h, expected BUSY 0, DONE 1, ERROR %0d", what, status, error_code));
    if (discards_expected >= 0 && discards != discards_expected)
      error($sformatf("%s: STATUS.DISCARDS %0d, expected %0d", what, discards, discards_expected));
    if (tag >= 0 && error_code == 0) begin
      if (pending_beats(tag) != 0)
        error($sformatf("%s: done with %0d output beat(s) outstanding", what, pending_beats(tag)));
      check_cycles_body(tag);
    end
    reg_expect(REG_IRQ, {30'b0, irq_enabled, 1'b1});
    if (!keep_pending)
      clear_pending_body(what);
  endtask

  task automatic run_ndp_body(input int ndp, input int discards_expected);
    int tag;
    int discards;
    new_tag(ndp, tag);
    program_body(ndp);
    expect_output(tag);
    if (random_control(2) == 0) begin
      send_input(tag);
      start();
    end else begin
      start();
      send_input(tag);
    end
    wait_done_body(tag_name(tag), DONE_WAIT_LIMIT);
    check_done_body(tag, 0, discards_expected, discards);
  endtask

  task automatic good_ndp_body(input int ndp, input bit input_queued, input int tag_in, output int discards);
    int tag;
    if (input_queued)
      tag = tag_in;
    else
      new_tag(ndp, tag);
    program_body(ndp);
    expect_output(tag);
    start();
    if (!input_queued)
      send_input(tag);
    wait_done_body(tag_name(tag), DONE_WAIT_LIMIT);
    check_done_body(tag, 0, -1, discards);
  endtask

  // The last beat waits long enough that a done raised before it would be seen.
  task automatic stall_at_body(input int tone, input int cycles, input bit check_busy);
    logic [31:0] status;
    int count;
    count = 0;
    while (!(expected_queue.size() > 0 && int'(expected_queue[0].tone) == tone && m_axis_tvalid === 1'b1)) begin
      @(negedge clk);
      count++;
      if (count > DONE_WAIT_LIMIT)
        fail($sformatf("m_axis: tone %0d not presented after %0d cycles", tone, DONE_WAIT_LIMIT));
    end
    out_stall = 1'b1;
    clk_cycles(cycles / 2);
    if (check_busy) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0)
        error($sformatf("backpressure: STATUS %08h while the last beat waits, expected BUSY 1 and DONE 0", status));
      if (irq !== 1'b0)
        error("backpressure: interrupt raised while the last beat waits");
    end
    clk_cycles(cycles / 2);
    out_stall = 1'b0;
  endtask

  // A core reset over a handshake ends with ERROR 2, or with allowed_other when the done was recorded first.
  task automatic reset_outcome_body(input string what, input int allowed_other, output int code);
    logic [31:0] status;
    logic [31:0] irq_register;
    wait_irq_body(what, OUTCOME_WAIT_LIMIT);
    reg_read(REG_STATUS, status);
    code = int'(status[3:2]);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || !(code == 2 || code == allowed_other))
      error($sformatf("%s: STATUS %08h, expected BUSY 0, DONE 1, ERROR 2%s", what, status,
                      allowed_other >= 0 ? $sformatf(" or %0d", allowed_other) : ""));
    reg_write(REG_IRQ, {30'b0, irq_enabled, 1'b1});
    pclk_cycles(6);
    reg_read(REG_IRQ, irq_register);
    reg_read(REG_STATUS, status);
    if (irq_register[0] !== 1'b0 || status[0] !== 1'b0 || irq !== 1'b0)
      error($sformatf("%s: IRQ %08h, STATUS %08h, irq %b after the interrupt was cleared, expected no second outcome",
                      what, irq_register, status, irq));
  endtask

  // START is written back to back from before the done until it is accepted. irq follows PENDING by one
  // pclk cycle, so an irq that rises on the accepted setup edge shows that START took effect in the first
  // cycle after DONE was set. A miss moves the next polling by one cycle.
  int restart_hits = 0;
  int restart_misses = 0;
  bit restart_shift = 1'b0;

  task automatic earliest_start_body(input string what);
    int tries;
    bit accepted;
    if (restart_shift)
      pclk_cycles(1);
    tries = 0;
    accepted = 1'b0;
    while (!accepted) begin
      apb_call(1'b1, REG_CTRL, 32'h1, 1'b0, 1'b0, '0, '0, 1'b0);
      accepted = !apb_aborted && apb_slverr === 1'b0;
      tries++;
      if (tries > OUTCOME_WAIT_LIMIT / 2)
        fail($sformatf("%s: START refused %0d times after the done", what, tries));
    end
    if (apb_irq_setup === 1'b0 && apb_irq_access === 1'b1)
      restart_hits++;
    else begin
      restart_misses++;
      restart_shift = !restart_shift;
    end
    note($sformatf("%s: START accepted at attempt %0d, %s cycle after DONE", what, tries,
                   pick(apb_irq_setup === 1'b0 && apb_irq_access === 1'b1, "in the first", "after the first")));
  endtask

  // The START that follows a done at once clears DONE and ERROR, so we check the rest of that done here.
  task automatic check_restart_body(input int tag, input bit format_error, input int discards_expected);
    logic [31:0] status;
    logic [31:0] ndp_cycles;
    logic [31:0] lane_cycles;
    if (fs_unresolved && fs_restart_valid) begin
      fs_unresolved = 1'b0;
      fs_expected = format_error ? 1'b0 : fs_restart_seen;
      fs_known = 1'b1;
    end
    reg_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0001)
      error($sformatf("%s: STATUS %08h after the next START, expected BUSY 1, DONE 0, ERROR 0", tag_name(tag), status));
    if (int'(status[31:16]) != discards_expected)
      error($sformatf("%s: STATUS.DISCARDS %0d, expected %0d", tag_name(tag), status[31:16], discards_expected));
    if (format_error) begin
      reg_read(REG_NDP_CYCLES, ndp_cycles);
      reg_read(REG_LANE_CYCLES, lane_cycles);
      if (ndp_cycles !== 32'h0 || lane_cycles !== 32'h0)
        error($sformatf("%s: NDP_CYCLES %0d and LANE_CYCLES %0d after a format error, expected 0", tag_name(tag), ndp_cycles, lane_cycles));
    end else begin
      if (pending_beats(tag) != 0)
        error($sformatf("%s: done with %0d output beat(s) outstanding", tag_name(tag), pending_beats(tag)));
      check_cycles_body(tag);
    end
    reg_expect(REG_IRQ, {30'b0, irq_enabled, 1'b1});
    clear_pending_body(tag_name(tag));
  endtask

  // operation service, for the same reason as the APB service
  typedef enum int {
    OP_LOAD,
    OP_PROGRAM,
    OP_FIRST_ACCESS,
    OP_WAIT_IRQ,
    OP_WAIT_PENDING,
    OP_WAIT_DONE,
    OP_CLEAR_PENDING,
    OP_CHECK_DONE,
    OP_RUN_NDP,
    OP_GOOD_NDP,
    OP_STALL_AT,
    OP_RESET_OUTCOME,
    OP_EARLIEST_START,
    OP_CHECK_RESTART
  } operation_t;

  bit         op_request = 1'b0;
  operation_t op_code = OP_LOAD;
  int         op_arg0 = 0;
  int         op_arg1 = 0;
  int         op_arg2 = 0;
  string      op_text = "";
  int         op_result = 0;

  initial forever begin
    wait (op_request);
    case (op_code)
      OP_LOAD: load_case_body(op_text, op_result);
      OP_PROGRAM: program_body(op_arg0, op_arg1 != 0);
      OP_FIRST_ACCESS: first_access_body();
      OP_WAIT_IRQ: wait_irq_body(op_text, op_arg0);
      OP_WAIT_PENDING: wait_pending_body(op_text, op_arg0);
      OP_WAIT_DONE: wait_done_body(op_text, op_arg0);
      OP_CLEAR_PENDING: clear_pending_body(op_text);
      OP_CHECK_DONE: check_done_body(op_arg0, op_arg1, op_arg2, op_result);
      OP_RUN_NDP: run_ndp_body(op_arg0, op_arg1);
      OP_GOOD_NDP: good_ndp_body(op_arg0, op_arg1 != 0, op_arg2, op_result);
      OP_STALL_AT: stall_at_body(op_arg0, op_arg1, op_arg2 != 0);
      OP_RESET_OUTCOME: reset_outcome_body(op_text, op_arg0, op_result);
      OP_EARLIEST_START: earliest_start_body(op_text);
      OP_CHECK_RESTART: check_restart_body(op_arg0, op_arg1 != 0, op_arg2);
      default: fail("unknown operation");
    endcase
    op_request = 1'b0;
  end

  task automatic operation(input operation_t code, input int a = 0, input int b = 0, input int c = 0, input string text = "");
    wait (!op_request);
    op_code = code;
    op_arg0 = a;
    op_arg1 = b;
    op_arg2 = c;
    op_text = text;
    op_request = 1'b1;
    wait (!op_request);
  endtask

  task automatic load_case(input string name, output int first);
    operation(OP_LOAD, 0, 0, 0, name);
    first = op_result;
  endtask

  task automatic program_ndp(input int ndp, input bit changed_only = 1'b0);
    operation(OP_PROGRAM, ndp, int'(changed_only));
  endtask

  task automatic first_access();
    operation(OP_FIRST_ACCESS);
  endtask

  task automatic wait_irq(input string what, input int limit = DONE_WAIT_LIMIT);
    operation(OP_WAIT_IRQ, limit, 0, 0, what);
  endtask

  task automatic wait_pending(input string what, input int limit_pclk = DONE_WAIT_LIMIT / 7);
    operation(OP_WAIT_PENDING, limit_pclk, 0, 0, what);
  endtask

  task automatic wait_done(input string what, input int limit = DONE_WAIT_LIMIT);
    operation(OP_WAIT_DONE, limit, 0, 0, what);
  endtask

  task automatic clear_pending(input string what);
    operation(OP_CLEAR_PENDING, 0, 0, 0, what);
  endtask

  task automatic check_done(input int tag, input int error_code, input int discards_expected, output int discards);
    operation(OP_CHECK_DONE, tag, error_code, discards_expected);
    discards = op_result;
  endtask

  task automatic run_ndp(input int ndp, input int discards_expected = 0);
    operation(OP_RUN_NDP, ndp, discards_expected);
  endtask

  task automatic good_ndp(input int ndp, output int discards, input bit input_queued = 1'b0, input int tag_in = -1);
    operation(OP_GOOD_NDP, ndp, int'(input_queued), tag_in);
    discards = op_result;
  endtask

  task automatic stall_at(input int tone, input int cycles, input bit check_busy);
    operation(OP_STALL_AT, tone, cycles, int'(check_busy));
  endtask

  task automatic reset_outcome(input string what, input int allowed_other, output int code);
    operation(OP_RESET_OUTCOME, allowed_other, 0, 0, what);
    code = op_result;
  endtask

  task automatic earliest_start(input string what);
    operation(OP_EARLIEST_START, 0, 0, 0, what);
  endtask

  task automatic check_restart(input int tag, input bit format_error, input int discards_expected);
    operation(OP_CHECK_RESTART, tag, int'(format_error), discards_expected);
  endtask

  task automatic run_case(input string name);
    int first;
    load_case(name, first);
    for (int j = 0; j < count_of(name); j++)
      run_ndp(first + j);
  endtask

  // resets
  task automatic random_phase();
    #(real'(random_control(1000)) * clk_ns / 1000.0);
  endtask

  // A core reset flushes the stimulus with it, and the expected beats of the aborted NDP go at release.
  task automatic reset_pulse(input bit core, input bit apb, input real length_ns = 20.0);
    if (core) begin
      rst_n = 1'b0;
      flush_input();
    end
    if (apb) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end
    #(length_ns);
    if (core) begin
      expected_queue.delete();
      rst_n = 1'b1;
    end
    if (apb) begin
      irq_enabled = 1'b0;
      presetn = 1'b1;
    end
  endtask

  // tests
  task automatic test_workload();
    int first;
    int count;
    int tags [NDP_DEPTH];
    int discards;
    load_case("workload", first);
    count = count_of("workload");
    enable_irq();
    in_gap_percent = 0;
    out_ready_percent = 100;
    for (int j = 0; j < count; j++) begin
      new_tag(first + j, tags[j]);
      send_input(tags[j]);
    end
    for (int j = 0; j < count; j++) begin
      program_ndp(first + j);
      expect_output(tags[j]);
      start();
      wait_done(tag_name(tags[j]));
      check_done(tags[j], 0, 0, discards);
    end
    if (ndps_checked != count)
      error($sformatf("workload: %0d of %0d NDPs checked", ndps_checked, count));
    note($sformatf("FIGURE ndp_cycles %0d", worst_ndp_cycles));
    note($sformatf("FIGURE lane_cycles %0d", worst_lane_cycles));
  endtask

  task automatic test_ltf();
    enable_irq();
    in_gap_percent = 25;
    out_ready_percent = 70;
    run_case("ltf1");
    run_case("ltf2");
    in_gap_percent = 5;
    out_ready_percent = 90;
    run_case("ltf4");
  endtask

  task automatic test_window();
    enable_irq();
    in_gap_percent = 10;
    out_ready_percent = 85;
    run_case("window");
  endtask

  task automatic test_twotap();
    enable_irq();
    in_gap_percent = 40;
    out_ready_percent = 60;
    run_case("twotap");
  endtask

  task automatic test_pilots();
    int ndps;
    enable_irq();
    in_gap_percent = 0;
    out_ready_percent = 100;
    run_case("flat");
    run_case("streams");
    ndps = count_of("flat") + count_of("streams");
    if (pilots_checked != 16 * ndps)
      error($sformatf("pilots: %0d pilot tones compared, expected %0d", pilots_checked, 16 * ndps));
    else
      note($sformatf("pilots: %0d pilot tones compared", pilots_checked));
  endtask

  task automatic test_backpressure();
    int first4;
    int first2;
    int tag;
    int discards;
    load_case("ltf4", first4);
    load_case("ltf2", first2);
    enable_irq();

    // long stalls and the last beat
    in_gap_percent = 10;
    out_ready_percent = 50;
    new_tag(first4, tag);
    program_ndp(first4);
    expect_output(tag);
    start();
    send_input(tag);
    stall_at(100, 1500, 1'b0);
    stall_at(511, 1500, 1'b1);

    // ready low through the done
    while (pending_beats(tag) != 0)
      @(negedge clk);
    out_stall = 1'b1;
    wait_done(tag_name(tag));
    check_done(tag, 0, 0, discards);
    new_tag(first2, tag);
    program_ndp(first2);
    expect_output(tag);
    start();
    send_input(tag);
    while (m_axis_tvalid !== 1'b1)
      @(negedge clk);
    clk_cycles(2000);
    out_stall = 1'b0;
    out_ready_percent = 60;
    wait_done(tag_name(tag));
    check_done(tag, 0, 0, discards);
  endtask

  // Each malformed NDP is followed by a good one, and DISCARDS of the two add up to the beats dropped in between.
  task automatic check_discard_sum(input string what, input int first, input int second, input int expected);
    if (first + second != expected)
      error($sformatf("format %s: DISCARDS %0d + %0d, expected %0d in total", what, first, second, expected));
  endtask

  task automatic test_format();
    int one;
    int two;
    int tag;
    int next;
    int bad;
    int good;
    logic [66:0] beat;
    load_case("ltf1", one);
    load_case("ltf2", two);
    enable_irq();
    in_gap_percent = 10;
    out_ready_percent = 90;

    // extra symbol
    new_tag(one, tag);
    program_ndp(one);
    expect_output(tag);
    start();
    send_input(tag);
    for (int i = 0; i < 512; i++) begin
      beat = stored_beat(one, i);
      beat[65:64] = 2'd1;
      push_beat(beat, 0, 1'b0);
    end
    wait_done(tag_name(tag));
    check_done(tag, 0, -1, bad);
    good_ndp(one, good);
    check_discard_sum("extra symbol", bad, good, 512);

    // stray beats while armed
    new_tag(one, tag);
    program_ndp(one);
    expect_output(tag);
    start();
    for (int i = 412; i < 512; i++)
      push_beat(stored_beat(two, 512 + i), 0, 1'b0);
    send_input(tag);
    wait_done(tag_name(tag));
    check_done(tag, 0, 100, good);

    // wrong symbol index
    new_tag(two, tag);
    program_ndp(two);
    start();
    for (int i = 0; i < 1024; i++) begin
      beat = stored_beat(two, i);
      if (i >= 512)
        beat[65:64] = 2'd3;
      push_beat(beat, tag, 1'b0);
    end
    wait_done("format wrong symbol index");
    check_done(tag, 1, -1, bad);
    good_ndp(one, good);
    check_discard_sum("wrong symbol index", bad, good, 512);

    // early tlast
    new_tag(one, tag);
    program_ndp(one);
    start();
    for (int i = 0; i < 300; i++) begin
      beat = stored_beat(one, i);
      beat[66] = i == 299;
      push_beat(beat, tag, 1'b0);
    end
    wait_done("format early tlast");
    check_done(tag, 1, -1, bad);
    good_ndp(one, good);
    check_discard_sum("early tlast", bad, good, 1);

    // missing tlast
    new_tag(one, tag);
    program_ndp(one);
    start();
    for (int i = 0; i < 512; i++) begin
      beat = stored_beat(one, i);
      beat[66] = 1'b0;
      push_beat(beat, tag, 1'b0);
    end
    for (int i = 0; i < 512; i++)
      push_beat(stored_beat(one, i), tag, 1'b0);
    wait_done("format missing tlast");
    check_done(tag, 1, -1, bad);
    good_ndp(one, good);
    check_discard_sum("missing tlast", bad, good, 513);

    // four symbols for LTF count 2
    new_tag(two, tag);
    program_ndp(two);
    expect_output(tag);
    start();
    send_input(tag);
    for (int i = 0; i < 1024; i++) begin
      beat = stored_beat(two, i);
      beat[65:64] = beat[65:64] + 2'd2;
      push_beat(beat, 0, 1'b0);
    end
    wait_done(tag_name(tag));
    check_done(tag, 0, -1, bad);
    good_ndp(one, good);
    check_discard_sum("four symbols for LTF count 2", bad, good, 1024);

    // truncated NDP, next one kept
    new_tag(two, tag);
    new_tag(one, next);
    program_ndp(two);
    start();
    for (int i = 0; i < 512; i++)
      push_beat(stored_beat(two, i), tag, 1'b0);
    send_input(next);
    wait_done("format truncated NDP");
    check_done(tag, 1, -1, bad);
    good_ndp(one, good, 1'b1, next);
    check_discard_sum("truncated NDP", bad, good, 0);

    // core reset in mid-capture
    new_tag(one, tag);
    new_tag(one, next);
    program_ndp(one);
    start();
    send_input(tag);
    wait_accepted(in_accepted + 200 + random_control(100));
    random_phase();
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        clk_cycles(6);
        send_input(next);
      end
    join
    wait_done("format core reset in mid-capture");
    check_done(-1, 2, -1, bad);
    good_ndp(one, good, 1'b1, next);
    if (good != 0)
      error($sformatf("format core reset in mid-capture: DISCARDS %0d of the next NDP, expected 0", good));
  endtask

  task automatic test_apb();
    int one;
    int tag;
    int discards;
    logic [31:0] data;
    logic [31:0] lanes;
    logic [7:0] unmapped [7];
    logic [31:0] bad_counts [5];
    unmapped = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h80, 8'hC4, 8'hFC};
    bad_counts = '{0, 3, 5, 6, 7};
    load_case("ltf1", one);

    // reset values
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IRQ, 32'h0);
    reg_expect(REG_LTF_COUNT, 32'h1);
    for (int i = 0; i < 4; i++)
      reg_expect(8'(REG_CSD0 + 4 * i), 32'h0);
    reg_expect(REG_WINDOW, WINDOW_DEFAULT);
    reg_expect(REG_NDP_CYCLES, 32'h0);
    reg_expect(REG_LANE_CYCLES, 32'h0);
    for (int i = 0; i < 16; i++)
      reg_expect(8'(REG_LTF_SIGN0 + 4 * i), 32'h0);
    reg_read(REG_ID, data);
    lanes = data & 32'hf;
    if ((data & 32'hffff_fff0) !== ID_BASE || lanes < 1 || lanes > 3)
      error($sformatf("ID %08h, expected %08h with LANES 1 to 3 in bits [3:0]", data, ID_BASE));
    if (irq !== 1'b0)
      error("irq high after reset");

    // field read-back
    reg_write(REG_LTF_COUNT, 32'hffff_fffb);
    reg_expect(REG_LTF_COUNT, 32'h3);
    for (int i = 0; i < 4; i++) begin
      reg_write(8'(REG_CSD0 + 4 * i), 32'hffff_fc00 | (32'h155 << i));
      reg_expect(8'(REG_CSD0 + 4 * i), (32'h155 << i) & 32'h3ff);
    end
    reg_write(REG_WINDOW, 32'hfc01_fe05);
    reg_expect(REG_WINDOW, 32'h0001_0005);
    reg_write(REG_WINDOW, 32'h0200_01ff);
    reg_expect(REG_WINDOW, 32'h0200_01ff);
    for (int i = 0; i < 16; i++) begin
      reg_write(8'(REG_LTF_SIGN0 + 4 * i), 32'ha5c3_0000 ^ (32'h1 << i) ^ (32'h0101_0101 * i));
      reg_expect(8'(REG_LTF_SIGN0 + 4 * i), 32'ha5c3_0000 ^ (32'h1 << i) ^ (32'h0101_0101 * i));
    end
    reg_write(REG_IRQ, 32'hffff_fffe);
    reg_expect(REG_IRQ, 32'h2);
    reg_write(REG_IRQ, 32'h0);
    reg_expect(REG_IRQ, 32'h0);

    // WINDOW length refusals
    reg_write(REG_WINDOW, 32'h0000_0011, 1'b1);
    reg_write(REG_WINDOW, 32'h0201_0011, 1'b1);
    reg_write(REG_WINDOW, 32'h03ff_0011, 1'b1);
    reg_expect(REG_WINDOW, 32'h0200_01ff);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff, 1'b1);
      reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, 1'b1);
    end

    // read-only registers
    reg_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    reg_write(REG_NDP_CYCLES, 32'hffff_ffff, 1'b1);
    reg_write(REG_LANE_CYCLES, 32'hffff_ffff, 1'b1);
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_NDP_CYCLES, 32'h0);
    reg_expect(REG_LANE_CYCLES, 32'h0);
    reg_expect(REG_ID, ID_BASE | lanes);

    // START with bad LTF counts
    new_tag(one, tag);
    send_input(tag);
    foreach (bad_counts[i]) begin
      reg_write(REG_LTF_COUNT, bad_counts[i]);
      start(1'b1);
      reg_expect(REG_STATUS, 32'h0);
    end
    clk_cycles(200);
    if (in_accepted > 2)
      error($sformatf("apb: %0d input beats taken with no NDP started", in_accepted));
    reg_expect(REG_IRQ, 32'h0);

    // refusals while busy
    program_ndp(one);
    expect_output(tag);
    start();
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
    start(1'b1);
    reg_write(REG_LTF_COUNT, 32'h2, 1'b1);
    reg_write(REG_CSD0 + 8'h8, 32'h3ff, 1'b1);
    reg_write(REG_WINDOW, 32'h0001_0000, 1'b1);
    reg_write(REG_LTF_SIGN0 + 8'h3c, ~ndp_word(one, 21), 1'b1);
    reg_write(REG_WINDOW, 32'h0000_0000, 1'b1);
    reg_expect(REG_LTF_COUNT, ndp_word(one, 0));
    reg_expect(REG_CSD0 + 8'h8, ndp_word(one, 3));
    reg_expect(REG_WINDOW, ndp_word(one, 5));
    reg_expect(REG_LTF_SIGN0 + 8'h3c, ndp_word(one, 21));
    wait_pending(tag_name(tag));
    if (irq !== 1'b0)
      error("apb: irq high with IRQ.ENABLE clear");
    reg_expect(REG_STATUS, 32'h2, 32'h0000_000f);
    reg_write(REG_IRQ, 32'h2);
    irq_enabled = 1'b1;
    pclk_cycles(3);
    if (irq !== 1'b1)
      error("apb: irq low with IRQ.PENDING and IRQ.ENABLE set");
    reg_write(REG_IRQ, 32'h2);
    reg_expect(REG_IRQ, 32'h3);
    check_done(tag, 0, 0, discards);

    // done interrupt
    new_tag(one, tag);
    expect_output(tag);
    start();
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
    if (irq !== 1'b0)
      error("apb: irq high after START");
    send_input(tag);
    wait_irq(tag_name(tag));
    if (pending_beats(tag) != 0)
      error($sformatf("apb: interrupt with %0d output beat(s) outstanding", pending_beats(tag)));
    keep_pending = 1'b1;
    check_done(tag, 0, 0, discards);
    keep_pending = 1'b0;

    // writes while busy, with the input held back so that the NDP cannot end
    new_tag(one, tag);
    expect_output(tag);
    start();
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
    reg_expect(REG_IRQ, 32'h3);
    reg_write(REG_IRQ, 32'h3);
    reg_expect(REG_IRQ, 32'h2);
    pclk_cycles(3);
    if (irq !== 1'b0)
      error("apb: irq high after IRQ.PENDING was cleared while busy");
    reg_write(REG_IRQ, 32'h0);
    irq_enabled = 1'b0;
    reg_expect(REG_IRQ, 32'h0);
    reg_write(REG_IRQ, 32'hffff_fffe);
    irq_enabled = 1'b1;
    reg_expect(REG_IRQ, 32'h2);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hffff_fffe);
    start(1'b1);
    reg_write(REG_LTF_COUNT, 32'h4, 1'b1);
    for (int i = 0; i < 4; i++)
      reg_write(8'(REG_CSD0 + 4 * i), ~ndp_word(one, 1 + i) & 32'h3ff, 1'b1);
    reg_write(REG_WINDOW, ndp_word(one, 5) ^ 32'h1, 1'b1);
    for (int i = 0; i < 16; i++)
      reg_write(8'(REG_LTF_SIGN0 + 4 * i), ~ndp_word(one, 6 + i), 1'b1);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
    send_input(tag);
    wait_irq(tag_name(tag));
    check_done(tag, 0, 0, discards);
    reg_expect(REG_LTF_COUNT, ndp_word(one, 0));
    for (int i = 0; i < 4; i++)
      reg_expect(8'(REG_CSD0 + 4 * i), ndp_word(one, 1 + i));
    reg_expect(REG_WINDOW, ndp_word(one, 5));
    for (int i = 0; i < 16; i++)
      reg_expect(8'(REG_LTF_SIGN0 + 4 * i), ndp_word(one, 6 + i));
    reg_expect(REG_CTRL, 32'h0);
  endtask

  task automatic test_resets();
    int one;
    int two;
    int tag;
    int next;
    int code;
    int discards;
    int count [4];
    int threshold;
    int latency;
    int sweep;
    int sweep_pclk;
    logic [31:0] data;
    logic [31:0] status;
    logic [66:0] bad_beat;
    longint schedule;
    string phase_names [5];
    phase_names = '{"the common phase", "derotation", "despread", "denoise", "readout"};
    load_case("ltf1", one);
    enable_irq();
    in_gap_percent = 10;
    out_ready_percent = 90;
    run_ndp(one);

    // core reset in mid-capture
    new_tag(one, tag);
    new_tag(one, next);
    program_ndp(one);
    expect_output(tag);
    start();
    send_input(tag);
    wait_accepted(in_accepted + 100 + random_control(300));
    random_phase();
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        clk_cycles(6);
        send_input(next);
      end
    join
    reg_read(REG_STATUS, data, 1'b0, 1'b1);
    wait_done("core reset in mid-capture");
    check_done(-1, 2, -1, discards);
    good_ndp(one, discards, 1'b1, next);

    // core reset under backpressure
    new_tag(one, tag);
    new_tag(one, next);
    expect_output(tag);
    start();
    send_input(tag);
    threshold = 200 + random_control(100);
    while (pending_beats(tag) > threshold)
      @(negedge clk);
    out_stall = 1'b1;
    clk_cycles(300);
    if (m_axis_tvalid !== 1'b1)
      error("resets: m_axis_tvalid low while a beat waits");
    random_phase();
    in_pause = 1'b1;
    in_present_at_release = 1'b1;
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        clk_cycles(6);
        send_input(next);
      end
    join
    reg_read(REG_STATUS, data, 1'b0, 1'b1);
    clk_cycles(200);
    out_stall = 1'b0;
    wait_done("core reset during backpressure");
    check_done(-1, 2, -1, discards);
    good_ndp(one, discards, 1'b1, next);

    // APB reset during an NDP
    new_tag(one, tag);
    expect_output(tag);
    start();
    send_input(tag);
    wait_accepted(in_accepted + 150 + random_control(200));
    fork
      apb_call(1'b0, REG_STATUS, '0, 1'b0, 1'b0, '0, '0, 1'b0);
      begin
        pclk_cycles(1);
        #(real'(random_control(5000)) / 1000.0);
        reset_pulse(1'b0, 1'b1);
        first_access();
      end
    join
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
    reg_expect(REG_IRQ, 32'h0);
    reg_expect(REG_LTF_COUNT, 32'h1);
    reg_expect(REG_CSD0, 32'h0);
    reg_expect(REG_WINDOW, WINDOW_DEFAULT);
    reg_expect(REG_LTF_SIGN0 + 8'h3c, 32'h0);
    wait_pending(tag_name(tag));
    reg_expect(REG_STATUS, 32'h2, 32'h0000_000f);
    enable_irq();
    pclk_cycles(3);
    if (irq !== 1'b1)
      error("resets: no interrupt for the done recorded after the APB reset");
    check_done(tag, 0, 0, discards);

    // both resets in mid-traffic
    new_tag(one, tag);
    new_tag(one, next);
    program_ndp(one);
    expect_output(tag);
    start();
    send_input(tag);
    wait_accepted(in_accepted + 50 + random_control(400));
    random_phase();
    in_pause = 1'b1;
    in_present_at_release = 1'b1;
    fork
      reset_pulse(1'b1, 1'b1);
      begin
        clk_cycles(6);
        send_input(next);
      end
    join
    reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, 1'b0, 1'b1);
    pclk_cycles(10);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IRQ, 32'h0);
    enable_irq();
    good_ndp(one, discards, 1'b1, next);
    if (discards != 0)
      error($sformatf("resets: DISCARDS %0d after both resets, expected 0", discards));

    // START during core reset
    random_phase();
    rst_n = 1'b0;
    #(60.0);
    start(1'b1);
    rst_n = 1'b1;
    reg_read(REG_STATUS, status, 1'b0, 1'b1);
    pclk_cycles(10);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0001);
    reg_expect(REG_IRQ, 32'h2);

    // A format error gives a done at once. Its interrupt latency sizes the sweeps below, which must
    // cover both four-phase handshakes end to end whatever the synchronizer and pipeline depths are.
    in_gap_percent = 0;
    bad_beat = stored_beat(one, 1);
    bad_beat[66:64] = 3'b101;
    new_tag(one, tag);
    push_beat(stored_beat(one, 0), tag, 1'b0);
    start();
    push_beat(bad_beat, tag, 1'b1);
    push_beat(stored_beat(one, 0), tag, 1'b0);
    while (tag_in_last[tag] < 0)
      @(negedge clk);
    wait_irq("format error");
    latency = int'(clk_cycle - tag_in_last[tag]);
    check_done(-1, 1, -1, discards);
    sweep = 2 * latency + 24;
    if (sweep < 64)
      sweep = 64;
    if (sweep > 200)
      fail($sformatf("resets: interrupt %0d cycles after a format error", latency));
    note($sformatf("resets: interrupt %0d clk cycles after a format error, sweeps over %0d cycles", latency, sweep));

    // start handshake sweep
    for (int d = 0; d < sweep; d++) begin
      start();
      clk_cycles(d);
      random_phase();
      in_pause = 1'b1;
      in_present_at_release = 1'b1;
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          clk_cycles(6);
          push_beat(stored_beat(one, 0), tag, 1'b0);
        end
      join
      reg_read(REG_STATUS, status, 1'b0, 1'b1);
      reset_outcome($sformatf("core reset %0d cycle(s) after START", d), -1, code);
    end

    // done handshake sweep
    count = '{0, 0, 0, 0};
    for (int d = 0; d < sweep; d++) begin
      new_tag(one, tag);
      start();
      push_beat(bad_beat, tag, 1'b1);
      while (tag_in_last[tag] < 0)
        @(negedge clk);
      while (clk_cycle < tag_in_last[tag] + d)
        @(negedge clk);
      random_phase();
      in_pause = 1'b1;
      in_present_at_release = 1'b1;
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          clk_cycles(6);
          push_beat(stored_beat(one, 0), tag, 1'b0);
        end
      join
      reg_read(REG_STATUS, status, 1'b0, 1'b1);
      reset_outcome($sformatf("core reset %0d cycle(s) after a format error", d), 1, code);
      count[code]++;
    end
    if (count[1] == 0)
      error("resets: no format outcome in the done sweep, so it ended before the handshake did");
    note($sformatf("resets: done sweep gave %0d format and %0d core reset outcomes", count[1], count[2]));

    // core reset after the last beat
    for (int trial = 0; trial < 3; trial++) begin
      int delay;
      delay = trial == 0 ? random_control(20) : trial == 1 ? 20 + random_control(25) : 45 + random_control(45);
      new_tag(one, tag);
      expect_output(tag);
      start();
      send_input(tag, 1);
      stall_at(511, 40, 1'b0);
      while (tag_out_last[tag] < 0)
        @(negedge clk);
      while (clk_cycle < tag_out_last[tag] + delay)
        @(negedge clk);
      random_phase();
      in_pause = 1'b1;
      in_present_at_release = 1'b1;
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          clk_cycles(6);
          push_beat(stored_beat(one, 0), tag, 1'b0);
        end
      join
      reg_read(REG_STATUS, status, 1'b0, 1'b1);
      reset_outcome($sformatf("core reset %0d cycle(s) after the last output beat", delay), 0, code);
    end

    // An APB reset across the done either lets it be recorded or loses it with the registers.
    count = '{0, 0, 0, 0};
    for (int offset = latency - 60; offset < latency + 30; offset += 3) begin
      logic [31:0] irq_register;
      new_tag(one, tag);
      start();
      clk_cycles(100);
      fork
        begin
          clk_cycles(offset < 0 ? -offset : 0);
          push_beat(bad_beat, tag, 1'b1);
          push_beat(stored_beat(one, 0), tag, 1'b0);
        end
        begin
          clk_cycles(offset > 0 ? offset : 0);
          random_phase();
          reset_pulse(1'b0, 1'b1);
          first_access();
        end
      join
      while (tag_in_last[tag] < 0)
        @(negedge clk);
      pclk_cycles(10);
      reg_read(REG_STATUS, status);
      reg_read(REG_IRQ, irq_register);
      if (status[1:0] == 2'b10 && status[3:2] == 2'd1 && irq_register == 32'h1)
        count[1]++;
      else if (status[3:0] == 4'b0000 && irq_register == 32'h0)
        count[0]++;
      else
        error($sformatf("APB reset %0d cycle(s) from a format error: STATUS %08h, IRQ %08h", offset, status, irq_register));
      if (irq !== 1'b0)
        error("resets: irq high with IRQ.ENABLE back at its default");
      reg_write(REG_IRQ, 32'h1);
    end
    if (count[0] == 0 || count[1] == 0)
      error($sformatf("resets: the APB reset sweep gave %0d recorded and %0d lost dones, expected some of each", count[1], count[0]));
    note($sformatf("resets: APB reset sweep gave %0d recorded and %0d lost dones", count[1], count[0]));

    // NDP after the sweeps, whose first beat is held
    enable_irq();
    new_tag(one, tag);
    program_ndp(one);
    expect_output(tag);
    start();
    send_input(tag, 1);
    wait_done(tag_name(tag));
    check_done(tag, 0, -1, discards);

    // An APB reset from the pclk edge that completes START to past the end of the start handshake. The NDP
    // runs with the configuration it sampled and its done is recorded after the reset, with irq held low
    // until ENABLE is set again.
    sweep_pclk = int'(real'(sweep) * clk_ns / pclk_ns) + 3;
    for (int d = 0; d < sweep_pclk; d++) begin
      new_tag(one, tag);
      program_ndp(one);
      expect_output(tag);
      fork
        start();
        begin
          wait (psel === 1'b1 && penable === 1'b0);
          @(posedge pclk);
          @(posedge pclk);
          repeat (d) @(posedge pclk);
          #(real'(random_control(int'(pclk_ns * 1000.0))) / 1000.0);
          reset_pulse(1'b0, 1'b1);
          first_access();
        end
      join
      reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
      reg_expect(REG_IRQ, 32'h0);
      reg_expect(REG_WINDOW, WINDOW_DEFAULT);
      send_input(tag);
      wait_pending($sformatf("APB reset %0d pclk cycle(s) after START", d));
      if (irq !== 1'b0)
        error($sformatf("APB reset %0d pclk cycle(s) after START: irq high with IRQ.ENABLE clear", d));
      reg_expect(REG_STATUS, 32'h2, 32'h0000_000f);
      enable_irq();
      pclk_cycles(3);
      if (irq !== 1'b1)
        error($sformatf("APB reset %0d pclk cycle(s) after START: no interrupt once IRQ.ENABLE is set", d));
      check_done(tag, 0, 0, discards);
    end
    note($sformatf("resets: APB reset swept over %0d pclk cycles from the completion of START", sweep_pclk));

    // A core reset in each phase after capture returns the core to idle, so the next NDP keeps the schedule of the first.
    load_case("ltf2", two);
    in_gap_percent = 0;
    out_ready_percent = 100;
    good_ndp(two, discards);
    schedule = tag_out_last[tags_used - 1] - tag_in_last[tags_used - 1];
    for (int phase = 0; phase < 5; phase++) begin
      int delay;
      longint measured;
      new_tag(two, tag);
      if (phase == 4)
        expect_output(tag);
      start();
      send_input(tag);
      while (tag_in_last[tag] < 0)
        @(negedge clk);
      case (phase)
        0: delay = random_control(16);
        1: delay = 60 + random_control(440);
        2: delay = 600 + random_control(420);
        3: delay = 1150 + random_control(2100);
        default: delay = 0;
      endcase
      while (clk_cycle < tag_in_last[tag] + delay)
        @(negedge clk);
      if (phase == 4) begin
        while (pending_beats(tag) == 512)
          @(negedge clk);
        clk_cycles(random_control(450));
      end
      random_phase();
      reset_pulse(1'b1, 1'b0);
      wait_done($sformatf("core reset in %s", phase_names[phase]));
      check_done(-1, 2, -1, discards);
      good_ndp(two, discards);
      measured = tag_out_last[tags_used - 1] - tag_in_last[tags_used - 1];
      if (measured != schedule)
        error($sformatf("resets: NDP after a core reset in %s took %0d cycles, the first took %0d",
                        phase_names[phase], measured, schedule));
    end

    // Test mode takes both resets straight from their pins and changes nothing else, so we switch it inside both resets.
    in_gap_percent = 10;
    out_ready_percent = 90;
    fork
      reset_pulse(1'b1, 1'b1, 40.0);
      begin
        #(20.0);
        test_mode = 1'b1;
      end
    join
    enable_irq();
    run_ndp(two);

    // core reset in test mode
    new_tag(one, tag);
    new_tag(one, next);
    program_ndp(one);
    start();
    send_input(tag);
    wait_accepted(in_accepted + 100 + random_control(300));
    random_phase();
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        clk_cycles(6);
        send_input(next);
      end
    join
    wait_done("core reset in test mode");
    check_done(-1, 2, -1, discards);
    good_ndp(one, discards, 1'b1, next);

    // APB reset in test mode
    program_ndp(two);
    reg_write(REG_IRQ, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0000_000f);
    random_phase();
    reset_pulse(1'b0, 1'b1);
    first_access();
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IRQ, 32'h0);
    reg_expect(REG_LTF_COUNT, 32'h1);
    for (int i = 0; i < 4; i++)
      reg_expect(8'(REG_CSD0 + 4 * i), 32'h0);
    reg_expect(REG_WINDOW, WINDOW_DEFAULT);
    reg_expect(REG_NDP_CYCLES, 32'h0);
    reg_expect(REG_LANE_CYCLES, 32'h0);
    for (int i = 0; i < 16; i++)
      reg_expect(8'(REG_LTF_SIGN0 + 4 * i), 32'h0);

    // back to functional mode
    fork
      reset_pulse(1'b1, 1'b1, 40.0);
      begin
        #(20.0);
        test_mode = 1'b0;
      end
    join
    enable_irq();
    run_ndp(one);
  endtask

  // Capture and derotation share a macro only in turn. Each case ends a symbol late after its last pilot,
  // or as early as the input allows, and every restart comes in the first cycle after DONE.
  task automatic shaped_ndp(input int ndp, input int spacing, input int tone_a, input int gap_a, input int tone_b, input int gap_b);
    int tag;
    int discards;
    new_tag(ndp, tag);
    program_ndp(ndp);
    expect_output(tag);
    start();
    send_shaped(tag, spacing, tone_a, gap_a, tone_b, gap_b);
    wait_done(tag_name(tag));
    check_done(tag, 0, 0, discards);
  endtask

  task automatic wait_last_output(input int tag);
    while (tag_out_last[tag] < 0)
      @(negedge clk);
  endtask

  task automatic wait_last_input(input int tag);
    while (tag_in_last[tag] < 0)
      @(negedge clk);
  endtask

  task automatic test_derotation();
    int two;
    int four;
    int paced;
    int full;
    int bad;
    int good;
    int discards;
    logic [66:0] beat;
    load_case("ltf2", two);
    load_case("ltf4", four);
    enable_irq();
    in_gap_percent = 0;
    out_ready_percent = 100;

    // long gaps among tones 501 to 511 of every symbol
    shaped_ndp(two, 0, 501, 40, 511, 300);
    shaped_ndp(four, 0, 501, 300, 511, 40);

    // one beat every three cycles, then a full-rate NDP started in the first cycle after DONE
    new_tag(two, paced);
    new_tag(two, full);
    program_ndp(two);
    expect_output(paced);
    expect_output(full);
    start();
    send_shaped(paced, 2, -1, 0);
    send_input(full);
    wait_last_output(paced);
    earliest_start("restart after a paced NDP");
    check_restart(paced, 1'b0, 0);

    // tlast on the tone after the last pilot, a restart, and a good NDP whose first beat is held
    new_tag(two, bad);
    new_tag(two, good);
    for (int i = 0; i <= 512 + 501; i++) begin
      beat = stored_beat(two, i);
      beat[66] = beat[66] || i == 512 + 501;
      push_beat(beat, bad, i == 512 + 501);
    end
    expect_output(good);
    send_input(good);
    wait_last_output(full);
    earliest_start("restart after a full-rate NDP");
    check_restart(full, 1'b0, 0);
    wait_last_input(bad);
    earliest_start("restart after tlast on tone 501");
    check_restart(bad, 1'b1, 1);
    wait_done(tag_name(good));
    check_done(good, 0, 0, discards);

    // LTF count 4 paced, then a format error while symbol 1 is derotated, then a good NDP
    new_tag(four, paced);
    new_tag(four, bad);
    new_tag(four, good);
    program_ndp(four);
    expect_output(paced);
    start();
    send_shaped(paced, 2, -1, 0);
    for (int i = 0; i < 1024 + 200; i++) begin
      beat = stored_beat(four, i);
      beat[66] = beat[66] || i == 1024 + 199;
      push_beat(beat, bad, i == 1024 + 199);
    end
    expect_output(good);
    send_input(good);
    wait_last_output(paced);
    earliest_start("restart after a paced NDP");
    check_restart(paced, 1'b0, 0);
    wait_last_input(bad);
    earliest_start("restart after a format error in derotation");
    check_restart(bad, 1'b1, 1);
    wait_done(tag_name(good));
    check_done(good, 0, 0, discards);

    // The polling grid can miss the first cycle after DONE, so short NDPs follow until a restart hits it.
    if (restart_hits == 0) begin
      int one;
      int previous;
      int next;
      load_case("ltf1", one);
      new_tag(one, previous);
      program_ndp(one);
      expect_output(previous);
      start();
      send_input(previous);
      for (int attempt = 0; attempt < 8 && restart_hits == 0; attempt++) begin
        new_tag(one, next);
        expect_output(next);
        send_input(next);
        wait_last_output(previous);
        earliest_start("restart after an NDP of LTF count 1");
        check_restart(previous, 1'b0, 0);
        previous = next;
      end
      wait_done(tag_name(previous));
      check_done(previous, 0, 0, discards);
    end
    note($sformatf("derotation: %0d of %0d restarts in the first cycle after DONE", restart_hits, restart_hits + restart_misses));
    if (restart_hits == 0)
      error("derotation: no START took effect in the first cycle after DONE");
  endtask

  // The first NDP's beats wait from before power-up, and its tone 0 is presented in the first cycle after
  // the core reset. Only the registers that differ from their reset values are written, and START comes
  // before the interrupt enable, so that the NDP reaches despread soon after the reset.
  int held_tag = -1;

  task automatic test_random_start();
    int two;
    int discards;
    program_ndp(tag_ndp[held_tag], 1'b1);
    expect_output(held_tag);
    start();
    enable_irq();
    wait_done(tag_name(held_tag));
    check_done(held_tag, 0, 0, discards);
    load_case("ltf2", two);
    in_gap_percent = 10;
    out_ready_percent = 90;
    run_ndp(two);
  endtask

  // watchdog
  int watchdog_cycles = 200000;

  initial begin
    #1;
    wait (clk_cycle > 0);
    while (clk_cycle < watchdog_cycles)
      #(clk_ns * 1000.0);
    fail($sformatf("watchdog: test %s not finished after %0d clk cycles", test_name, watchdog_cycles));
  end


  // full-scale tests
  task automatic full_scale_intent(input bit value, input string what);
    if (!fs_known || fs_expected !== value)
      error($sformatf("%s: the beats received give FULL_SCALE %0d (known %0d), the case intends %0d", what, fs_expected, fs_known, value));
  endtask

  // STATUS is read between START and the input too, where the flag must still hold the last outcome's value.
  task automatic full_scale_ndp(input int ndp);
    int tag;
    int discards;
    logic [31:0] status;
    new_tag(ndp, tag);
    program_ndp(ndp);
    expect_output(tag);
    start();
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      error($sformatf("%s: STATUS %08h after START, expected BUSY 1 and DONE 0", tag_name(tag), status));
    send_input(tag);
    wait_done(tag_name(tag));
    check_done(tag, 0, -1, discards);
    full_scale_intent(full_scale_stored(ndp), tag_name(tag));
  endtask

  // LTF count 1, with a wrong symbol index on the third beat and the rest of the symbol discarded
  task automatic format_error_ndp(input int ndp);
    int tag;
    int discards;
    logic [66:0] beat;
    new_tag(ndp, tag);
    program_ndp(ndp);
    start();
    for (int i = 0; i < 512; i++) begin
      beat = stored_beat(ndp, i);
      if (i == 2)
        beat[65:64] = 2'd1;
      push_beat(beat, tag, 1'b0);
    end
    wait_done("format error on the third beat");
    check_done(tag, 1, -1, discards);
    full_scale_intent(1'b0, "format error on the third beat");
  endtask

  // A core reset once the NDP's first full-scale beat has been sent, before its last beat
  task automatic reset_in_readout(input int ndp);
    int tag;
    int tone;
    int discards;
    tone = first_full_scale_tone(ndp);
    if (tone < 0 || tone > 500)
      fail($sformatf("%s #%0d has no full-scale beat before tone 500", case_names[ndp_case[ndp]], ndp - case_first[ndp_case[ndp]]));
    new_tag(ndp, tag);
    program_ndp(ndp);
    expect_output(tag);
    start();
    send_input(tag);
    while (pending_beats(tag) > 511 - tone)
      @(negedge clk);
    clk_cycles(random_control(8));
    random_phase();
    reset_pulse(1'b1, 1'b0);
    wait_done($sformatf("core reset in readout after tone %0d", tone));
    check_done(-1, 2, -1, discards);
  endtask

  task automatic test_full_scale();
    int hot;
    int near;
    int one;
    int two;
    int four;
    load_case("full_scale", hot);
    load_case("near_full_scale", near);
    load_case("ltf1", one);
    load_case("ltf2", two);
    load_case("ltf4", four);
    enable_irq();
    in_gap_percent = 10;
    out_ready_percent = 80;

    // each LTF count, reaching full scale and not
    full_scale_ndp(hot);
    full_scale_ndp(one);
    full_scale_ndp(hot + 1);
    full_scale_ndp(near);
    full_scale_ndp(hot + 2);
    full_scale_ndp(near + 2);
    full_scale_ndp(hot + 3);
    full_scale_ndp(two);
    full_scale_ndp(hot + 4);
    full_scale_ndp(near + 3);
    full_scale_ndp(four);
    full_scale_ndp(near + 1);

    // Stream 3 alone reaches full scale, and its macro keeps those words under the next NDPs.
    full_scale_ndp(hot + 5);
    full_scale_ndp(one);
    full_scale_ndp(hot + 5);
    full_scale_ndp(two);

    // full scale, then a format error
    full_scale_ndp(hot + 1);
    format_error_ndp(one);
    full_scale_ndp(one);
    if (fs_set < 8 || fs_checks < 2 * ndps_checked - 2)
      error($sformatf("full_scale: %0d STATUS reads judged with the flag set, %0d in all, for %0d NDPs", fs_set, fs_checks, ndps_checked));
  endtask

  task automatic test_full_scale_resets();
    int hot;
    int one;
    int two;
    logic [31:0] status;
    load_case("full_scale", hot);
    load_case("ltf1", one);
    load_case("ltf2", two);
    enable_irq();
    in_gap_percent = 10;
    out_ready_percent = 80;

    // core reset in readout after a full-scale NDP, then a format error
    full_scale_ndp(hot);
    reset_in_readout(hot + 1);
    full_scale_intent(1'b1, "core reset in readout after a full-scale NDP");
    format_error_ndp(one);
    full_scale_ndp(two);

    // the same after an NDP below full scale
    reset_in_readout(hot + 3);
    full_scale_intent(1'b0, "core reset in readout after an NDP below full scale");
    full_scale_ndp(hot + 2);
    reset_in_readout(hot);
    format_error_ndp(one);

    // APB reset after a full-scale done, then a core-reset outcome, which keeps the reset value
    full_scale_ndp(hot + 4);
    random_phase();
    reset_pulse(1'b0, 1'b1);
    first_access();
    reg_read(REG_STATUS, status);
    if (status !== 32'h0)
      error($sformatf("STATUS %08h after an APB reset that followed a full-scale done, expected 0", status));
    enable_irq();
    reset_in_readout(hot + 5);
    full_scale_intent(1'b0, "core reset in readout after an APB reset");
    full_scale_ndp(hot + 5);
    full_scale_ndp(one);
    if (fs_set < 4 || fs_checks < 2 * ndps_checked - 2)
      error($sformatf("full_scale_resets: %0d STATUS reads judged with the flag set, %0d in all, for %0d NDPs", fs_set, fs_checks, ndps_checked));
  endtask

  // Power-up. With +reset=MODE every reset is exactly 20 ns and starts once both clocks run: both resets
  // together, or the core's or the APB side's alone, with the other domain reset after it.
  string reset_mode = "";

  // In mode apb the core runs from its start state after the first APB reset and may record a done
  // of unknown flag, so we judge from the first outcome with ERROR 0 or 1 after it.
  int fs_apb_resets = 0;

  initial forever begin
    @(negedge presetn);
    fs_apb_resets++;
    fs_expected = 1'b0;
    fs_known = !(reset_mode == "apb" && fs_apb_resets == 1);
    fs_unresolved = 1'b0;
  end

  task automatic power_up_core();
    if (held_tag >= 0)
      in_present_at_release = 1'b1;
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
  endtask

  task automatic power_up_apb();
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #(20.0);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] status;
    logic [31:0] irq_register;
    if (reset_mode == "") begin
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        #(30.0 + real'(random_control(10000)) / 1000.0) rst_n = 1'b1;
        #(30.0 + real'(random_control(10000)) / 1000.0) presetn = 1'b1;
      join
      pclk_cycles(8);
      return;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    #(0.001);
    note($sformatf("power-up %s: prdata %08h and m_axis_tdata[31:0] %08h before any reset", reset_mode, prdata, m_axis_tdata[31:0]));
    #(6.0);
    random_phase();
    case (reset_mode)
      "both": begin
        fork
          power_up_core();
          power_up_apb();
        join
        first_access();
      end
      "core": begin
        power_up_core();
        #(1.0 + real'(random_control(9000)) / 1000.0);
        power_up_apb();
        first_access();
      end
      "apb": begin
        power_up_apb();
        first_access();
        #(1.0 + real'(random_control(9000)) / 1000.0);
        power_up_core();
        reg_read(REG_STATUS, status, 1'b0, 1'b1);
        if (status[0] !== 1'b0)
          error($sformatf("power-up: STATUS %08h in the first cycle after the core reset, expected BUSY 0", status));
      end
      default: fail($sformatf("unknown reset mode %s", reset_mode));
    endcase

    // Only in mode apb did the core run from its start state after the APB reset, and a done it raised then may be recorded.
    pclk_cycles(8);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ, irq_register);
    if (status[0] !== 1'b0 || irq_register[1] !== 1'b0 || (reset_mode != "apb" && (status !== 32'h0 || irq_register !== 32'h0)))
      error($sformatf("power-up %s: STATUS %08h, IRQ %08h", reset_mode, status, irq_register));
    if (irq_register[0] === 1'b1) begin
      note($sformatf("power-up %s: a done of the core's start state was recorded, STATUS %08h", reset_mode, status));
      reg_write(REG_IRQ, 32'h1);
      reg_expect(REG_IRQ, 32'h0);
    end
  endtask

  // clocks, reset and the test
  initial begin
    int clk_ps;
    int pclk_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("reset=%s", reset_mode));
    clk_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    if (clk_ps < 2)
      clk_ps = 2;
    clk_ns = real'(clk_ps) / 1000.0;

    // seeds
    rng_control = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    rng_input = 32'h7f4a_7c15 ^ (seed * 32'h0003_0303);
    rng_output = 32'h94d0_49bb ^ (seed * 32'h0505_0005);
    if (rng_control == 0) rng_control = 1;
    if (rng_input == 0) rng_input = 2;
    if (rng_output == 0) rng_output = 3;
    repeat (4) void'(random_control(2));

    // We keep a non-integer ratio of pclk to clk so that their phase drifts.
    pclk_ps = 5000;
    if (pclk_ps % clk_ps == 0)
      pclk_ps = 5015;
    pclk_ns = real'(pclk_ps) / 1000.0;
    pclk_offset_ns = real'(100 + random_control(pclk_ps - 100)) / 1000.0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns starting at %0.3f ns", test_name, seed, clk_ns, pclk_ns, pclk_offset_ns));

    case (test_name)
      "workload": watchdog_cycles = 150000;
      "resets": watchdog_cycles = 400000;
      "full_scale", "full_scale_resets": watchdog_cycles = 300000;
      default: watchdog_cycles = 120000;
    endcase

    fork
      forever begin
        #(real'(clk_ps - clk_ps / 2) / 1000.0);
        clk = 1'b1;
        #(real'(clk_ps / 2) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = 1'b1;
          #(real'(pclk_ps / 2) / 1000.0);
          pclk = 1'b0;
          #(real'(pclk_ps - pclk_ps / 2) / 1000.0);
        end
      end
    join_none

    // initial resets
    if (test_name == "random_start") begin
      int one;
      load_case("ltf1", one);
      new_tag(one, held_tag);
      send_input(held_tag);
    end
    power_up();
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      "ltf": test_ltf();
      "window": test_window();
      "twotap": test_twotap();
      "pilots": test_pilots();
      "backpressure": test_backpressure();
      "format": test_format();
      "apb": test_apb();
      "resets": test_resets();
      "derotation": test_derotation();
      "random_start": test_random_start();
      "full_scale": test_full_scale();
      "full_scale_resets": test_full_scale_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(20);
    if (expected_queue.size() != 0)
      error($sformatf("%0d expected output beat(s) never came", expected_queue.size()));
    note($sformatf("test %s: %0d NDP(s) checked, %0d input and %0d output beats, %0d clk cycles",
             test_name, ndps_checked, in_accepted, out_accepted, clk_cycle));
    note($sformatf("full-scale: %0d STATUS read(s) judged, %0d with the flag set, %0d not judged",
             fs_checks, fs_set, fs_unjudged));
    finish_run();
  end

endmodule

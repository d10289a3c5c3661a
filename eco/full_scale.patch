diff --git a/model/chest_model/block.py b/model/chest_model/block.py
index 97b71f7..0afdcbe 100644
--- a/model/chest_model/block.py
+++ b/model/chest_model/block.py
@@ -67,6 +67,7 @@ def run_ndp_trace(config, beats):
         lanes.append([lane.denoise_trace(chain, config.window_start, config.window_length)
                       for chain in spread["out"][s]])
     streams = [[trace["out"] for trace in per_chain] for per_chain in lanes]
+    beats = readout.beats(streams)
 
     return {
         "captured": captured,
@@ -78,7 +79,8 @@ def run_ndp_trace(config, beats):
         "lanes": lanes,
         "streams": streams,
         "lane_image": capture.stream_image(streams),
-        "beats": readout.beats(streams),
+        "beats": beats,
+        "full_scale": readout.full_scale(beats),
     }
 
 
diff --git a/model/chest_model/readout.py b/model/chest_model/readout.py
index 0b606d0..224240d 100644
--- a/model/chest_model/readout.py
+++ b/model/chest_model/readout.py
@@ -3,6 +3,13 @@
 from .arith import pack, unpack
 from .constants import CHAINS, MAX_STREAMS, N
 
+FULL_SCALE_VALUES = (-32768, 32767)
+
+# STATUS.ERROR codes
+ERROR_NONE = 0
+ERROR_FORMAT = 1
+ERROR_CORE_RESET = 2
+
 
 def beat_data(streams, k):
     tdata = 0
@@ -25,3 +32,24 @@ def output_word(tdata, tlast):
 
 def sample_of(tdata, stream, chain):
     return unpack(tdata >> (32 * (4 * chain + stream)))
+
+
+def full_scale(beats):
+    """1 when any I or Q value of the output beats is -32768 or +32767."""
+    for tdata, _ in beats:
+        for index in range(2 * CHAINS * MAX_STREAMS):
+            value = (tdata >> (16 * index)) & 0xFFFF
+            if value - (value >> 15 << 16) in FULL_SCALE_VALUES:
+                return 1
+    return 0
+
+
+def status_full_scale(error, beats, previous):
+    """STATUS.FULL_SCALE after a recorded outcome with this error code."""
+    if error == ERROR_NONE:
+        return full_scale(beats)
+    if error == ERROR_FORMAT:
+        return 0
+    if error == ERROR_CORE_RESET:
+        return previous
+    raise ValueError(f"STATUS.ERROR {error} is not 0, 1 or 2")
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index da5b680..ef0d97c 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -32,6 +32,7 @@ module apb_regs #(
     input  logic [15:0]       done_discards,
     input  logic [23:0]       done_ndp_cycles,
     input  logic [15:0]       done_lane_cycles,
+    input  logic              done_full_scale,
 
     // core levels, synchronized
     input  logic              core_busy_sync,
@@ -84,6 +85,7 @@ module apb_regs #(
     logic [15:0]       discards;
     logic [23:0]       ndp_cycles;
     logic [15:0]       lane_cycles;
+    logic              full_scale;
     logic              irq_pending;
     logic              irq_enable;
     logic [15:0][31:0] sign_words;
@@ -146,7 +148,7 @@ module apb_regs #(
             read_value = sign_words[index[3:0]];
         end else begin
             case (index)
-                INDEX_STATUS:      read_value = {discards, 12'd0, error_code, done_flag, busy};
+                INDEX_STATUS:      read_value = {discards, 11'd0, full_scale, error_code, done_flag, busy};
                 INDEX_IRQ:         read_value = {30'd0, irq_enable, irq_pending};
                 INDEX_LTF_COUNT:   read_value = {29'd0, ltf_count};
                 4, 5, 6, 7:        read_value = {22'd0, csd[index[1:0]]};
@@ -239,6 +241,7 @@ module apb_regs #(
             discards    <= 16'd0;
             ndp_cycles  <= 24'd0;
             lane_cycles <= 16'd0;
+            full_scale  <= 1'b0;
         end else begin
             if (record_done) begin
                 busy_flag   <= 1'b0;
@@ -247,6 +250,7 @@ module apb_regs #(
                 discards    <= done_discards;
                 ndp_cycles  <= done_ndp_cycles;
                 lane_cycles <= done_lane_cycles;
+                full_scale  <= done_full_scale;
             end
             if (reset_outcome) begin
                 busy_flag  <= 1'b0;
diff --git a/rtl/chest.sv b/rtl/chest.sv
index 2b38165..6cd4570 100644
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -81,6 +81,7 @@ module chest #(
     logic [15:0]     done_discards;
     logic [23:0]     done_ndp_cycles;
     logic [15:0]     done_lane_cycles;
+    logic            done_full_scale;
     logic [2:0]      config_ltf_count;
     logic [3:0][9:0] config_csd;
     logic [8:0]      config_window_start;
@@ -110,6 +111,7 @@ module chest #(
         .done_discards    (done_discards),
         .done_ndp_cycles  (done_ndp_cycles),
         .done_lane_cycles (done_lane_cycles),
+        .done_full_scale  (done_full_scale),
         .core_busy_sync   (core_busy_sync),
         .core_reset_sync  (core_reset_sync),
         .ltf_count        (config_ltf_count),
@@ -136,6 +138,7 @@ module chest #(
     logic [LANES-1:0][15:0] pair_cycles;
     logic                   readout_start;
     logic                   readout_done;
+    logic                   readout_full_scale;
     logic [1:0]             buffer_owner;
     logic                   capture_active;
     logic                   phase_active;
@@ -167,6 +170,7 @@ module chest #(
         .done_discards        (done_discards),
         .done_ndp_cycles      (done_ndp_cycles),
         .done_lane_cycles     (done_lane_cycles),
+        .done_full_scale      (done_full_scale),
         .core_busy            (core_busy),
         .ltf_count            (ltf_count),
         .csd                  (csd),
@@ -189,6 +193,7 @@ module chest #(
         .pair_cycles          (pair_cycles),
         .readout_start        (readout_start),
         .readout_done         (readout_done),
+        .readout_full_scale   (readout_full_scale),
         .s_axis_tvalid        (s_axis_tvalid),
         .s_axis_tready        (s_axis_tready),
         .s_axis_tlast         (s_axis_tlast),
@@ -460,7 +465,8 @@ module chest #(
         .m_axis_tlast  (m_axis_tlast),
         .m_axis_tvalid (m_axis_tvalid),
         .m_axis_tready (m_axis_tready),
-        .done          (readout_done)
+        .done          (readout_done),
+        .full_scale    (readout_full_scale)
     );
 
     // Scan chains are stitched after synthesis
diff --git a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
index cc09f11..5273b34 100644
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -4,7 +4,8 @@
 // that edge. The units then run one after the other (capture with common
 // phase, despread, lanes, readout), each owning the buffer while it runs, and
 // a format error from capture ends the NDP early. The done request carries
-// the error code, discard count and cycle counters as held data.
+// the error code, discard count, cycle counters and full-scale flag as held
+// data.
 module core_ctrl #(
     parameter int LANES = 2
 ) (
@@ -29,6 +30,7 @@ module core_ctrl #(
     output logic [15:0]            done_discards,
     output logic [23:0]            done_ndp_cycles,
     output logic [15:0]            done_lane_cycles,
+    output logic                   done_full_scale,
     output logic                   core_busy,
 
     // sampled configuration
@@ -57,6 +59,7 @@ module core_ctrl #(
     input  logic [LANES-1:0][15:0] pair_cycles,
     output logic                   readout_start,
     input  logic                   readout_done,
+    input  logic                   readout_full_scale,
 
     // input transfers seen at the port
     input  logic                   s_axis_tvalid,
@@ -378,8 +381,9 @@ module core_ctrl #(
     // Done data
     always_ff @(posedge clk) begin
         if (send_done) begin
-            done_error    <= {1'b0, format_failed};
-            done_discards <= discard_count;
+            done_error      <= {1'b0, format_failed};
+            done_discards   <= discard_count;
+            done_full_scale <= readout_full_scale && !format_failed;
         end
     end
 
diff --git a/rtl/readout.sv b/rtl/readout.sv
index 28a9bba..ac68340 100644
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -22,7 +22,8 @@ module readout (
     output logic              m_axis_tvalid,
     input  logic              m_axis_tready,
 
-    output logic              done
+    output logic              done,
+    output logic              full_scale
 );
 
     logic [3:0] used;
@@ -98,6 +99,38 @@ module readout (
             buf_addr[s] = r1_address;
     end
 
+    // Full-scale detection
+    // Every word that reaches read_data is sent, or dropped and read again
+    // unchanged, so checking it here covers exactly the beats of the NDP. Each
+    // stream's check is registered next to its read data, because the words of
+    // the four streams lie far apart.
+    logic [3:0][7:0] extreme;
+    logic [3:0]      stream_extreme;
+
+    always_comb begin
+        for (int s = 0; s < 4; s++) begin
+            for (int v = 0; v < 8; v++)
+                extreme[s][v] = (read_data[s][16*v +: 16] == 16'h8000)
+                             || (read_data[s][16*v +: 16] == 16'h7FFF);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            stream_extreme <= 4'd0;
+        end else begin
+            for (int s = 0; s < 4; s++)
+                stream_extreme[s] <= r3_valid && used[s] && (|extreme[s]);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst || start)
+            full_scale <= 1'b0;
+        else if (|stream_extreme)
+            full_scale <= 1'b1;
+    end
+
     // Arriving words as beat halves
     logic [3:0][127:0] arrival;
 
diff --git a/tb/chest_full_scale_tb.sv b/tb/chest_full_scale_tb.sv
index 6c63870..be7a625 100644
--- a/tb/chest_full_scale_tb.sv
+++ b/tb/chest_full_scale_tb.sv
@@ -1,7 +1,7 @@
-// Self-checking top-level testbench of chest
+// Top-level testbench of chest with the STATUS.FULL_SCALE checks of release 1.2
 `timescale 1ns/1ps
 
-module chest_tb;
+module chest_full_scale_tb;
 
   // register map
   localparam logic [7:0] REG_CTRL        = 8'h00;
@@ -510,6 +510,43 @@ module chest_tb;
   int           core_reset_count = 0;
   int           out_held_resets = 0;
 
+  // Full-scale flag
+  // Every STATUS read is judged. A recorded done with ERROR 0 takes the flag of the beats received
+  // since the last tone 0, ERROR 1 takes 0, and ERROR 2 and an accepted START keep the value.
+  // A START accepted before its NDP's outcome was read leaves that outcome's code unknown, so the
+  // flag is not judged until the code is learned or a later outcome is read.
+  bit fs_seen = 1'b0;
+  bit fs_expected = 1'b0;
+  bit fs_known = 1'b1;
+  bit fs_open = 1'b0;
+  bit fs_unresolved = 1'b0;
+  bit fs_restart_valid = 1'b0;
+  bit fs_restart_seen = 1'b0;
+  int fs_checks = 0;
+  int fs_set = 0;
+  int fs_unjudged = 0;
+
+  function automatic bit full_scale_beat(input logic [255:0] data);
+    for (int i = 0; i < 16; i++)
+      if (data[16 * i +: 16] == 16'h8000 || data[16 * i +: 16] == 16'h7fff)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit full_scale_stored(input int ndp);
+    for (int k = 0; k < 512; k++)
+      if (full_scale_beat(out_mem[ndp_out_base[ndp] + k][255:0]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int first_full_scale_tone(input int ndp);
+    for (int k = 0; k < 512; k++)
+      if (full_scale_beat(out_mem[ndp_out_base[ndp] + k][255:0]))
+        return k;
+    return -1;
+  endfunction
+
   task automatic expect_output(input int tag);
     out_item_t item;
     int n;
@@ -569,6 +606,10 @@ module chest_tb;
           error($sformatf("m_axis: unexpected beat (tlast %b, tdata[31:0] %08h)", m_axis_tlast, m_axis_tdata[31:0]));
         else begin
           expected = expected_queue.pop_front();
+          if (expected.tone == 0)
+            fs_seen = 1'b0;
+          if (full_scale_beat(m_axis_tdata))
+            fs_seen = 1'b1;
           compare_beat(expected, {m_axis_tlast, m_axis_tdata});
           if (expected.tone == 511)
             tag_out_last[expected.tag] = clk_cycle + 1;
@@ -758,9 +799,43 @@ module chest_tb;
     apb_idle_at = $realtime;
   endtask
 
+  task automatic full_scale_observe();
+    if (apb_write && apb_addr == REG_CTRL && apb_wdata[0] && apb_slverr !== 1'b1) begin
+      if (fs_open) begin
+        fs_restart_valid = !fs_unresolved;
+        fs_restart_seen = fs_seen;
+        fs_unresolved = 1'b1;
+        fs_known = 1'b0;
+      end
+      fs_open = 1'b1;
+    end else if (!apb_write && apb_addr == REG_STATUS && !apb_aborted && apb_slverr === 1'b0) begin
+      if (fs_open && apb_rdata[1:0] === 2'b10) begin
+        fs_open = 1'b0;
+        fs_unresolved = 1'b0;
+        if (apb_rdata[3:2] === 2'd0) begin
+          fs_expected = fs_seen;
+          fs_known = 1'b1;
+        end else if (apb_rdata[3:2] === 2'd1) begin
+          fs_expected = 1'b0;
+          fs_known = 1'b1;
+        end
+      end
+      if (!fs_known)
+        fs_unjudged++;
+      else begin
+        fs_checks++;
+        if (fs_expected)
+          fs_set++;
+        if (apb_rdata[4] !== fs_expected)
+          error($sformatf("STATUS %08h: FULL_SCALE %b, expected %0d", apb_rdata, apb_rdata[4], fs_expected));
+      end
+    end
+  endtask
+
   initial forever begin
     wait (apb_request);
     apb_transfer();
+    full_scale_observe();
     if (apb_check) begin
       if (apb_aborted)
         error($sformatf("APB %s of %s aborted by the APB reset", pick(apb_write, "write", "read"), reg_name(apb_addr)));
@@ -1046,6 +1121,11 @@ module chest_tb;
     logic [31:0] status;
     logic [31:0] ndp_cycles;
     logic [31:0] lane_cycles;
+    if (fs_unresolved && fs_restart_valid) begin
+      fs_unresolved = 1'b0;
+      fs_expected = format_error ? 1'b0 : fs_restart_seen;
+      fs_known = 1'b1;
+    end
     reg_read(REG_STATUS, status);
     if (status[3:0] !== 4'b0001)
       error($sformatf("%s: STATUS %08h after the next START, expected BUSY 1, DONE 0, ERROR 0", tag_name(tag), status));
@@ -2219,10 +2299,174 @@ module chest_tb;
     fail($sformatf("watchdog: test %s not finished after %0d clk cycles", test_name, watchdog_cycles));
   end
 
+
+  // full-scale tests
+  task automatic full_scale_intent(input bit value, input string what);
+    if (!fs_known || fs_expected !== value)
+      error($sformatf("%s: the beats received give FULL_SCALE %0d (known %0d), the case intends %0d", what, fs_expected, fs_known, value));
+  endtask
+
+  // STATUS is read between START and the input too, where the flag must still hold the last outcome's value.
+  task automatic full_scale_ndp(input int ndp);
+    int tag;
+    int discards;
+    logic [31:0] status;
+    new_tag(ndp, tag);
+    program_ndp(ndp);
+    expect_output(tag);
+    start();
+    reg_read(REG_STATUS, status);
+    if (status[1:0] !== 2'b01)
+      error($sformatf("%s: STATUS %08h after START, expected BUSY 1 and DONE 0", tag_name(tag), status));
+    send_input(tag);
+    wait_done(tag_name(tag));
+    check_done(tag, 0, -1, discards);
+    full_scale_intent(full_scale_stored(ndp), tag_name(tag));
+  endtask
+
+  // LTF count 1, with a wrong symbol index on the third beat and the rest of the symbol discarded
+  task automatic format_error_ndp(input int ndp);
+    int tag;
+    int discards;
+    logic [66:0] beat;
+    new_tag(ndp, tag);
+    program_ndp(ndp);
+    start();
+    for (int i = 0; i < 512; i++) begin
+      beat = stored_beat(ndp, i);
+      if (i == 2)
+        beat[65:64] = 2'd1;
+      push_beat(beat, tag, 1'b0);
+    end
+    wait_done("format error on the third beat");
+    check_done(tag, 1, -1, discards);
+    full_scale_intent(1'b0, "format error on the third beat");
+  endtask
+
+  // A core reset once the NDP's first full-scale beat has been sent, before its last beat
+  task automatic reset_in_readout(input int ndp);
+    int tag;
+    int tone;
+    int discards;
+    tone = first_full_scale_tone(ndp);
+    if (tone < 0 || tone > 500)
+      fail($sformatf("%s #%0d has no full-scale beat before tone 500", case_names[ndp_case[ndp]], ndp - case_first[ndp_case[ndp]]));
+    new_tag(ndp, tag);
+    program_ndp(ndp);
+    expect_output(tag);
+    start();
+    send_input(tag);
+    while (pending_beats(tag) > 511 - tone)
+      @(negedge clk);
+    clk_cycles(random_control(8));
+    random_phase();
+    reset_pulse(1'b1, 1'b0);
+    wait_done($sformatf("core reset in readout after tone %0d", tone));
+    check_done(-1, 2, -1, discards);
+  endtask
+
+  task automatic test_full_scale();
+    int hot;
+    int near;
+    int one;
+    int two;
+    int four;
+    load_case("full_scale", hot);
+    load_case("near_full_scale", near);
+    load_case("ltf1", one);
+    load_case("ltf2", two);
+    load_case("ltf4", four);
+    enable_irq();
+    in_gap_percent = 10;
+    out_ready_percent = 80;
+
+    // each LTF count, reaching full scale and not
+    full_scale_ndp(hot);
+    full_scale_ndp(one);
+    full_scale_ndp(hot + 1);
+    full_scale_ndp(near);
+    full_scale_ndp(hot + 2);
+    full_scale_ndp(near + 2);
+    full_scale_ndp(hot + 3);
+    full_scale_ndp(two);
+    full_scale_ndp(hot + 4);
+    full_scale_ndp(near + 3);
+    full_scale_ndp(four);
+    full_scale_ndp(near + 1);
+
+    // Stream 3 alone reaches full scale, and its macro keeps those words under the next NDPs.
+    full_scale_ndp(hot + 5);
+    full_scale_ndp(one);
+    full_scale_ndp(hot + 5);
+    full_scale_ndp(two);
+
+    // full scale, then a format error
+    full_scale_ndp(hot + 1);
+    format_error_ndp(one);
+    full_scale_ndp(one);
+    if (fs_set < 8 || fs_checks < 2 * ndps_checked - 2)
+      error($sformatf("full_scale: %0d STATUS reads judged with the flag set, %0d in all, for %0d NDPs", fs_set, fs_checks, ndps_checked));
+  endtask
+
+  task automatic test_full_scale_resets();
+    int hot;
+    int one;
+    int two;
+    logic [31:0] status;
+    load_case("full_scale", hot);
+    load_case("ltf1", one);
+    load_case("ltf2", two);
+    enable_irq();
+    in_gap_percent = 10;
+    out_ready_percent = 80;
+
+    // core reset in readout after a full-scale NDP, then a format error
+    full_scale_ndp(hot);
+    reset_in_readout(hot + 1);
+    full_scale_intent(1'b1, "core reset in readout after a full-scale NDP");
+    format_error_ndp(one);
+    full_scale_ndp(two);
+
+    // the same after an NDP below full scale
+    reset_in_readout(hot + 3);
+    full_scale_intent(1'b0, "core reset in readout after an NDP below full scale");
+    full_scale_ndp(hot + 2);
+    reset_in_readout(hot);
+    format_error_ndp(one);
+
+    // APB reset after a full-scale done, then a core-reset outcome, which keeps the reset value
+    full_scale_ndp(hot + 4);
+    random_phase();
+    reset_pulse(1'b0, 1'b1);
+    first_access();
+    reg_read(REG_STATUS, status);
+    if (status !== 32'h0)
+      error($sformatf("STATUS %08h after an APB reset that followed a full-scale done, expected 0", status));
+    enable_irq();
+    reset_in_readout(hot + 5);
+    full_scale_intent(1'b0, "core reset in readout after an APB reset");
+    full_scale_ndp(hot + 5);
+    full_scale_ndp(one);
+    if (fs_set < 4 || fs_checks < 2 * ndps_checked - 2)
+      error($sformatf("full_scale_resets: %0d STATUS reads judged with the flag set, %0d in all, for %0d NDPs", fs_set, fs_checks, ndps_checked));
+  endtask
+
   // Power-up. With +reset=MODE every reset is exactly 20 ns and starts once both clocks run: both resets
   // together, or the core's or the APB side's alone, with the other domain reset after it.
   string reset_mode = "";
 
+  // In mode apb the core runs from its start state after the first APB reset and may record a done
+  // of unknown flag, so we judge from the first outcome with ERROR 0 or 1 after it.
+  int fs_apb_resets = 0;
+
+  initial forever begin
+    @(negedge presetn);
+    fs_apb_resets++;
+    fs_expected = 1'b0;
+    fs_known = !(reset_mode == "apb" && fs_apb_resets == 1);
+    fs_unresolved = 1'b0;
+  end
+
   task automatic power_up_core();
     if (held_tag >= 0)
       in_present_at_release = 1'b1;
@@ -2330,6 +2574,7 @@ module chest_tb;
     case (test_name)
       "workload": watchdog_cycles = 150000;
       "resets": watchdog_cycles = 400000;
+      "full_scale", "full_scale_resets": watchdog_cycles = 300000;
       default: watchdog_cycles = 120000;
     endcase
 
@@ -2373,6 +2618,8 @@ module chest_tb;
       "resets": test_resets();
       "derotation": test_derotation();
       "random_start": test_random_start();
+      "full_scale": test_full_scale();
+      "full_scale_resets": test_full_scale_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2381,6 +2628,8 @@ module chest_tb;
       error($sformatf("%0d expected output beat(s) never came", expected_queue.size()));
     note($sformatf("test %s: %0d NDP(s) checked, %0d input and %0d output beats, %0d clk cycles",
              test_name, ndps_checked, in_accepted, out_accepted, clk_cycle));
+    note($sformatf("full-scale: %0d STATUS read(s) judged, %0d with the flag set, %0d not judged",
+             fs_checks, fs_set, fs_unjudged));
     finish_run();
   end
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 412be86..734ecd5 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -571,3 +571,62 @@ def test_case_reader_rejects_bad_lines(tmp_path):
         handle.write("// comment\n")
     with pytest.raises(ValueError):
         casefiles.read_case(str(tmp_path))
+
+
+# Full-scale flag
+
+FULL_SCALE_CASES = {"full_scale": [1, 1, 1, 1, 1, 1], "near_full_scale": [0, 0, 0, 0]}
+
+
+def beats_with(value, stream, chain, imaginary):
+    beats = [(0, int(k == N - 1)) for k in range(N)]
+    shift = 32 * (4 * chain + stream) + 16 * int(imaginary)
+    beats[300] = ((value & 0xFFFF) << shift, 0)
+    return beats
+
+
+@pytest.mark.parametrize("value, flag", [(-32768, 1), (32767, 1), (-32767, 0), (32766, 0), (0, 0), (-1, 0)])
+def test_full_scale_values(value, flag):
+    for stream in range(4):
+        for chain in range(2):
+            for imaginary in (False, True):
+                assert readout.full_scale(beats_with(value, stream, chain, imaginary)) == flag
+
+
+def test_status_full_scale_rules():
+    hot = beats_with(-32768, 3, 1, True)
+    cold = beats_with(32766, 0, 0, False)
+    assert readout.status_full_scale(readout.ERROR_NONE, hot, 0) == 1
+    assert readout.status_full_scale(readout.ERROR_NONE, cold, 1) == 0
+    assert readout.status_full_scale(readout.ERROR_FORMAT, [], 1) == 0
+    assert readout.status_full_scale(readout.ERROR_CORE_RESET, hot[:100], 0) == 0
+    assert readout.status_full_scale(readout.ERROR_CORE_RESET, cold[:100], 1) == 1
+    with pytest.raises(ValueError):
+        readout.status_full_scale(3, hot, 0)
+
+
+def test_block_trace_full_scale():
+    rng = np.random.default_rng(35)
+    ndp = stimulus.make_ndp(rng, 1, flat_taps(1), [0])
+    trace = block.run_ndp_trace(ndp.config, ndp.beats)
+    assert trace["full_scale"] == readout.full_scale(trace["beats"]) == 0
+
+
+def test_full_scale_case_flags():
+    for name, flags in FULL_SCALE_CASES.items():
+        ndps = casefiles.read_case(os.path.join(CASES, name))
+        assert [readout.full_scale([(word & ((1 << 256) - 1), word >> 256) for word in out])
+                for _, _, out in ndps] == flags
+        assert {config.ltf_count for config, _, _ in ndps} == {1, 2, 4}
+        for config, beats, outputs in ndps:
+            expected = [readout.output_word(tdata, tlast) for tdata, tlast in block.run_ndp(config, beats)]
+            assert outputs == expected
+
+
+def test_full_scale_generator_reproduces_cases(tmp_path):
+    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_full_scale_cases.py"), "--out", str(tmp_path)],
+                   check=True, capture_output=True, timeout=300)
+    for name in FULL_SCALE_CASES:
+        for file in ("count.hex", "ndp.hex", "in.hex", "out.hex"):
+            with open(tmp_path / name / file) as new, open(os.path.join(CASES, name, file)) as old:
+                assert new.read() == old.read(), f"{name}/{file} differs from the generator"

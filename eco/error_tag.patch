diff --git a/design.json b/design.json
index 75946ae..dc39a68 100644
--- a/design.json
+++ b/design.json
@@ -32,7 +32,7 @@
     "plusargs": [
       "+test=workload", "+test=sem_latency", "+test=arbiter", "+test=reorder",
       "+test=bank_limit", "+test=backpressure", "+test=sem_contention", "+test=errors",
-      "+test=core_reset", "+test=apb_reset", "+test=apb_overlap"
+      "+test=core_reset", "+test=apb_reset", "+test=apb_overlap", "+test=error_tag"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/rosefinch_pfs.sv b/rtl/rosefinch_pfs.sv
index 2de34d1..abc4bff 100644
--- a/rtl/rosefinch_pfs.sv
+++ b/rtl/rosefinch_pfs.sv
@@ -185,6 +185,9 @@ module rosefinch_pfs #(
   logic                       drain;
   logic                       err_unknown_tag;
   logic                       err_tag_sequence;
+  logic [7:0]                 err_beat_tag;
+  logic [7:0]                 err_due_tag;
+  logic [4:0]                 err_channel;
 
   // APB BRIDGE AND REGISTERS
   rpfs_apb #(
@@ -213,6 +216,9 @@ module rosefinch_pfs #(
     .drain               (drain),
     .err_unknown_tag     (err_unknown_tag),
     .err_tag_sequence    (err_tag_sequence),
+    .err_beat_tag        (err_beat_tag),
+    .err_due_tag         (err_due_tag),
+    .err_channel         (err_channel),
     .cfg_bank_lsb        (cfg_bank_lsb),
     .cfg_bank_limit      (cfg_bank_limit),
     .head_write_valid    (head_write_valid),
@@ -496,7 +502,10 @@ module rosefinch_pfs #(
     .sb_wr_sig_id     (sb_wr_sig_id),
     .drain            (drain),
     .err_unknown_tag  (err_unknown_tag),
-    .err_tag_sequence (err_tag_sequence)
+    .err_tag_sequence (err_tag_sequence),
+    .err_beat_tag     (err_beat_tag),
+    .err_due_tag      (err_due_tag),
+    .err_channel      (err_channel)
   );
 
   // REORDER BUFFER
diff --git a/rtl/rpfs_apb.sv b/rtl/rpfs_apb.sv
index 9337dd9..035d9d2 100644
--- a/rtl/rpfs_apb.sv
+++ b/rtl/rpfs_apb.sv
@@ -29,6 +29,9 @@ module rpfs_apb #(
   input  logic                       drain,
   input  logic                       err_unknown_tag,
   input  logic                       err_tag_sequence,
+  input  logic [7:0]                 err_beat_tag,
+  input  logic [7:0]                 err_due_tag,
+  input  logic [4:0]                 err_channel,
 
   output logic [5:0]                 cfg_bank_lsb,
   output logic [8:0]                 cfg_bank_limit,
@@ -183,11 +186,12 @@ module rpfs_apb #(
   localparam int REG_CH_HEAD_HI = 7;
   localparam int REG_CH_STATUS = 8;
   localparam int REG_CH_DONE = 9;
+  localparam int REG_ERROR_TAG = 10;
 
   logic [7:0] block;
   logic [7:0] block_channel;
   logic       channel_block;
-  logic [9:0] select;
+  logic [10:0] select;
   logic       read_only;
   logic       decode_error;
 
@@ -196,7 +200,7 @@ module rpfs_apb #(
   assign channel_block = (block >= 8'h10) & (block_channel < 8'(NUM_CHANNELS));
 
   always_comb begin
-    select = 10'd0;
+    select = 11'd0;
     if (hold_addr_q[11:8] == 4'd0) begin
       case (hold_addr_q[7:2])
         6'd0: select[REG_INFO] = 1'b1;
@@ -205,21 +209,22 @@ module rpfs_apb #(
         6'd3: select[REG_STATUS] = 1'b1;
         6'd4: select[REG_ERROR] = 1'b1;
         6'd5: select[REG_ACTIVE] = 1'b1;
-        default: select = 10'd0;
+        6'd6: select[REG_ERROR_TAG] = 1'b1;
+        default: select = 11'd0;
       endcase
     end else if (channel_block) begin
       select[REG_CH_HEAD + 32'(hold_addr_q[3:2])] = 1'b1;
     end
     if (hold_addr_q[1:0] != 2'd0) begin
-      select = 10'd0;
+      select = 11'd0;
     end
   end
 
   assign read_only = select[REG_INFO] | select[REG_STATUS] | select[REG_ACTIVE] |
-                     select[REG_CH_STATUS] | select[REG_CH_DONE];
-  assign decode_error = (select == 10'd0) | (hold_write_q & read_only);
+                     select[REG_CH_STATUS] | select[REG_CH_DONE] | select[REG_ERROR_TAG];
+  assign decode_error = (select == 11'd0) | (hold_write_q & read_only);
 
-  logic [9:0] select_q;
+  logic [10:0] select_q;
   logic [4:0] channel_q;
   logic       write_q;
   logic       decode_error_q;
@@ -348,6 +353,8 @@ module rpfs_apb #(
   end
 
   logic [2:0] error_bits_q;
+  logic [1:0] tag_bits_left;
+  logic       capture;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -361,6 +368,32 @@ module rpfs_apb #(
     end
   end
 
+  // ERROR CAPTURE
+  // The capture looks at the tag error bits after this cycle's clear, so that an error flagged in
+  // the cycle that clears the last one is still captured. The two pulses never meet in one cycle.
+  logic       error_kind_q;
+  logic [7:0] error_beat_tag_q;
+  logic [7:0] error_due_tag_q;
+  logic [4:0] error_channel_q;
+
+  assign tag_bits_left = (write_ok && select_q[REG_ERROR]) ? error_bits_q[1:0] & ~hold_wdata_q[1:0] :
+                                                             error_bits_q[1:0];
+  assign capture = (err_unknown_tag | err_tag_sequence) & (tag_bits_left == 2'd0);
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      error_kind_q <= 1'b0;
+      error_beat_tag_q <= 8'd0;
+      error_due_tag_q <= 8'd0;
+      error_channel_q <= 5'd0;
+    end else if (capture) begin
+      error_kind_q <= err_tag_sequence;
+      error_beat_tag_q <= err_beat_tag;
+      error_due_tag_q <= err_tag_sequence ? err_due_tag : 8'd0;
+      error_channel_q <= err_tag_sequence ? err_channel : 5'd0;
+    end
+  end
+
   logic        head_write_valid_q;
   logic [4:0]  head_write_channel_q;
   logic [33:0] head_write_addr_q;
@@ -388,6 +421,8 @@ module rpfs_apb #(
   // carries the data of its access.
   logic [31:0] read_value;
   logic [31:0] active_word;
+  logic [31:0] error_tag_word;
+  logic [31:0] error_tag_read;
 
   assign active_word = 32'(channel_active);
 
@@ -427,9 +462,15 @@ module rpfs_apb #(
     end
   end
 
+  assign error_tag_word = {3'd0, error_channel_q, error_due_tag_q, error_beat_tag_q, 6'd0, error_kind_q,
+                           error_bits_q[1] | error_bits_q[0]};
+
+  // ERROR_TAG is ORed in behind the other registers' mux, whose value is zero for its offset
+  assign error_tag_read = (select_q[REG_ERROR_TAG] & ~decode_error_q) ? error_tag_word : 32'd0;
+
   always_ff @(posedge clk) begin
     if (decode_q) begin
-      rdata_q <= write_q ? 32'd0 : read_value;
+      rdata_q <= write_q ? 32'd0 : read_value | error_tag_read;
       error_q <= decode_error_q | head_busy;
     end
   end
diff --git a/rtl/rpfs_tracker.sv b/rtl/rpfs_tracker.sv
index e6d5b85..413eea1 100644
--- a/rtl/rpfs_tracker.sv
+++ b/rtl/rpfs_tracker.sv
@@ -54,7 +54,10 @@ module rpfs_tracker #(
 
   output logic         drain,
   output logic         err_unknown_tag,
-  output logic         err_tag_sequence
+  output logic         err_tag_sequence,
+  output logic [7:0]   err_beat_tag,
+  output logic [7:0]   err_due_tag,
+  output logic [4:0]   err_channel
 );
 
   localparam int REQUESTERS   = 5;
@@ -450,6 +453,18 @@ module rpfs_tracker #(
   assign err_unknown_tag  = error_unknown_q;
   assign err_tag_sequence = error_sequence_q;
 
+  // Error details
+  // Each pulse comes one cycle after its beat, so the beat's tag is delayed by one register. The
+  // due tag and its read word stay in second_tag_q and read_word_q while the pulse is high.
+  logic [7:0] error_beat_tag_q;
+
+  always_ff @(posedge clk) begin
+    error_beat_tag_q <= rsp_tag_q;
+  end
+
+  assign err_beat_tag = error_beat_tag_q;
+  assign err_due_tag  = second_tag_q;
+
   // LOOKUP STAGE
   logic         beat_valid_q;
   logic         beat_second_q;
@@ -523,6 +538,8 @@ module rpfs_tracker #(
     end
   end
 
+  assign err_channel = read_word_q[5:1];
+
   // OUTPUT REGISTERS
   logic         rob_valid_q;
   logic [8:0]   rob_slot_q;
diff --git a/tb/rpfs_ref.sv b/tb/rpfs_ref.sv
index e4edd8c..de5e4ad 100644
--- a/tb/rpfs_ref.sv
+++ b/tb/rpfs_ref.sv
@@ -322,6 +322,74 @@ package rpfs_ref;
     endfunction
   endclass
 
+  // ERROR CAPTURE
+
+  localparam int KIND_UNKNOWN_TAG = 0;
+  localparam int KIND_TAG_SEQUENCE = 1;
+
+  typedef struct {
+    int kind;
+    int tag;
+    int due_tag;
+    int channel;
+  } tag_error_t;
+
+  function automatic logic [31:0] error_tag_word(bit valid, int kind, int tag, int due_tag, int channel);
+    logic [31:0] word;
+    word = '0;
+    word[0] = valid;
+    word[1] = kind[0];
+    word[15:8] = tag[7:0];
+    word[23:16] = due_tag[7:0];
+    word[28:24] = channel[4:0];
+    return word;
+  endfunction
+
+  // One call of step is one core cycle. The ERROR write of that cycle clears
+  // its bits before an error flagged in the same cycle is judged.
+  class rpfs_error_capture;
+    logic [2:0]  bits;     // ERROR
+    logic [31:0] fields;   // ERROR_TAG without VALID
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      bits = '0;
+      fields = '0;
+    endfunction
+
+    function rpfs_error_capture copy();
+      rpfs_error_capture other;
+      other = new();
+      other.bits = bits;
+      other.fields = fields;
+      return other;
+    endfunction
+
+    function void step(logic [2:0] clear, bit flagged, tag_error_t error);
+      bits = bits & ~clear;
+      if (flagged) begin
+        if (bits[1:0] == 2'b00) begin
+          if (error.kind == KIND_TAG_SEQUENCE)
+            fields = error_tag_word(1'b0, error.kind, error.tag, error.due_tag, error.channel);
+          else
+            fields = error_tag_word(1'b0, error.kind, error.tag, 0, 0);
+        end
+        bits[error.kind] = 1'b1;
+      end
+    endfunction
+
+    function void head_busy();
+      bits[2] = 1'b1;
+    endfunction
+
+    function logic [31:0] error_tag();
+      return fields | 32'(bits[1:0] != 2'b00);
+    endfunction
+  endclass
+
   // CHANNEL STATE
 
   class rpfs_channel_state;
@@ -368,6 +436,7 @@ package rpfs_ref;
     int                read_owner [line_t];
     rpfs_channel_state state [MAX_CHANNELS];
     rpfs_semaphores    semaphores;
+    rpfs_error_capture capture;
     int                epoch;
     longint            cursor [MAX_CHANNELS];
     line_t             descriptor_cursor;
@@ -379,6 +448,7 @@ package rpfs_ref;
         cursor[c] = 0;
       end
       semaphores = new();
+      capture = new();
       epoch = 0;
       descriptor_cursor = 34'h0_8000_0000;
       descriptor_step = 1;
@@ -547,6 +617,7 @@ package rpfs_ref;
         state[c].head_high = 0;
       end
       semaphores.reset();
+      capture.reset();
     endfunction
 
     function bit idle();
diff --git a/tb/rpfs_tb.sv b/tb/rpfs_tb.sv
index 10e6cb1..e46bd84 100644
--- a/tb/rpfs_tb.sv
+++ b/tb/rpfs_tb.sv
@@ -8,6 +8,7 @@ module rpfs_tb;
   localparam logic [11:0] STATUS = 12'h00c;
   localparam logic [11:0] ERROR = 12'h010;
   localparam logic [11:0] ACTIVE = 12'h014;
+  localparam logic [11:0] ERROR_TAG = 12'h018;
 
   localparam int SEM_RESPONSE_BOUND = 14;  // two buffer entries, each served within six cycles of contention
   localparam int CORE_STRETCH = 64;
@@ -228,6 +229,28 @@ module rpfs_tb;
   int     issue_channels [$];
   bit     first_beat [2];       // first beat on the port in this cycle and in the one before
   int     first_beat_tag [2];
+  bit     hold_data = 1'b0;     // data reads wait for a script
+  bit     request_block = 1'b0;
+
+  // SCRIPTED BEATS
+  typedef struct {
+    int         tag;      // tag on the port
+    int         read;     // held read whose beat it carries, or -1 for filler
+    int         beat;
+    bit         flags;    // the beat sets an error
+    tag_error_t error;
+  } scripted_beat_t;
+
+  typedef struct {
+    longint     cycle;
+    tag_error_t error;
+  } flagged_error_t;
+
+  scripted_beat_t script [$];
+  longint         script_start = NEVER;
+  bit             script_playing = 1'b0;
+  int             script_tags [$];     // tags named by the script being built
+  flagged_error_t flagged [$];
 
   // TRACKER PORT MODEL
   // Exact only while noc_req_ready stays high.
@@ -258,7 +281,8 @@ module rpfs_tb;
     if (response_in_order) begin
       oldest = -1;
       for (int tag = 0; tag < 256; tag++)
-        if (read_pending[tag] && read_due[tag] <= cycle && (oldest < 0 || read_due[tag] < read_due[oldest]))
+        if (read_pending[tag] && read_due[tag] <= cycle && !(hold_data && !read_descriptor[tag])
+            && (oldest < 0 || read_due[tag] < read_due[oldest]))
           oldest = tag;
       return oldest;
     end
@@ -266,7 +290,7 @@ module rpfs_tb;
     for (int i = 0; i < 256; i++) begin
       int tag;
       tag = (start + i) & 255;
-      if (read_pending[tag] && read_due[tag] <= cycle)
+      if (read_pending[tag] && read_due[tag] <= cycle && !(hold_data && !read_descriptor[tag]))
         return tag;
     end
     return -1;
@@ -397,16 +421,18 @@ module rpfs_tb;
 
     request_was_waiting = noc_req_valid && !noc_req_ready && !in_drain;
     request_flit_before = noc_req_flit;
-    noc_req_ready <= (cycle >= 8) && chance(request_ready_percent);
+    noc_req_ready <= (cycle >= 8) && !request_block && chance(request_ready_percent);
   endtask
 
   task automatic noc_response_step();
     logic         valid;
     logic [7:0]   tag;
     logic [255:0] data;
+    bit           scripted_first;
     valid = 1'b0;
     tag = '0;
     data = '0;
+    scripted_first = 1'b0;
 
     if (!rst_n)
       router_hold = 4;
@@ -445,7 +471,35 @@ module rpfs_tb;
           response_state = 0;
         end
         default: begin
-          if (inject_tags.size() != 0) begin
+          // A due script starts only once it has a credit for every beat,
+          // so its beats stay back to back. Nothing else starts meanwhile.
+          if (script.size() != 0 && cycle >= script_start) begin
+            if (script_playing || credits >= script.size()) begin
+              scripted_beat_t entry;
+              entry = script.pop_front();
+              script_playing = script.size() != 0;
+              valid = 1'b1;
+              tag = 8'(entry.tag);
+              scripted_first = entry.beat == 0;
+              if (entry.read < 0) begin
+                data = line_data(34'h2_2222_2222, entry.beat);
+              end else begin
+                data = model.read_beat(read_line[entry.read], entry.beat);
+                if (entry.beat == 0) begin
+                  read_pending[entry.read] = 1'b0;
+                  pending_reads--;
+                  if (!read_stale[entry.read] && read_descriptor[entry.read])
+                    model.on_descriptor_delivered(read_line[entry.read]);
+                  if (!read_stale[entry.read] && read_bank[entry.read] >= 0)
+                    bank_release = read_bank[entry.read];
+                end else begin
+                  tag_free_edge[entry.read] = cycle + 2;
+                end
+              end
+              if (entry.flags)
+                flagged.push_back('{cycle + 1, entry.error});
+            end
+          end else if (inject_tags.size() != 0) begin
             response_tag = inject_tags.pop_front();
             valid = 1'b1;
             tag = 8'(response_tag);
@@ -481,7 +535,7 @@ module rpfs_tb;
 
     first_beat[1] = first_beat[0];
     first_beat_tag[1] = first_beat_tag[0];
-    first_beat[0] = valid && response_state != 0;
+    first_beat[0] = valid && (response_state != 0 || scripted_first);
     first_beat_tag[0] = int'(tag);
 
     if (trace && valid)
@@ -1735,6 +1789,7 @@ module rpfs_tb;
     apb_expect(STATUS, 0);
     apb_expect(ERROR, 0);
     apb_expect(ACTIVE, 0);
+    apb_expect(ERROR_TAG, 0);
     for (int c = 0; c < channels; c += channels - 1) begin
       apb_expect(ch_head(c), 0);
       apb_expect(ch_head_high(c), 0);
@@ -1754,13 +1809,13 @@ module rpfs_tb;
     apb_write(BANK_LIMIT, 32);
 
     // decode errors
-    apb_expect_error(1'b0, 12'h018);
+    apb_expect_error(1'b0, 12'h01c);
     apb_expect_error(1'b0, 12'h0fc);
     apb_expect_error(1'b0, 12'hffc);
     apb_expect_error(1'b0, ch_status(channels));
     apb_expect_error(1'b0, 12'h001);
     apb_expect_error(1'b0, 12'h10a);
-    apb_expect_error(1'b1, 12'h018, 1);
+    apb_expect_error(1'b1, ERROR_TAG, 1);
     apb_expect_error(1'b1, 12'h009, 5);
     apb_expect_error(1'b1, 12'h006, 3);
     apb_expect_error(1'b1, INFO, 0);
@@ -2151,6 +2206,527 @@ module rpfs_tb;
     final_checks();
   endtask
 
+  // ERROR CAPTURE
+  localparam int WRITE_FIRST = 0;
+  localparam int MEETING = 1;
+  localparam int ERRORS_FIRST = 2;
+  localparam int UNMATCHED = 3;
+
+  int capture_channels [4] = '{21, 10, 3, 16};
+  int capture_turn = 0;
+  int landings [4][4];   // by held bits, then by where the clearing write landed
+
+  function automatic bit tag_named(int tag);
+    foreach (script_tags[i])
+      if (script_tags[i] == tag)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int free_tag(int wanted);
+    for (int i = 0; i < 256; i++) begin
+      int tag;
+      tag = (wanted + i) & 255;
+      if (!read_pending[tag] && !tag_named(tag)) begin
+        script_tags.push_back(tag);
+        return tag;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit held_by(int tag, int channel);
+    return read_pending[tag] && !read_descriptor[tag] && !read_stale[tag] && model.read_owner[read_line[tag]] == channel;
+  endfunction
+
+  // The fixed latency keeps the due cycles in request order, so the oldest
+  // read is answered first and the channel's slots keep turning over.
+  function automatic int oldest_held(int channel);
+    int pick;
+    pick = -1;
+    for (int tag = 0; tag < 256; tag++)
+      if (held_by(tag, channel) && !tag_named(tag) && (pick < 0 || read_due[tag] < read_due[pick]))
+        pick = tag;
+    if (pick >= 0)
+      script_tags.push_back(pick);
+    return pick;
+  endfunction
+
+  task automatic wait_held(input int count);
+    for (int poll = 0; poll < 5000; poll++) begin
+      int fewest;
+      fewest = count;
+      foreach (capture_channels[i]) begin
+        int reads;
+        reads = 0;
+        for (int tag = 0; tag < 256; tag++)
+          if (held_by(tag, capture_channels[i]))
+            reads++;
+        if (reads < fewest)
+          fewest = reads;
+      end
+      if (fewest >= count)
+        return;
+      @(posedge clk);
+    end
+    fail($sformatf("bench: a channel of the capture tests holds fewer than %0d reads", count));
+  endtask
+
+  task automatic add_tag_sequence_on(input int read, input int wanted, output tag_error_t error);
+    error.kind = KIND_TAG_SEQUENCE;
+    error.tag = free_tag(wanted);
+    error.due_tag = read;
+    error.channel = model.read_owner[read_line[read]];
+    script.push_back('{read, read, 0, 1'b0, error});
+    script.push_back('{error.tag, read, 1, 1'b1, error});
+  endtask
+
+  task automatic add_tag_sequence(input int wanted, output tag_error_t error);
+    int channel;
+    int read;
+    channel = capture_channels[capture_turn % 4];
+    capture_turn++;
+    read = oldest_held(channel);
+    if (read < 0) begin
+      fail($sformatf("bench: no held read of channel %0d", channel));
+      error = '{default: 0};
+      return;
+    end
+    add_tag_sequence_on(read, wanted, error);
+  endtask
+
+  task automatic add_unknown_tag(input int wanted, output tag_error_t error);
+    error.kind = KIND_UNKNOWN_TAG;
+    error.tag = free_tag(wanted);
+    error.due_tag = 0;
+    error.channel = 0;
+    script.push_back('{error.tag, -1, 0, 1'b1, error});
+    script.push_back('{error.tag, -1, 1, 1'b0, error});
+  endtask
+
+  task automatic add_filler(input int tag, input int beat);
+    script.push_back('{tag, -1, beat, 1'b0, '{default: 0}});
+  endtask
+
+  // Requests stay off while a script is built and played, so that no tag it
+  // names becomes outstanding on the way.
+  task automatic script_open();
+    request_block = 1'b1;
+    cycles(3);
+    script_tags.delete();
+    script_start = NEVER;
+  endtask
+
+  task automatic script_close();
+    while (script.size() != 0)
+      @(posedge clk);
+    cycles(4);
+    request_block = 1'b0;
+  endtask
+
+  task automatic script_play();
+    script_start = cycle;
+    script_close();
+    foreach (flagged[i])
+      model.capture.step(3'b000, 1'b1, flagged[i].error);
+    flagged.delete();
+  endtask
+
+  task automatic clear_errors(input logic [2:0] bits);
+    apb_write(ERROR, 32'(bits));
+    model.capture.step(bits, 1'b0, '{default: 0});
+  endtask
+
+  task automatic expect_capture(input string step);
+    logic [31:0] error;
+    logic [31:0] tag;
+    apb_read(ERROR, error);
+    apb_read(ERROR_TAG, tag);
+    if (error != 32'(model.capture.bits) || tag != model.capture.error_tag())
+      fail($sformatf("%s: ERROR %h and ERROR_TAG %h, expected %h and %h", step, error, tag,
+                     model.capture.bits, model.capture.error_tag()));
+  endtask
+
+  // The write that clears the held bits starts at a pclk edge, and a
+  // TAG_SEQUENCE and an UNKNOWN_TAG error follow in consecutive cycles from
+  // offset cycles after that edge. The bench cannot see the cycle in which
+  // the write lands, so every landing cycle around the two errors is tried
+  // on the model and the readback must match one of them. Only a write that
+  // lands with the second error gives its own outcome.
+  task automatic meeting_trial(input logic [2:0] clear, input int offset, output int label);
+    tag_error_t        error;
+    rpfs_error_capture held_state;
+    apb_result_t       result;
+    logic [31:0]       observed_error;
+    logic [31:0]       observed_tag;
+    longint            first;
+    longint            last;
+    longint            low;
+    longint            high;
+
+    // held bits and their capture
+    wait_held(2);
+    clear_errors(3'b111);
+    script_open();
+    if (clear[1])
+      add_tag_sequence(8'h40 + offset, error);
+    if (clear[0])
+      add_unknown_tag(8'hc0 + offset, error);
+    script_play();
+    expect_capture($sformatf("bits %b held before the clearing write", clear));
+    held_state = model.capture.copy();
+
+    // clearing write against two errors
+    script_open();
+    add_tag_sequence(8'h80 + 3 * offset, error);
+    add_unknown_tag(8'h20 + 5 * offset, error);
+    fork
+      apb_transfer(1'b1, ERROR, 32'(clear), result);
+      begin
+        @(posedge pclk);
+        script_start = cycle + offset;
+      end
+    join
+    script_close();
+    if (result.error)
+      fail($sformatf("write of %h to ERROR: apb_pslverr", clear));
+    apb_read(ERROR, observed_error);
+    apb_read(ERROR_TAG, observed_tag);
+
+    label = UNMATCHED;
+    if (flagged.size() != 2 || flagged[1].cycle != flagged[0].cycle + 1) begin
+      fail("bench: the two scripted errors are not in consecutive cycles");
+      flagged.delete();
+      model.capture.bits = observed_error[2:0];
+      model.capture.fields = observed_tag & ~32'h1;
+      return;
+    end
+    first = flagged[0].cycle;
+    last = flagged[1].cycle;
+    low = NEVER;
+    high = -1;
+    for (longint landing = first - 2; landing <= last + 2; landing++) begin
+      rpfs_error_capture outcome;
+      outcome = held_state.copy();
+      for (longint step = first - 2; step <= last + 2; step++) begin
+        if (step == first)
+          outcome.step(step == landing ? clear : 3'b000, 1'b1, flagged[0].error);
+        else if (step == last)
+          outcome.step(step == landing ? clear : 3'b000, 1'b1, flagged[1].error);
+        else
+          outcome.step(step == landing ? clear : 3'b000, 1'b0, '{default: 0});
+      end
+      if (observed_error == 32'(outcome.bits) && observed_tag == outcome.error_tag()) begin
+        if (low == NEVER)
+          low = landing;
+        high = landing;
+        model.capture = outcome;
+      end
+    end
+    flagged.delete();
+
+    if (high < 0) begin
+      fail($sformatf("clearing write of %b at offset %0d: ERROR %h and ERROR_TAG %h fit no landing cycle (held capture %h)",
+                     clear, offset, observed_error, observed_tag, held_state.error_tag()));
+      model.capture.bits = observed_error[2:0];
+      model.capture.fields = observed_tag & ~32'h1;
+    end else if (high <= first) begin
+      label = WRITE_FIRST;
+    end else if (low == last && high == last) begin
+      label = MEETING;
+    end else if (low > last) begin
+      label = ERRORS_FIRST;
+    end else begin
+      fail($sformatf("bench: landing cycles %0d to %0d around errors in %0d and %0d", low, high, first, last));
+    end
+    landings[clear][label]++;
+    if (trace)
+      $display("%0d: clearing write of %b, errors %0d cycles after its setup edge: %s", cycle, clear, offset,
+               label == WRITE_FIRST ? "write first" : label == MEETING ? "meeting" : label == ERRORS_FIRST ? "errors first" : "unmatched");
+  endtask
+
+  task automatic meeting_sweep();
+    logic [2:0] clears [3] = '{3'b010, 3'b011, 3'b001};
+    int         flip;
+    int         label;
+    bit         met;
+
+    // coarse search for the offset at which the write lands first
+    flip = -1;
+    for (int offset = 0; offset <= 160 && flip < 0; offset += 4) begin
+      meeting_trial(3'b010, offset, label);
+      if (label == WRITE_FIRST)
+        flip = offset;
+    end
+    if (flip < 0) begin
+      fail("clearing write never landed ahead of errors up to 160 cycles after its setup edge");
+      return;
+    end
+
+    // The landing cycle moves with the phase of pclk against clk, so the
+    // sweep repeats until every kind of clearing write has met an error.
+    for (int pass = 0; pass < 4; pass++) begin
+      foreach (clears[k])
+        for (int offset = flip - 6; offset <= flip + 1; offset++)
+          if (offset >= 0)
+            meeting_trial(clears[k], offset, label);
+      met = 1'b1;
+      foreach (clears[k])
+        if (landings[clears[k]][MEETING] == 0)
+          met = 1'b0;
+      if (met)
+        break;
+    end
+    foreach (clears[k]) begin
+      $display("error_tag: clearing write of %b: %0d landed first, %0d met the second error, %0d landed after both",
+               clears[k], landings[clears[k]][WRITE_FIRST], landings[clears[k]][MEETING], landings[clears[k]][ERRORS_FIRST]);
+      if (landings[clears[k]][MEETING] == 0)
+        fail($sformatf("clearing write of %b never landed in the cycle of an error", clears[k]));
+    end
+  endtask
+
+  task automatic test_error_tag();
+    tag_error_t  error;
+    apb_result_t result;
+    apb_result_t first_result;
+    realtime     cycle_zero;
+    realtime     setup;
+    longint      start_beats;
+    latency_min = 20;
+    latency_max = 20;
+
+    // reset value and neighbours
+    apb_expect(ERROR_TAG, 0);
+    wait_drain_end();
+    apb_expect_error(1'b1, ERROR_TAG, 32'hffff_ffff);
+    apb_expect_error(1'b0, 12'h01c);
+    apb_expect_error(1'b1, 12'h01c, 32'hffff_ffff);
+    apb_expect_error(1'b0, 12'h01a);
+    expect_capture("reset");
+
+    // Every channel holds a full set of reads, so that the tags run high
+    // and a due tag with its upper bits set can be captured.
+    hold_data = 1'b1;
+    for (int c = 0; c < channels; c++) begin
+      rpfs_descriptor list [$];
+      void'(model.take_source(c, 0, (c % 16) * 128));
+      list.push_back(shape(c, slots / 2, 1, 0, c * 32));
+      start_list(c, list);
+    end
+    for (int poll = 0; poll < 3000 && pending_reads < channels * slots / 2; poll++)
+      @(posedge clk);
+    begin
+      int highest;
+      highest = -1;
+      for (int tag = 0; tag < 256; tag++)
+        if (read_pending[tag] && !read_descriptor[tag])
+          highest = tag;
+      $display("error_tag: %0d reads held, highest tag %0d", pending_reads, highest);
+      if (highest < 224)
+        fail($sformatf("bench: highest held tag %0d, below 224", highest));
+      script_open();
+      script_tags.push_back(highest);
+      add_tag_sequence_on(highest, 8'h01, error);
+      script_play();
+      expect_capture("TAG_SEQUENCE capture of a high tag");
+    end
+    clear_errors(3'b010);
+    hold_data = 1'b0;
+    wait_idle(10000, "reads held for high tags");
+
+    // held data reads, one bank per channel
+    hold_data = 1'b1;
+    foreach (capture_channels[i]) begin
+      rpfs_descriptor list [$];
+      void'(model.take_source(capture_channels[i], 0, i * 128));
+      list.push_back(shape(capture_channels[i], 96, 1, 0, i * 512));
+      start_list(capture_channels[i], list);
+    end
+    wait_held(4);
+
+    // TAG_SEQUENCE capture
+    script_open();
+    add_tag_sequence(8'h5a, error);
+    script_play();
+    expect_capture("TAG_SEQUENCE capture");
+
+    // errors while a bit stays set
+    script_open();
+    add_unknown_tag(8'ha5, error);
+    add_tag_sequence(8'h3c, error);
+    script_play();
+    expect_capture("errors behind a TAG_SEQUENCE capture");
+    clear_errors(3'b010);
+    expect_capture("TAG_SEQUENCE cleared while UNKNOWN_TAG stays set");
+    script_open();
+    add_unknown_tag(8'h96, error);
+    script_play();
+    expect_capture("UNKNOWN_TAG behind UNKNOWN_TAG");
+
+    // accesses that change nothing and read zero
+    apb_expect_error(1'b1, ERROR_TAG, 32'hffff_ffff);
+    apb_expect_error(1'b1, ERROR_TAG, 32'h0000_0003);
+    apb_expect_error(1'b1, 12'h01c, 32'hffff_ffff);
+    apb_expect_error(1'b1, 12'h01b, 32'h0000_0003);
+    apb_expect_error(1'b0, 12'h01c);
+    apb_expect_error(1'b0, 12'h019);
+    apb_expect_error(1'b0, 12'h01a);
+    apb_expect_error(1'b0, 12'h418);
+    apb_expect_error(1'b0, 12'h818);
+    expect_capture("accesses to 0x018 that fail and to 0x01C");
+
+    // both bits cleared
+    clear_errors(3'b011);
+    expect_capture("both bits cleared");
+
+    // UNKNOWN_TAG capture replaces every field
+    script_open();
+    add_unknown_tag(8'ha5, error);
+    script_play();
+    expect_capture("UNKNOWN_TAG capture");
+    script_open();
+    add_tag_sequence(8'h69, error);
+    script_play();
+    expect_capture("TAG_SEQUENCE behind an UNKNOWN_TAG capture");
+    clear_errors(3'b001);
+    expect_capture("UNKNOWN_TAG cleared while TAG_SEQUENCE stays set");
+    clear_errors(3'b010);
+    expect_capture("both bits cleared after an UNKNOWN_TAG capture");
+
+    // HEAD_BUSY plays no part
+    apb_expect_error(1'b1, ch_head(capture_channels[0]), 32'h1234);
+    model.capture.head_busy();
+    expect_capture("HEAD_BUSY alone");
+    script_open();
+    add_tag_sequence(8'hc3, error);
+    script_play();
+    expect_capture("TAG_SEQUENCE capture beside HEAD_BUSY");
+    clear_errors(3'b100);
+    expect_capture("HEAD_BUSY cleared");
+
+    meeting_sweep();
+
+    // APB reset alone in mid-traffic, with an error flagged during it
+    clear_errors(3'b111);
+    script_open();
+    add_tag_sequence(8'h17, error);
+    script_play();
+    expect_capture("capture before the APB reset");
+    hold_data = 1'b0;
+    latency_min = 20;
+    latency_max = 80;
+    start_beats = beats_accepted;
+    while (beats_accepted < start_beats + 100)
+      @(posedge clk);
+    fork
+      begin
+        apb_transfer(1'b0, ERROR_TAG, 0, result);
+        if (!result.aborted)
+          fail("APB read of ERROR_TAG completed across an APB reset");
+      end
+      begin
+        #25;
+        apb_reset_pulse(4);
+        apb_transfer(1'b0, ERROR_TAG, 0, first_result);
+      end
+      begin
+        wait (!presetn);
+        cycles(2);
+        script_open();
+        add_unknown_tag(8'h81, error);
+        script_play();
+        if (presetn)
+          fail("bench: UNKNOWN_TAG error not flagged during the APB reset");
+      end
+    join
+    if (first_result.error || first_result.aborted || first_result.data != model.capture.error_tag())
+      fail($sformatf("ERROR_TAG in the first cycle after the APB reset: %h (error %0d), expected %h",
+                     first_result.data, first_result.error, model.capture.error_tag()));
+    expect_capture("after the APB reset");
+
+    // core reset alone in mid-traffic
+    for (int i = 0; i < 4; i++) begin
+      rpfs_descriptor list [$];
+      int             channel;
+      channel = 6 * i;
+      for (int d = 0; d < 2; d++)
+        list.push_back(shape(channel, 16, 4, 16, 2048 + i * 256 + d * 64));
+      start_list(channel, list);
+    end
+    start_beats = beats_accepted;
+    while (beats_accepted < start_beats + 300 || pending_reads < 20)
+      @(posedge clk);
+    if (model.capture.error_tag() == 0)
+      fail("bench: nothing captured before the core reset");
+    core_reset_pulse(40);
+    hold_data = 1'b1;
+
+    // Edge 1 is the first clk edge with rst_n high and cycle 0 begins at
+    // edge 68. The first access that must be served has its setup edge 30 ns
+    // or more after that.
+    repeat (68) @(posedge clk);
+    cycle_zero = $realtime;
+    @(posedge pclk);
+    while ($realtime + 10.0 < cycle_zero + 30.0)
+      @(posedge pclk);
+    setup = $realtime + 10.0;
+    apb_transfer(1'b0, ERROR_TAG, 0, result);
+    $display("error_tag: first read after the core reset set up %0.3f ns after cycle 0 began", setup - cycle_zero);
+    if (result.error || result.data != 0)
+      fail($sformatf("ERROR_TAG in the first access after the core reset: %h (error %0d), expected 0", result.data, result.error));
+    apb_expect(STATUS, 32'h1, 32'h1);
+    expect_capture("after the core reset");
+
+    // In the drain a read from before the reset gets a second beat with
+    // another tag, and first beats come with tags that are not outstanding.
+    begin
+      int stale;
+      int other_tag;
+      int first_tag;
+      int last_tag;
+      script_open();
+      stale = -1;
+      for (int tag = 0; tag < 256 && stale < 0; tag++)
+        if (read_pending[tag] && read_stale[tag] && !read_descriptor[tag])
+          stale = tag;
+      if (stale < 0) begin
+        fail("bench: no read from before the core reset left for the drain");
+      end else begin
+        script_tags.push_back(stale);
+        script.push_back('{stale, stale, 0, 1'b0, '{default: 0}});
+      end
+      other_tag = free_tag(8'ha5);
+      first_tag = free_tag(8'h5a);
+      last_tag = free_tag(8'h3c);
+      add_filler(other_tag, 0);
+      add_filler(other_tag, 1);
+      add_filler(first_tag, 0);
+      add_filler(last_tag, 0);
+      add_filler(last_tag, 1);
+      script_start = cycle;
+      script_close();
+      hold_data = 1'b0;
+    end
+    apb_expect(STATUS, 32'h1, 32'h1);
+    expect_capture("beats in the drain");
+    wait_drain_end();
+    expect_capture("after the drain");
+
+    // capture after the drain
+    for (int i = 0; i < 2; i++) begin
+      rpfs_descriptor list [$];
+      list.push_back(shape(2 + 9 * i, 16, 2, 16, 3000 + i * 40));
+      start_list(2 + 9 * i, list);
+    end
+    script_open();
+    add_unknown_tag(8'h3c, error);
+    script_play();
+    expect_capture("UNKNOWN_TAG capture after the drain");
+    clear_errors(3'b001);
+    expect_capture("cleared after the drain");
+    final_checks();
+  endtask
+
   // MAIN
   initial begin
     logic [31:0] info;
@@ -2218,6 +2794,7 @@ module rpfs_tb;
       "core_reset":     test_core_reset();
       "apb_reset":      test_apb_reset();
       "apb_overlap":    test_apb_overlap();
+      "error_tag":      test_error_tag();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 

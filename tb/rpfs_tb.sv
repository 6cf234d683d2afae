module rpfs_tb;
  import rpfs_ref::*;

  // REGISTER MAP
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] BANK_LSB = 12'h004;
  localparam logic [11:0] BANK_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] ERROR = 12'h010;
  localparam logic [11:0] ACTIVE = 12'h014;
  localparam logic [11:0] ERROR_TAG = 12'h018;

  localparam int SEM_RESPONSE_BOUND = 14;  // two buffer entries, each served within six cycles of contention
  localparam int CORE_STRETCH = 64;
  localparam longint NEVER = 64'd1 << 40;

  function automatic logic [11:0] ch_head(int channel);
    return 12'(12'h100 + 16 * channel);
  endfunction

  function automatic logic [11:0] ch_head_high(int channel);
    return 12'(12'h104 + 16 * channel);
  endfunction

  function automatic logic [11:0] ch_status(int channel);
    return 12'(12'h108 + 16 * channel);
  endfunction

  function automatic logic [11:0] ch_done(int channel);
    return 12'(12'h10c + 16 * channel);
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // DESIGN
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          noc_req_valid;
  logic         noc_req_ready = 1'b0;
  wire  [63:0]  noc_req_flit;
  logic         noc_rsp_valid = 1'b0;
  logic [7:0]   noc_rsp_tag = '0;
  logic [255:0] noc_rsp_data = '0;
  wire          noc_rsp_credit;
  wire          lmem_wr_valid;
  logic         lmem_wr_ready = 1'b0;
  wire  [12:0]  lmem_wr_addr;
  wire  [255:0] lmem_wr_data;
  logic [3:0]   sem_req_valid = '0;
  wire  [3:0]   sem_req_ready;
  logic [7:0]   sem_req_op = '0;
  logic [19:0]  sem_req_id = '0;
  logic [63:0]  sem_req_value = '0;
  wire  [3:0]   sem_rsp_valid;
  wire  [3:0]   sem_rsp_ok;
  wire  [63:0]  sem_rsp_value;

  rosefinch_pfs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_flit  (noc_req_flit),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_tag   (noc_rsp_tag),
    .noc_rsp_data  (noc_rsp_data),
    .noc_rsp_credit(noc_rsp_credit),
    .lmem_wr_valid (lmem_wr_valid),
    .lmem_wr_ready (lmem_wr_ready),
    .lmem_wr_addr  (lmem_wr_addr),
    .lmem_wr_data  (lmem_wr_data),
    .sem_req_valid (sem_req_valid),
    .sem_req_ready (sem_req_ready),
    .sem_req_op    (sem_req_op),
    .sem_req_id    (sem_req_id),
    .sem_req_value (sem_req_value),
    .sem_rsp_valid (sem_rsp_valid),
    .sem_rsp_ok    (sem_rsp_ok),
    .sem_rsp_value (sem_rsp_value)
  );

  // BENCH STATE
  rpfs_model model = new();
  string     test_name = "";
  int        seed = 1;
  bit        trace = 1'b0;
  int        errors = 0;
  longint    cycle = 0;       // number of the current clk edge
  longint    pcycle = 0;      // number of the current pclk edge
  longint    watchdog_cycles = 100000;
  int        channels = 32;
  int        queue_depth = 8;
  int        slots = 16;
  bit        used [MAX_CHANNELS];

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
  } apb_result_t;

  // handed between forked processes
  bit          background_stop = 1'b0;
  int          hammer_value = 0;
  longint      fork_cycle = -1;
  apb_result_t fork_result = '{default: 0};

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  function automatic int random_range(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // RESET WINDOWS
  // Assertion reaches the logic through two flops and the stretch register,
  // and the ports through one more, so the ports are judged from the fifth
  // edge after rst_n falls until the stretch of 64 cycles after it rises.
  // In test mode rst_n reaches the logic directly, so the window opens two
  // edges after the fall and closes three edges before the rise. The logic
  // enters reset by the fifth edge, possibly earlier, so a waiting valid may
  // drop from the first edge after the fall.
  longint reset_fall_edge = 4;
  longint reset_rise_edge = NEVER;
  int     reset_enter_edges = 4;
  int     reset_leave_edges = CORE_STRETCH;
  longint apb_fall_edge = 5;
  bit     in_reset = 1'b0;
  bit     reset_entering = 1'b0;
  bit     in_drain = 1'b1;
  bit     credit_quiet = 1'b1;

  // NOC MODEL
  int     latency_min = 20;
  int     latency_max = 60;
  int     request_ready_percent = 100;
  int     beat_gap_percent = 0;
  int     beat_gap_min = 1;
  int     beat_gap_max = 3;
  bit     response_in_order = 1'b0;  // oldest due read first
  int     idle_percent = 0;
  int     credits = 0;
  int     router_hold = 4;
  bit     read_pending [256];
  line_t  read_line [256];
  longint read_due [256];
  bit     read_stale [256];
  bit     read_descriptor [256];
  int     read_bank [256];
  longint tag_free_edge [256];  // edge from which the last read of the tag has both beats in
  int     early_reuses = 0;     // tags requested again between the two beats of their last read
  int     pending_reads = 0;
  int     response_state = 0;   // 0 idle, 1 second beat of a read due, 2 second beat of an injected response due
  int     response_tag = 0;
  line_t  response_line = '0;
  bit     response_stale = 1'b0;
  bit     response_descriptor = 1'b0;
  int     response_gap = 0;
  int     corrupt_countdown = -1;
  int     inject_tags [$];
  int     bank_release = -1;
  int     bank_lsb_model = 13;
  int     bank_check_limit = 1 << 20;
  int     bank_count [16];
  int     bank_peak [16];
  bit     request_was_waiting = 1'b0;
  logic [63:0] request_flit_before = '0;
  bit     record_issue = 1'b0;
  longint issue_cycles [$];
  int     issue_channels [$];
  bit     first_beat [2];       // first beat on the port in this cycle and in the one before
  int     first_beat_tag [2];
  bit     hold_data = 1'b0;     // data reads wait for a script
  bit     hold_later_fetches = 1'b0;  // descriptor reads other than list heads wait for a script
  bit     list_head [line_t];
  bit     request_block = 1'b0;
  longint offer_cycle [256];      // first cycle of the last offer of each tag
  longint transfer_cycle [256];
  longint first_beat_cycle [256]; // cycle of the last first beat with each tag on the port
  line_t  beat_one_lines [$];     // src and next fields of a watched descriptor's beat 1
  line_t  beat_one_head = '0;

  // AIMED PAIR
  // A pair of filler beats with a tag that is not outstanding, sent at
  // aim_cycle, or aim_after cycles after the next first beat with that tag.
  int     aim_tag = -1;
  int     aim_after = 0;
  longint aim_cycle = NEVER;
  longint aim_sent = -1;          // cycle of the pair's first beat on the port
  bit     aim_dropped = 1'b0;     // not sent: link busy or the tag's read already transferred

  // SCRIPTED BEATS
  typedef struct {
    int         tag;      // tag on the port
    int         read;     // held read whose beat it carries, or -1 for filler
    int         beat;
    bit         flags;    // the beat sets an error
    tag_error_t error;
  } scripted_beat_t;

  typedef struct {
    longint     cycle;
    tag_error_t error;
  } flagged_error_t;

  scripted_beat_t script [$];
  longint         script_start = NEVER;
  bit             script_playing = 1'b0;
  int             script_tags [$];     // tags named by the script being built
  flagged_error_t flagged [$];

  // TRACKER PORT MODEL
  // Exact only while noc_req_ready stays high.
  bit     tracker_check = 1'b0;
  int     tracker_tags [$];
  bit     tracker_dead [$];
  int     tracker_before = 0;   // writes waiting in the previous cycle
  bit     tracker_pop = 1'b0;
  int     tracker_unwritten = 0;

  // per cycle of a recorded burst
  longint record_start = 0;
  bit     record_offered [$];
  int     record_channel [$];
  bit     record_full [$];
  bit     record_first [$];
  int     record_tags [$];
  int     record_bank [$];
  bit     watch_armed = 1'b0;
  line_t  watch_line = '0;
  longint watch_cycle = -1;
  int     descriptor_reads = 0;
  int     data_reads = 0;

  function automatic bit response_held(int tag);
    if (read_descriptor[tag])
      return hold_later_fetches && !list_head.exists(read_line[tag]);
    return hold_data;
  endfunction

  function automatic int pick_due();
    int start;
    int oldest;
    if (response_in_order) begin
      oldest = -1;
      for (int tag = 0; tag < 256; tag++)
        if (read_pending[tag] && read_due[tag] <= cycle && !response_held(tag)
            && (oldest < 0 || read_due[tag] < read_due[oldest]))
          oldest = tag;
      return oldest;
    end
    start = random_range(0, 255);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (start + i) & 255;
      if (read_pending[tag] && read_due[tag] <= cycle && !response_held(tag))
        return tag;
    end
    return -1;
  endfunction

  // A first beat in cycle t is looked up in cycle t + 1, which writes
  // nothing. A read whose first beat is looked up while it waits is never
  // written and leaves in its turn, lookup or not.
  task automatic tracker_step(input bit offered, input int tag);
    bit lookup;
    if (tracker_pop) begin
      void'(tracker_tags.pop_front());
      void'(tracker_dead.pop_front());
    end
    if (offered) begin
      if (tracker_before >= 4)
        fail($sformatf("read with tag %0d offered while %0d tracker writes wait", tag, tracker_before));
      tracker_tags.push_back(tag);
      tracker_dead.push_back(1'b0);
    end
    lookup = first_beat[1];
    tracker_pop = tracker_tags.size() != 0 && (tracker_dead[0] || !lookup);
    if (lookup)
      foreach (tracker_tags[i])
        if (tracker_tags[i] == first_beat_tag[1] && !tracker_dead[i]) begin
          tracker_dead[i] = 1'b1;
          tracker_unwritten++;
        end
    tracker_before = tracker_tags.size();
  endtask

  task automatic noc_request_step();
    bit offered;
    bit full;
    int offered_tag;
    int offered_channel;
    offered = noc_req_valid && !request_was_waiting && !in_drain;
    offered_tag = int'(noc_req_flit[7:0]);
    offered_channel = -1;
    if (offered)
      offer_cycle[offered_tag] = cycle;

    if (watch_armed && watch_cycle < 0 && noc_req_valid && noc_req_flit[41:8] == watch_line)
      watch_cycle = cycle;

    if (request_was_waiting && !in_drain && !reset_entering && (!noc_req_valid || noc_req_flit != request_flit_before))
      fail($sformatf("noc_req_flit %h withdrawn or changed before noc_req_ready", request_flit_before));

    if (noc_req_valid && noc_req_ready && !in_drain) begin
      int    tag;
      line_t line;
      int    kind;
      int    channel;
      tag = int'(noc_req_flit[7:0]);
      line = noc_req_flit[41:8];
      if (noc_req_flit[63:42] != '0)
        fail($sformatf("noc_req_flit %h: bits 63:42 not zero", noc_req_flit));
      if (read_pending[tag])
        fail($sformatf("tag %0d reused while its read to %h is outstanding%s", tag, read_line[tag],
                       read_stale[tag] ? " (from before the core reset: responses outlived the drain)" : ""));
      else if (cycle < tag_free_edge[tag])
        early_reuses++;
      tag_free_edge[tag] = NEVER;
      transfer_cycle[tag] = cycle;
      foreach (beat_one_lines[i])
        if (line == beat_one_lines[i])
          fail($sformatf("read of %h, a field of beat 1 of descriptor %h: pairing one beat off, beat 1 taken as the descriptor",
                         line, beat_one_head));
      check(model.on_request(line, cycle, kind, channel));
      if (trace)
        $display("%0d: request tag %0d line %h %s channel %0d", cycle, tag, line, kind ? "descriptor" : "data", channel);
      if (!read_pending[tag])
        pending_reads++;
      read_pending[tag] = 1'b1;
      read_line[tag] = line;
      read_due[tag] = cycle + random_range(latency_min, latency_max);
      read_stale[tag] = 1'b0;
      read_descriptor[tag] = (kind == 1);
      read_bank[tag] = -1;
      if (kind == 1) begin
        descriptor_reads++;
        if (descriptor_reads == window_open_read) begin
          window_first = beats_accepted;
          window_first_cycle = cycle;
          window_first_time = $realtime;
        end
        if (descriptor_reads == window_close_read) begin
          window_last = beats_accepted;
          window_last_cycle = cycle;
          window_last_time = $realtime;
        end
      end else begin
        int bank;
        data_reads++;
        bank = bank_of(line, bank_lsb_model);
        read_bank[tag] = bank;
        bank_count[bank]++;
        if (bank_count[bank] > bank_peak[bank])
          bank_peak[bank] = bank_count[bank];
        if (bank_count[bank] > bank_check_limit)
          fail($sformatf("bank %0d has %0d reads outstanding, limit %0d", bank, bank_count[bank], bank_check_limit));
        offered_channel = channel;
        if (record_issue) begin
          issue_cycles.push_back(cycle);
          issue_channels.push_back(channel);
        end
      end
    end

    full = tracker_before >= 4;
    if (tracker_check)
      tracker_step(offered, offered_tag);
    if (record_issue) begin
      int peak;
      peak = 0;
      foreach (bank_count[bank])
        if (bank_count[bank] > peak)
          peak = bank_count[bank];
      if (record_offered.size() == 0)
        record_start = cycle;
      record_offered.push_back(offered);
      record_channel.push_back(offered_channel);
      record_full.push_back(full);
      record_first.push_back(first_beat[0]);
      record_tags.push_back(pending_reads);
      record_bank.push_back(peak);
    end

    // A first beat driven at the last edge frees its bank only now, since a
    // request taken at this edge was chosen before the block saw the beat.
    if (bank_release >= 0) begin
      bank_count[bank_release]--;
      bank_release = -1;
    end

    request_was_waiting = noc_req_valid && !noc_req_ready && !in_drain;
    request_flit_before = noc_req_flit;
    noc_req_ready <= (cycle >= 8) && !request_block && chance(request_ready_percent);
  endtask

  task automatic noc_response_step();
    logic         valid;
    logic [7:0]   tag;
    logic [255:0] data;
    bit           scripted_first;
    bit           aim_near;
    valid = 1'b0;
    tag = '0;
    data = '0;
    scripted_first = 1'b0;
    aim_near = aim_tag >= 0 && aim_cycle != NEVER && cycle + 4 >= aim_cycle;

    if (!rst_n)
      router_hold = 4;
    else if (router_hold > 0)
      router_hold--;
    if (!rst_n || router_hold > 0) begin
      credits = 0;
    end else if (noc_rsp_credit) begin
      credits++;
      if (credits > RSP_CREDITS)
        fail($sformatf("router holds %0d credits, more than the %0d the block may grant", credits, RSP_CREDITS));
    end

    if (response_gap > 0) begin
      response_gap--;
    end else if (credits > 0) begin
      case (response_state)
        1: begin
          valid = 1'b1;
          tag = 8'(response_tag);
          data = model.read_beat(response_line, 1);
          tag_free_edge[response_tag] = cycle + 2;
          if (!response_descriptor && !response_stale && corrupt_countdown >= 0) begin
            if (corrupt_countdown == 0)
              tag = tag ^ 8'h01;
            corrupt_countdown--;
          end
          response_state = 0;
          if (chance(idle_percent))
            response_gap = random_range(1, 4);
        end
        2: begin
          valid = 1'b1;
          tag = 8'(response_tag);
          data = line_data(34'h2_2222_2222, 1);
          response_state = 0;
        end
        default: begin
          if (aim_tag >= 0 && cycle + 1 == aim_cycle && !read_pending[aim_tag] && credits >= 2) begin
            response_tag = aim_tag;
            valid = 1'b1;
            tag = 8'(aim_tag);
            data = line_data(34'h2_2222_2222, 0);
            response_state = 2;
            aim_sent = cycle + 1;
            aim_tag = -1;
          end else if (!aim_near || script_playing) begin
            // A due script starts only once it has a credit for every beat,
            // so its beats stay back to back. Nothing else starts meanwhile.
            if (script.size() != 0 && cycle >= script_start) begin
              if (script_playing || credits >= script.size()) begin
                scripted_beat_t entry;
                entry = script.pop_front();
                script_playing = script.size() != 0;
                valid = 1'b1;
                tag = 8'(entry.tag);
                scripted_first = entry.beat == 0;
                if (entry.read < 0) begin
                  data = line_data(34'h2_2222_2222, entry.beat);
                end else begin
                  data = model.read_beat(read_line[entry.read], entry.beat);
                  if (entry.beat == 0) begin
                    read_pending[entry.read] = 1'b0;
                    pending_reads--;
                    if (!read_stale[entry.read] && read_descriptor[entry.read])
                      model.on_descriptor_delivered(read_line[entry.read]);
                    if (!read_stale[entry.read] && read_bank[entry.read] >= 0)
                      bank_release = read_bank[entry.read];
                  end else begin
                    tag_free_edge[entry.read] = cycle + 2;
                  end
                end
                if (entry.flags)
                  flagged.push_back('{cycle + 1, entry.error});
              end
            end else if (inject_tags.size() != 0) begin
              response_tag = inject_tags.pop_front();
              valid = 1'b1;
              tag = 8'(response_tag);
              data = line_data(34'h2_2222_2222, 0);
              response_state = 2;
            end else if (pending_reads != 0) begin
              int pick;
              pick = pick_due();
              if (pick >= 0) begin
                response_tag = pick;
                response_line = read_line[pick];
                response_stale = read_stale[pick];
                response_descriptor = read_descriptor[pick];
                read_pending[pick] = 1'b0;
                pending_reads--;
                valid = 1'b1;
                tag = 8'(pick);
                data = model.read_beat(response_line, 0);
                if (!response_stale && response_descriptor)
                  model.on_descriptor_delivered(response_line);
                if (!response_stale && read_bank[pick] >= 0)
                  bank_release = read_bank[pick];
                response_state = 1;
                if (chance(beat_gap_percent))
                  response_gap = random_range(beat_gap_min, beat_gap_max);
              end
            end
          end
        end
      endcase
      if (valid)
        credits--;
    end
    if (aim_tag >= 0 && cycle + 1 >= aim_cycle) begin
      aim_dropped = 1'b1;
      aim_tag = -1;
    end

    first_beat[1] = first_beat[0];
    first_beat_tag[1] = first_beat_tag[0];
    first_beat[0] = valid && (response_state != 0 || scripted_first);
    first_beat_tag[0] = int'(tag);
    if (first_beat[0]) begin
      first_beat_cycle[tag] = cycle + 1;
      if (aim_tag == int'(tag) && aim_cycle == NEVER)
        aim_cycle = cycle + 1 + aim_after;
    end

    if (trace && valid)
      $display("%0d: response tag %0d", cycle, tag);
    noc_rsp_valid <= valid;
    noc_rsp_tag <= tag;
    noc_rsp_data <= data;
  endtask

  // LOCAL MEMORY SINK
  int     lmem_ready_percent = 100;
  bit     lmem_hold = 1'b0;
  longint beats_accepted = 0;
  int     window_open_read = -1;   // descriptor reads that open and close the window
  int     window_close_read = -1;
  longint window_first = -1;      // beats accepted at the window's ends
  longint window_last = -1;
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  realtime window_first_time = 0;
  realtime window_last_time = 0;
  bit     lmem_was_waiting = 1'b0;
  logic [268:0] lmem_before = '0;

  task automatic lmem_step();
    if (lmem_was_waiting && !in_drain && !reset_entering && (!lmem_wr_valid || {lmem_wr_addr, lmem_wr_data} != lmem_before))
      fail($sformatf("local-memory beat %h withdrawn or changed before lmem_wr_ready", lmem_before[268:256]));

    if (lmem_wr_valid && lmem_wr_ready && !in_drain) begin
      if (trace)
        $display("%0d: local beat %h", cycle, lmem_wr_addr);
      check(model.on_lmem(lmem_wr_addr, lmem_wr_data, cycle));
      beats_accepted++;
    end

    lmem_was_waiting = lmem_wr_valid && !lmem_wr_ready && !in_drain;
    lmem_before = {lmem_wr_addr, lmem_wr_data};
    lmem_wr_ready <= (cycle >= 8) && !lmem_hold && chance(lmem_ready_percent);
  endtask

  // SEMAPHORE PORTS
  typedef struct {
    int     op;
    int     id;
    int     value;
    longint accepted;
  } sem_request_t;

  sem_request_t sem_queue [4][$];
  sem_request_t sem_outstanding [4][$];
  sem_request_t sem_current [4];
  bit           sem_presented [4];
  longint       sem_accept_cycle [4];
  bit           sem_exact_latency = 1'b0;
  longint       sem_accept_log [$];
  int           sem_results = 0;
  logic [3:0]   sem_held_ok = '0;
  logic [15:0]  sem_held_value [4] = '{default: '0};
  bit           sem_hold_judged = 1'b0;

  task automatic sem_step();
    sem_result_t results [$];
    logic [3:0]  valid;
    logic [7:0]  op;
    logic [19:0] id;
    logic [63:0] value;

    // ok and value hold from one response of a port to its next
    for (int port = 0; port < 4; port++)
      if (sem_rsp_valid[port]) begin
        sem_held_ok[port] = sem_rsp_ok[port];
        sem_held_value[port] = sem_rsp_value[16*port +: 16];
      end else if (sem_hold_judged && (sem_rsp_ok[port] !== sem_held_ok[port] || sem_rsp_value[16*port +: 16] !== sem_held_value[port])) begin
        fail($sformatf("sem port %0d: ok %b value %0d between responses, the last response gave %b and %0d", port,
                       sem_rsp_ok[port], sem_rsp_value[16*port +: 16], sem_held_ok[port], sem_held_value[port]));
        sem_held_ok[port] = sem_rsp_ok[port];
        sem_held_value[port] = sem_rsp_value[16*port +: 16];
      end

    for (int port = 0; port < 4; port++)
      if (sem_rsp_valid[port] && !in_reset && cycle >= 8) begin
        if (sem_outstanding[port].size() == 0) begin
          fail($sformatf("sem port %0d: response with no request outstanding", port));
        end else begin
          sem_request_t request;
          sem_result_t  result;
          longint       latency;
          request = sem_outstanding[port].pop_front();
          latency = cycle - request.accepted;
          if (latency < 2 || latency > SEM_RESPONSE_BOUND)
            fail($sformatf("sem port %0d: response %0d cycles after its request", port, latency));
          else if (sem_exact_latency && latency != 2)
            fail($sformatf("sem port %0d: uncontended response after %0d cycles, not 2", port, latency));
          result.port = port;
          result.op = request.op;
          result.id = request.id;
          result.value = request.value;
          result.ok = sem_rsp_ok[port];
          result.result = int'(sem_rsp_value[16*port +: 16]);
          result.accepted = request.accepted;
          if (trace)
            $display("%0d: sem port %0d op %0d counter %0d value %0d: ok %0d result %0d", cycle, port,
                     result.op, result.id, result.value, result.ok, result.result);
          results.push_back(result);
          sem_results++;
        end
      end
    while (results.size() != 0) begin
      sem_result_t group [$];
      int          counter;
      counter = results[0].id;
      for (int i = 0; i < results.size(); i++)
        if (results[i].id == counter) begin
          group.push_back(results[i]);
          results.delete(i);
          i--;
        end
      check(model.semaphores.on_results(group, cycle));
    end

    for (int port = 0; port < 4; port++) begin
      if (sem_presented[port] && sem_req_ready[port] && !in_reset && cycle >= 8) begin
        sem_request_t request;
        request = sem_current[port];
        request.accepted = cycle;
        sem_outstanding[port].push_back(request);
        sem_accept_cycle[port] = cycle;
        sem_accept_log.push_back(cycle);
        sem_presented[port] = 1'b0;
      end
      if (!sem_presented[port] && sem_queue[port].size() != 0) begin
        sem_current[port] = sem_queue[port].pop_front();
        sem_presented[port] = 1'b1;
      end
    end

    for (int port = 0; port < 4; port++) begin
      valid[port] = sem_presented[port];
      op[2*port +: 2] = 2'(sem_current[port].op);
      id[5*port +: 5] = 5'(sem_current[port].id);
      value[16*port +: 16] = 16'(sem_current[port].value);
    end
    sem_req_valid <= valid;
    sem_req_op <= op;
    sem_req_id <= id;
    sem_req_value <= value;
  endtask

  // CORE CLOCK PROCESS
  task automatic flush_for_reset();
    model.core_reset();
    model.new_epoch();
    for (int tag = 0; tag < 256; tag++)
      if (read_pending[tag])
        read_stale[tag] = 1'b1;
    if (response_state == 1)
      response_stale = 1'b1;
    foreach (bank_count[bank])
      bank_count[bank] = 0;
    bank_release = -1;
    for (int port = 0; port < 4; port++) begin
      sem_outstanding[port].delete();
      sem_queue[port].delete();
      sem_presented[port] = 1'b0;
      sem_held_ok[port] = 1'b0;
      sem_held_value[port] = '0;
    end
    foreach (used[c])
      used[c] = 1'b0;
    request_was_waiting = 1'b0;
    lmem_was_waiting = 1'b0;
  endtask

  task automatic reset_window_step();
    longint quiet_start;
    longint quiet_end;
    quiet_start = reset_fall_edge + reset_enter_edges;
    quiet_end = reset_rise_edge + reset_leave_edges;
    if (cycle == quiet_start)
      flush_for_reset();
    in_reset = cycle >= quiet_start && cycle < quiet_end;
    reset_entering = cycle > reset_fall_edge && cycle < quiet_start;
    in_drain = cycle < 8 || (cycle >= quiet_start && cycle < quiet_end + RESET_DRAIN);
    credit_quiet = cycle >= quiet_start && cycle < quiet_end + 16;
    sem_hold_judged = cycle >= 8 && !(cycle >= reset_fall_edge && cycle < quiet_end);
    if (cycle < 8)
      return;
    if (in_reset && sem_req_ready != '0)
      fail($sformatf("sem_req_ready %b during core reset (edge %0d after rst_n fell%s)", sem_req_ready,
                     cycle - reset_fall_edge + 1, reset_rise_edge == NEVER ? "" : $sformatf(", %0d after it rose", cycle - reset_rise_edge + 1)));
    if (in_reset && sem_rsp_valid != '0)
      fail($sformatf("sem_rsp_valid %b during core reset", sem_rsp_valid));
    if (credit_quiet && noc_rsp_credit)
      fail("noc_rsp_credit during core reset or within 16 cycles after it");
    if (in_drain && noc_req_valid)
      fail("noc_req_valid during core reset or drain");
    if (in_drain && lmem_wr_valid)
      fail("lmem_wr_valid during core reset or drain");
  endtask

  always @(posedge clk) begin
    reset_window_step();
    noc_request_step();
    noc_response_step();
    lmem_step();
    sem_step();
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %s still running after %0d cycles;%s", test_name, cycle, model.leftovers());
      $display("BENCH FAIL watchdog");
      $finish;
    end
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    if (!presetn && pcycle >= apb_fall_edge + 3 && apb_pready)
      fail("apb_pready during APB reset");
    pcycle <= pcycle + 1;
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output apb_result_t result);
    result = '{default: 0};
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      result.aborted = 1'b1;
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        result.aborted = 1'b1;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready)
        break;
      result.waits++;
      if (result.waits > 500) begin
        fail($sformatf("APB %s of %h: no apb_pready", write ? "write" : "read", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
    result.data = apb_prdata;
    result.error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (trace)
      $display("%0t: APB %s %h data %h error %0d after %0d wait states", $realtime, write ? "write" : "read", address,
               write ? wdata : result.data, result.error, result.waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b1, address, data, result);
    if (result.error)
      fail($sformatf("APB write of %h to %h: apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b0, address, '0, result);
    if (result.error)
      fail($sformatf("APB read of %h: apb_pslverr", address));
    data = result.data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data = '0);
    apb_result_t result;
    apb_transfer(write, address, data, result);
    if (!result.error)
      fail($sformatf("APB %s of %h completed without apb_pslverr", write ? "write" : "read", address));
    else if (!write && result.data != '0)
      fail($sformatf("APB read of %h with apb_pslverr returned %h, not 0", address, result.data));
  endtask

  // COMMON TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_list(input int channel, input rpfs_descriptor list [$], input bit high = 1'b0);
    line_t head;
    check(model.start(channel, list, high));
    if (trace)
      foreach (list[i])
        $display("%0d: channel %0d descriptor %h = %h", cycle, channel, list[i].line, list[i].pack());
    head = list[0].line;
    if (int'(head[33:32]) != model.state[channel].head_high) begin
      apb_write(ch_head_high(channel), 32'(head[33:32]));
      model.state[channel].head_high = int'(head[33:32]);
    end
    used[channel] = 1'b1;
    list_head[head] = 1'b1;
    apb_write(ch_head(channel), head[31:0]);
  endtask

  function automatic rpfs_descriptor shape(int channel, int reads_per_row, int rows, int stride, int destination);
    rpfs_descriptor descriptor;
    descriptor = new(0, reads_per_row, rows, stride, destination);
    descriptor.source = model.take_source(channel, descriptor.span());
    return descriptor;
  endfunction

  // The model hands out sources in blocks of 128 lines, one bank at BANK_LSB
  // 13. Earlier parts of a run leave the cursors on any bank, so the cursor
  // skips ahead to the next block on the wanted bank.
  function automatic void source_on_bank(int channel, int bank);
    longint skip;
    skip = (bank * 128 - model.cursor[channel]) % 2048;
    if (skip < 0)
      skip += 2048;
    void'(model.take_source(channel, skip));
  endfunction

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (!model.idle() || pending_reads != 0 || response_state != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s not finished after %0d cycles:%s %0d reads outstanding", what, limit, model.leftovers(), pending_reads));
        return;
      end
    end
  endtask

  task automatic wait_drain_end();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(STATUS, status);
      if (!status[0])
        return;
      cycles(100);
    end
    fail("STATUS.DRAIN still set");
  endtask

  task automatic wait_waiting(input int channel);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(ch_status(channel), status);
      if (status[1])
        return;
    end
    fail($sformatf("channel %0d: CH_STATUS.WAITING never set", channel));
  endtask

  // A channel with hundreds of beats still to write cannot finish during the
  // read, and a channel never started must stay idle.
  task automatic expect_active();
    logic [31:0] busy;
    logic [31:0] known;
    logic [31:0] data;
    busy = '0;
    known = '0;
    for (int c = 0; c < channels; c++) begin
      busy[c] = model.state[c].beats.size() > 256;
      known[c] = busy[c] || !used[c];
    end
    apb_read(ACTIVE, data);
    if ((data & known) != busy)
      fail($sformatf("ACTIVE %h, expected %h in the bits %h", data, busy, known));
    if (busy != '0)
      apb_expect(STATUS, 32'h2, 32'h2);
  endtask

  task automatic sem_push(input int port, input int op, input int id, input int value);
    sem_request_t request;
    request.op = op;
    request.id = id;
    request.value = value;
    request.accepted = -1;
    sem_queue[port].push_back(request);
  endtask

  function automatic bit sem_idle();
    for (int port = 0; port < 4; port++)
      if (sem_queue[port].size() != 0 || sem_outstanding[port].size() != 0 || sem_presented[port])
        return 0;
    return 1;
  endfunction

  task automatic sem_drain(input int limit = 5000);
    longint start;
    start = cycle;
    while (!sem_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("semaphore requests still unanswered");
        return;
      end
    end
  endtask

  // Every counter is read once all signals have landed, which fixes its value.
  task automatic sem_settle();
    cycles(60);
    for (int id = 0; id < COUNTERS; id++)
      sem_push(id % 4, OP_READ, id, 0);
    sem_drain();
    for (int id = 0; id < COUNTERS; id++)
      check(model.semaphores.settle(id));
  endtask

  task automatic final_checks();
    int          listed [$];
    logic [31:0] status;
    wait_idle(60000, "traffic");
    cycles(100);
    if (credits != RSP_CREDITS)
      fail($sformatf("router holds %0d credits at rest, expected %0d", credits, RSP_CREDITS));
    sem_settle();
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(STATUS, status);
      if (status == 0)
        break;
      cycles(100);
    end
    if (status != 0)
      fail($sformatf("STATUS %h at rest", status));
    apb_expect(ACTIVE, 0);
    apb_expect(ERROR, 0);
    for (int c = 0; c < channels; c++)
      if (used[c])
        listed.push_back(c);
    // eight channels at most, spread over those used, to keep APB time short
    for (int i = 0; i < listed.size(); i += (listed.size() + 7) / 8) begin
      int c;
      c = listed[i];
      apb_expect(ch_done(c), 32'(model.state[c].done), 32'hffff);
      apb_expect(ch_status(c), 32'(slots) << 8, 32'hfff3);
    end
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    #0.37;
    rst_n = 1'b0;
    if (trace)
      $display("%0t: rst_n low", $realtime);
    reset_fall_edge = cycle;
    reset_rise_edge = NEVER;
    reset_enter_edges = test_mode ? 2 : 4;
    reset_leave_edges = test_mode ? -3 : CORE_STRETCH;
    repeat (low_cycles) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    reset_rise_edge = cycle;
  endtask

  task automatic apb_reset_pulse(input int low_cycles);
    presetn = 1'b0;
    apb_fall_edge = pcycle;
    repeat (low_cycles) @(posedge pclk);
    #3.1;
    presetn = 1'b1;
    if (trace)
      $display("%0t: presetn pulse of %0d cycles ends", $realtime, low_cycles);
  endtask

  // Reads INFO until the bridge sees the core running again.
  task automatic wait_core_running();
    apb_result_t result;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_transfer(1'b0, INFO, '0, result);
      if (!result.error)
        return;
      if (result.waits != 0)
        fail("APB access refused during core reset after wait states");
    end
    fail("core never seen running after reset");
  endtask

  // TESTS

  task automatic test_workload();
    int waits_on [COUNTERS];
    int per_channel;
    per_channel = queue_depth + 4;
    latency_min = 64;
    latency_max = 256;
    foreach (waits_on[id])
      waits_on[id] = 0;
    for (int c = 0; c < channels; c++)
      waits_on[c % 16] += per_channel;
    for (int id = 0; id < 16; id++)
      if (waits_on[id] != 0)
        sem_push(id % 4, OP_ADD, id, waits_on[id]);
    sem_drain();

    // Each list is four descriptors longer than the queue, so each of the
    // first four descriptors of a channel makes room for one more fetch once
    // its reads are requested. The window runs from the first of these
    // fetches to the last, where every descriptor run brings its descriptor
    // read onto the response port.
    window_open_read = channels * queue_depth + 1;
    window_close_read = channels * per_channel;
    tracker_check = 1'b1;

    for (int c = 0; c < channels; c++) begin
      rpfs_descriptor list [$];
      void'(model.take_source(c, 0, c * 128));
      for (int d = 0; d < per_channel; d++) begin
        rpfs_descriptor descriptor;
        descriptor = shape(c, 32, 8, 64, ((c * per_channel + d) * 256) % 4096);
        descriptor.waits(c % 16);
        descriptor.signals(16 + c % 16);
        list.push_back(descriptor);
      end
      start_list(c, list);
    end
    expect_active();

    background_stop = 1'b0;
    fork
      begin
        while (!background_stop) begin
          cycles(random_range(100, 300));
          if (chance(50))
            sem_push(random_range(0, 3), OP_READ, random_range(0, 31), 0);
          else
            sem_push(random_range(0, 3), OP_TRY_SUB, 16 + random_range(0, 15), 1);
        end
      end
    join_none

    wait_idle(400000, "workload");
    background_stop = 1'b1;
    tracker_check = 1'b0;
    if (window_first_cycle < 0 || window_last_cycle <= window_first_cycle) begin
      fail("workload window not reached");
    end else begin
      longint beats;
      longint rate;
      beats = window_last - window_first;
      rate = beats * 1000 / (window_last_cycle - window_first_cycle);
      $display("workload: %0d channels, %0d beats, window %0d beats in %0d cycles with %0d descriptor reads", channels,
               beats_accepted, beats, window_last_cycle - window_first_cycle, window_close_read - window_open_read);
      $display("FIGURE lmem_beats_per_kcycle %0d", rate);
      $display("FIGURE workload_window_start_ns %0d", longint'(window_first_time));
      $display("FIGURE workload_window_end_ns %0d", longint'(window_last_time));
      if (rate < 990)
        fail($sformatf("workload: %0d local-memory beats per 1000 cycles, below the specified 990", rate));
    end
    cycles(400);
    final_checks();
  endtask

  task automatic test_sem_latency();
    int worst;
    latency_min = 32;
    latency_max = 64;
    wait_drain_end();

    // port semantics, one request at a time
    sem_exact_latency = 1'b1;
    begin
      int operations [$] = '{OP_READ, OP_ADD, OP_TRY_SUB, OP_TRY_SUB, OP_ADD, OP_ADD, OP_RESERVED, OP_TRY_SUB, OP_ADD, OP_READ};
      int amounts [$] = '{0, 5, 7, 5, 65535, 1, 0, 65535, 3, 0};
      foreach (operations[i]) begin
        sem_push(i % 4, operations[i], 20, amounts[i]);
        sem_drain();
        cycles(3);

        // a descriptor signal into the saturated counter, which the reserved op then reads
        if (i == 5) begin
          rpfs_descriptor list [$];
          list.push_back(shape(1, 1, 1, 0, 4000));
          list[0].signals(20);
          start_list(1, list);
          wait_idle(5000, "signal into a saturated counter");
          cycles(20);
        end
      end
    end

    // one port streams, one request per cycle
    sem_accept_log.delete();
    for (int i = 0; i < 16; i++)
      sem_push(1, OP_ADD, 21, 1);
    sem_drain();
    if (sem_accept_log.size() != 16 || sem_accept_log[15] - sem_accept_log[0] != 15)
      fail($sformatf("16 streamed requests were not accepted on 16 consecutive cycles (%0d cycles)",
                     sem_accept_log[$] - sem_accept_log[0] + 1));
    sem_exact_latency = 1'b0;

    // four ports on one counter in one cycle
    for (int port = 0; port < 4; port++)
      sem_push(port, OP_ADD, 5, 1);
    sem_drain();
    for (int port = 0; port < 4; port++)
      sem_push(port, OP_TRY_SUB, 5, 1);
    sem_drain();

    // latency from ADD to the dependent read
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      rpfs_descriptor list [$];
      rpfs_descriptor descriptor;
      int             channel;
      int             counter;
      longint         accepted;
      channel = (i * 9 + 2) % channels;
      counter = 24 + i;
      descriptor = shape(channel, 8, 1, 0, i * 64);
      descriptor.waits(counter);
      list.push_back(descriptor);
      start_list(channel, list);
      wait_waiting(channel);
      cycles(40);
      watch_line = descriptor.source;
      watch_cycle = -1;
      watch_armed = 1'b1;
      sem_push(i, OP_ADD, counter, 1);
      sem_drain();
      accepted = sem_accept_cycle[i];
      for (int wait_cycles = 0; wait_cycles < 200 && watch_cycle < 0; wait_cycles++)
        @(posedge clk);
      watch_armed = 1'b0;
      if (watch_cycle < 0) begin
        fail($sformatf("channel %0d: no read after its semaphore ADD", channel));
      end else begin
        $display("sem_latency: port %0d counter %0d channel %0d: %0d cycles", i, counter, channel, watch_cycle - accepted);
        if (watch_cycle - accepted > 10)
          fail($sformatf("channel %0d: first read %0d cycles after the ADD, more than 10", channel, watch_cycle - accepted));
        if (watch_cycle - accepted > worst)
          worst = int'(watch_cycle - accepted);
      end
      wait_idle(5000, "semaphore latency transfer");
    end
    $display("FIGURE sem_to_req_cycles %0d", worst);
    final_checks();
  endtask

  task automatic test_arbiter();
    int counts [MAX_CHANNELS];
    int reads_of [MAX_CHANNELS][$];
    bit fair;
    int first;
    int last;
    int beat;
    latency_min = 16;
    latency_max = 32;
    apb_write(BANK_LIMIT, 0);
    for (int c = 0; c < channels; c++) begin
      rpfs_descriptor list [$];
      line_t          base;
      base = model.take_source(c, 16 * 128);
      for (int i = 0; i < queue_depth; i++) begin
        rpfs_descriptor descriptor;
        descriptor = new(base + line_t'(((c + i) % 16) * 128 + i), 1, 1, 0, (c * queue_depth + i) % 4096);
        list.push_back(descriptor);
      end
      start_list(c, list);
    end
    wait_drain_end();
    for (int poll = 0; poll < 5000 && !model.fetched(); poll++)
      @(posedge clk);
    cycles(100);
    if (data_reads != 0)
      fail($sformatf("%0d data reads issued with BANK_LIMIT 0", data_reads));
    for (int c = 0; c < channels; c++)
      apb_expect(ch_status(c), (32'(slots) << 8) | (32'(queue_depth) << 4) | 32'h1);

    tracker_check = 1'b1;
    record_issue = 1'b1;
    apb_write(BANK_LIMIT, 32);
    wait_idle(20000, "arbiter burst");
    record_issue = 1'b0;
    tracker_check = 1'b0;
    if (issue_cycles.size() != channels * queue_depth)
      fail($sformatf("arbiter burst: %0d reads, expected %0d", issue_cycles.size(), channels * queue_depth));

    // burst bounds in the record
    first = -1;
    last = -1;
    beat = -1;
    foreach (record_channel[i])
      if (record_channel[i] >= 0) begin
        if (first < 0)
          first = i;
        last = i;
        reads_of[record_channel[i]].push_back(i);
      end
    for (int i = first; first >= 0 && i < record_first.size(); i++)
      if (record_first[i]) begin
        beat = i;
        break;
      end
    if (first < 0 || beat < 0) begin
      fail("arbiter burst: no read or no response recorded");
      final_checks();
      return;
    end

    // Until the first beat's lookup can hold a write back, only binding
    // limits the reads. A one-read binding holds a generator for five
    // cycles, so four generators give four reads in every five cycles, three
    // of them right behind a read of another channel.
    begin
      int width;
      int reads;
      int pairs;
      int expected_reads;
      int expected_pairs;
      width = beat + 2 - first + 1;
      expected_reads = 4 * (width / 5) + (width % 5 < 4 ? width % 5 : 4);
      expected_pairs = 3 * (width / 5) + (width % 5 > 1 ? (width % 5 < 4 ? width % 5 : 4) - 1 : 0);
      reads = 0;
      pairs = 0;
      for (int i = first; i <= beat + 2; i++) begin
        if (record_channel[i] >= 0)
          reads++;
        if (i > first && record_channel[i] >= 0 && record_channel[i - 1] >= 0 && record_channel[i] != record_channel[i - 1])
          pairs++;
      end
      $display("arbiter: %0d cycles from the first read to the first response: %0d reads, %0d right behind a read of another channel; binding allows %0d and %0d",
               width, reads, pairs, expected_reads, expected_pairs);
      if (reads != expected_reads || pairs < expected_pairs)
        fail($sformatf("arbiter: %0d reads and %0d back-to-back pairs before the first response, expected %0d and %0d",
                       reads, pairs, expected_reads, expected_pairs));
    end

    // Every cycle without a read, up to the last one, needs a cause seen at
    // the ports: a full tracker write queue, four generators binding, no
    // eligible channel, no free tag or a bank at its limit.
    begin
      int causes [6];
      int idle;
      int shown;
      string names [6] = '{"tracker write queue full", "every generator binding", "no eligible channel",
                           "no free tag", "bank at its limit", "none"};
      foreach (causes[k])
        causes[k] = 0;
      idle = 0;
      shown = 0;
      for (int i = first + 1; i <= last; i++) begin
        int cause;
        int recent;
        bit eligible;
        if (record_offered[i])
          continue;
        idle++;
        recent = 0;
        for (int j = i - 4; j < i; j++)
          if (j >= 0 && record_offered[j])
            recent++;
        eligible = 1'b0;
        for (int c = 0; c < channels; c++) begin
          bit bound;
          if (reads_of[c].size() == 0 || reads_of[c][$] < i)
            continue;
          bound = 1'b0;
          foreach (reads_of[c][k])
            if (reads_of[c][k] >= i - 4 && reads_of[c][k] < i)
              bound = 1'b1;
          if (!bound)
            eligible = 1'b1;
        end
        cause = 5;
        if (record_full[i])
          cause = 0;
        else if (recent == 4)
          cause = 1;
        else if (!eligible)
          cause = 2;
        else
          for (int j = (i < 6 ? 0 : i - 6); j < i; j++) begin
            if (j >= i - 3 && record_tags[j] >= 255 && cause == 5)
              cause = 3;
            if (record_bank[j] >= 32 && cause == 5)
              cause = 4;
          end
        causes[cause]++;
        if (cause == 5 && shown < 4) begin
          fail($sformatf("arbiter: no read in cycle %0d with a free generator, an eligible channel and room in the tracker",
                         record_start + i));
          shown++;
        end
      end
      $display("arbiter: %0d reads in cycles %0d to %0d, %0d cycles without a read: %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s",
               issue_cycles.size(), record_start + first, record_start + last, idle, causes[0], names[0], causes[1], names[1],
               causes[2], names[2], causes[3], names[3], causes[4], names[4], causes[5], names[5]);
    end

    // round robin keeps every eligible channel within two grants of the others
    foreach (counts[c])
      counts[c] = 0;
    fair = 1'b1;
    foreach (issue_channels[i]) begin
      int low;
      int high;
      if (issue_channels[i] < 0)
        continue;
      counts[issue_channels[i]]++;
      low = 1 << 30;
      high = 0;
      for (int c = 0; c < channels; c++) begin
        if (counts[c] < low)
          low = counts[c];
        if (counts[c] > high)
          high = counts[c];
      end
      if (high == queue_depth)
        break;
      if (high - low > 2 && fair) begin
        fail($sformatf("arbiter: after %0d reads channel grants range from %0d to %0d", i + 1, low, high));
        fair = 1'b0;
      end
    end
    final_checks();
  endtask

  task automatic test_reorder();
    int count;
    tracker_check = 1'b1;
    latency_min = 1;
    latency_max = 400;
    beat_gap_percent = 15;
    idle_percent = 10;
    count = 12;
    for (int i = 0; i < count; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      int             descriptors;
      channel = i * channels / count;
      descriptors = random_range(1, 3);
      for (int d = 0; d < descriptors; d++) begin
        int reads_per_row;
        int stride;
        reads_per_row = random_range(1, 24);
        case (random_range(0, 3))
          0: stride = 0;
          1: stride = reads_per_row > 1 ? reads_per_row - 1 : 0;
          2: stride = reads_per_row;
          default: stride = reads_per_row + random_range(1, 3000);
        endcase
        list.push_back(shape(channel, reads_per_row, random_range(1, 5), stride, random_range(0, 4095)));
      end
      if (i == 0) begin
        rpfs_descriptor wrap;
        wrap = new(34'h3_ffff_ffe3, 12, 3, 20, 4090);
        list.push_back(wrap);
      end
      start_list(channel, list, i == 0);
    end

    // a list longer than two rounds of the descriptor queue
    begin
      rpfs_descriptor list [$];
      for (int d = 0; d < 2 * queue_depth + 3; d++) begin
        int reads_per_row;
        reads_per_row = random_range(1, 4);
        list.push_back(shape(1, reads_per_row, random_range(1, 2), reads_per_row + random_range(0, 8), random_range(0, 4095)));
      end
      start_list(1, list);
    end
    wait_idle(60000, "reorder traffic");

    // Responses in request order with second beats several cycles behind
    // their first, so every channel waits at each slot pair for both beats
    // while it goes round its slots twice. A slot taken before its beat shows.
    latency_min = 16;
    latency_max = 16;
    response_in_order = 1'b1;
    beat_gap_percent = 100;
    beat_gap_min = 3;
    beat_gap_max = 8;
    idle_percent = 0;
    for (int c = 0; c < channels; c++) begin
      rpfs_descriptor list [$];
      list.push_back(shape(c, 4, 6, 4 + random_range(0, 60), random_range(0, 4095)));
      start_list(c, list);
    end
    wait_idle(60000, "late second beats");
    response_in_order = 1'b0;
    beat_gap_min = 1;
    beat_gap_max = 3;

    // Round trips of one to three cycles with the response link full, so
    // that first beats find their tracker words still in the issue queue.
    latency_min = 1;
    latency_max = 3;
    beat_gap_percent = 0;
    idle_percent = 0;
    for (int i = 0; i < 12; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = (2 * i + 1) % channels;
      list.push_back(shape(channel, 32, 4, 32, random_range(0, 4095)));
      start_list(channel, list);
    end
    wait_idle(60000, "short round trips");
    tracker_check = 1'b0;
    $display("reorder: %0d reads looked up before their tracker write", tracker_unwritten);
    if (tracker_unwritten == 0)
      fail("reorder: no first beat found its read still waiting for the tracker write");
    final_checks();
  endtask

  task automatic test_bank_limit();
    latency_min = 30;
    latency_max = 80;

    // two busy banks at the reset mapping
    apb_write(BANK_LIMIT, 2);
    bank_check_limit = 2;
    for (int i = 0; i < 8; i++) begin
      rpfs_descriptor list [$];
      line_t          base;
      rpfs_descriptor descriptor;
      base = model.take_source(i, 4096);
      descriptor = new(base + line_t'((i % 2 ? 9 : 5) * 128 + 16 * (i / 2)), 8, 2, 8, i * 32);
      list.push_back(descriptor);
      start_list(i, list);
    end
    wait_idle(40000, "bank limit 2");
    if (bank_peak[5] != 2 || bank_peak[9] != 2)
      fail($sformatf("banks 5 and 9 peaked at %0d and %0d reads, expected the limit of 2", bank_peak[5], bank_peak[9]));

    // bank bits above address bit 39 read as zero
    apb_write(BANK_LSB, 37);
    apb_write(BANK_LIMIT, 1);
    bank_lsb_model = 37;
    bank_check_limit = 1;
    foreach (bank_peak[bank])
      bank_peak[bank] = 0;
    for (int i = 0; i < 4; i++) begin
      rpfs_descriptor list [$];
      rpfs_descriptor descriptor;
      descriptor = new((i % 2 ? 34'h2_8000_0000 : 34'h1_8000_0000) + line_t'(4096 * i), 6, 2, 64, 1024 + i * 32);
      list.push_back(descriptor);
      start_list(8 + i, list);
    end
    wait_idle(40000, "bank limit 1");
    if (bank_peak[3] != 1 || bank_peak[5] != 1)
      fail($sformatf("banks 3 and 5 peaked at %0d and %0d reads, expected 1", bank_peak[3], bank_peak[5]));

    // limit lowered below the count in flight
    apb_write(BANK_LSB, 13);
    bank_lsb_model = 13;
    bank_check_limit = 1 << 20;
    apb_write(BANK_LIMIT, 32);
    latency_min = 150;
    latency_max = 250;
    for (int i = 0; i < 4; i++) begin
      rpfs_descriptor list [$];
      rpfs_descriptor descriptor;
      line_t          base;
      base = model.take_source(12 + i, 4096);
      descriptor = new(base + line_t'(7 * 128), 48, 1, 0, 2048 + i * 64);
      list.push_back(descriptor);
      start_list(12 + i, list);
    end
    for (int poll = 0; poll < 20000 && bank_count[7] < 12; poll++)
      @(posedge clk);
    if (bank_count[7] < 12)
      fail("bank 7 never reached 12 reads outstanding");
    apb_write(BANK_LIMIT, 3);
    cycles(10);
    bank_check_limit = 3;
    wait_idle(60000, "lowered bank limit");
    bank_check_limit = 1 << 20;

    // Descriptors in every bank count against none, so a limit of one still
    // lets the data reads of every bank through.
    apb_write(BANK_LIMIT, 1);
    bank_check_limit = 1;
    latency_min = 20;
    latency_max = 60;
    model.descriptor_step = 128;
    for (int i = 0; i < 16; i++) begin
      rpfs_descriptor list [$];
      line_t          base;
      base = model.take_source(i, 4096);
      for (int d = 0; d < 2; d++) begin
        rpfs_descriptor descriptor;
        int             target;
        target = (2 * i + d - bank_of(base, bank_lsb_model)) & 15;
        descriptor = new(base + line_t'(target * 128), 2, 2, 128, 3072 + i * 16 + d * 4);
        list.push_back(descriptor);
      end
      start_list(i, list);
    end
    wait_idle(40000, "descriptors in every bank");
    model.descriptor_step = 1;
    bank_check_limit = 1 << 20;
    apb_write(BANK_LIMIT, 32);
    final_checks();
  endtask

  task automatic test_backpressure();
    latency_min = 20;
    latency_max = 150;
    beat_gap_percent = 10;
    idle_percent = 5;
    request_ready_percent = 60;
    lmem_ready_percent = 50;
    background_stop = 1'b0;
    fork
      begin
        while (!background_stop) begin
          case (random_range(0, 3))
            0: lmem_ready_percent = 50;
            1: lmem_ready_percent = 10;
            2: lmem_ready_percent = 90;
            default: begin
              lmem_hold = 1'b1;
              cycles(200);
              lmem_hold = 1'b0;
            end
          endcase
          request_ready_percent = random_range(20, 100);
          cycles(random_range(200, 600));
        end
      end
    join_none
    for (int i = 0; i < 16; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = i * channels / 16;
      for (int d = 0; d < 2; d++) begin
        int reads_per_row;
        reads_per_row = random_range(4, 32);
        list.push_back(shape(channel, reads_per_row, random_range(1, 4), reads_per_row + random_range(0, 200), random_range(0, 4095)));
      end
      start_list(channel, list);
    end
    wait_idle(100000, "back-pressure traffic");
    background_stop = 1'b1;
    lmem_hold = 1'b0;
    lmem_ready_percent = 100;
    request_ready_percent = 100;
    final_checks();
  endtask

  task automatic test_sem_contention();
    latency_min = 8;
    latency_max = 40;
    wait_drain_end();

    // eight channels on a counter that holds one count
    begin
      int waiters [$];
      for (int i = 0; i < 8; i++) begin
        rpfs_descriptor list [$];
        rpfs_descriptor descriptor;
        int             channel;
        channel = i * channels / 8;
        descriptor = shape(channel, 4, 1, 0, i * 16);
        descriptor.waits(6);
        list.push_back(descriptor);
        start_list(channel, list);
        waiters.push_back(channel);
      end
      foreach (waiters[i])
        wait_waiting(waiters[i]);
      sem_push(0, OP_ADD, 6, 1);
      cycles(300);
      if (model.semaphores.grant_cycles[6].size() != 1)
        fail($sformatf("one count on counter 6 released %0d of 8 waiting channels", model.semaphores.grant_cycles[6].size()));
      sem_push(1, OP_READ, 6, 0);
      sem_push(2, OP_ADD, 6, 7);
      wait_idle(10000, "channels waiting on counter 6");
    end

    // ports, signals and consumes mixed on counters 3, 7 and 8
    begin
      rpfs_descriptor list [$];
      for (int i = 0; i < 10; i++) begin
        list.delete();
        for (int d = 0; d < 2; d++) begin
          rpfs_descriptor descriptor;
          descriptor = shape(i, 4, 1, 0, i * 16 + d * 4);
          descriptor.waits(3);
          list.push_back(descriptor);
        end
        start_list(i, list);
      end
      for (int i = 10; i < 16; i++) begin
        list.delete();
        for (int d = 0; d < 3; d++) begin
          rpfs_descriptor descriptor;
          descriptor = shape(i, 4, 1, 0, i * 16 + d * 4);
          descriptor.signals(3);
          list.push_back(descriptor);
        end
        start_list(i, list);
      end
      for (int i = 16; i < 20; i++) begin
        list.delete();
        for (int d = 0; d < 2; d++) begin
          rpfs_descriptor descriptor;
          descriptor = shape(i, 4, 1, 0, i * 16 + d * 4);
          descriptor.waits(7);
          descriptor.signals(3);
          list.push_back(descriptor);
        end
        start_list(i, list);
      end
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < 150; i++) begin
          int counter;
          int kind;
          counter = chance(60) ? 3 : (chance(50) ? 7 : 8);
          kind = random_range(0, 99);
          if (kind < 40)
            sem_push(port, OP_ADD, counter, random_range(1, 2));
          else if (kind < 75)
            sem_push(port, OP_TRY_SUB, counter, random_range(1, 2));
          else if (kind < 95)
            sem_push(port, OP_READ, counter, 0);
          else
            sem_push(port, OP_RESERVED, counter, 0);
        end
      sem_drain(20000);
      for (int round = 0; round < 100 && !model.idle(); round++) begin
        sem_push(0, OP_ADD, 3, 2);
        sem_push(1, OP_ADD, 7, 2);
        cycles(150);
      end
      wait_idle(20000, "mixed semaphore traffic");
    end

    // four ports poll a zero counter while a signal for it is pending
    begin
      rpfs_descriptor list [$];
      rpfs_descriptor descriptor;
      int             waiter;
      int             signaller;
      longint         signalled;
      waiter = 20;
      signaller = 21;
      descriptor = shape(waiter, 2, 1, 0, 3000);
      descriptor.waits(9);
      list.push_back(descriptor);
      start_list(waiter, list);
      wait_waiting(waiter);
      list.delete();
      descriptor = shape(signaller, 8, 1, 0, 3100);
      descriptor.signals(9);
      list.push_back(descriptor);
      fork
        begin
          for (int i = 0; i < 3000 && model.state[waiter].grant_cycle < 0; i++) begin
            for (int port = 0; port < 4; port++)
              if (sem_queue[port].size() < 2)
                sem_push(port, OP_TRY_SUB, 9, 2);
            @(posedge clk);
          end
        end
        start_list(signaller, list);
      join
      sem_drain();
      signalled = model.state[signaller].done_cycle;
      if (model.state[waiter].grant_cycle < 0 || signalled < 0)
        fail("channel waiting on counter 9 never released while four ports polled it");
      else if (model.state[waiter].grant_cycle - signalled > 100)
        fail($sformatf("signal to counter 9 released its waiting channel after %0d cycles",
                       model.state[waiter].grant_cycle - signalled));
      wait_idle(10000, "signal under polling");
    end

    // one port alternates TRY_SUB and ADD on a busy counter
    begin
      rpfs_descriptor list [$];
      rpfs_descriptor descriptor;
      int             waiter;
      waiter = 22;
      sem_push(1, OP_ADD, 12, 100);
      sem_drain();
      descriptor = shape(waiter, 2, 1, 0, 3200);
      descriptor.waits(12);
      list.push_back(descriptor);
      fork
        begin
          for (int i = 0; i < 3000 && model.state[waiter].grant_cycle < 0; i++) begin
            if (sem_queue[0].size() < 2) begin
              sem_push(0, OP_TRY_SUB, 12, 1);
              sem_push(0, OP_ADD, 12, 1);
            end
            @(posedge clk);
          end
        end
        begin
          start_list(waiter, list);
          fork_cycle = cycle;
        end
      join
      sem_drain();
      if (model.state[waiter].grant_cycle < 0)
        fail("channel waiting on counter 12 starved by a port alternating TRY_SUB and ADD");
      else if (model.state[waiter].grant_cycle - fork_cycle > 600)
        fail($sformatf("channel waiting on counter 12 granted %0d cycles after its start", model.state[waiter].grant_cycle - fork_cycle));
      wait_idle(10000, "alternating port");
    end

    // Ports switching between two counters, with signals and consumes on
    // both, so that any two sources can meet on a counter after both waited
    begin
      sem_push(2, OP_ADD, 10, 1000);
      sem_push(3, OP_ADD, 11, 1000);
      sem_drain();
      background_stop = 1'b0;
      fork_cycle = cycle;
      fork
        begin
          while (!background_stop) begin
            for (int port = 0; port < 4; port++)
              if (sem_queue[port].size() < 2 && chance(70))
                sem_push(port, random_range(0, 2), 10 + random_range(0, 1), random_range(1, 3));
            @(posedge clk);
          end
        end
      join_none
      for (int i = 0; i < 12; i++) begin
        rpfs_descriptor list [$];
        for (int d = 0; d < 8; d++) begin
          rpfs_descriptor descriptor;
          descriptor = shape(i, 1, 1, 0, 3300 + i * 8 + d);
          descriptor.waits(10 + i % 2);
          descriptor.signals(10 + d % 2);
          list.push_back(descriptor);
        end
        start_list(i, list);
      end
      wait_idle(20000, "every source on counters 10 and 11");
      while (cycle < fork_cycle + 6000)
        @(posedge clk);
      background_stop = 1'b1;
      sem_drain();
    end
    final_checks();
  endtask

  task automatic test_errors();
    logic [31:0]    head;
    rpfs_descriptor list [$];
    latency_min = 20;
    latency_max = 80;

    // reset values
    apb_expect(STATUS, 32'h1, 32'h1);
    wait_drain_end();
    apb_expect(BANK_LSB, 13);
    apb_expect(BANK_LIMIT, 32);
    apb_expect(STATUS, 0);
    apb_expect(ERROR, 0);
    apb_expect(ACTIVE, 0);
    apb_expect(ERROR_TAG, 0);
    for (int c = 0; c < channels; c += channels - 1) begin
      apb_expect(ch_head(c), 0);
      apb_expect(ch_head_high(c), 0);
      apb_expect(ch_status(c), 32'(slots) << 8);
      apb_expect(ch_done(c), 0);
    end

    // field widths
    apb_write(BANK_LSB, 32'hffff_ffd5);
    apb_expect(BANK_LSB, 21);
    apb_write(BANK_LIMIT, 32'hffff_fe07);
    apb_expect(BANK_LIMIT, 7);
    apb_write(ch_head_high(1), 32'hffff_fffe);
    apb_expect(ch_head_high(1), 2);
    apb_write(ch_head_high(1), 0);
    apb_write(BANK_LSB, 13);
    apb_write(BANK_LIMIT, 32);

    // decode errors
    apb_expect_error(1'b0, 12'h01c);
    apb_expect_error(1'b0, 12'h0fc);
    apb_expect_error(1'b0, 12'hffc);
    apb_expect_error(1'b0, ch_status(channels));
    apb_expect_error(1'b0, 12'h001);
    apb_expect_error(1'b0, 12'h10a);
    apb_expect_error(1'b1, ERROR_TAG, 1);
    apb_expect_error(1'b1, 12'h009, 5);
    apb_expect_error(1'b1, 12'h006, 3);
    apb_expect_error(1'b1, INFO, 0);
    apb_expect_error(1'b1, STATUS, 3);
    apb_expect_error(1'b1, ACTIVE, 32'hffff_ffff);
    apb_expect_error(1'b1, ch_status(0), 32'hffff);
    apb_expect_error(1'b1, ch_done(0), 5);
    apb_expect_error(1'b1, 12'h102, 32'h1234);
    apb_expect_error(1'b1, ch_head(channels), 32'h1234);
    apb_expect(BANK_LIMIT, 32);
    apb_expect(BANK_LSB, 13);
    apb_expect(ch_done(0), 0);
    apb_expect(ACTIVE, 0);
    apb_expect(ERROR, 0);

    // a zero head leaves the channel idle
    apb_write(ch_head(1), 0);
    cycles(200);
    apb_expect(ACTIVE, 0);
    if (descriptor_reads != 0)
      fail("reads issued for an idle channel");

    // head write to an active channel
    list.delete();
    list.push_back(shape(2, 4, 1, 0, 0));
    list[0].waits(4);
    list.push_back(shape(2, 4, 1, 0, 8));
    start_list(2, list);
    head = list[0].line[31:0];
    wait_waiting(2);
    apb_expect_error(1'b1, ch_head(2), 32'h0765_4321);
    apb_expect(ERROR, 32'h4);
    apb_expect(ch_head(2), head);
    apb_expect(ACTIVE, 32'h4);
    sem_push(0, OP_ADD, 4, 1);
    wait_idle(10000, "channel 2");
    cycles(50);
    apb_expect(ch_done(2), 2);
    apb_write(ERROR, 0);
    apb_expect(ERROR, 32'h4);
    apb_write(ERROR, 3);
    apb_expect(ERROR, 32'h4);
    apb_write(ERROR, 4);
    apb_expect(ERROR, 0);

    // unknown tag, dropped with its next beat
    cycles(50);
    inject_tags.push_back(8'h5a);
    cycles(100);
    if (credits != RSP_CREDITS)
      fail($sformatf("%0d credits after an unknown-tag response, expected %0d", credits, RSP_CREDITS));
    apb_expect(ERROR, 32'h1);
    apb_write(ERROR, 1);
    apb_expect(ERROR, 0);

    // second beat carrying another tag
    list.delete();
    list.push_back(shape(3, 8, 2, 8, 100));
    corrupt_countdown = 2;
    start_list(3, list);
    wait_idle(10000, "channel 3");
    if (corrupt_countdown >= 0)
      fail("bench: tag of a second beat never altered");
    cycles(50);
    apb_expect(ERROR, 32'h2);
    apb_write(ERROR, 2);
    apb_expect(ERROR, 0);

    // traffic after the errors
    for (int i = 0; i < 4; i++) begin
      list.delete();
      list.push_back(shape(4 + i, 16, 2, 40, 200 + i * 40));
      start_list(4 + i, list);
    end
    final_checks();
  endtask

  task automatic test_core_reset();
    latency_min = 64;
    latency_max = 256;
    beat_gap_percent = 5;

    apb_write(BANK_LSB, 10);
    apb_write(BANK_LIMIT, 24);
    sem_push(0, OP_ADD, 2, 5);
    for (int i = 0; i < 8; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = i * channels / 8;
      for (int d = 0; d < 2; d++)
        list.push_back(shape(channel, 16, 4, 16, i * 256 + d * 64));
      start_list(channel, list);
    end
    apb_expect_error(1'b1, ch_head(0), 32'h1357);
    while (beats_accepted < 1500 || pending_reads < 40)
      @(posedge clk);

    // reset in mid-traffic
    fork
      core_reset_pulse(50);
      begin
        cycles(8);
        sem_push(0, OP_ADD, 2, 3);
      end
      begin
        apb_result_t refused;
        #40;
        hammer_value = 100;
        forever begin
          apb_transfer(1'b1, BANK_LIMIT, hammer_value, refused);
          if (!refused.error)
            break;
          if (refused.waits != 0)
            fail("APB write refused during core reset after wait states");
          hammer_value++;
        end
      end
    join
    apb_expect(BANK_LIMIT, hammer_value);
    apb_expect(STATUS, 32'h1);
    apb_expect(BANK_LSB, 13);
    apb_expect(ERROR, 0);
    apb_expect(ACTIVE, 0);
    apb_expect(ch_head(0), 0);
    apb_expect(ch_done(0), 0);
    apb_expect(ch_status(0), 32'(slots) << 8);
    apb_write(BANK_LIMIT, 32);
    sem_drain();
    if (model.semaphores.port_sum[2] != 3)
      fail("bench: semaphore request after the reset not seen");

    wait_drain_end();
    for (int tag = 0; tag < 256; tag++)
      if (read_pending[tag] && read_stale[tag])
        fail($sformatf("bench: response to tag %0d from before the reset outlived the drain", tag));
    cycles(50);
    if (credits != RSP_CREDITS)
      fail($sformatf("%0d credits after the drain, expected %0d", credits, RSP_CREDITS));

    // traffic after the reset
    latency_min = 20;
    latency_max = 100;
    for (int i = 0; i < 8; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = (i * channels / 8 + 1) % channels;
      list.push_back(shape(channel, 16, 4, 16, 2048 + i * 64));
      start_list(channel, list);
    end

    // reset in test mode in mid-traffic
    begin
      longint start_beats;
      longint rise;
      longint fall;
      start_beats = beats_accepted;
      while (beats_accepted < start_beats + 300 || pending_reads < 10)
        @(posedge clk);
      #0.2;
      test_mode = 1'b1;
      core_reset_pulse(12);
      rise = reset_rise_edge;
      for (int wait_cycles = 0; wait_cycles < 20 && sem_req_ready != 4'hf; wait_cycles++)
        @(posedge clk);
      if (sem_req_ready != 4'hf || cycle - rise > 3)
        fail($sformatf("test mode: sem_req_ready %b %0d cycles after rst_n rose, expected high within 3", sem_req_ready, cycle - rise));

      // A count added in test mode survives test_mode falling right after
      // edge 68, where the stretch behind the bypass has run out.
      sem_push(1, OP_ADD, 9, 7);
      sem_drain();
      while (cycle < rise + 67)
        @(posedge clk);
      #0.2;
      test_mode = 1'b0;
      fall = cycle;
      for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
        @(posedge clk);
        if (sem_req_ready != 4'hf) begin
          fail($sformatf("test_mode falling after edge %0d reset the core (sem_req_ready %b)", fall - rise, sem_req_ready));
          break;
        end
      end
      sem_push(2, OP_READ, 9, 0);
      sem_drain();
      apb_expect(STATUS, 32'h1);
      apb_expect(ACTIVE, 0);
      wait_drain_end();
    end

    // test_mode falling before edge 68 puts the core back in reset until
    // edge 68, as after a reset in functional operation
    begin
      longint rise;
      longint fall;
      longint back;
      #0.2;
      test_mode = 1'b1;
      core_reset_pulse(6);
      rise = reset_rise_edge;
      sem_push(0, OP_ADD, 10, 5);
      sem_drain(20);
      while (cycle < rise + 8)
        @(posedge clk);
      #0.2;
      test_mode = 1'b0;
      fall = cycle;
      reset_fall_edge = fall;
      reset_leave_edges = CORE_STRETCH;
      back = -1;
      for (int wait_cycles = 0; wait_cycles < 100 && back < 0; wait_cycles++) begin
        @(posedge clk);
        if (sem_req_ready == 4'hf && cycle > fall + 2)
          back = cycle;
      end
      // Edge k after the rise is sampled with cycle at rise + k - 1, so ready
      // in cycles 0 to 2 after edge 68 is seen at rise + 68 to rise + 70.
      $display("core_reset: test_mode fell after edge %0d, sem_req_ready seen high again at edge %0d", fall - rise, back - rise + 1);
      if (back < rise + 68 || back > rise + 70)
        fail($sformatf("test_mode falling after edge %0d: sem_req_ready seen high again at edge %0d, expected 69 to 71",
                       fall - rise, back - rise + 1));
      sem_push(3, OP_READ, 10, 0);
      sem_drain();
      apb_expect(STATUS, 32'h1);
      wait_drain_end();
      cycles(50);
      if (credits != RSP_CREDITS)
        fail($sformatf("%0d credits after test_mode fell during the stretch, expected %0d", credits, RSP_CREDITS));
    end

    // traffic after the test-mode reset
    for (int i = 0; i < 4; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = (i * channels / 4 + 2) % channels;
      list.push_back(shape(channel, 16, 2, 16, 3072 + i * 64));
      start_list(channel, list);
    end
    final_checks();
  endtask

  task automatic test_apb_reset();
    apb_result_t result;
    latency_min = 40;
    latency_max = 120;
    for (int i = 0; i < 8; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = i * channels / 8;
      for (int d = 0; d < 2; d++)
        list.push_back(shape(channel, 16, 3, 20, i * 200 + d * 60));
      start_list(channel, list);
    end
    while (beats_accepted < 400)
      @(posedge clk);

    // abandoned write, then a write in the first cycle after the reset
    fork
      begin
        apb_transfer(1'b1, BANK_LIMIT, 17, result);
        if (!result.aborted)
          fail("APB write completed across an APB reset");
      end
      begin
        #15;
        apb_reset_pulse(3);
      end
    join
    apb_transfer(1'b1, BANK_LIMIT, 30, result);
    if (result.error || result.aborted)
      fail("APB write in the first cycle after APB reset failed");
    apb_expect(BANK_LIMIT, 30);

    // reset while idle, then a read in the first cycle
    cycles(20);
    apb_reset_pulse(2);
    apb_transfer(1'b0, INFO, 0, result);
    if (result.error || result.data[31:24] != 8'h52 || int'(result.data[7:0]) != channels)
      fail($sformatf("APB read of INFO in the first cycle after APB reset gave %h", result.data));

    // reset during a read held by wait states
    fork
      begin
        apb_transfer(1'b0, ACTIVE, 0, result);
        if (!result.aborted)
          fail("APB read completed across an APB reset");
      end
      begin
        #25;
        apb_reset_pulse(4);
      end
    join
    apb_transfer(1'b0, BANK_LIMIT, 0, result);
    if (result.error || result.data != 30)
      fail($sformatf("APB read of BANK_LIMIT in the first cycle after APB reset gave %h", result.data));
    apb_write(BANK_LIMIT, 32);

    // channels started after the resets
    for (int i = 0; i < 2; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      // next to the channels of the first part, which may still be active
      channel = (i * channels / 2 + 1) % channels;
      list.push_back(shape(channel, 16, 2, 16, 3000 + i * 40));
      start_list(channel, list);
    end
    final_checks();
  endtask

  // An access starts at pclk edge P and rst_n falls at P + offset.
  task automatic overlap_case(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input real offset, output apb_result_t result);
    @(posedge pclk);
    if (offset < 0) begin
      fork
        core_reset_pulse(5);
        begin
          #(-offset);
          apb_transfer(write, address, value, fork_result);
        end
      join
    end else begin
      fork
        apb_transfer(write, address, value, fork_result);
        begin
          @(posedge pclk);
          #(offset);
          core_reset_pulse(5);
        end
      join
    end
    result = fork_result;
  endtask

  task automatic test_apb_overlap();
    apb_result_t result;
    logic [31:0] data;
    latency_min = 20;
    latency_max = 40;
    wait_drain_end();

    // write raised before a short core reset
    apb_write(BANK_LIMIT, 7);
    overlap_case(1'b1, BANK_LSB, 21, 5.0, result);
    if (result.error)
      fail("APB write overlapping a core reset ended with apb_pslverr");
    apb_expect(BANK_LSB, 21);
    apb_expect(BANK_LIMIT, 32);

    // read raised before a short core reset
    apb_write(BANK_LIMIT, 7);
    overlap_case(1'b0, BANK_LIMIT, 0, 5.0, result);
    if (result.error || result.data != 32)
      fail($sformatf("APB read of BANK_LIMIT overlapping a core reset gave %h (error %0d), expected 32", result.data, result.error));
    apb_expect(BANK_LSB, 13);

    // sweep of the reset against the access
    for (int step = 0; step < 12; step++) begin
      real offset;
      bit  write;
      offset = -25.0 + 10.0 * step;
      write = step % 2;
      apb_write(BANK_LIMIT, 9);
      overlap_case(write, BANK_LIMIT, 40 + step, offset, result);
      if (result.error && result.waits != 0)
        fail($sformatf("offset %0.1f: access refused after %0d wait states", offset, result.waits));
      if (!write && !result.error && result.data != 9 && result.data != 32)
        fail($sformatf("offset %0.1f: read of BANK_LIMIT gave %h, neither 9 nor 32", offset, result.data));
      wait_core_running();
      apb_read(BANK_LIMIT, data);
      if (write && !result.error && data != 40 + step && data != 32)
        fail($sformatf("offset %0.1f: BANK_LIMIT %0d after a write of %0d", offset, data, 40 + step));
      if ((result.error || !write) && data != 32)
        fail($sformatf("offset %0.1f: BANK_LIMIT %0d after a core reset", offset, data));
    end

    // traffic after the resets
    wait_drain_end();
    for (int i = 0; i < 2; i++) begin
      rpfs_descriptor list [$];
      list.push_back(shape(i * 5, 16, 2, 16, 500 + i * 40));
      start_list(i * 5, list);
    end
    final_checks();
  endtask

  // ERROR CAPTURE
  localparam int WRITE_FIRST = 0;
  localparam int MEETING = 1;
  localparam int ERRORS_FIRST = 2;
  localparam int UNMATCHED = 3;

  int capture_channels [4] = '{21, 10, 3, 16};
  int capture_turn = 0;
  int landings [4][4];   // by held bits, then by where the clearing write landed

  function automatic bit tag_named(int tag);
    foreach (script_tags[i])
      if (script_tags[i] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_tag(int wanted);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (wanted + i) & 255;
      if (!read_pending[tag] && !tag_named(tag)) begin
        script_tags.push_back(tag);
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit held_by(int tag, int channel);
    return read_pending[tag] && !read_descriptor[tag] && !read_stale[tag] && model.read_owner[read_line[tag]] == channel;
  endfunction

  // The fixed latency keeps the due cycles in request order, so the oldest
  // read is answered first and the channel's slots keep turning over.
  function automatic int oldest_held(int channel);
    int pick;
    pick = -1;
    for (int tag = 0; tag < 256; tag++)
      if (held_by(tag, channel) && !tag_named(tag) && (pick < 0 || read_due[tag] < read_due[pick]))
        pick = tag;
    if (pick >= 0)
      script_tags.push_back(pick);
    return pick;
  endfunction

  task automatic wait_held(input int count);
    for (int poll = 0; poll < 5000; poll++) begin
      int fewest;
      fewest = count;
      foreach (capture_channels[i]) begin
        int reads;
        reads = 0;
        for (int tag = 0; tag < 256; tag++)
          if (held_by(tag, capture_channels[i]))
            reads++;
        if (reads < fewest)
          fewest = reads;
      end
      if (fewest >= count)
        return;
      @(posedge clk);
    end
    fail($sformatf("bench: a channel of the capture tests holds fewer than %0d reads", count));
  endtask

  task automatic add_tag_sequence_on(input int read, input int wanted, output tag_error_t error);
    error.kind = KIND_TAG_SEQUENCE;
    error.tag = free_tag(wanted);
    error.due_tag = read;
    error.channel = model.read_owner[read_line[read]];
    script.push_back('{read, read, 0, 1'b0, error});
    script.push_back('{error.tag, read, 1, 1'b1, error});
  endtask

  task automatic add_tag_sequence(input int wanted, output tag_error_t error);
    int channel;
    int read;
    channel = capture_channels[capture_turn % 4];
    capture_turn++;
    read = oldest_held(channel);
    if (read < 0) begin
      fail($sformatf("bench: no held read of channel %0d", channel));
      error = '{default: 0};
      return;
    end
    add_tag_sequence_on(read, wanted, error);
  endtask

  task automatic add_unknown_tag(input int wanted, output tag_error_t error);
    error.kind = KIND_UNKNOWN_TAG;
    error.tag = free_tag(wanted);
    error.due_tag = 0;
    error.channel = 0;
    script.push_back('{error.tag, -1, 0, 1'b1, error});
    script.push_back('{error.tag, -1, 1, 1'b0, error});
  endtask

  task automatic add_filler(input int tag, input int beat);
    script.push_back('{tag, -1, beat, 1'b0, '{default: 0}});
  endtask

  // Requests stay off while a script is built and played, so that no tag it
  // names becomes outstanding on the way.
  task automatic script_open();
    request_block = 1'b1;
    cycles(3);
    script_tags.delete();
    script_start = NEVER;
  endtask

  task automatic script_close();
    while (script.size() != 0)
      @(posedge clk);
    cycles(4);
    request_block = 1'b0;
  endtask

  task automatic script_play();
    script_start = cycle;
    script_close();
    foreach (flagged[i])
      model.capture.step(3'b000, 1'b1, flagged[i].error);
    flagged.delete();
  endtask

  task automatic clear_errors(input logic [2:0] bits);
    apb_write(ERROR, 32'(bits));
    model.capture.step(bits, 1'b0, '{default: 0});
  endtask

  task automatic expect_capture(input string step);
    logic [31:0] error;
    logic [31:0] tag;
    apb_read(ERROR, error);
    apb_read(ERROR_TAG, tag);
    if (error != 32'(model.capture.bits) || tag != model.capture.error_tag())
      fail($sformatf("%s: ERROR %h and ERROR_TAG %h, expected %h and %h", step, error, tag,
                     model.capture.bits, model.capture.error_tag()));
  endtask

  // The write that clears the held bits starts at a pclk edge, and a
  // TAG_SEQUENCE and an UNKNOWN_TAG error follow in consecutive cycles from
  // offset cycles after that edge. The bench cannot see the cycle in which
  // the write lands, so every landing cycle around the two errors is tried
  // on the model and the readback must match one of them. Only a write that
  // lands with the second error gives its own outcome.
  task automatic meeting_trial(input logic [2:0] clear, input int offset, output int label);
    tag_error_t        error;
    rpfs_error_capture held_state;
    apb_result_t       result;
    logic [31:0]       observed_error;
    logic [31:0]       observed_tag;
    longint            first;
    longint            last;
    longint            low;
    longint            high;

    // held bits and their capture
    wait_held(2);
    clear_errors(3'b111);
    script_open();
    if (clear[1])
      add_tag_sequence(8'h40 + offset, error);
    if (clear[0])
      add_unknown_tag(8'hc0 + offset, error);
    script_play();
    expect_capture($sformatf("bits %b held before the clearing write", clear));
    held_state = model.capture.copy();

    // clearing write against two errors
    script_open();
    add_tag_sequence(8'h80 + 3 * offset, error);
    add_unknown_tag(8'h20 + 5 * offset, error);
    fork
      apb_transfer(1'b1, ERROR, 32'(clear), result);
      begin
        @(posedge pclk);
        script_start = cycle + offset;
      end
    join
    script_close();
    if (result.error)
      fail($sformatf("write of %h to ERROR: apb_pslverr", clear));
    apb_read(ERROR, observed_error);
    apb_read(ERROR_TAG, observed_tag);

    label = UNMATCHED;
    if (flagged.size() != 2 || flagged[1].cycle != flagged[0].cycle + 1) begin
      fail("bench: the two scripted errors are not in consecutive cycles");
      flagged.delete();
      model.capture.bits = observed_error[2:0];
      model.capture.fields = observed_tag & ~32'h1;
      return;
    end
    first = flagged[0].cycle;
    last = flagged[1].cycle;
    low = NEVER;
    high = -1;
    for (longint landing = first - 2; landing <= last + 2; landing++) begin
      rpfs_error_capture outcome;
      outcome = held_state.copy();
      for (longint step = first - 2; step <= last + 2; step++) begin
        if (step == first)
          outcome.step(step == landing ? clear : 3'b000, 1'b1, flagged[0].error);
        else if (step == last)
          outcome.step(step == landing ? clear : 3'b000, 1'b1, flagged[1].error);
        else
          outcome.step(step == landing ? clear : 3'b000, 1'b0, '{default: 0});
      end
      if (observed_error == 32'(outcome.bits) && observed_tag == outcome.error_tag()) begin
        if (low == NEVER)
          low = landing;
        high = landing;
        model.capture = outcome;
      end
    end
    flagged.delete();

    if (high < 0) begin
      fail($sformatf("clearing write of %b at offset %0d: ERROR %h and ERROR_TAG %h fit no landing cycle (held capture %h)",
                     clear, offset, observed_error, observed_tag, held_state.error_tag()));
      model.capture.bits = observed_error[2:0];
      model.capture.fields = observed_tag & ~32'h1;
    end else if (high <= first) begin
      label = WRITE_FIRST;
    end else if (low == last && high == last) begin
      label = MEETING;
    end else if (low > last) begin
      label = ERRORS_FIRST;
    end else begin
      fail($sformatf("bench: landing cycles %0d to %0d around errors in %0d and %0d", low, high, first, last));
    end
    landings[clear][label]++;
    if (trace)
      $display("%0d: clearing write of %b, errors %0d cycles after its setup edge: %s", cycle, clear, offset,
               label == WRITE_FIRST ? "write first" : label == MEETING ? "meeting" : label == ERRORS_FIRST ? "errors first" : "unmatched");
  endtask

  task automatic meeting_sweep();
    logic [2:0] clears [3] = '{3'b010, 3'b011, 3'b001};
    int         flip;
    int         label;
    bit         met;

    // coarse search for the offset at which the write lands first
    flip = -1;
    for (int offset = 0; offset <= 160 && flip < 0; offset += 4) begin
      meeting_trial(3'b010, offset, label);
      if (label == WRITE_FIRST)
        flip = offset;
    end
    if (flip < 0) begin
      fail("clearing write never landed ahead of errors up to 160 cycles after its setup edge");
      return;
    end

    // The landing cycle moves with the phase of pclk against clk, so the
    // sweep repeats until every kind of clearing write has met an error.
    for (int pass = 0; pass < 4; pass++) begin
      foreach (clears[k])
        for (int offset = flip - 6; offset <= flip + 1; offset++)
          if (offset >= 0)
            meeting_trial(clears[k], offset, label);
      met = 1'b1;
      foreach (clears[k])
        if (landings[clears[k]][MEETING] == 0)
          met = 1'b0;
      if (met)
        break;
    end
    foreach (clears[k]) begin
      $display("error_tag: clearing write of %b: %0d landed first, %0d met the second error, %0d landed after both",
               clears[k], landings[clears[k]][WRITE_FIRST], landings[clears[k]][MEETING], landings[clears[k]][ERRORS_FIRST]);
      if (landings[clears[k]][MEETING] == 0)
        fail($sformatf("clearing write of %b never landed in the cycle of an error", clears[k]));
    end
  endtask

  task automatic test_error_tag();
    tag_error_t  error;
    apb_result_t result;
    apb_result_t first_result;
    realtime     cycle_zero;
    realtime     setup;
    longint      start_beats;
    latency_min = 20;
    latency_max = 20;

    // reset value and neighbours
    apb_expect(ERROR_TAG, 0);
    wait_drain_end();
    apb_expect_error(1'b1, ERROR_TAG, 32'hffff_ffff);
    apb_expect_error(1'b0, 12'h01c);
    apb_expect_error(1'b1, 12'h01c, 32'hffff_ffff);
    apb_expect_error(1'b0, 12'h01a);
    expect_capture("reset");

    // Every channel holds a full set of reads, so that the tags run high
    // and a due tag with its upper bits set can be captured.
    hold_data = 1'b1;
    for (int c = 0; c < channels; c++) begin
      rpfs_descriptor list [$];
      void'(model.take_source(c, 0, (c % 16) * 128));
      list.push_back(shape(c, slots / 2, 1, 0, c * 32));
      start_list(c, list);
    end
    for (int poll = 0; poll < 3000 && pending_reads < channels * slots / 2; poll++)
      @(posedge clk);
    begin
      int highest;
      highest = -1;
      for (int tag = 0; tag < 256; tag++)
        if (read_pending[tag] && !read_descriptor[tag])
          highest = tag;
      $display("error_tag: %0d reads held, highest tag %0d", pending_reads, highest);
      if (highest < 224)
        fail($sformatf("bench: highest held tag %0d, below 224", highest));
      script_open();
      script_tags.push_back(highest);
      add_tag_sequence_on(highest, 8'h01, error);
      script_play();
      expect_capture("TAG_SEQUENCE capture of a high tag");
    end
    clear_errors(3'b010);
    hold_data = 1'b0;
    wait_idle(10000, "reads held for high tags");

    // held data reads, one bank per channel
    hold_data = 1'b1;
    foreach (capture_channels[i]) begin
      rpfs_descriptor list [$];
      void'(model.take_source(capture_channels[i], 0, i * 128));
      list.push_back(shape(capture_channels[i], 96, 1, 0, i * 512));
      start_list(capture_channels[i], list);
    end
    wait_held(4);

    // TAG_SEQUENCE capture
    script_open();
    add_tag_sequence(8'h5a, error);
    script_play();
    expect_capture("TAG_SEQUENCE capture");

    // errors while a bit stays set
    script_open();
    add_unknown_tag(8'ha5, error);
    add_tag_sequence(8'h3c, error);
    script_play();
    expect_capture("errors behind a TAG_SEQUENCE capture");
    clear_errors(3'b010);
    expect_capture("TAG_SEQUENCE cleared while UNKNOWN_TAG stays set");
    script_open();
    add_unknown_tag(8'h96, error);
    script_play();
    expect_capture("UNKNOWN_TAG behind UNKNOWN_TAG");

    // accesses that change nothing and read zero
    apb_expect_error(1'b1, ERROR_TAG, 32'hffff_ffff);
    apb_expect_error(1'b1, ERROR_TAG, 32'h0000_0003);
    apb_expect_error(1'b1, 12'h01c, 32'hffff_ffff);
    apb_expect_error(1'b1, 12'h01b, 32'h0000_0003);
    apb_expect_error(1'b0, 12'h01c);
    apb_expect_error(1'b0, 12'h019);
    apb_expect_error(1'b0, 12'h01a);
    apb_expect_error(1'b0, 12'h418);
    apb_expect_error(1'b0, 12'h818);
    expect_capture("accesses to 0x018 that fail and to 0x01C");

    // both bits cleared
    clear_errors(3'b011);
    expect_capture("both bits cleared");

    // UNKNOWN_TAG capture replaces every field
    script_open();
    add_unknown_tag(8'ha5, error);
    script_play();
    expect_capture("UNKNOWN_TAG capture");
    script_open();
    add_tag_sequence(8'h69, error);
    script_play();
    expect_capture("TAG_SEQUENCE behind an UNKNOWN_TAG capture");
    clear_errors(3'b001);
    expect_capture("UNKNOWN_TAG cleared while TAG_SEQUENCE stays set");
    clear_errors(3'b010);
    expect_capture("both bits cleared after an UNKNOWN_TAG capture");

    // HEAD_BUSY plays no part
    apb_expect_error(1'b1, ch_head(capture_channels[0]), 32'h1234);
    model.capture.head_busy();
    expect_capture("HEAD_BUSY alone");
    script_open();
    add_tag_sequence(8'hc3, error);
    script_play();
    expect_capture("TAG_SEQUENCE capture beside HEAD_BUSY");
    clear_errors(3'b100);
    expect_capture("HEAD_BUSY cleared");

    meeting_sweep();

    // APB reset alone in mid-traffic, with an error flagged during it
    clear_errors(3'b111);
    script_open();
    add_tag_sequence(8'h17, error);
    script_play();
    expect_capture("capture before the APB reset");
    hold_data = 1'b0;
    latency_min = 20;
    latency_max = 80;
    start_beats = beats_accepted;
    while (beats_accepted < start_beats + 100)
      @(posedge clk);
    fork
      begin
        apb_transfer(1'b0, ERROR_TAG, 0, result);
        if (!result.aborted)
          fail("APB read of ERROR_TAG completed across an APB reset");
      end
      begin
        #25;
        apb_reset_pulse(4);
        apb_transfer(1'b0, ERROR_TAG, 0, first_result);
      end
      begin
        wait (!presetn);
        cycles(2);
        script_open();
        add_unknown_tag(8'h81, error);
        script_play();
        if (presetn)
          fail("bench: UNKNOWN_TAG error not flagged during the APB reset");
      end
    join
    if (first_result.error || first_result.aborted || first_result.data != model.capture.error_tag())
      fail($sformatf("ERROR_TAG in the first cycle after the APB reset: %h (error %0d), expected %h",
                     first_result.data, first_result.error, model.capture.error_tag()));
    expect_capture("after the APB reset");

    // core reset alone in mid-traffic
    for (int i = 0; i < 4; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = 6 * i;
      for (int d = 0; d < 2; d++)
        list.push_back(shape(channel, 16, 4, 16, 2048 + i * 256 + d * 64));
      start_list(channel, list);
    end
    start_beats = beats_accepted;
    while (beats_accepted < start_beats + 300 || pending_reads < 20)
      @(posedge clk);
    if (model.capture.error_tag() == 0)
      fail("bench: nothing captured before the core reset");
    core_reset_pulse(40);
    hold_data = 1'b1;

    // Edge 1 is the first clk edge with rst_n high and cycle 0 begins at
    // edge 68. The first access that must be served has its setup edge 30 ns
    // or more after that.
    repeat (68) @(posedge clk);
    cycle_zero = $realtime;
    @(posedge pclk);
    while ($realtime + 10.0 < cycle_zero + 30.0)
      @(posedge pclk);
    setup = $realtime + 10.0;
    apb_transfer(1'b0, ERROR_TAG, 0, result);
    $display("error_tag: first read after the core reset set up %0.3f ns after cycle 0 began", setup - cycle_zero);
    if (result.error || result.data != 0)
      fail($sformatf("ERROR_TAG in the first access after the core reset: %h (error %0d), expected 0", result.data, result.error));
    apb_expect(STATUS, 32'h1, 32'h1);
    expect_capture("after the core reset");

    // In the drain a read from before the reset gets a second beat with
    // another tag, and first beats come with tags that are not outstanding.
    begin
      int stale;
      int other_tag;
      int first_tag;
      int last_tag;
      script_open();
      stale = -1;
      for (int tag = 0; tag < 256 && stale < 0; tag++)
        if (read_pending[tag] && read_stale[tag] && !read_descriptor[tag])
          stale = tag;
      if (stale < 0) begin
        fail("bench: no read from before the core reset left for the drain");
      end else begin
        script_tags.push_back(stale);
        script.push_back('{stale, stale, 0, 1'b0, '{default: 0}});
      end
      other_tag = free_tag(8'ha5);
      first_tag = free_tag(8'h5a);
      last_tag = free_tag(8'h3c);
      add_filler(other_tag, 0);
      add_filler(other_tag, 1);
      add_filler(first_tag, 0);
      add_filler(last_tag, 0);
      add_filler(last_tag, 1);
      script_start = cycle;
      script_close();
      hold_data = 1'b0;
    end
    apb_expect(STATUS, 32'h1, 32'h1);
    expect_capture("beats in the drain");
    wait_drain_end();
    expect_capture("after the drain");

    // capture after the drain
    for (int i = 0; i < 2; i++) begin
      rpfs_descriptor list [$];
      list.push_back(shape(2 + 9 * i, 16, 2, 16, 3000 + i * 40));
      start_list(2 + 9 * i, list);
    end
    script_open();
    add_unknown_tag(8'h3c, error);
    script_play();
    expect_capture("UNKNOWN_TAG capture after the drain");
    clear_errors(3'b001);
    expect_capture("cleared after the drain");
    final_checks();
  endtask

  // RESPONSE PAIRING
  function automatic int held_reads(int channel);
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++)
      if (held_by(tag, channel))
        count++;
    return count;
  endfunction

  function automatic int oldest_read(int channel);
    int pick;
    pick = -1;
    for (int tag = 0; tag < 256; tag++)
      if (held_by(tag, channel) && (pick < 0 || transfer_cycle[tag] < transfer_cycle[pick]))
        pick = tag;
    return pick;
  endfunction

  // Beats of a held read, from the cycle after start on.
  task automatic send_beats(input int tag, input int first, input int last, input longint start = -1);
    for (int b = first; b <= last; b++)
      script.push_back('{tag, tag, b, 1'b0, '{default: 0}});
    script_start = start < 0 ? cycle : start;
    while (script.size() != 0)
      @(posedge clk);
  endtask

  // The channel reads three lines and the first two are answered in full,
  // so that one data read stays outstanding.
  task automatic hold_last_read(input int channel, input int destination, output int tag);
    rpfs_descriptor list [$];
    tag = -1;
    hold_data = 1'b1;
    list.push_back(shape(channel, 3, 1, 0, destination));
    start_list(channel, list);
    for (int poll = 0; poll < 2000 && held_reads(channel) < 3; poll++)
      @(posedge clk);
    if (held_reads(channel) < 3) begin
      fail($sformatf("bench: channel %0d holds %0d of its 3 reads", channel, held_reads(channel)));
      return;
    end
    for (int i = 0; i < 2; i++)
      send_beats(oldest_read(channel), 0, 1);
    tag = oldest_read(channel);
    cycles(20);
  endtask

  // Beat 1 of a read cut by the core reset, in the given cycle of the drain.
  task automatic drain_beat(input int tag, input longint zero, input int at);
    longint sent;
    sent = zero + at;
    while (cycle < zero + 30)
      @(posedge clk);
    if (credits != RSP_CREDITS)
      fail($sformatf("drain: router holds %0d credits in cycle %0d, expected the %0d initial credits", credits, cycle - zero, RSP_CREDITS));
    if (sent - transfer_cycle[tag] >= RESET_DRAIN)
      fail($sformatf("bench: beat 1 of tag %0d comes %0d cycles after its request", tag, sent - transfer_cycle[tag]));
    send_beats(tag, 1, 1, sent - 1);
    $display("drain_pairing: beat 1 of tag %0d, requested in cycle %0d before the reset, in cycle %0d of the drain",
             tag, zero - transfer_cycle[tag], at);
    cycles(6);
    if (credits != RSP_CREDITS)
      fail($sformatf("drain: router holds %0d credits after beat 1 of tag %0d in cycle %0d, expected %0d", credits, tag, at, RSP_CREDITS));
    apb_expect(STATUS, 32'h1, 32'h1);
    apb_expect(ERROR, 0);
    apb_expect(ERROR_TAG, 0);
  endtask

  // The first response after the drain answers a descriptor read, and the
  // channel must walk the descriptor from that response's beat 0.
  task automatic walk_after_drain(input int channel, input longint zero, input int cut_tag);
    rpfs_descriptor list [$];
    line_t          head;
    int             tag;
    longint         answered;
    logic [31:0]    error;

    // The head can be fetched up to 16 pclk cycles before the CH_HEAD write
    // completes, so its response waits longer than that and is still
    // outstanding when start_list returns.
    latency_min = 140;
    latency_max = 160;
    list.push_back(shape(channel, 4, 2, 8, 200 + 16 * channel));
    watch_line = list[0].source;
    watch_cycle = -1;
    watch_armed = 1'b1;
    start_list(channel, list);
    head = list[0].line;
    beat_one_head = head;
    beat_one_lines.delete();
    begin
      logic [255:0] beat_one;
      beat_one = model.read_beat(head, 1);
      beat_one_lines.push_back(beat_one[33:0]);
      beat_one_lines.push_back(beat_one[67:34]);
    end

    // its descriptor read
    tag = -1;
    for (int poll = 0; poll < 500 && tag < 0; poll++) begin
      for (int t = 0; t < 256; t++)
        if (read_pending[t] && read_descriptor[t] && read_line[t] == head)
          tag = t;
      if (tag < 0)
        @(posedge clk);
    end
    if (tag < 0) begin
      fail($sformatf("drain_pairing: channel %0d: no descriptor read within 500 cycles of its start", channel));
      watch_armed = 1'b0;
      return;
    end
    for (int poll = 0; poll < 500 && read_pending[tag]; poll++)
      @(posedge clk);
    answered = first_beat_cycle[tag];
    $display("drain_pairing: descriptor read of channel %0d in cycle %0d after the core reset with tag %0d, beats in cycles %0d and %0d",
             channel, transfer_cycle[tag] - zero, tag, answered - zero, answered + 1 - zero);
    if (tag == cut_tag)
      $display("note: the descriptor read has the tag of the read cut by the reset");

    // its walk
    for (int poll = 0; poll < 300 && watch_cycle < 0; poll++)
      @(posedge clk);
    watch_armed = 1'b0;
    if (watch_cycle < 0)
      fail($sformatf("drain_pairing: channel %0d never read line %h, the source of the descriptor in beat 0 of tag %0d in cycle %0d",
                     channel, list[0].source, tag, answered - zero));
    wait_idle(5000, "walk after the drain");
    beat_one_lines.delete();
    apb_read(ERROR, error);
    if (error != 0)
      fail($sformatf("drain_pairing: ERROR %h after the first responses past the drain, expected 0", error));
    apb_expect(ERROR_TAG, 0);
  endtask

  task automatic test_drain_pairing();
    int     cut_tag;
    longint zero;
    latency_min = 20;
    latency_max = 40;
    beat_gap_percent = 0;
    wait_drain_end();

    // response cut in two by the core reset
    hold_last_read(7, 0, cut_tag);
    send_beats(cut_tag, 0, 0);
    cycles(3);
    core_reset_pulse(10);
    zero = reset_rise_edge + 68;
    drain_beat(cut_tag, zero, 40);
    while (cycle < zero + RESET_DRAIN)
      @(posedge clk);
    hold_data = 1'b0;
    walk_after_drain(12, zero, cut_tag);

    // core reset while a read waits at the request port
    hold_last_read(20, 400, cut_tag);
    request_block = 1'b1;
    cycles(3);
    begin
      rpfs_descriptor list [$];
      list.push_back(shape(4, 2, 1, 0, 600));
      start_list(4, list);
    end
    for (int poll = 0; poll < 500 && !request_was_waiting; poll++)
      @(posedge clk);
    if (!request_was_waiting)
      fail("bench: no read waits at the request port");
    cycles(5);
    send_beats(cut_tag, 0, 0);
    cycles(3);
    core_reset_pulse(10);
    request_block = 1'b0;
    zero = reset_rise_edge + 68;
    drain_beat(cut_tag, zero, 600);
    while (cycle < zero + RESET_DRAIN)
      @(posedge clk);
    hold_data = 1'b0;
    walk_after_drain(9, zero, cut_tag);

    // traffic after the drain
    latency_min = 20;
    latency_max = 40;
    for (int i = 0; i < 6; i++) begin
      rpfs_descriptor list [$];
      int             channel;
      channel = (4 * i + 1) % channels;
      for (int d = 0; d < 2; d++)
        list.push_back(shape(channel, 8, 2, 12, 1024 + i * 64 + d * 32));
      start_list(channel, list);
    end
    final_checks();
  endtask

  // Outcome of a pair of beats whose tag was not outstanding.
  task automatic expect_unknown_tag(input int tag, input string what);
    logic [31:0] error;
    cycles(8);
    if (credits != RSP_CREDITS)
      fail($sformatf("%s: router holds %0d credits after the pair, expected %0d", what, credits, RSP_CREDITS));
    model.capture.step(3'b000, 1'b1, '{KIND_UNKNOWN_TAG, tag, 0, 0});
    apb_read(ERROR, error);
    if (!error[0])
      fail($sformatf("%s: ERROR %h, UNKNOWN_TAG not set", what, error));
    expect_capture(what);
    clear_errors(3'b001);
    expect_capture({what, ", UNKNOWN_TAG cleared"});
  endtask

  // With every tag outstanding, two reads are answered while noc_req_ready
  // is low. The read that takes the first tag waits at the request port and
  // the read behind it takes the second, the only other tag not outstanding,
  // so the bench knows that tag without seeing it on the port.
  task automatic pair_behind_waiting();
    int waiting;
    int behind;
    int free_tags;
    request_block = 1'b1;
    cycles(3);
    for (int i = 0; i < 2; i++) begin
      int tag;
      tag = -1;
      for (int c = 0; c < channels && tag < 0; c++)
        tag = oldest_read((7 + 11 * i + c) % channels);
      if (tag < 0) begin
        fail("bench: no held data read left");
        request_block = 1'b0;
        return;
      end
      send_beats(tag, 0, 1);
    end
    for (int poll = 0; poll < 100 && !request_was_waiting; poll++)
      @(posedge clk);
    if (!request_was_waiting) begin
      fail("bench: no read waits at the request port");
      request_block = 1'b0;
      return;
    end
    cycles(10);

    // the tag behind
    waiting = int'(noc_req_flit[7:0]);
    behind = -1;
    free_tags = 0;
    for (int tag = 0; tag < 256; tag++)
      if (!read_pending[tag] && tag != waiting) begin
        behind = tag;
        free_tags++;
      end
    if (free_tags != 1) begin
      fail($sformatf("bench: %0d tags besides the waiting read's not outstanding, expected 1", free_tags));
      request_block = 1'b0;
      return;
    end

    // pair with that tag
    aim_tag = behind;
    aim_cycle = cycle + 3;
    aim_sent = -1;
    aim_dropped = 1'b0;
    while (aim_tag >= 0)
      @(posedge clk);
    cycles(2);
    if (aim_dropped)
      fail($sformatf("bench: pair with tag %0d not sent while its read waited", behind));
    $display("unsent_tag: read with tag %0d waits from cycle %0d, pair with tag %0d of the read behind it in cycle %0d",
             waiting, offer_cycle[waiting], behind, aim_sent);
    expect_unknown_tag(behind, $sformatf("pair with tag %0d while its read waits behind the read with tag %0d", behind, waiting));

    // both reads leave in turn
    request_block = 1'b0;
    for (int poll = 0; poll < 100 && transfer_cycle[behind] < aim_sent; poll++)
      @(posedge clk);
    if (transfer_cycle[waiting] < aim_sent || transfer_cycle[behind] != transfer_cycle[waiting] + 1)
      fail($sformatf("bench: reads with tags %0d and %0d transferred in cycles %0d and %0d, not one behind the other",
                     waiting, behind, transfer_cycle[waiting], transfer_cycle[behind]));
  endtask

  task automatic test_unsent_tag();
    longint span;
    int     hits;
    latency_min = 20;
    latency_max = 40;
    wait_drain_end();

    // Each channel holds a full set of data reads and the fetch of its
    // second descriptor, 264 reads in all, so that every tag is outstanding
    // and reads wait for a tag. A freed tag then goes to the next read.
    hold_data = 1'b1;
    hold_later_fetches = 1'b1;
    for (int c = 0; c < channels; c++) begin
      rpfs_descriptor list [$];
      source_on_bank(c, c % 16);
      list.push_back(shape(c, slots / 2 + 2, 1, 0, c * 64));
      list.push_back(shape(c, 2, 1, 0, c * 64 + 32));
      start_list(c, list);
    end
    for (int poll = 0; poll < 5000 && pending_reads < 256; poll++)
      @(posedge clk);
    cycles(20);
    $display("unsent_tag: %0d tags outstanding", pending_reads);
    if (pending_reads != 256)
      fail($sformatf("bench: %0d tags outstanding, not all 256", pending_reads));

    // The first round measures the cycles from a first beat to the offer of
    // the next read with its tag. Later rounds send an unknown-tag pair one
    // cycle ahead of that offer, where the block has taken the read for its
    // request port but not yet transferred it.
    span = -1;
    hits = 0;
    for (int round = 0; round < 8 && hits < 3 && pending_reads == 256; round++) begin
      int     tag;
      longint answered;
      longint offered;
      tag = -1;
      for (int i = 0; i < channels && tag < 0; i++)
        tag = oldest_read((5 * round + i) % channels);
      if (tag < 0) begin
        fail("bench: no held data read left");
        break;
      end
      if (span > 0) begin
        aim_tag = tag;
        aim_after = int'(span) - 1;
        aim_cycle = NEVER;
        aim_sent = -1;
        aim_dropped = 1'b0;
      end
      send_beats(tag, 0, 1);
      answered = first_beat_cycle[tag];
      for (int poll = 0; poll < 300 && offer_cycle[tag] <= answered; poll++)
        @(posedge clk);
      offered = offer_cycle[tag];
      while (aim_tag >= 0)
        @(posedge clk);
      cycles(2);
      if (offered <= answered) begin
        fail($sformatf("bench: no read took tag %0d within 300 cycles of its response while reads wait for a tag", tag));
        break;
      end
      if (transfer_cycle[tag] != offered)
        fail($sformatf("bench: read with tag %0d offered in cycle %0d with noc_req_ready high, transferred in %0d",
                       tag, offered, transfer_cycle[tag]));
      if (span < 0) begin
        span = offered - answered;
        $display("unsent_tag: tag %0d answered in cycle %0d, offered again in cycle %0d", tag, answered, offered);
        if (span < 3) begin
          fail($sformatf("bench: tag %0d offered again %0d cycles after its first beat, no room for a pair between", tag, span));
          break;
        end
        continue;
      end
      $display("unsent_tag: tag %0d answered in cycle %0d, pair with the tag in cycle %0d, offered again in cycle %0d",
               tag, answered, aim_sent, offered);
      if (aim_dropped || aim_sent < 0)
        $display("unsent_tag: pair with tag %0d not sent, its read was already transferred", tag);
      else if (offered == aim_sent)
        fail($sformatf("bench: pair with tag %0d in the cycle of its read's transfer", tag));
      else begin
        if (offered == aim_sent + 1)
          hits++;
        expect_unknown_tag(tag, $sformatf("pair with tag %0d in cycle %0d, %0d cycles before the transfer of a read with the tag",
                                          tag, aim_sent, offered - aim_sent));
      end
      span = offered - answered;
    end
    $display("unsent_tag: %0d pairs in the cycle before the transfer of a read with their tag", hits);
    if (hits == 0)
      fail("bench: no pair came in the cycle before the transfer of a read with its tag");
    pair_behind_waiting();

    // held reads answered
    hold_data = 1'b0;
    hold_later_fetches = 1'b0;
    wait_idle(20000, "reads held for every tag");

    // Reads wait at the request port with noc_req_ready low, each with
    // another read of its channel behind it, and a pair with the waiting
    // read's tag comes meanwhile.
    hold_data = 1'b1;
    apb_write(BANK_LIMIT, 0);
    for (int i = 0; i < 2; i++) begin
      rpfs_descriptor list [$];
      list.push_back(shape(5 + 11 * i, 24, 1, 0, 3000 + 32 * i));
      start_list(5 + 11 * i, list);
    end
    for (int poll = 0; poll < 3000 && !model.fetched(); poll++)
      @(posedge clk);
    cycles(20);
    for (int round = 0; round < 2; round++) begin
      int tag;
      request_block = 1'b1;
      cycles(3);
      if (round == 0)
        apb_write(BANK_LIMIT, 32);
      for (int poll = 0; poll < 500 && !request_was_waiting; poll++)
        @(posedge clk);
      if (!request_was_waiting) begin
        fail("bench: no read waits at the request port");
        break;
      end
      tag = int'(noc_req_flit[7:0]);
      aim_tag = tag;
      aim_cycle = cycle + 3 + 5 * round;
      aim_sent = -1;
      aim_dropped = 1'b0;
      while (aim_tag >= 0)
        @(posedge clk);
      cycles(2);
      if (aim_dropped || !noc_req_valid || int'(noc_req_flit[7:0]) != tag)
        fail($sformatf("bench: pair with tag %0d not sent while its read waited", tag));
      $display("unsent_tag: read with tag %0d waits from cycle %0d, pair with its tag in cycle %0d", tag, offer_cycle[tag], aim_sent);
      expect_unknown_tag(tag, $sformatf("pair with tag %0d while its read waits at the request port", tag));
      request_block = 1'b0;
      for (int poll = 0; poll < 100 && transfer_cycle[tag] < aim_sent; poll++)
        @(posedge clk);
      if (transfer_cycle[tag] < aim_sent)
        fail($sformatf("read with tag %0d not transferred after noc_req_ready rose", tag));
      cycles(2);
    end
    request_block = 1'b0;
    hold_data = 1'b0;
    final_checks();
  endtask

  // MAIN
  initial begin
    logic [31:0] info;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (read_pending[tag]) begin
      read_pending[tag] = 1'b0;
      read_line[tag] = '0;
      read_due[tag] = 0;
      read_stale[tag] = 1'b0;
      read_descriptor[tag] = 1'b0;
      read_bank[tag] = -1;
      tag_free_edge[tag] = 0;
      offer_cycle[tag] = -1;
      transfer_cycle[tag] = -1;
      first_beat_cycle[tag] = -1;
    end
    foreach (bank_count[bank]) begin
      bank_count[bank] = 0;
      bank_peak[bank] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      sem_presented[port] = 1'b0;
      sem_accept_cycle[port] = -1;
      sem_current[port] = '{default: 0};
    end
    foreach (used[c])
      used[c] = 1'b0;
    watchdog_cycles = test_name == "workload" ? 400000 : 90000;

    // power-on reset of both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    reset_rise_edge = cycle;
    #7.0;
    presetn = 1'b1;
    repeat (200) @(posedge clk);

    apb_read(INFO, info);
    channels = int'(info[7:0]);
    if (info[31:24] != 8'h52 || channels < 24 || channels > 32) begin
      fail($sformatf("INFO %h: not a block of 24 to 32 channels", info));
      channels = channels < 1 ? 1 : channels > 32 ? 32 : channels;
    end
    queue_depth = 256 / channels;
    slots = 2 * queue_depth;
    if (int'(info[15:8]) != slots || int'(info[23:16]) != queue_depth)
      fail($sformatf("INFO %h: %0d slots and %0d queue entries, expected %0d and %0d", info, info[15:8], info[23:16], slots, queue_depth));
    model.channels = channels;
    model.queue_depth = queue_depth;

    case (test_name)
      "workload":       test_workload();
      "sem_latency":    test_sem_latency();
      "arbiter":        test_arbiter();
      "reorder":        test_reorder();
      "bank_limit":     test_bank_limit();
      "backpressure":   test_backpressure();
      "sem_contention": test_sem_contention();

      // The part that expects the state after power-on goes first
      "errors": begin
        test_errors();
        test_unsent_tag();
      end
      "core_reset": begin
        test_core_reset();
        test_drain_pairing();
      end
      "apb_reset":      test_apb_reset();
      "apb_overlap":    test_apb_overlap();
      "error_tag":      test_error_tag();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d data reads, %0d descriptor reads, %0d local beats, %0d semaphore results in %0d cycles",
             test_name, data_reads, descriptor_reads, beats_accepted, sem_results, cycle);
    if (early_reuses != 0)
      $display("note: %0d tags requested again between the two beats of their previous read", early_reuses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule

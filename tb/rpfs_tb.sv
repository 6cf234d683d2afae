module rpfs_tb;
  import rpfs_ref::*;

  // REGISTER MAP
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] BANK_LSB = 12'h004;
  localparam logic [11:0] BANK_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] ERROR = 12'h010;
  localparam logic [11:0] ACTIVE = 12'h014;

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
  // edges after the fall and closes three edges before the rise.
  longint reset_fall_edge = 4;
  longint reset_rise_edge = NEVER;
  int     reset_enter_edges = 4;
  int     reset_leave_edges = CORE_STRETCH;
  longint apb_fall_edge = 5;
  bit     in_reset = 1'b0;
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

  function automatic int pick_due();
    int start;
    int oldest;
    if (response_in_order) begin
      oldest = -1;
      for (int tag = 0; tag < 256; tag++)
        if (read_pending[tag] && read_due[tag] <= cycle && (oldest < 0 || read_due[tag] < read_due[oldest]))
          oldest = tag;
      return oldest;
    end
    start = random_range(0, 255);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (start + i) & 255;
      if (read_pending[tag] && read_due[tag] <= cycle)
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

    if (watch_armed && watch_cycle < 0 && noc_req_valid && noc_req_flit[41:8] == watch_line)
      watch_cycle = cycle;

    if (request_was_waiting && !in_drain && (!noc_req_valid || noc_req_flit != request_flit_before))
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
    noc_req_ready <= (cycle >= 8) && chance(request_ready_percent);
  endtask

  task automatic noc_response_step();
    logic         valid;
    logic [7:0]   tag;
    logic [255:0] data;
    valid = 1'b0;
    tag = '0;
    data = '0;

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
          if (inject_tags.size() != 0) begin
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
      endcase
      if (valid)
        credits--;
    end

    first_beat[1] = first_beat[0];
    first_beat_tag[1] = first_beat_tag[0];
    first_beat[0] = valid && response_state != 0;
    first_beat_tag[0] = int'(tag);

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
    if (lmem_was_waiting && !in_drain && (!lmem_wr_valid || {lmem_wr_addr, lmem_wr_data} != lmem_before))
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
    apb_write(ch_head(channel), head[31:0]);
  endtask

  function automatic rpfs_descriptor shape(int channel, int reads_per_row, int rows, int stride, int destination);
    rpfs_descriptor descriptor;
    descriptor = new(0, reads_per_row, rows, stride, destination);
    descriptor.source = model.take_source(channel, descriptor.span());
    return descriptor;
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
    apb_expect_error(1'b0, 12'h018);
    apb_expect_error(1'b0, 12'h0fc);
    apb_expect_error(1'b0, 12'hffc);
    apb_expect_error(1'b0, ch_status(channels));
    apb_expect_error(1'b0, 12'h001);
    apb_expect_error(1'b0, 12'h10a);
    apb_expect_error(1'b1, 12'h018, 1);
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
      reset_enter_edges = 2;
      reset_leave_edges = -3;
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
      reset_enter_edges = 2;
      reset_leave_edges = -3;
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
      "errors":         test_errors();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "apb_overlap":    test_apb_overlap();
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

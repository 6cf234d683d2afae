// Read tracker: request port, tags, bank limits and the response input stage.
module rpfs_tracker #(
  parameter int NUM_CHANNELS = 32,
  parameter int QUEUE_DEPTH  = 256 / NUM_CHANNELS,
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLOTS        = 2 * QUEUE_DEPTH,
  /* verilator lint_on UNUSEDPARAM */
  parameter int RSP_CREDITS  = 8,
  parameter int RESET_DRAIN  = 2048
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         noc_req_valid,
  input  logic         noc_req_ready,
  output logic [63:0]  noc_req_flit,

  input  logic         noc_rsp_valid,
  input  logic [7:0]   noc_rsp_tag,
  input  logic [255:0] noc_rsp_data,
  output logic         noc_rsp_credit,

  input  logic [4:0]   iss_valid,
  output logic [4:0]   iss_ready,
  input  logic [4:0]   iss_kind,
  input  logic [24:0]  iss_channel,
  input  logic [44:0]  iss_slot,
  input  logic [169:0] iss_addr,
  input  logic [59:0]  iss_dest,
  input  logic [4:0]   iss_last,
  input  logic [4:0]   iss_sig_en,
  input  logic [24:0]  iss_sig_id,

  input  logic [5:0]   cfg_bank_lsb,
  input  logic [8:0]   cfg_bank_limit,
  output logic [15:0]  bank_full,

  output logic         desc_valid,
  output logic [4:0]   desc_channel,
  output logic [7:0]   desc_entry,
  output logic [127:0] desc_data,

  output logic         rob_wr_valid,
  output logic [8:0]   rob_wr_slot,
  output logic [255:0] rob_wr_data,

  output logic         sb_wr_valid,
  output logic [7:0]   sb_wr_pair,
  output logic [11:0]  sb_wr_dest,
  output logic         sb_wr_last,
  output logic         sb_wr_sig_en,
  output logic [4:0]   sb_wr_sig_id,

  output logic         drain,
  output logic         err_unknown_tag,
  output logic         err_tag_sequence,
  output logic [7:0]   err_beat_tag,
  output logic [7:0]   err_due_tag,
  output logic [4:0]   err_channel
);

  localparam int REQUESTERS   = 5;
  localparam int TAGS         = 256;
  localparam int BANKS        = 16;
  localparam int WORD_WIDTH   = 19;
  localparam int CREDIT_DELAY = 16;
  localparam int COUNT_LIMIT  = (RESET_DRAIN > CREDIT_DELAY) ? RESET_DRAIN : CREDIT_DELAY;
  localparam int COUNT_WIDTH  = $clog2(COUNT_LIMIT + 1);
  localparam int CREDIT_WIDTH = $clog2(RSP_CREDITS + 1);

  // Tracker word: [0] kind, [5:1] channel, [14:6] slot or queue entry, [18:15] bank
  typedef logic [WORD_WIDTH-1:0] word_t;

  // Lowest set bit of a 16-bit vector as an index
  function automatic logic [3:0] lowest_index16(input logic [15:0] bits);
    logic [15:0] below;
    logic [15:0] first;
    logic [3:0]  index;
    below = {bits[14:0], 1'b0};
    for (int level = 0; level < 4; level++) begin
      below = below | (below << (1 << level));
    end
    first = bits & ~below;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (first[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // Bank of a read from its 64-byte line address
  function automatic logic [3:0] bank_of(input logic [33:0] line, input logic [5:0] lsb);
    logic [69:0] byte_address;
    byte_address = {30'd0, line, 6'd0};
    return 4'(byte_address >> lsb);
  endfunction

  logic             drain_q;
  logic             tag_valid_q;
  logic [7:0]       tag_q;
  logic [TAGS-1:0]  free_q;
  logic             skid_valid_q;
  logic [2:0]       queue_count_q;
  logic [15:0]      bank_full_q;
  logic             accept;
  logic             release_tag;
  logic             lookup;
  logic             rsp_valid_q;
  logic [7:0]       rsp_tag_q;

  // ISSUE ARBITRATION
  logic [3:0]            request_bank [REQUESTERS];
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] eligible_high;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] priority_mask_q;
  logic                  issue_open;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      request_bank[i] = bank_of(iss_addr[34*i +: 34], cfg_bank_lsb);
      eligible[i] = iss_valid[i] & (iss_kind[i] | ~bank_full_q[request_bank[i]]);
    end
  end

  assign issue_open = ~rst & ~drain_q & tag_valid_q & ~skid_valid_q & (queue_count_q != 3'd4);
  assign eligible_high = eligible & priority_mask_q;
  assign candidates = (eligible_high != '0) ? eligible_high : eligible;

  always_comb begin
    grant = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        grant = '0;
        grant[i] = 1'b1;
      end
    end
  end

  assign accept = issue_open & (eligible != '0);
  assign iss_ready = issue_open ? grant : '0;

  // Priority moves past the winner
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask_q <= '0;
    end else if (accept) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        priority_mask_q[i] <= (grant & ((5'd1 << i) - 5'd1)) != '0;
      end
    end
  end

  // Winner fields
  logic        win_kind;
  logic [4:0]  win_channel;
  logic [8:0]  win_slot;
  logic [33:0] win_addr;
  logic [11:0] win_dest;
  logic        win_last;
  logic        win_sig_en;
  logic [4:0]  win_sig_id;
  logic [3:0]  win_bank;

  always_comb begin
    win_kind    = 1'b0;
    win_channel = '0;
    win_slot    = '0;
    win_addr    = '0;
    win_dest    = '0;
    win_last    = 1'b0;
    win_sig_en  = 1'b0;
    win_sig_id  = '0;
    win_bank    = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        win_kind    = win_kind | iss_kind[i];
        win_channel = win_channel | iss_channel[5*i +: 5];
        win_slot    = win_slot | iss_slot[9*i +: 9];
        win_addr    = win_addr | iss_addr[34*i +: 34];
        win_dest    = win_dest | iss_dest[12*i +: 12];
        win_last    = win_last | iss_last[i];
        win_sig_en  = win_sig_en | iss_sig_en[i];
        win_sig_id  = win_sig_id | iss_sig_id[5*i +: 5];
        win_bank    = win_bank | request_bank[i];
      end
    end
  end

  // REQUEST OUTPUT STAGE
  logic        req_valid_q;
  logic [41:0] req_flit_q;
  logic [41:0] skid_flit_q;
  logic [41:0] new_flit;
  logic        req_free;

  assign new_flit = {win_addr, tag_q};
  assign req_free = ~req_valid_q | noc_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (req_free) begin
      req_valid_q  <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_free && (skid_valid_q || accept)) begin
      req_flit_q <= skid_valid_q ? skid_flit_q : new_flit;
    end
    if (!req_free && accept) begin
      skid_flit_q <= new_flit;
    end
  end

  assign noc_req_valid = req_valid_q;
  assign noc_req_flit  = {22'd0, req_flit_q};

  // SIDEBAND WRITE
  logic        sb_valid_q;
  logic [7:0]  sb_pair_q;
  logic [11:0] sb_dest_q;
  logic        sb_last_q;
  logic        sb_sig_en_q;
  logic [4:0]  sb_sig_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid_q <= 1'b0;
    end else begin
      sb_valid_q <= accept & ~win_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !win_kind) begin
      sb_pair_q   <= win_slot[8:1];
      sb_dest_q   <= win_dest;
      sb_last_q   <= win_last;
      sb_sig_en_q <= win_sig_en;
      sb_sig_id_q <= win_sig_id;
    end
  end

  assign sb_wr_valid  = sb_valid_q;
  assign sb_wr_pair   = sb_pair_q;
  assign sb_wr_dest   = sb_dest_q;
  assign sb_wr_last   = sb_last_q;
  assign sb_wr_sig_en = sb_sig_en_q;
  assign sb_wr_sig_id = sb_sig_id_q;

  // TAG ALLOCATION
  // The next free tag is found one cycle ahead, so an accept only selects it.
  logic [TAGS-1:0] searchable;
  logic [15:0]     group_any;
  logic [3:0]      group_first [16];
  logic [3:0]      group_index;
  logic [7:0]      candidate;
  logic            candidate_valid;

  always_comb begin
    searchable = free_q;
    if (tag_valid_q) begin
      searchable[tag_q] = 1'b0;
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |searchable[16*g +: 16];
      group_first[g] = lowest_index16(searchable[16*g +: 16]);
    end
  end

  assign group_index = lowest_index16(group_any);
  assign candidate = {group_index, group_first[group_index]};
  assign candidate_valid = |group_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q      <= '1;
      tag_valid_q <= 1'b0;
      tag_q       <= '0;
    end else begin
      if (accept) begin
        free_q[tag_q] <= 1'b0;
      end
      if (release_tag) begin
        free_q[rsp_tag_q] <= 1'b1;
      end
      if (accept || !tag_valid_q) begin
        tag_valid_q <= candidate_valid;
        tag_q       <= candidate;
      end
    end
  end

  // ISSUE WRITE QUEUE
  logic [7:0]  queue_tag_q  [4];
  word_t       queue_word_q [4];
  logic [3:0]  queue_live_q;
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [3:0]  queue_hit;
  logic        queue_pop;
  logic        queue_write;
  word_t       queue_hit_word;
  word_t       new_word;

  assign new_word = {win_bank, win_slot, win_channel, win_kind};

  always_comb begin
    queue_hit_word = '0;
    for (int e = 0; e < 4; e++) begin
      queue_hit[e] = queue_live_q[e] & (queue_tag_q[e] == rsp_tag_q);
      if (queue_hit[e]) begin
        queue_hit_word = queue_hit_word | queue_word_q[e];
      end
    end
  end

  // A dead head entry leaves without a write
  assign queue_pop   = (queue_count_q != 3'd0) & (~queue_live_q[queue_head_q] | ~lookup);
  assign queue_write = queue_pop & queue_live_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live_q  <= '0;
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (release_tag && queue_hit[e]) begin
          queue_live_q[e] <= 1'b0;
        end
      end
      if (queue_pop) begin
        queue_live_q[queue_head_q] <= 1'b0;
        queue_head_q <= queue_head_q + 1'b1;
      end
      if (accept) begin
        queue_live_q[queue_tail_q] <= 1'b1;
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      queue_count_q <= queue_count_q + {2'd0, accept} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_tag_q[queue_tail_q]  <= tag_q;
      queue_word_q[queue_tail_q] <= new_word;
    end
  end

  // TRACKER SRAM
  // Lookups take the port, so a response never waits for an issue write.
  // Only the word bits of the read data are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  rpfs_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (lookup | queue_write),
    .we    (~lookup),
    .addr  (lookup ? rsp_tag_q : queue_tag_q[queue_head_q]),
    .wdata ({{(64 - WORD_WIDTH){1'b0}}, queue_word_q[queue_head_q]}),
    .rdata (ram_rdata)
  );

  // RESPONSE INPUT STAGE
  logic         rsp_drain_q;
  logic [255:0] rsp_data_q;
  logic         rsp_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
      rsp_drain_q <= 1'b0;
      rsp_tag_q   <= '0;
    end else begin
      rsp_valid_q <= noc_rsp_valid;
      rsp_drain_q <= drain_q;
      rsp_tag_q   <= noc_rsp_tag;
    end
  end

  rpfs_clock_gate u_rsp_data_gate (
    .clk     (clk),
    .en      (noc_rsp_valid | rst),
    .test_en (scan_en),
    .gclk    (rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    rsp_data_q <= noc_rsp_data;
  end

  // BEAT SEQUENCE
  // During the drain a beat only counts as a second beat if its tag repeats,
  // so that stale responses cut by the reset cannot shift the pairing, and
  // the drain's last cycle ends any pairing, so that none outlasts it.
  // A tag is outstanding from its request transfer: a read that waits at the
  // request port holds its tag but is not yet outstanding.
  logic       expect_second_q;
  logic       second_drop_q;
  logic [7:0] second_tag_q;
  logic       unsent;
  logic       known;
  logic       same_tag;
  logic       is_second;
  logic       beat_drop;
  logic       drain_end;

  assign unsent    = (req_valid_q & (req_flit_q[7:0] == rsp_tag_q))
                   | (skid_valid_q & (skid_flit_q[7:0] == rsp_tag_q));
  assign known     = ~free_q[rsp_tag_q] & ~unsent;
  assign drain_end = rsp_drain_q & ~drain_q;
  assign same_tag  = (rsp_tag_q == second_tag_q);
  assign is_second = expect_second_q & (same_tag | ~rsp_drain_q);
  assign lookup    = rsp_valid_q & ~expect_second_q & ~rsp_drain_q;
  assign release_tag = lookup & known;
  assign beat_drop = rsp_drain_q | (is_second ? second_drop_q : ~known);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_second_q <= 1'b0;
      second_drop_q   <= 1'b0;
      second_tag_q    <= '0;
    end else if (drain_end) begin
      expect_second_q <= 1'b0;
    end else if (rsp_valid_q) begin
      expect_second_q <= ~is_second;
      if (!is_second) begin
        second_drop_q <= rsp_drain_q | ~known;
        second_tag_q  <= rsp_tag_q;
      end
    end
  end

  // Error pulses
  logic error_unknown_q;
  logic error_sequence_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_unknown_q  <= 1'b0;
      error_sequence_q <= 1'b0;
    end else begin
      error_unknown_q  <= lookup & ~known;
      error_sequence_q <= rsp_valid_q & ~rsp_drain_q & expect_second_q & ~same_tag;
    end
  end

  assign err_unknown_tag  = error_unknown_q;
  assign err_tag_sequence = error_sequence_q;

  // Error details
  // Each pulse comes one cycle after its beat, so the beat's tag is delayed by one register. The
  // due tag and its read word stay in second_tag_q and read_word_q while the pulse is high.
  logic [7:0] error_beat_tag_q;

  always_ff @(posedge clk) begin
    error_beat_tag_q <= rsp_tag_q;
  end

  assign err_beat_tag = error_beat_tag_q;
  assign err_due_tag  = second_tag_q;

  // LOOKUP STAGE
  logic         beat_valid_q;
  logic         beat_second_q;
  logic         beat_drop_q;
  logic         beat_hit_q;
  word_t        beat_hit_word_q;
  logic [255:0] beat_data_q;
  logic         beat_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q  <= 1'b0;
      beat_second_q <= 1'b0;
      beat_drop_q   <= 1'b0;
      beat_hit_q    <= 1'b0;
    end else begin
      beat_valid_q  <= rsp_valid_q;
      beat_second_q <= is_second;
      beat_drop_q   <= beat_drop;
      beat_hit_q    <= |queue_hit;
    end
  end

  always_ff @(posedge clk) begin
    beat_hit_word_q <= queue_hit_word;
  end

  rpfs_clock_gate u_beat_data_gate (
    .clk     (clk),
    .en      (rsp_valid_q | rst),
    .test_en (scan_en),
    .gclk    (beat_data_clk)
  );

  always_ff @(posedge beat_data_clk) begin
    beat_data_q <= rsp_data_q;
  end

  // READ WORD
  // The SRAM output passes one mux before the output registers.
  word_t      read_word_q;
  word_t      word;
  logic       word_kind;
  logic [4:0] word_channel;
  logic [8:0] word_slot;
  logic [3:0] word_bank;
  logic       beat_data;
  logic       beat_descriptor;

  always_comb begin
    if (beat_second_q) begin
      word = read_word_q;
    end else if (beat_hit_q) begin
      word = beat_hit_word_q;
    end else begin
      word = ram_rdata[WORD_WIDTH-1:0];
    end
  end

  assign word_kind    = word[0];
  assign word_channel = word[5:1];
  assign word_slot    = word[14:6];
  assign word_bank    = word[18:15];

  assign beat_data       = beat_valid_q & ~beat_drop_q & ~word_kind;
  assign beat_descriptor = beat_valid_q & ~beat_drop_q & word_kind & ~beat_second_q;

  always_ff @(posedge clk) begin
    if (beat_valid_q && !beat_second_q) begin
      read_word_q <= word;
    end
  end

  assign err_channel = read_word_q[5:1];

  // OUTPUT REGISTERS
  logic         rob_valid_q;
  logic [8:0]   rob_slot_q;
  logic         desc_valid_q;
  logic [4:0]   desc_channel_q;
  logic [7:0]   desc_entry_q;
  logic [255:0] out_data_q;
  logic         out_data_clk;
  logic         decrement_q;
  logic [3:0]   decrement_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid_q  <= 1'b0;
      desc_valid_q <= 1'b0;
      decrement_q  <= 1'b0;
    end else begin
      rob_valid_q  <= beat_data;
      desc_valid_q <= beat_descriptor;
      decrement_q  <= beat_data & ~beat_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_data) begin
      rob_slot_q       <= {word_slot[8:1], beat_second_q};
      decrement_bank_q <= word_bank;
    end
    if (beat_descriptor) begin
      desc_channel_q <= word_channel;
      desc_entry_q   <= word_slot[7:0];
    end
  end

  rpfs_clock_gate u_out_data_gate (
    .clk     (clk),
    .en      (beat_valid_q | rst),
    .test_en (scan_en),
    .gclk    (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data_q <= beat_data_q;
  end

  assign rob_wr_valid = rob_valid_q;
  assign rob_wr_slot  = rob_slot_q;
  assign rob_wr_data  = out_data_q;
  assign desc_valid   = desc_valid_q;
  assign desc_channel = desc_channel_q;
  assign desc_entry   = desc_entry_q;
  assign desc_data    = out_data_q[127:0];

  // BANK COUNTS
  // Both outcomes of this cycle's accept are prepared, so the late accept
  // only selects between them.
  logic [8:0] bank_count_q [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count_q[b] <= '0;
      end
      bank_full_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [8:0] base;
        logic [8:0] plus;
        base = bank_count_q[b] - {8'd0, decrement_q && decrement_bank_q == 4'(b)};
        plus = base + 9'd1;
        if (accept && !win_kind && win_bank == 4'(b)) begin
          bank_count_q[b] <= plus;
          bank_full_q[b]  <= plus >= cfg_bank_limit;
        end else begin
          bank_count_q[b] <= base;
          bank_full_q[b]  <= base >= cfg_bank_limit;
        end
      end
    end
  end

  assign bank_full = bank_full_q;

  // DRAIN AND CREDITS
  logic [COUNT_WIDTH-1:0]  since_reset_q;
  logic [CREDIT_WIDTH-1:0] initial_credits_q;
  logic                    initial_due;
  logic                    credit_q;

  assign initial_due = (since_reset_q >= COUNT_WIDTH'(CREDIT_DELAY - 1)) & (initial_credits_q != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset_q     <= '0;
      drain_q           <= 1'b1;
      initial_credits_q <= CREDIT_WIDTH'(RSP_CREDITS);
      credit_q          <= 1'b0;
    end else begin
      if (since_reset_q != COUNT_WIDTH'(COUNT_LIMIT)) begin
        since_reset_q <= since_reset_q + 1'b1;
      end
      drain_q  <= since_reset_q < COUNT_WIDTH'(RESET_DRAIN - 1);
      credit_q <= rsp_valid_q | initial_due;
      // A beat credit goes first, the initial credit waits a cycle
      if (initial_due && !rsp_valid_q) begin
        initial_credits_q <= initial_credits_q - 1'b1;
      end
    end
  end

  assign noc_rsp_credit = credit_q;
  assign drain = drain_q;

endmodule

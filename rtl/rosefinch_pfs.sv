// Rosefinch-PFS tensor prefetch scheduler with dependency semaphores.
module rosefinch_pfs #(
  parameter int NUM_CHANNELS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched in the layout; the RTL only carries the ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         noc_req_valid,
  input  logic         noc_req_ready,
  output logic [63:0]  noc_req_flit,
  input  logic         noc_rsp_valid,
  input  logic [7:0]   noc_rsp_tag,
  input  logic [255:0] noc_rsp_data,
  output logic         noc_rsp_credit,

  output logic         lmem_wr_valid,
  input  logic         lmem_wr_ready,
  output logic [12:0]  lmem_wr_addr,
  output logic [255:0] lmem_wr_data,

  input  logic [3:0]   sem_req_valid,
  output logic [3:0]   sem_req_ready,
  input  logic [7:0]   sem_req_op,
  input  logic [19:0]  sem_req_id,
  input  logic [63:0]  sem_req_value,
  output logic [3:0]   sem_rsp_valid,
  output logic [3:0]   sem_rsp_ok,
  output logic [63:0]  sem_rsp_value
);

  localparam int QUEUE_DEPTH = 256 / NUM_CHANNELS;
  localparam int SLOTS = 2 * QUEUE_DEPTH;
  localparam int RSP_CREDITS = 8;
  localparam int RESET_DRAIN = 2048;
  localparam int GENERATORS = 4;

  // RESETS
  logic core_rst;
  logic apb_rst;

  rpfs_reset_sync #(
    .STRETCH (64)
  ) u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  rpfs_reset_sync #(
    .STRETCH (0)
  ) u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  assign scan_out = 16'd0;

  // INTERNAL SIGNALS
  logic [5:0]                 cfg_bank_lsb;
  logic [8:0]                 cfg_bank_limit;
  logic                       head_write_valid;
  logic [4:0]                 head_write_channel;
  logic [33:0]                head_write_addr;
  logic                       head_write_start;

  logic [NUM_CHANNELS-1:0]    channel_ready;
  logic [NUM_CHANNELS-1:0]    channel_active;
  logic [NUM_CHANNELS-1:0]    channel_waiting;
  logic [NUM_CHANNELS*5-1:0]  channel_wait_id;
  logic [NUM_CHANNELS*4-1:0]  channel_queue_count;
  logic [NUM_CHANNELS*8-1:0]  channel_free_slots;
  logic [NUM_CHANNELS*16-1:0] channel_done_count;
  logic [NUM_CHANNELS*8-1:0]  channel_head_entry;
  logic [NUM_CHANNELS-1:0]    channel_head_known;
  logic [NUM_CHANNELS-1:0]    channel_position_valid;
  logic [NUM_CHANNELS*34-1:0] channel_row_base;
  logic [NUM_CHANNELS*8-1:0]  channel_column;
  logic [NUM_CHANNELS*10-1:0] channel_rows_left;
  logic [NUM_CHANNELS*12-1:0] channel_dest;
  logic [NUM_CHANNELS*9-1:0]  channel_issue_slot;
  logic [NUM_CHANNELS-1:0]    consumed;

  logic                       grant_valid;
  logic [4:0]                 grant_channel;
  logic [3:0]                 grant_generator;
  logic                       bind_valid;
  logic                       bind_read;
  logic                       bind_position_valid;
  logic [33:0]                bind_row_base;
  logic [7:0]                 bind_column;
  logic [9:0]                 bind_rows_left;
  logic [11:0]                bind_dest;
  logic [8:0]                 bind_issue_slot;
  logic [7:0]                 bind_head_entry;
  logic                       bind_head_known;
  logic [7:0]                 bind_free_slots;

  logic [3:0]                 release_request;
  logic [3:0]                 release_done;
  logic [3:0]                 release_keep;
  logic [3:0]                 release_pop;
  logic [27:0]                release_info;
  logic [135:0]               release_row_base;
  logic [31:0]                release_column;
  logic [39:0]                release_rows_left;
  logic [47:0]                release_dest;
  logic [3:0]                 release_last;
  logic                       writeback_valid;
  logic [4:0]                 writeback_channel;
  logic                       writeback_keep;
  logic                       writeback_pop;
  logic [6:0]                 writeback_info;
  logic [33:0]                writeback_row_base;
  logic [7:0]                 writeback_column;
  logic [9:0]                 writeback_rows_left;
  logic [11:0]                writeback_dest;
  logic                       writeback_last;

  logic [3:0]                 generator_idle;
  logic [19:0]                generator_channel;
  logic [3:0]                 accept_valid;
  logic [3:0]                 accept_last;
  logic [3:0]                 queue_request;
  logic [31:0]                queue_entry;
  logic [3:0]                 queue_grant;
  logic [127:0]               queue_data;
  logic                       queue_bank_free;
  logic [6:0]                 queue_info;
  logic [6:0]                 arrive_info;
  logic                       arrive_end;

  logic [4:0]                 iss_valid;
  logic [4:0]                 iss_ready;
  logic [4:0]                 iss_kind;
  logic [24:0]                iss_channel;
  logic [44:0]                iss_slot;
  logic [169:0]               iss_addr;
  logic [59:0]                iss_dest;
  logic [4:0]                 iss_last;
  logic [4:0]                 iss_sig_en;
  logic [24:0]                iss_sig_id;
  logic [15:0]                bank_full;

  logic                       desc_valid;
  logic [4:0]                 desc_channel;
  logic [7:0]                 desc_entry;
  logic [127:0]               desc_data;
  logic                       rob_wr_valid;
  logic [8:0]                 rob_wr_slot;
  logic [255:0]               rob_wr_data;
  logic                       sb_wr_valid;
  logic [7:0]                 sb_wr_pair;
  logic [11:0]                sb_wr_dest;
  logic                       sb_wr_last;
  logic                       sb_wr_sig_en;
  logic [4:0]                 sb_wr_sig_id;
  logic                       slot_free_valid;
  logic [4:0]                 slot_free_channel;
  logic                       desc_done_valid;
  logic [4:0]                 desc_done_channel;
  logic                       sig_valid;
  logic [4:0]                 sig_id;
  logic                       sig_ready;
  logic                       drain;
  logic                       err_unknown_tag;
  logic                       err_tag_sequence;
  logic [7:0]                 err_beat_tag;
  logic [7:0]                 err_due_tag;
  logic [4:0]                 err_channel;

  // APB BRIDGE AND REGISTERS
  rpfs_apb #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .QUEUE_DEPTH  (QUEUE_DEPTH),
    .SLOTS        (SLOTS)
  ) u_apb (
    .pclk                (pclk),
    .apb_rst             (apb_rst),
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .channel_active      (channel_active),
    .channel_waiting     (channel_waiting),
    .channel_queue_count (channel_queue_count),
    .channel_free_slots  (channel_free_slots),
    .channel_done_count  (channel_done_count),
    .drain               (drain),
    .err_unknown_tag     (err_unknown_tag),
    .err_tag_sequence    (err_tag_sequence),
    .err_beat_tag        (err_beat_tag),
    .err_due_tag         (err_due_tag),
    .err_channel         (err_channel),
    .cfg_bank_lsb        (cfg_bank_lsb),
    .cfg_bank_limit      (cfg_bank_limit),
    .head_write_valid    (head_write_valid),
    .head_write_channel  (head_write_channel),
    .head_write_addr     (head_write_addr),
    .head_write_start    (head_write_start)
  );

  // SEMAPHORE FILE
  rpfs_sema #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_sema (
    .clk           (clk),
    .rst           (core_rst),
    .sem_req_valid (sem_req_valid),
    .sem_req_ready (sem_req_ready),
    .sem_req_op    (sem_req_op),
    .sem_req_id    (sem_req_id),
    .sem_req_value (sem_req_value),
    .sem_rsp_valid (sem_rsp_valid),
    .sem_rsp_ok    (sem_rsp_ok),
    .sem_rsp_value (sem_rsp_value),
    .sig_valid     (sig_valid),
    .sig_id        (sig_id),
    .sig_ready     (sig_ready),
    .waiting       (channel_waiting),
    .wait_id       (channel_wait_id),
    .consumed      (consumed)
  );

  // CHANNEL CONTEXTS
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    rpfs_channel #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .SLOTS       (SLOTS),
      .CHANNEL     (c)
    ) u_channel (
      .clk                 (clk),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .head_write_valid    (head_write_valid),
      .head_write_channel  (head_write_channel),
      .head_write_start    (head_write_start),
      .desc_valid          (desc_valid),
      .desc_channel        (desc_channel),
      .arrive_info         (arrive_info),
      .arrive_end          (arrive_end),
      .writeback_valid     (writeback_valid),
      .writeback_channel   (writeback_channel),
      .writeback_keep      (writeback_keep),
      .writeback_pop       (writeback_pop),
      .writeback_info      (writeback_info),
      .writeback_row_base  (writeback_row_base),
      .writeback_column    (writeback_column),
      .writeback_rows_left (writeback_rows_left),
      .writeback_dest      (writeback_dest),
      .writeback_last      (writeback_last),
      .accept_valid        (accept_valid),
      .accept_channel      (generator_channel),
      .accept_last         (accept_last),
      .slot_free_valid     (slot_free_valid),
      .slot_free_channel   (slot_free_channel),
      .desc_done_valid     (desc_done_valid),
      .desc_done_channel   (desc_done_channel),
      .consumed            (consumed[c]),
      .ready               (channel_ready[c]),
      .active              (channel_active[c]),
      .waiting             (channel_waiting[c]),
      .wait_id             (channel_wait_id[5*c +: 5]),
      .queue_count         (channel_queue_count[4*c +: 4]),
      .free_slots          (channel_free_slots[8*c +: 8]),
      .done_count          (channel_done_count[16*c +: 16]),
      .head_entry          (channel_head_entry[8*c +: 8]),
      .head_known          (channel_head_known[c]),
      .position_valid      (channel_position_valid[c]),
      .row_base            (channel_row_base[34*c +: 34]),
      .column              (channel_column[8*c +: 8]),
      .rows_left           (channel_rows_left[10*c +: 10]),
      .dest                (channel_dest[12*c +: 12]),
      .issue_slot          (channel_issue_slot[9*c +: 9])
    );
  end

  // ISSUE ARBITER
  rpfs_arbiter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_arbiter (
    .clk                    (clk),
    .rst                    (core_rst),
    .ready                  (channel_ready),
    .drain                  (drain),
    .generator_idle         (generator_idle),
    .grant_valid            (grant_valid),
    .grant_channel          (grant_channel),
    .grant_generator        (grant_generator),
    .bind_valid             (bind_valid),
    .context_position_valid (channel_position_valid),
    .context_row_base       (channel_row_base),
    .context_column         (channel_column),
    .context_rows_left      (channel_rows_left),
    .context_dest           (channel_dest),
    .context_issue_slot     (channel_issue_slot),
    .context_head_entry     (channel_head_entry),
    .context_head_known     (channel_head_known),
    .context_free_slots     (channel_free_slots),
    .bind_position_valid    (bind_position_valid),
    .bind_row_base          (bind_row_base),
    .bind_column            (bind_column),
    .bind_rows_left         (bind_rows_left),
    .bind_dest              (bind_dest),
    .bind_issue_slot        (bind_issue_slot),
    .bind_head_entry        (bind_head_entry),
    .bind_head_known        (bind_head_known),
    .bind_free_slots        (bind_free_slots),
    .release_request        (release_request),
    .release_keep           (release_keep),
    .release_pop            (release_pop),
    .release_info           (release_info),
    .release_channel        (generator_channel),
    .release_row_base       (release_row_base),
    .release_column         (release_column),
    .release_rows_left      (release_rows_left),
    .release_dest           (release_dest),
    .release_last           (release_last),
    .release_done           (release_done),
    .writeback_valid        (writeback_valid),
    .writeback_channel      (writeback_channel),
    .writeback_keep         (writeback_keep),
    .writeback_pop          (writeback_pop),
    .writeback_info         (writeback_info),
    .writeback_row_base     (writeback_row_base),
    .writeback_column       (writeback_column),
    .writeback_rows_left    (writeback_rows_left),
    .writeback_dest         (writeback_dest),
    .writeback_last         (writeback_last)
  );

  // ADDRESS GENERATORS
  for (genvar g = 0; g < GENERATORS; g++) begin : g_addrgen
    rpfs_addrgen #(
      .SLOTS (SLOTS)
    ) u_addrgen (
      .clk                 (clk),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .grant               (grant_valid & grant_generator[g]),
      .grant_channel       (grant_channel),
      .bind_position_valid (bind_position_valid),
      .bind_row_base       (bind_row_base),
      .bind_column         (bind_column),
      .bind_rows_left      (bind_rows_left),
      .bind_dest           (bind_dest),
      .bind_issue_slot     (bind_issue_slot),
      .bind_head_entry     (bind_head_entry),
      .bind_head_known     (bind_head_known),
      .bind_free_slots     (bind_free_slots),
      .idle                (generator_idle[g]),
      .channel             (generator_channel[5*g +: 5]),
      .queue_request       (queue_request[g]),
      .queue_entry         (queue_entry[8*g +: 8]),
      .queue_grant         (queue_grant[g]),
      .bind_read           (bind_read),
      .queue_data          (queue_data),
      .queue_bank_free     (queue_bank_free),
      .queue_info          (queue_info),
      .cfg_bank_lsb        (cfg_bank_lsb),
      .bank_full           (bank_full),
      .iss_valid           (iss_valid[g]),
      .iss_ready           (iss_ready[g]),
      .iss_slot            (iss_slot[9*g +: 9]),
      .iss_addr            (iss_addr[34*g +: 34]),
      .iss_dest            (iss_dest[12*g +: 12]),
      .iss_last            (iss_last[g]),
      .iss_sig_en          (iss_sig_en[g]),
      .iss_sig_id          (iss_sig_id[5*g +: 5]),
      .accept_valid        (accept_valid[g]),
      .accept_last         (accept_last[g]),
      .release_request     (release_request[g]),
      .release_done        (release_done[g]),
      .release_keep        (release_keep[g]),
      .release_pop         (release_pop[g]),
      .release_info        (release_info[7*g +: 7]),
      .release_row_base    (release_row_base[34*g +: 34]),
      .release_column      (release_column[8*g +: 8]),
      .release_rows_left   (release_rows_left[10*g +: 10]),
      .release_dest        (release_dest[12*g +: 12]),
      .release_last        (release_last[g])
    );

    assign iss_kind[g] = 1'b0;
    assign iss_channel[5*g +: 5] = generator_channel[5*g +: 5];
  end

  // DESCRIPTOR FETCHER
  rpfs_fetch #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_fetch (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .head_write_valid   (head_write_valid),
    .head_write_channel (head_write_channel),
    .head_write_addr    (head_write_addr),
    .fetch_valid        (iss_valid[4]),
    .fetch_ready        (iss_ready[4]),
    .fetch_channel      (iss_channel[24:20]),
    .fetch_entry        (iss_slot[43:36]),
    .fetch_addr         (iss_addr[169:136]),
    .desc_valid         (desc_valid),
    .desc_channel       (desc_channel),
    .desc_entry         (desc_entry),
    .desc_data          (desc_data),
    .arrive_info        (arrive_info),
    .arrive_end         (arrive_end),
    .queue_count        (channel_queue_count),
    .bind_valid         (bind_valid),
    .bind_head_entry    (bind_head_entry),
    .bind_read          (bind_read),
    .queue_request      (queue_request),
    .queue_entry        (queue_entry),
    .queue_grant        (queue_grant),
    .queue_data         (queue_data),
    .cfg_bank_lsb       (cfg_bank_lsb),
    .bank_full          (bank_full),
    .queue_bank_free    (queue_bank_free),
    .queue_info         (queue_info)
  );

  // Descriptor reads carry the queue entry in the slot field and nothing else
  assign iss_kind[4] = 1'b1;
  assign iss_slot[44] = 1'b0;
  assign iss_dest[59:48] = 12'd0;
  assign iss_last[4] = 1'b0;
  assign iss_sig_en[4] = 1'b0;
  assign iss_sig_id[24:20] = 5'd0;

  // READ TRACKER
  rpfs_tracker #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .QUEUE_DEPTH  (QUEUE_DEPTH),
    .SLOTS        (SLOTS),
    .RSP_CREDITS  (RSP_CREDITS),
    .RESET_DRAIN  (RESET_DRAIN)
  ) u_tracker (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .noc_req_valid    (noc_req_valid),
    .noc_req_ready    (noc_req_ready),
    .noc_req_flit     (noc_req_flit),
    .noc_rsp_valid    (noc_rsp_valid),
    .noc_rsp_tag      (noc_rsp_tag),
    .noc_rsp_data     (noc_rsp_data),
    .noc_rsp_credit   (noc_rsp_credit),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_kind         (iss_kind),
    .iss_channel      (iss_channel),
    .iss_slot         (iss_slot),
    .iss_addr         (iss_addr),
    .iss_dest         (iss_dest),
    .iss_last         (iss_last),
    .iss_sig_en       (iss_sig_en),
    .iss_sig_id       (iss_sig_id),
    .cfg_bank_lsb     (cfg_bank_lsb),
    .cfg_bank_limit   (cfg_bank_limit),
    .bank_full        (bank_full),
    .desc_valid       (desc_valid),
    .desc_channel     (desc_channel),
    .desc_entry       (desc_entry),
    .desc_data        (desc_data),
    .rob_wr_valid     (rob_wr_valid),
    .rob_wr_slot      (rob_wr_slot),
    .rob_wr_data      (rob_wr_data),
    .sb_wr_valid      (sb_wr_valid),
    .sb_wr_pair       (sb_wr_pair),
    .sb_wr_dest       (sb_wr_dest),
    .sb_wr_last       (sb_wr_last),
    .sb_wr_sig_en     (sb_wr_sig_en),
    .sb_wr_sig_id     (sb_wr_sig_id),
    .drain            (drain),
    .err_unknown_tag  (err_unknown_tag),
    .err_tag_sequence (err_tag_sequence),
    .err_beat_tag     (err_beat_tag),
    .err_due_tag      (err_due_tag),
    .err_channel      (err_channel)
  );

  // REORDER BUFFER
  rpfs_rob #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .SLOTS        (SLOTS)
  ) u_rob (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .rob_wr_valid      (rob_wr_valid),
    .rob_wr_slot       (rob_wr_slot),
    .rob_wr_data       (rob_wr_data),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_pair        (sb_wr_pair),
    .sb_wr_dest        (sb_wr_dest),
    .sb_wr_last        (sb_wr_last),
    .sb_wr_sig_en      (sb_wr_sig_en),
    .sb_wr_sig_id      (sb_wr_sig_id),
    .lmem_wr_valid     (lmem_wr_valid),
    .lmem_wr_ready     (lmem_wr_ready),
    .lmem_wr_addr      (lmem_wr_addr),
    .lmem_wr_data      (lmem_wr_data),
    .slot_free_valid   (slot_free_valid),
    .slot_free_channel (slot_free_channel),
    .desc_done_valid   (desc_done_valid),
    .desc_done_channel (desc_done_channel),
    .sig_valid         (sig_valid),
    .sig_id            (sig_id),
    .sig_ready         (sig_ready)
  );

  // BINDING CHECK
  // A channel is bound to at most one generator, so its reads issue in order.
  for (genvar g = 0; g < GENERATORS; g++) begin : g_bind_check
    for (genvar h = g + 1; h < GENERATORS; h++) begin : g_pair
      always_ff @(posedge clk) begin
        if (!core_rst) begin
          a_single_binding: assert (generator_idle[g] || generator_idle[h] ||
                                    generator_channel[5*g +: 5] != generator_channel[5*h +: 5]);
        end
      end
    end
  end

endmodule

// APB bridge from pclk to the core clock and the register file behind it.
module rpfs_apb #(
  parameter int NUM_CHANNELS = 32,
  parameter int QUEUE_DEPTH  = 8,
  parameter int SLOTS        = 16
) (
  input  logic                       pclk,
  input  logic                       apb_rst,
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // channel status
  input  logic [NUM_CHANNELS-1:0]    channel_active,
  input  logic [NUM_CHANNELS-1:0]    channel_waiting,
  input  logic [NUM_CHANNELS*4-1:0]  channel_queue_count,
  input  logic [NUM_CHANNELS*8-1:0]  channel_free_slots,
  input  logic [NUM_CHANNELS*16-1:0] channel_done_count,

  input  logic                       drain,
  input  logic                       err_unknown_tag,
  input  logic                       err_tag_sequence,
  input  logic [7:0]                 err_beat_tag,
  input  logic [7:0]                 err_due_tag,
  input  logic [4:0]                 err_channel,

  output logic [5:0]                 cfg_bank_lsb,
  output logic [8:0]                 cfg_bank_limit,
  output logic                       head_write_valid,
  output logic [4:0]                 head_write_channel,
  output logic [33:0]                head_write_addr,
  output logic                       head_write_start
);

  // BRIDGE, PCLK DOMAIN
  logic        access_end;
  logic        access_next;
  logic        take;
  logic        check;
  logic        held_q;
  logic        checked_q;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0]  settle_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        hold_write_q;
  logic        ack_sync;
  logic        run_sync;

  // core-side results, stable while the acknowledge is high
  logic        ack_q;
  logic        running_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // A transfer is taken up on psel, also in its access phase, because the bridge leaves its reset a
  // few pclk cycles after presetn rises. The result is only driven into an ACCESS cycle.
  assign access_end = apb_psel & apb_penable & pready_q;
  assign access_next = apb_psel & ~access_end;
  assign take = apb_psel & ~held_q & ~access_end;

  always_ff @(posedge pclk) begin
    if (take) begin
      hold_addr_q <= apb_paddr;
      hold_wdata_q <= apb_pwdata;
      hold_write_q <= apb_pwrite;
    end
  end

  // The core status is checked once, before the request rises, and a raised request always
  // completes. The status synchronizer holds its reset value for two cycles after an APB reset,
  // so a transfer taken up then is checked when it has settled.
  assign check = (take | (held_q & ~checked_q)) & settle_q[1];

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      settle_q <= 2'd0;
      held_q <= 1'b0;
      checked_q <= 1'b0;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      pready_q <= 1'b0;

      if (take) begin
        held_q <= 1'b1;
      end

      if (check && !run_sync) begin
        held_q <= 1'b0;
        pready_q <= access_next;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else if (check) begin
        checked_q <= 1'b1;
      end

      if (checked_q && !req_q && !ack_sync) begin
        req_q <= 1'b1;
      end

      if (req_q && ack_sync) begin
        held_q <= 1'b0;
        checked_q <= 1'b0;
        req_q <= 1'b0;
        pready_q <= access_next;
        pslverr_q <= error_q;
        prdata_q <= rdata_q;
      end
    end
  end

  // A stale acknowledge from before an APB reset is waited out before the next request
  rpfs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (ack_q),
    .q   (ack_sync)
  );

  rpfs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (running_q),
    .q   (run_sync)
  );

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // REGISTER ACCESS, CLK DOMAIN
  logic req_sync;
  logic decode_q;
  logic start;

  rpfs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (req_q),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign start = req_sync & ~ack_q & ~decode_q;

  // ADDRESS DECODE
  localparam int REG_INFO = 0;
  localparam int REG_BANK_LSB = 1;
  localparam int REG_BANK_LIMIT = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_ERROR = 4;
  localparam int REG_ACTIVE = 5;
  localparam int REG_CH_HEAD = 6;
  localparam int REG_CH_HEAD_HI = 7;
  localparam int REG_CH_STATUS = 8;
  localparam int REG_CH_DONE = 9;
  localparam int REG_ERROR_TAG = 10;

  logic [7:0] block;
  logic [7:0] block_channel;
  logic       channel_block;
  logic [10:0] select;
  logic       read_only;
  logic       decode_error;

  assign block = hold_addr_q[11:4];
  assign block_channel = block - 8'h10;
  assign channel_block = (block >= 8'h10) & (block_channel < 8'(NUM_CHANNELS));

  always_comb begin
    select = 11'd0;
    if (hold_addr_q[11:8] == 4'd0) begin
      case (hold_addr_q[7:2])
        6'd0: select[REG_INFO] = 1'b1;
        6'd1: select[REG_BANK_LSB] = 1'b1;
        6'd2: select[REG_BANK_LIMIT] = 1'b1;
        6'd3: select[REG_STATUS] = 1'b1;
        6'd4: select[REG_ERROR] = 1'b1;
        6'd5: select[REG_ACTIVE] = 1'b1;
        6'd6: select[REG_ERROR_TAG] = 1'b1;
        default: select = 11'd0;
      endcase
    end else if (channel_block) begin
      select[REG_CH_HEAD + 32'(hold_addr_q[3:2])] = 1'b1;
    end
    if (hold_addr_q[1:0] != 2'd0) begin
      select = 11'd0;
    end
  end

  assign read_only = select[REG_INFO] | select[REG_STATUS] | select[REG_ACTIVE] |
                     select[REG_CH_STATUS] | select[REG_CH_DONE] | select[REG_ERROR_TAG];
  assign decode_error = (select == 11'd0) | (hold_write_q & read_only);

  logic [10:0] select_q;
  logic [4:0] channel_q;
  logic       write_q;
  logic       decode_error_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      decode_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      decode_q <= start;
      if (decode_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      select_q <= select;
      channel_q <= block_channel[4:0];
      write_q <= hold_write_q;
      decode_error_q <= decode_error;
    end
  end

  // CHANNEL SELECT
  logic [NUM_CHANNELS*32-1:0] channel_head;
  logic [NUM_CHANNELS*2-1:0]  channel_head_hi;
  logic        selected_active;
  logic        selected_waiting;
  logic [3:0]  selected_queue_count;
  logic [7:0]  selected_free_slots;
  logic [15:0] selected_done_count;
  logic [31:0] selected_head;
  logic [1:0]  selected_head_hi;

  always_comb begin
    selected_active = 1'b0;
    selected_waiting = 1'b0;
    selected_queue_count = 4'd0;
    selected_free_slots = 8'd0;
    selected_done_count = 16'd0;
    selected_head = 32'd0;
    selected_head_hi = 2'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel_q == 5'(c)) begin
        selected_active = channel_active[c];
        selected_waiting = channel_waiting[c];
        selected_queue_count = channel_queue_count[4*c +: 4];
        selected_free_slots = channel_free_slots[8*c +: 8];
        selected_done_count = channel_done_count[16*c +: 16];
        selected_head = channel_head[32*c +: 32];
        selected_head_hi = channel_head_hi[2*c +: 2];
      end
    end
  end

  // REGISTER WRITES
  logic write_ok;
  logic head_busy;
  logic head_write;
  logic head_hi_write;
  logic config_write;

  assign write_ok = decode_q & write_q & ~decode_error_q;
  assign head_busy = write_ok & select_q[REG_CH_HEAD] & selected_active;
  assign head_write = write_ok & select_q[REG_CH_HEAD] & ~selected_active;
  assign head_hi_write = write_ok & select_q[REG_CH_HEAD_HI];
  assign config_write = write_ok & (select_q[REG_BANK_LSB] | select_q[REG_BANK_LIMIT]);

  logic       config_clk;
  logic [5:0] bank_lsb_q;
  logic [8:0] bank_limit_q;

  rpfs_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_write | core_rst),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      bank_lsb_q <= 6'd13;
      bank_limit_q <= 9'd32;
    end else begin
      if (select_q[REG_BANK_LSB]) begin
        bank_lsb_q <= hold_wdata_q[5:0];
      end
      if (select_q[REG_BANK_LIMIT]) begin
        bank_limit_q <= hold_wdata_q[8:0];
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_head
    logic        head_clk;
    logic        hit;
    logic [31:0] head_q;
    logic [1:0]  head_hi_q;

    assign hit = (channel_q == 5'(c)) & (head_write | head_hi_write);

    rpfs_clock_gate u_head_gate (
      .clk     (clk),
      .en      (hit | core_rst),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (core_rst) begin
        head_q <= 32'd0;
        head_hi_q <= 2'd0;
      end else if (head_write) begin
        head_q <= hold_wdata_q;
      end else begin
        head_hi_q <= hold_wdata_q[1:0];
      end
    end

    assign channel_head[32*c +: 32] = head_q;
    assign channel_head_hi[2*c +: 2] = head_hi_q;
  end

  logic [2:0] error_bits_q;
  logic [1:0] tag_bits_left;
  logic       capture;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_bits_q <= 3'd0;
    end else begin
      if (write_ok && select_q[REG_ERROR]) begin
        error_bits_q <= (error_bits_q & ~hold_wdata_q[2:0]) | {head_busy, err_tag_sequence, err_unknown_tag};
      end else begin
        error_bits_q <= error_bits_q | {head_busy, err_tag_sequence, err_unknown_tag};
      end
    end
  end

  // ERROR CAPTURE
  // The capture looks at the tag error bits after this cycle's clear, so that an error flagged in
  // the cycle that clears the last one is still captured. The two pulses never meet in one cycle.
  logic       error_kind_q;
  logic [7:0] error_beat_tag_q;
  logic [7:0] error_due_tag_q;
  logic [4:0] error_channel_q;

  assign tag_bits_left = (write_ok && select_q[REG_ERROR]) ? error_bits_q[1:0] & ~hold_wdata_q[1:0] :
                                                             error_bits_q[1:0];
  assign capture = (err_unknown_tag | err_tag_sequence) & (tag_bits_left == 2'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_kind_q <= 1'b0;
      error_beat_tag_q <= 8'd0;
      error_due_tag_q <= 8'd0;
      error_channel_q <= 5'd0;
    end else if (capture) begin
      error_kind_q <= err_tag_sequence;
      error_beat_tag_q <= err_beat_tag;
      error_due_tag_q <= err_tag_sequence ? err_due_tag : 8'd0;
      error_channel_q <= err_tag_sequence ? err_channel : 5'd0;
    end
  end

  logic        head_write_valid_q;
  logic [4:0]  head_write_channel_q;
  logic [33:0] head_write_addr_q;
  logic        head_write_start_q;

  // A head of zero restarts the completion count but leaves the channel idle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_write_valid_q <= 1'b0;
      head_write_channel_q <= 5'd0;
      head_write_addr_q <= 34'd0;
      head_write_start_q <= 1'b0;
    end else begin
      head_write_valid_q <= head_write;
      if (head_write) begin
        head_write_channel_q <= channel_q;
        head_write_addr_q <= {selected_head_hi, hold_wdata_q};
        head_write_start_q <= ({selected_head_hi, hold_wdata_q} != 34'd0);
      end
    end
  end

  // READ DATA
  // The read data register has no reset, so an acknowledge seen across a core reset still
  // carries the data of its access.
  logic [31:0] read_value;
  logic [31:0] active_word;
  logic [31:0] error_tag_word;
  logic [31:0] error_tag_read;

  assign active_word = 32'(channel_active);

  always_comb begin
    read_value = 32'd0;
    if (!decode_error_q) begin
      if (select_q[REG_INFO]) begin
        read_value = {8'h52, 8'(QUEUE_DEPTH), 8'(SLOTS), 8'(NUM_CHANNELS)};
      end
      if (select_q[REG_BANK_LSB]) begin
        read_value = {26'd0, bank_lsb_q};
      end
      if (select_q[REG_BANK_LIMIT]) begin
        read_value = {23'd0, bank_limit_q};
      end
      if (select_q[REG_STATUS]) begin
        read_value = {30'd0, channel_active != '0, drain};
      end
      if (select_q[REG_ERROR]) begin
        read_value = {29'd0, error_bits_q};
      end
      if (select_q[REG_ACTIVE]) begin
        read_value = active_word;
      end
      if (select_q[REG_CH_HEAD]) begin
        read_value = selected_head;
      end
      if (select_q[REG_CH_HEAD_HI]) begin
        read_value = {30'd0, selected_head_hi};
      end
      if (select_q[REG_CH_STATUS]) begin
        read_value = {16'd0, selected_free_slots, selected_queue_count, 2'd0, selected_waiting, selected_active};
      end
      if (select_q[REG_CH_DONE]) begin
        read_value = {16'd0, selected_done_count};
      end
    end
  end

  assign error_tag_word = {3'd0, error_channel_q, error_due_tag_q, error_beat_tag_q, 6'd0, error_kind_q,
                           error_bits_q[1] | error_bits_q[0]};

  // ERROR_TAG is ORed in behind the other registers' mux, whose value is zero for its offset
  assign error_tag_read = (select_q[REG_ERROR_TAG] & ~decode_error_q) ? error_tag_word : 32'd0;

  always_ff @(posedge clk) begin
    if (decode_q) begin
      rdata_q <= write_q ? 32'd0 : read_value | error_tag_read;
      error_q <= decode_error_q | head_busy;
    end
  end

  // OUTPUTS
  assign cfg_bank_lsb = bank_lsb_q;
  assign cfg_bank_limit = bank_limit_q;
  assign head_write_valid = head_write_valid_q;
  assign head_write_channel = head_write_channel_q;
  assign head_write_addr = head_write_addr_q;
  assign head_write_start = head_write_start_q;

endmodule

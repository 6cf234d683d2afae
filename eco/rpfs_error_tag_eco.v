// Netlist additions of the ERROR_TAG change, ahead of the release 1.0 registers that it feeds.
module rpfs_error_tag_eco (
  input  wire        clk,
  input  wire        core_released,

  // release 1.0 register outputs (QN)
  input  wire [7:0]  rsp_tag_n,
  input  wire [7:0]  second_tag_n,
  input  wire        beat_valid_n,
  input  wire        beat_second_n,
  input  wire        beat_hit_n,
  input  wire [5:1]  beat_hit_word_n,
  input  wire [5:1]  ram_rdata,
  input  wire        err_unknown_n,
  input  wire        err_sequence_n,
  input  wire [1:0]  error_bits_n,
  input  wire        decode_n,
  input  wire        write_n,
  input  wire        decode_error_n,
  input  wire        select_error_n,
  input  wire [1:0]  hold_wdata_n,
  input  wire [11:0] hold_addr_n,
  input  wire        hold_write_n,
  input  wire        req_sync_n,
  input  wire        ack_n,

  // release 1.0 D-pin nets, and what replaces them
  input  wire        decode_error_d,
  input  wire [31:0] rdata_d,
  output wire        decode_error_d_eco,
  output wire [31:0] rdata_d_eco
);

  // TRACKER
  // Release 1.0 keeps no channel bits of the read word, which only a first
  // beat used there; the word of a first beat is the queue hit or the SRAM's.
  reg  [7:0]  tracker_beat_tag_q;
  reg  [5:1]  read_word_q;

  always @(posedge clk) begin
    tracker_beat_tag_q <= ~rsp_tag_n;
    if (~beat_valid_n & beat_second_n) begin
      read_word_q <= ~beat_hit_n ? ~beat_hit_word_n : ram_rdata;
    end
  end

  // DECODE OF 0x018
  wire start;
  wire error_tag_hit;
  reg  select_error_tag_q;

  assign start = ~req_sync_n & ack_n & decode_n;
  assign error_tag_hit = (~hold_addr_n == 12'h018);

  always @(posedge clk) begin
    if (start) begin
      select_error_tag_q <= error_tag_hit;
    end
  end

  // The old decode flags every access to 0x018; a read there is now mapped
  assign decode_error_d_eco = decode_error_d & ~(start & error_tag_hit & hold_write_n);

  // CAPTURE
  wire       write_ok;
  wire [1:0] tag_bits_left;
  wire       error_unknown;
  wire       error_sequence;
  wire       capture;
  reg        kind_q;
  reg  [7:0] beat_tag_q;
  reg  [7:0] due_tag_q;
  reg  [4:0] channel_q;

  assign write_ok = ~decode_n & ~write_n & decode_error_n;
  assign tag_bits_left = (write_ok & ~select_error_n) ? ~error_bits_n & hold_wdata_n : ~error_bits_n;
  assign error_unknown = ~err_unknown_n;
  assign error_sequence = ~err_sequence_n;
  assign capture = (error_unknown | error_sequence) & (tag_bits_left == 2'd0);

  always @(posedge clk) begin
    if (!core_released) begin
      kind_q <= 1'b0;
      beat_tag_q <= 8'd0;
      due_tag_q <= 8'd0;
      channel_q <= 5'd0;
    end else if (capture) begin
      kind_q <= error_sequence;
      beat_tag_q <= tracker_beat_tag_q;
      due_tag_q <= error_sequence ? ~second_tag_n : 8'd0;
      channel_q <= error_sequence ? read_word_q : 5'd0;
    end
  end

  // READ DATA
  // ORed in behind the release 1.0 read mux and its enable, which give zero for 0x018
  wire        read_error_tag;
  wire [31:0] error_tag_word;

  assign read_error_tag = ~decode_n & select_error_tag_q & decode_error_n & write_n;
  assign error_tag_word = {3'd0, channel_q, due_tag_q, beat_tag_q, 6'd0, kind_q, ~error_bits_n[1] | ~error_bits_n[0]};
  assign rdata_d_eco = rdata_d | ({32{read_error_tag}} & error_tag_word);

endmodule

package rpfs_ref;

  typedef logic [33:0] line_t;  // 64-byte address, bits [39:6]

  localparam int RSP_CREDITS = 8;
  localparam int RESET_DRAIN = 2048;
  localparam int COUNTERS = 32;
  localparam int MAX_CHANNELS = 32;

  localparam int OP_READ = 0;
  localparam int OP_ADD = 1;
  localparam int OP_TRY_SUB = 2;
  localparam int OP_RESERVED = 3;

  typedef struct {
    line_t       line;
    int          beat;
    logic [12:0] address;
    bit          last;            // last beat of its descriptor
    bit          signal_enable;
    int          signal_id;
  } beat_t;

  typedef struct {
    line_t line;
    bit    first;
    bit    last;
    bit    wait_enable;
    int    wait_id;
  } read_t;

  typedef struct {
    int     port;
    int     op;
    int     id;
    int     value;
    bit     ok;
    int     result;
    longint accepted;
  } sem_result_t;

  // MEMORY CONTENTS

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] line_data(line_t line, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64({26'h2c1f00d, line, beat[0], word[1:0]} * 64'h9e3779b97f4a7c15);
    return data;
  endfunction

  function automatic int bank_of(line_t line, int bank_lsb);
    logic [47:0] address;
    address = {8'd0, line, 6'd0};
    if (bank_lsb > 40)
      return 0;
    return int'((address >> bank_lsb) & 48'hf);
  endfunction

  // DESCRIPTOR

  class rpfs_descriptor;
    line_t line;
    line_t source;
    line_t next;
    int    stride;
    int    reads_per_row;
    int    rows;
    int    destination;
    bit    wait_enable;
    int    wait_id;
    bit    signal_enable;
    int    signal_id;

    function new(line_t source = 0, int reads_per_row = 1, int rows = 1, int stride = 0, int destination = 0);
      this.source = source;
      this.reads_per_row = reads_per_row;
      this.rows = rows;
      this.stride = stride;
      this.destination = destination;
    endfunction

    function void waits(int id);
      wait_enable = 1;
      wait_id = id;
    endfunction

    function void signals(int id);
      signal_enable = 1;
      signal_id = id;
    endfunction

    function int reads();
      return reads_per_row * rows;
    endfunction

    // lines from the first read to one past the last, before wrapping
    function longint span();
      return longint'(rows - 1) * stride + reads_per_row;
    endfunction

    function logic [127:0] pack();
      logic [127:0] word;
      word = '0;
      word[33:0] = source;
      word[67:34] = next;
      word[85:68] = stride[17:0];
      word[93:86] = 8'(reads_per_row - 1);
      word[103:94] = 10'(rows - 1);
      word[115:104] = destination[11:0];
      word[116] = wait_enable;
      word[121:117] = wait_id[4:0];
      word[122] = signal_enable;
      word[127:123] = signal_id[4:0];
      return word;
    endfunction
  endclass

  // SEMAPHORE COUNTERS
  // Port results fix the counter value after each port operation. Signals and
  // consumes land in between unseen, so the model keeps the lowest number of
  // signals applied that explains every result so far (consumes follow from
  // it) and rejects a result that no order of the observed events explains.

  class rpfs_semaphores;
    int     port_sum [COUNTERS];    // net effect of the port operations
    int     net_last [COUNTERS];    // signals minus consumes at the last result
    int     signal_low [COUNTERS];  // fewest signals applied by the last result
    int     waits [COUNTERS];       // waiting descriptors in started lists
    bit     broken [COUNTERS];      // already reported, judged no further
    bit     saturated [COUNTERS];   // seen at 65535, where a signal can be absorbed
    longint signal_cycles [COUNTERS][$];
    longint grant_cycles [COUNTERS][$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int id = 0; id < COUNTERS; id++) begin
        port_sum[id] = 0;
        net_last[id] = 0;
        signal_low[id] = 0;
        waits[id] = 0;
        broken[id] = 0;
        saturated[id] = 0;
        signal_cycles[id].delete();
        grant_cycles[id].delete();
      end
    endfunction

    function void on_signal(int id, longint cycle);
      signal_cycles[id].push_back(cycle);
    endfunction

    function void on_grant(int id, longint cycle);
      grant_cycles[id].push_back(cycle);
    endfunction

    function int signals_before(int id, longint cycle);
      int count;
      count = 0;
      foreach (signal_cycles[id][i])
        if (signal_cycles[id][i] < cycle)
          count++;
      return count;
    endfunction

    // A consume precedes its channel's first read by at least one cycle and a
    // port result follows its update by one, so a grant seen three cycles
    // before a result was consumed ahead of that result's update.
    function int grants_before(int id, longint cycle);
      int count;
      count = 0;
      foreach (grant_cycles[id][i])
        if (grant_cycles[id][i] <= cycle - 3)
          count++;
      return count;
    endfunction

    function string apply(sem_result_t result, longint cycle, inout int sum, inout int last, inout int low);
      int delta;
      int net;
      int lowest;
      int highest;
      int signals;
      int granted;
      string name;
      name = $sformatf("port %0d op %0d value %0d on counter %0d", result.port, result.op, result.value, result.id);
      delta = 0;
      case (result.op)
        OP_READ: begin
          if (!result.ok)
            return $sformatf("%s: READ answered not ok", name);
        end
        OP_ADD: begin
          if (!result.ok)
            return $sformatf("%s: ADD answered not ok", name);
          if (result.result == 65535 && result.value > 0) begin
            if (signal_cycles[result.id].size() != 0 || waits[result.id] != 0)
              return $sformatf("%s: saturation on a counter shared with channels cannot be judged", name);
            if (sum + result.value < 65535)
              return $sformatf("%s: answered 65535, expected %0d", name, sum + result.value);
            delta = 65535 - sum;
          end else begin
            if (result.result < result.value)
              return $sformatf("%s: answered %0d, below the amount added", name, result.result);
            delta = result.value;
          end
        end
        OP_TRY_SUB: begin
          if (result.ok)
            delta = -result.value;
          else if (result.result >= result.value)
            return $sformatf("%s: failed although the counter held %0d", name, result.result);
        end
        default: begin
          if (result.ok)
            return $sformatf("%s: reserved operation answered ok", name);
        end
      endcase

      if (result.result == 65535)
        saturated[result.id] = 1;
      sum += delta;
      net = result.result - sum;
      signals = signals_before(result.id, cycle);
      granted = grants_before(result.id, cycle);
      lowest = low;
      if (net - last > 0)
        lowest = low + net - last;
      if (net + granted > lowest)
        lowest = net + granted;
      if (lowest < 0)
        lowest = 0;
      highest = signals;
      if (waits[result.id] + net < highest)
        highest = waits[result.id] + net;
      if (lowest > highest)
        return $sformatf("%s: answered %0d (ok %0d), which %0d port changes, %0d signals and at most %0d consumes (%0d seen) cannot give",
                         name, result.result, result.ok, sum, signals, waits[result.id], granted);
      last = net;
      low = lowest;
      return "";
    endfunction

    // Results of one counter in one cycle can come from updates in either order.
    function string on_results(sem_result_t results[$], longint cycle);
      int order [$];
      int count;
      string first_message;
      int id;
      id = results[0].id;
      if (broken[id])
        return "";
      count = results.size();
      first_message = "";
      for (int permutation = 0; permutation < 24; permutation++) begin
        int sum;
        int last;
        int low;
        int rest [$];
        int pick;
        string message;
        if (count < 4 && permutation >= (count == 1 ? 1 : count == 2 ? 2 : 6))
          break;
        rest.delete();
        order.delete();
        for (int i = 0; i < count; i++)
          rest.push_back(i);
        pick = permutation;
        for (int i = count; i > 0; i--) begin
          order.push_back(rest[pick % i]);
          rest.delete(pick % i);
          pick = pick / i;
        end
        sum = port_sum[id];
        last = net_last[id];
        low = signal_low[id];
        message = "";
        foreach (order[i]) begin
          message = apply(results[order[i]], cycle, sum, last, low);
          if (message != "")
            break;
        end
        if (message == "") begin
          port_sum[id] = sum;
          net_last[id] = last;
          signal_low[id] = low;
          return "";
        end
        if (first_message == "")
          first_message = message;
      end
      broken[id] = 1;
      return first_message;
    endfunction

    // Called on a READ result taken once every signal has been applied and
    // every waiting descriptor has run. A counter seen at 65535 may have
    // absorbed signals, so it may fall short of them but never exceed them.
    function string settle(int id);
      int signals;
      int granted;
      bit exact;
      if (broken[id])
        return "";
      signals = signal_cycles[id].size();
      granted = grant_cycles[id].size();
      if (granted > waits[id])
        return $sformatf("counter %0d: %0d consumes for %0d waiting descriptors", id, granted, waits[id]);
      exact = net_last[id] == signals - granted || (saturated[id] && net_last[id] < signals - granted);
      if (signals < signal_low[id] || !exact)
        return $sformatf("counter %0d: final value %0d, expected %0d from port changes, %0d signals and %0d consumes",
                         id, port_sum[id] + net_last[id], port_sum[id] + signals - granted, signals, granted);
      return "";
    endfunction
  endclass

  // ERROR CAPTURE

  localparam int KIND_UNKNOWN_TAG = 0;
  localparam int KIND_TAG_SEQUENCE = 1;

  typedef struct {
    int kind;
    int tag;
    int due_tag;
    int channel;
  } tag_error_t;

  function automatic logic [31:0] error_tag_word(bit valid, int kind, int tag, int due_tag, int channel);
    logic [31:0] word;
    word = '0;
    word[0] = valid;
    word[1] = kind[0];
    word[15:8] = tag[7:0];
    word[23:16] = due_tag[7:0];
    word[28:24] = channel[4:0];
    return word;
  endfunction

  // One call of step is one core cycle. The ERROR write of that cycle clears
  // its bits before an error flagged in the same cycle is judged.
  class rpfs_error_capture;
    logic [2:0]  bits;     // ERROR
    logic [31:0] fields;   // ERROR_TAG without VALID

    function new();
      reset();
    endfunction

    function void reset();
      bits = '0;
      fields = '0;
    endfunction

    function rpfs_error_capture copy();
      rpfs_error_capture other;
      other = new();
      other.bits = bits;
      other.fields = fields;
      return other;
    endfunction

    function void step(logic [2:0] clear, bit flagged, tag_error_t error);
      bits = bits & ~clear;
      if (flagged) begin
        if (bits[1:0] == 2'b00) begin
          if (error.kind == KIND_TAG_SEQUENCE)
            fields = error_tag_word(1'b0, error.kind, error.tag, error.due_tag, error.channel);
          else
            fields = error_tag_word(1'b0, error.kind, error.tag, 0, 0);
        end
        bits[error.kind] = 1'b1;
      end
    endfunction

    function void head_busy();
      bits[2] = 1'b1;
    endfunction

    function logic [31:0] error_tag();
      return fields | 32'(bits[1:0] != 2'b00);
    endfunction
  endclass

  // CHANNEL STATE

  class rpfs_channel_state;
    line_t  fetches [$];
    read_t  reads [$];
    beat_t  beats [$];
    int     done;
    int     requested;
    int     freed;
    bit     fetch_outstanding;
    longint grant_cycle;
    longint done_cycle;
    int     head_high;

    function new();
      clear();
      head_high = 0;
    endfunction

    function void clear();
      fetches.delete();
      reads.delete();
      beats.delete();
      done = 0;
      requested = 0;
      freed = 0;
      fetch_outstanding = 0;
      grant_cycle = -1;
      done_cycle = -1;
    endfunction

    function bit idle();
      return fetches.size() == 0 && reads.size() == 0 && beats.size() == 0;
    endfunction
  endclass

  // REFERENCE MODEL

  class rpfs_model;
    int                channels;
    int                queue_depth;
    logic [127:0]      memory [line_t];
    int                descriptor_owner [line_t];
    int                read_owner [line_t];
    rpfs_channel_state state [MAX_CHANNELS];
    rpfs_semaphores    semaphores;
    rpfs_error_capture capture;
    int                epoch;
    longint            cursor [MAX_CHANNELS];
    line_t             descriptor_cursor;
    line_t             descriptor_step;     // 128 moves each descriptor to the next bank

    function new();
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        state[c] = new();
        cursor[c] = 0;
      end
      semaphores = new();
      capture = new();
      epoch = 0;
      descriptor_cursor = 34'h0_8000_0000;
      descriptor_step = 1;
      channels = MAX_CHANNELS;
      queue_depth = 8;
    endfunction

    // Each channel reads from its own 2^21-line region per epoch, below
    // 2^31 lines, while descriptors lie at 2^31 and above.
    function line_t take_source(int channel, longint lines, int offset = 0);
      line_t base;
      base = line_t'((epoch * MAX_CHANNELS + channel + 1)) << 21;
      if (cursor[channel] == 0)
        cursor[channel] = offset;
      base = base + line_t'(cursor[channel]);
      cursor[channel] = cursor[channel] + ((lines + 127) / 128) * 128;
      return base;
    endfunction

    function line_t take_descriptor_line(bit high);
      line_t line;
      line = descriptor_cursor;
      descriptor_cursor += descriptor_step;
      if (high)
        line = line ^ 34'h3_8000_0000;
      return line;
    endfunction

    function logic [255:0] read_beat(line_t line, int beat);
      logic [255:0] data;
      data = line_data(line, beat);
      if (beat == 0 && memory.exists(line))
        data[127:0] = memory[line];
      return data;
    endfunction

    function void new_epoch();
      epoch++;
      for (int c = 0; c < MAX_CHANNELS; c++)
        cursor[c] = 0;
    endfunction

    // Links the list, stores it and queues what the channel must do.
    function string start(int channel, rpfs_descriptor list [$], bit high = 0);
      rpfs_channel_state channel_state;
      channel_state = state[channel];
      if (!channel_state.idle())
        return $sformatf("bench: channel %0d started while busy", channel);
      channel_state.clear();
      foreach (list[i])
        list[i].line = take_descriptor_line(high);
      foreach (list[i]) begin
        rpfs_descriptor descriptor;
        int k;
        descriptor = list[i];
        descriptor.next = (i + 1 < list.size()) ? list[i + 1].line : '0;
        memory[descriptor.line] = descriptor.pack();
        descriptor_owner[descriptor.line] = channel;
        channel_state.fetches.push_back(descriptor.line);
        if (descriptor.wait_enable)
          semaphores.waits[descriptor.wait_id]++;
        k = 0;
        for (int row = 0; row < descriptor.rows; row++)
          for (int column = 0; column < descriptor.reads_per_row; column++) begin
            read_t read;
            line_t line;
            line = descriptor.source + line_t'(longint'(row) * descriptor.stride + column);
            if (read_owner.exists(line) && read_owner[line] != channel)
              return $sformatf("bench: line %h read by channels %0d and %0d", line, read_owner[line], channel);
            read_owner[line] = channel;
            read.line = line;
            read.first = (k == 0);
            read.last = (k == descriptor.reads() - 1);
            read.wait_enable = descriptor.wait_enable;
            read.wait_id = descriptor.wait_id;
            channel_state.reads.push_back(read);
            for (int b = 0; b < 2; b++) begin
              beat_t beat;
              beat.line = line;
              beat.beat = b;
              beat.address = 13'(((descriptor.destination + k) % 4096) * 2 + b);
              beat.last = read.last && b == 1;
              beat.signal_enable = descriptor.signal_enable;
              beat.signal_id = descriptor.signal_id;
              channel_state.beats.push_back(beat);
            end
            k++;
          end
      end
      return "";
    endfunction

    // kind: 0 data, 1 descriptor
    function string on_request(line_t line, longint cycle, output int kind, output int channel);
      rpfs_channel_state channel_state;
      kind = 0;
      channel = -1;
      if (descriptor_owner.exists(line)) begin
        kind = 1;
        channel = descriptor_owner[line];
        channel_state = state[channel];
        if (channel_state.fetches.size() == 0 || channel_state.fetches[0] != line)
          return $sformatf("channel %0d: descriptor read of %h out of list order or beyond its end", channel, line);
        if (channel_state.fetch_outstanding)
          return $sformatf("channel %0d: second descriptor read %h while one is outstanding", channel, line);
        void'(channel_state.fetches.pop_front());
        channel_state.fetch_outstanding = 1;
        channel_state.requested++;
        if (channel_state.requested - channel_state.freed > queue_depth)
          return $sformatf("channel %0d: descriptor read %h with %0d descriptors already held", channel, line, queue_depth);
        return "";
      end
      if (!read_owner.exists(line))
        return $sformatf("read of %h, which no list contains", line);
      channel = read_owner[line];
      channel_state = state[channel];
      if (channel_state.reads.size() == 0 || channel_state.reads[0].line != line)
        return $sformatf("channel %0d: read of %h out of order (expected %s)", channel, line,
                         channel_state.reads.size() ? $sformatf("%h", channel_state.reads[0].line) : "none");
      if (channel_state.reads[0].first && channel_state.reads[0].wait_enable) begin
        semaphores.on_grant(channel_state.reads[0].wait_id, cycle);
        channel_state.grant_cycle = cycle;
      end
      if (channel_state.reads[0].last)
        channel_state.freed++;
      void'(channel_state.reads.pop_front());
      return "";
    endfunction

    function void on_descriptor_delivered(line_t line);
      if (descriptor_owner.exists(line))
        state[descriptor_owner[line]].fetch_outstanding = 0;
    endfunction

    function string on_lmem(logic [12:0] address, logic [255:0] data, longint cycle);
      for (int c = 0; c < channels; c++) begin
        rpfs_channel_state channel_state;
        channel_state = state[c];
        if (channel_state.beats.size() != 0 && channel_state.beats[0].address == address
            && line_data(channel_state.beats[0].line, channel_state.beats[0].beat) == data) begin
          beat_t beat;
          beat = channel_state.beats.pop_front();
          if (beat.last) begin
            channel_state.done++;
            channel_state.done_cycle = cycle;
            if (beat.signal_enable)
              semaphores.on_signal(beat.signal_id, cycle);
          end
          return "";
        end
      end
      for (int c = 0; c < channels; c++)
        foreach (state[c].beats[i])
          if (state[c].beats[i].address == address && line_data(state[c].beats[i].line, state[c].beats[i].beat) == data)
            return $sformatf("local beat %h of channel %0d written ahead of %0d earlier beats", address, c, i);
      for (int c = 0; c < channels; c++)
        if (state[c].beats.size() != 0 && state[c].beats[0].address == address)
          return $sformatf("local beat %h: data differs from channel %0d's read %h beat %0d", address, c,
                           state[c].beats[0].line, state[c].beats[0].beat);
      return $sformatf("local beat %h expected by no channel (lost order, repeated or stale)", address);
    endfunction

    function void core_reset();
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        state[c].clear();
        state[c].head_high = 0;
      end
      semaphores.reset();
      capture.reset();
    endfunction

    function bit idle();
      for (int c = 0; c < MAX_CHANNELS; c++)
        if (!state[c].idle())
          return 0;
      return 1;
    endfunction

    function bit fetched();
      for (int c = 0; c < MAX_CHANNELS; c++)
        if (state[c].fetches.size() != 0 || state[c].fetch_outstanding)
          return 0;
      return 1;
    endfunction

    function string leftovers();
      string text;
      text = "";
      for (int c = 0; c < MAX_CHANNELS; c++)
        if (!state[c].idle())
          text = {text, $sformatf(" channel %0d: %0d fetches, %0d reads, %0d beats left;", c,
                                  state[c].fetches.size(), state[c].reads.size(), state[c].beats.size())};
      return text;
    endfunction
  endclass

endpackage

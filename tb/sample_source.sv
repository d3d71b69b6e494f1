module sample_source #(
  parameter int CHANNELS = 4
) (
  input  logic       smp_clk,
  output logic       smp_valid,
  output logic       smp_first,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q
);

  localparam int MAX_PACKETS = 16;
  localparam int MAX_PAYLOAD = 8;
  localparam int MAX_CHANNELS = 8;

  // cosine and sine at 2048 scale, by the engine's octant rule
  int table_cos[4096];
  int table_sin[4096];

  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic void build_table();
    int c, s, entry, octant, index;
    real angle;
    for (int phase = 0; phase < 4096; phase++) begin
      octant = phase >> 9;
      index = phase & 511;
      entry = (octant & 1) ? 512 - index : index;
      if (entry == 512) begin
        c = round_half_up(2048.0 * $cos(3.14159265358979323846 / 4.0));
        s = c;
      end else begin
        angle = 2.0 * 3.14159265358979323846 * entry / 4096.0;
        c = round_half_up(2048.0 * $cos(angle));
        s = round_half_up(2048.0 * $sin(angle));
      end
      case (octant)
        0: begin table_cos[phase] = c;  table_sin[phase] = s;  end
        1: begin table_cos[phase] = s;  table_sin[phase] = c;  end
        2: begin table_cos[phase] = -s; table_sin[phase] = c;  end
        3: begin table_cos[phase] = -c; table_sin[phase] = s;  end
        4: begin table_cos[phase] = -c; table_sin[phase] = -s; end
        5: begin table_cos[phase] = -s; table_sin[phase] = -c; end
        6: begin table_cos[phase] = s;  table_sin[phase] = -c; end
        default: begin table_cos[phase] = c; table_sin[phase] = -s; end
      endcase
    end
  endfunction

  // scene
  int packet_count;
  int packet_channel[MAX_PACKETS];
  int packet_sf[MAX_PACKETS];
  longint packet_t0[MAX_PACKETS];
  int packet_two_f[MAX_PACKETS];
  int packet_amplitude[MAX_PACKETS];
  int packet_preamble[MAX_PACKETS];
  int packet_sync[MAX_PACKETS][2];
  int packet_payload_count[MAX_PACKETS];
  int packet_payload[MAX_PACKETS][MAX_PAYLOAD];
  int noise_level[MAX_CHANNELS];
  logic [31:0] noise_seed[MAX_CHANNELS];
  logic [31:0] noise_state[MAX_CHANNELS];
  logic [31:0] checksum[MAX_CHANNELS];

  // pacing
  bit running;
  bit stop_request;
  int frame_period;
  int pace;
  int pace_carry;
  int extra_words;
  longint frame_index;
  longint frames_sent;
  int slot;
  logic [15:0] frame_words[MAX_CHANNELS];
  longint stop_at;
  longint period_frame[$];
  int period_value[$];
  logic [15:0] loose_words[$];
  bit loose_first[$];
  longint cut_frame[$];
  int cut_left;
  longint hold_frame[$];
  bit holding;

  initial begin
    build_table();
    packet_count = 0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      noise_level[c] = 0;
      noise_seed[c] = 32'd1;
      noise_state[c] = 32'd1;
      checksum[c] = '0;
      frame_words[c] = '0;
    end
    running = 1'b0;
    stop_request = 1'b0;
    frame_period = CHANNELS;
    pace = 8 * CHANNELS;
    pace_carry = 0;
    cut_left = 0;
    holding = 1'b0;
    extra_words = 0;
    frame_index = 0;
    frames_sent = 0;
    stop_at = -1;
    slot = 0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_i = '0;
    smp_q = '0;
  end

  function automatic void clear_scene();
    packet_count = 0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      noise_level[c] = 0;
      noise_seed[c] = 32'd1;
    end
  endfunction

  function automatic void set_noise(int channel, int level, logic [31:0] seed);
    noise_level[channel] = level;
    noise_seed[channel] = seed;
  endfunction

  function automatic void add_packet(int channel, int sf, longint t0, int two_f, int amplitude,
                                     int preamble, int sync0, int sync1);
    int p = packet_count;
    packet_channel[p] = channel;
    packet_sf[p] = sf;
    packet_t0[p] = t0;
    packet_two_f[p] = two_f;
    packet_amplitude[p] = amplitude;
    packet_preamble[p] = preamble;
    packet_sync[p][0] = sync0;
    packet_sync[p][1] = sync1;
    packet_payload_count[p] = 0;
    packet_count++;
  endfunction

  function automatic void add_payload(int value);
    int p = packet_count - 1;
    packet_payload[p][packet_payload_count[p]] = value;
    packet_payload_count[p]++;
  endfunction

  // the stream starts again at frame 0 with the noise seeds reloaded
  function automatic void restart_stream();
    frame_index = 0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      noise_state[c] = noise_seed[c];
      checksum[c] = '0;
    end
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int noise_step(int channel);
    logic [31:0] x;
    int raw;
    x = xorshift(noise_state[channel]);
    noise_state[channel] = x;
    raw = int'(x[7:0]) + int'(x[15:8]) + int'(x[23:16]) + int'(x[31:24]) - 510;
    return (noise_level[channel] * raw) >>> 8;
  endfunction

  function automatic void packet_add(int p, longint frame, inout int i_sum, inout int q_sum);
    longint r, size, symbol, phase_in_symbol, index, down_begin, down_end, length, chirp, carrier, phase20;
    int shift, phase12;
    bit down;
    size = longint'(1) << packet_sf[p];
    length = (packet_preamble[p] + 2 + packet_payload_count[p]) * size + 9 * size / 4;
    r = frame - packet_t0[p];
    if (r < 0 || r >= length)
      return;

    symbol = r / size;
    phase_in_symbol = r % size;
    index = phase_in_symbol;
    down = 1'b0;
    if (symbol == packet_preamble[p])
      index = (phase_in_symbol + packet_sync[p][0]) % size;
    if (symbol == packet_preamble[p] + 1)
      index = (phase_in_symbol + packet_sync[p][1]) % size;
    down_begin = (packet_preamble[p] + 2) * size;
    down_end = down_begin + 9 * size / 4;
    if (r >= down_begin && r < down_end) begin
      index = (r - down_begin) % size;
      down = 1'b1;
    end
    if (r >= down_end)
      index = ((r - down_end) % size + packet_payload[p][(r - down_end) / size]) % size;

    shift = 19 - packet_sf[p];
    chirp = ((index * index) << shift) & 64'hF_FFFF;
    if (down)
      chirp = (-chirp) & 64'hF_FFFF;
    carrier = ((longint'(packet_two_f[p]) * r) <<< shift) & 64'hF_FFFF;
    phase20 = (chirp + carrier) & 64'hF_FFFF;
    phase12 = int'(((phase20 + 128) >> 8) & 64'hFFF);
    i_sum += (packet_amplitude[p] * table_cos[phase12] + 1024) >>> 11;
    q_sum += (packet_amplitude[p] * table_sin[phase12] + 1024) >>> 11;
  endfunction

  function automatic logic [15:0] sample_of(int channel, longint frame);
    int i_sum = 0;
    int q_sum = 0;
    for (int p = 0; p < packet_count; p++)
      if (packet_channel[p] == channel)
        packet_add(p, frame, i_sum, q_sum);
    i_sum += noise_step(channel);
    q_sum += noise_step(channel);
    i_sum = (i_sum > 127) ? 127 : (i_sum < -128) ? -128 : i_sum;
    q_sum = (q_sum > 127) ? 127 : (q_sum < -128) ? -128 : q_sum;
    checksum[channel] = checksum[channel] * 32'd31 + {16'h0, q_sum[7:0], i_sum[7:0]};
    return {q_sum[7:0], i_sum[7:0]};
  endfunction

  // pace is given in eighths of a smp_clk cycle, so frames alternate between two lengths
  function automatic int next_length();
    int length;
    pace_carry += pace;
    length = pace_carry / 8;
    pace_carry -= 8 * length;
    return length;
  endfunction

  function automatic void set_pace(int eighths);
    pace = eighths;
    pace_carry = 0;
    frame_period = next_length();
  endfunction

  // frame pacing: CHANNELS words from smp_first, extra words that the receiver must drop, then idle
  // the source keeps its own stop frame and rate changes, so that they land on exact frames
  always @(posedge smp_clk) begin
    if (slot == 0 && cut_left == 0 && period_frame.size() > 0 && frame_index >= period_frame[0]) begin
      void'(period_frame.pop_front());
      set_pace(period_value.pop_front());
    end
    if (slot == 0 && cut_left == 0 && hold_frame.size() > 0 && frame_index >= hold_frame[0]) begin
      void'(hold_frame.pop_front());
      holding = 1'b1;
    end
    if (slot == 0 && cut_left == 0 && (!running || holding || stop_request || (stop_at >= 0 && frame_index >= stop_at))) begin
      running <= running && !stop_request && !(stop_at >= 0 && frame_index >= stop_at);
      stop_request <= 1'b0;
      if (loose_words.size() > 0) begin
        smp_valid <= 1'b1;
        smp_first <= loose_first.pop_front();
        {smp_q, smp_i} <= loose_words.pop_front();
      end else begin
        smp_valid <= 1'b0;
        smp_first <= 1'b0;
        smp_i <= '0;
        smp_q <= '0;
      end
    end else if (slot == 0 && cut_left == 0 && cut_frame.size() > 0 && frame_index >= cut_frame[0]) begin
      // two words of a frame that the next smp_first cuts short
      void'(cut_frame.pop_front());
      cut_left = 1;
      smp_valid <= 1'b1;
      smp_first <= 1'b1;
      {smp_q, smp_i} <= 16'h7F80;
    end else if (cut_left > 0) begin
      cut_left--;
      smp_valid <= 1'b1;
      smp_first <= 1'b0;
      {smp_q, smp_i} <= 16'h807F;
    end else begin
      if (slot == 0)
        for (int c = 0; c < CHANNELS; c++)
          frame_words[c] = sample_of(c, frame_index);
      if (slot < CHANNELS) begin
        smp_valid <= 1'b1;
        smp_first <= (slot == 0);
        {smp_q, smp_i} <= frame_words[slot];
      end else if (slot < CHANNELS + extra_words) begin
        smp_valid <= 1'b1;
        smp_first <= 1'b0;
        {smp_q, smp_i} <= 16'hA5C3 ^ 16'(slot);
      end else begin
        smp_valid <= 1'b0;
        smp_first <= 1'b0;
        smp_i <= '0;
        smp_q <= '0;
      end
      if (slot == CHANNELS - 1) begin
        frame_index <= frame_index + 1;
        frames_sent <= frames_sent + 1;
      end
      if (slot + 1 >= frame_period) begin
        slot <= 0;
        frame_period = next_length();
      end else begin
        slot <= slot + 1;
      end
    end
  end

  function automatic void schedule_period(longint frame, int period);
    period_frame.push_back(frame);
    period_value.push_back(period);
  endfunction

  task automatic start(int eighths);
    set_pace(eighths);
    running = 1'b1;
  endtask

  task automatic stop();
    stop_request = 1'b1;
    while (running)
      @(posedge smp_clk);
  endtask

  // the source idles before the frame until the bench releases it
  task automatic wait_hold();
    while (!holding)
      @(posedge smp_clk);
  endtask

  task automatic wait_frame(longint frame);
    while (frame_index < frame)
      @(posedge smp_clk);
  endtask

  task automatic send_loose(bit first, logic [15:0] word);
    loose_first.push_back(first);
    loose_words.push_back(word);
  endtask

endmodule

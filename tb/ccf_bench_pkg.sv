// Testbench reference model

`timescale 1ns/1ps

package ccf_bench_pkg;

  localparam int CHAINS = 16;
  localparam int ROWS = 32;
  localparam int ROUND_BEATS = CHAINS * ROWS;
  localparam int LAG_BEATS = 1008;
  localparam int BANK_TAPS = 8;

  // A round is computed in 576 cycles once its last beat is written, after the round before it. The
  // flags are taken as settled 640 cycles after the start, which leaves room for the pipeline and the
  // write hold register.
  localparam int ROUND_CYCLES = 576;
  localparam int COMPUTE_CYCLES = 640;

  typedef struct {
    logic [63:0] data;
    int          chain;
    int          gain;
    bit          slot_start;
  } input_beat_t;

  typedef struct {
    logic [63:0] data;
    logic [3:0]  chain;
    bit          slot_start;
    int          stream;
    int          index;
    longint      accept_cycle;
    longint      release_cycle;
  } output_beat_t;

  typedef struct {
    bit [CHAINS-1:0] saturated;
    longint          complete_cycle;
    longint          done_cycle;
  } round_record_t;

  // beat result codes
  localparam int TAKEN = 0;
  localparam int DISCARDED = 1;
  localparam int ORDER_ERROR = 2;

  function automatic logic [15:0] round_saturate(longint value);
    longint whole;
    longint rest;
    whole = value >>> 10;
    rest = value & 64'sd1023;
    if (rest > 512 || (rest == 512 && whole[0]))
      whole = whole + 1;
    if (whole > 32767)
      return 16'h7fff;
    if (whole < -32768)
      return 16'h8000;
    return whole[15:0];
  endfunction

  function automatic longint round_nearest(longint value);
    longint whole;
    longint rest;
    whole = value >>> 10;
    rest = value & 64'sd1023;
    if (rest > 512 || (rest == 512 && whole[0]))
      whole = whole + 1;
    return whole;
  endfunction

  function automatic bit out_of_range(longint value);
    longint whole;
    whole = round_nearest(value);
    return whole > 32767 || whole < -32768;
  endfunction

  function automatic int tap_field(logic [191:0] word, int index);
    logic [11:0] field;
    field = word[12*index +: 12];
    return int'($signed(field));
  endfunction

  class ccf_reference;
    int taps;
    int bank_real[2][CHAINS][4][BANK_TAPS];
    int bank_imag[2][CHAINS][4][BANK_TAPS];
    bit active;
    bit swap_requested;
    bit synced;
    int index;
    int stream;
    int swaps_taken;

    // saturation flags, from the rounds in the order that the sequencer computes their blocks
    bit saturated;
    int sat_chain;
    bit [CHAINS-1:0] round_saturated;
    bit beat_saturated;
    round_record_t computing[$];
    int rounds_complete;
    longint round_cycle;
    longint sequencer_start;

    longint history_real[CHAINS][BANK_TAPS-1];
    longint history_imag[CHAINS][BANK_TAPS-1];
    int block_real[CHAINS][BANK_TAPS];
    int block_imag[CHAINS][BANK_TAPS];

    output_beat_t owed[$];
    output_beat_t released[$];

    function new(int taps_in);
      taps = taps_in;
      active = 0;
      swap_requested = 0;
      stream = 0;
      swaps_taken = 0;
      saturated = 0;
      sat_chain = 0;
      rounds_complete = 0;
      round_cycle = 0;
      sequencer_start = -ROUND_CYCLES;
      lose_sync();
    endfunction

    // Register side

    function void write_shadow(int chain, int gain, logic [191:0] word);
      for (int t = 0; t < BANK_TAPS; t++) begin
        bank_real[!active][chain][gain][t] = tap_field(word, 2*t);
        bank_imag[!active][chain][gain][t] = tap_field(word, 2*t + 1);
      end
    endfunction

    function logic [191:0] bank_word(bit bank, int chain, int gain);
      logic [191:0] word;
      for (int t = 0; t < BANK_TAPS; t++) begin
        word[24*t +: 12] = bank_real[bank][chain][gain][t][11:0];
        word[24*t+12 +: 12] = bank_imag[bank][chain][gain][t][11:0];
      end
      return word;
    endfunction

    function void request_swap();
      swap_requested = 1;
    endfunction

    function void core_reset();
      owed.delete();
      released.delete();
      computing.delete();
      sequencer_start = -ROUND_CYCLES;
      clear_saturation();
      lose_sync();
    endfunction

    function void clear_saturation();
      saturated = 0;
      sat_chain = 0;
    endfunction

    // set the flags from the blocks of the oldest written round, chain 0 first
    function void compute_round();
      round_record_t record;
      if (computing.size() == 0)
        return;
      record = computing.pop_front();
      for (int c = 0; c < CHAINS; c++)
        if (record.saturated[c] && !saturated) begin
          saturated = 1;
          sat_chain = c;
        end
    endfunction

    function bit computing_saturates();
      foreach (computing[i])
        if (computing[i].saturated != 0)
          return 1;
      return 0;
    endfunction

    function void both_reset();
      core_reset();
      active = 0;
      swap_requested = 0;
    endfunction

    // Stream side

    // a round that is not complete is never computed
    function void lose_sync();
      synced = 0;
      index = 0;
      round_saturated = 0;
    endfunction

    function void start_stream();
      synced = 1;
      index = 0;
      stream++;
      for (int c = 0; c < CHAINS; c++)
        for (int t = 0; t < BANK_TAPS - 1; t++) begin
          history_real[c][t] = 0;
          history_imag[c][t] = 0;
        end
    endfunction

    function int expected_chain();
      return index % CHAINS;
    endfunction

    function int expected_row();
      return (index / CHAINS) % ROWS;
    endfunction

    function bit would_error(int chain, bit slot_start);
      if (!synced)
        return 0;
      return chain != expected_chain() || (slot_start && (chain != 0 || expected_row() != 0));
    endfunction

    function logic [63:0] filter(int chain, logic [63:0] data);
      longint line_real[BANK_TAPS+1];
      longint line_imag[BANK_TAPS+1];
      longint sum_real;
      longint sum_imag;
      logic [63:0] result;

      // build the sample line, newest first
      line_real[0] = longint'($signed(data[47:32]));
      line_imag[0] = longint'($signed(data[63:48]));
      line_real[1] = longint'($signed(data[15:0]));
      line_imag[1] = longint'($signed(data[31:16]));
      for (int t = 0; t < BANK_TAPS - 1; t++) begin
        line_real[t+2] = history_real[chain][t];
        line_imag[t+2] = history_imag[chain][t];
      end
      for (int t = 0; t < BANK_TAPS - 1; t++) begin
        history_real[chain][t] = line_real[t];
        history_imag[chain][t] = line_imag[t];
      end

      // sum exactly, sample 0 from position 1 and sample 1 from position 0
      for (int k = 0; k < 2; k++) begin
        sum_real = 0;
        sum_imag = 0;
        for (int t = 0; t < taps; t++) begin
          sum_real += block_real[chain][t] * line_real[1-k+t] - block_imag[chain][t] * line_imag[1-k+t];
          sum_imag += block_real[chain][t] * line_imag[1-k+t] + block_imag[chain][t] * line_real[1-k+t];
        end
        result[32*k +: 16] = round_saturate(sum_real);
        result[32*k+16 +: 16] = round_saturate(sum_imag);
        if (out_of_range(sum_real) || out_of_range(sum_imag))
          beat_saturated = 1;
      end
      return result;
    endfunction

    function int beat(logic [63:0] data, int chain, int gain, bit slot_start, longint cycle);
      output_beat_t item;

      // discard until a chain 0 slot start
      if (!synced) begin
        if (chain != 0 || !slot_start)
          return DISCARDED;
        start_stream();
      end else if (would_error(chain, slot_start)) begin

        // beats already due are still delivered, the rest never get their release beat
        owed.delete();
        lose_sync();
        return ORDER_ERROR;
      end

      // take a requested swap
      if (slot_start && swap_requested) begin
        active = !active;
        swap_requested = 0;
        swaps_taken++;
      end

      // latch the block's taps at its first beat
      if (index % ROUND_BEATS < CHAINS) begin
        for (int t = 0; t < BANK_TAPS; t++) begin
          block_real[chain][t] = bank_real[active][chain][gain][t];
          block_imag[chain][t] = bank_imag[active][chain][gain][t];
        end
      end

      beat_saturated = 0;
      item.data = filter(chain, data);
      if (beat_saturated)
        round_saturated[chain] = 1;
      item.chain = chain[3:0];
      item.slot_start = slot_start;
      item.stream = stream;
      item.index = index;
      item.accept_cycle = cycle;
      item.release_cycle = 0;
      owed.push_back(item);
      index++;

      // the sequencer computes a round once its last beat is written
      if (index % ROUND_BEATS == 0) begin
        if (sequencer_start + ROUND_CYCLES > cycle)
          sequencer_start += ROUND_CYCLES;
        else
          sequencer_start = cycle;
        computing.push_back('{saturated: round_saturated, complete_cycle: cycle,
                              done_cycle: sequencer_start + COMPUTE_CYCLES});
        round_saturated = 0;
        rounds_complete++;
        round_cycle = cycle;
      end

      if (owed.size() > LAG_BEATS) begin
        item = owed.pop_front();
        item.release_cycle = cycle;
        released.push_back(item);
      end
      return TAKEN;
    endfunction
  endclass

endpackage

// Testbench reference model

`timescale 1ns/1ps

package ccf_bench_pkg;

  localparam int CHAINS = 16;
  localparam int ROWS = 32;
  localparam int ROUND_BEATS = CHAINS * ROWS;
  localparam int LAG_BEATS = 1008;
  localparam int BANK_TAPS = 8;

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
      lose_sync();
    endfunction

    function void both_reset();
      core_reset();
      active = 0;
      swap_requested = 0;
    endfunction

    // Stream side

    function void lose_sync();
      synced = 0;
      index = 0;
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

      item.data = filter(chain, data);
      item.chain = chain[3:0];
      item.slot_start = slot_start;
      item.stream = stream;
      item.index = index;
      item.accept_cycle = cycle;
      item.release_cycle = 0;
      owed.push_back(item);
      index++;

      if (owed.size() > LAG_BEATS) begin
        item = owed.pop_front();
        item.release_cycle = cycle;
        released.push_back(item);
      end
      return TAKEN;
    endfunction
  endclass

endpackage

// Tap banks and swap

module ccf_taps #(
  parameter int TAPS = 8,
  parameter int SLOT_LATENCY = 1
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               cfg_rst,
  input  logic               both_rst,
  input  logic               scan_en,

  input  logic               tap_req,
  input  logic               tap_write,
  input  logic [5:0]         tap_addr,
  input  logic [191:0]       tap_stage,
  output logic               tap_ack,
  output logic               tap_err,
  output logic [191:0]       tap_rdata,
  input  logic               swap_req,
  output logic               swap_ack,
  output logic               swap_err,

  input  logic               slot_beat,
  input  logic               seq_abort,
  input  logic               tap_rd_en,
  input  logic               tap_rd_bank,
  input  logic [5:0]         tap_rd_addr,
  output logic [36*TAPS-1:0] next_taps,
  output logic               next_taps_valid,

  output logic               bank_select,
  output logic               swap_pending
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_ACCESS,
    COMMAND_CAPTURE,
    COMMAND_DONE
  } command_state_t;

  command_state_t command_state;
  logic           command_write;
  logic           command_bank;
  logic           command_take;
  logic           command_go;
  logic           command_refused;
  logic           swap_take;
  logic           swap_commit;
  logic           swap_arrived;
  logic           commit_in_flight;
  logic           swap_requested;
  logic           draining;
  logic           swap_flip;
  logic           active_read;
  logic [1:0]     bank_ce;
  logic [1:0]     bank_we;
  logic [1:0]     bank_read;
  logic [1:0]     bank_command;
  logic [0:1][5:0] bank_addr;
  logic [255:0]   bank_rdata [2];
  logic [255:0]   bank_wdata;
  logic           read_issued;
  logic           read_bank_issued;
  logic           read_ready;
  logic           read_bank;
  logic [191:0]   active_word;
  logic [36*TAPS-1:0] recoded;
  logic           tap_rdata_load;
  logic           tap_rdata_clk;
  logic           next_taps_load;
  logic           next_taps_clk;

  // Take a tap command from the registers
  // A command seen during a core reset, or while a swap is pending, is answered with an error and not done.
  assign command_take = (command_state == COMMAND_IDLE) & tap_req & ~cfg_rst;
  assign command_refused = swap_pending | core_rst;
  assign command_go = command_take & ~command_refused;
  assign tap_ack = command_state == COMMAND_DONE;

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      command_state <= COMMAND_IDLE;
      command_write <= 1'b0;
      command_bank <= 1'b0;
      tap_err <= 1'b0;
    end
    else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_take & command_refused) begin
            tap_err <= 1'b1;
            command_state <= COMMAND_DONE;
          end
          else if (command_go) begin
            command_write <= tap_write;
            command_bank <= ~bank_select;
            tap_err <= 1'b0;
            command_state <= COMMAND_ACCESS;
          end
        end

        // The macro takes the access at the end of this cycle
        COMMAND_ACCESS: begin
          if (command_write) begin
            command_state <= COMMAND_DONE;
          end
          else begin
            command_state <= COMMAND_CAPTURE;
          end
        end

        COMMAND_CAPTURE: begin
          command_state <= COMMAND_DONE;
        end

        // Hold the acknowledge until the request falls
        COMMAND_DONE: begin
          if (~tap_req) begin
            command_state <= COMMAND_IDLE;
          end
        end

        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  // Capture the shadow word of a read command
  assign tap_rdata_load = command_state == COMMAND_CAPTURE;

  ccf_clock_gate u_tap_rdata_gate (
    .clk         (core_clk),
    .enable      (tap_rdata_load),
    .test_enable (scan_en),
    .gclk        (tap_rdata_clk)
  );

  always_ff @(posedge tap_rdata_clk)
    tap_rdata <= bank_rdata[command_bank][191:0];

  // Answer a swap request
  // The decision is taken with the acknowledge, and the request is committed when the registers drop
  // swap_req, at the cfg_clk edge that raises the write response.
  assign swap_take = swap_req & ~swap_ack;
  assign swap_commit = swap_ack & ~swap_req & ~swap_err;

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      swap_ack <= 1'b0;
      swap_err <= 1'b0;
    end
    else if (swap_take) begin
      swap_ack <= 1'b1;
      swap_err <= swap_pending;
    end
    else if (~swap_req) begin
      swap_ack <= 1'b0;
    end
  end

  // Delay the commit to the slot start beat
  // A beat taken at the input port at edge P reaches slot_beat in the cycle that ends at edge
  // P + SLOT_LATENCY, and the commit is delayed to match, so the first beat that takes the swap is
  // the one taken in the first core cycle in which s_axi_bvalid is high.
  if (SLOT_LATENCY > 1) begin : g_commit_delay
    logic [SLOT_LATENCY-2:0] commit_delay;

    always_ff @(posedge core_clk)
      if (both_rst)
        commit_delay <= '0;
      else
        commit_delay <= {commit_delay, swap_commit};

    assign swap_arrived = commit_delay[SLOT_LATENCY-2];
    assign commit_in_flight = swap_commit | (|commit_delay);
  end
  else begin : g_commit_direct
    assign swap_arrived = swap_commit;
    assign commit_in_flight = swap_commit;
  end

  // Take the swap at the slot start beat
  assign swap_flip = slot_beat & swap_requested;

  always_ff @(posedge core_clk) begin
    if (both_rst) begin
      bank_select <= 1'b0;
      swap_requested <= 1'b0;
    end
    else if (swap_flip) begin
      bank_select <= ~bank_select;
      swap_requested <= 1'b0;
    end
    else if (swap_arrived) begin
      swap_requested <= 1'b1;
    end
  end

  // Drain the old bank
  // The sequencer reads taps in block order, so its first read of the new bank ends the old blocks.
  always_ff @(posedge core_clk) begin
    if (both_rst | core_rst | seq_abort)
      draining <= 1'b0;
    else if (swap_flip)
      draining <= 1'b1;
    else if (tap_rd_en & (tap_rd_bank == bank_select))
      draining <= 1'b0;
  end

  // Report a swap from its acknowledge until the old bank is free
  assign swap_pending = swap_requested | draining | commit_in_flight | (swap_ack & ~swap_err);

  // Register the macro controls
  // Active reads and commands never meet on one macro, since commands are refused until the last block that
  // uses the old bank has read its taps, also across a resynchronization.
  assign active_read = tap_rd_en & ~core_rst;

  // Decode the access of each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = active_read & (tap_rd_bank == bank[0]);
      bank_command[bank] = command_go & (~bank_select == bank[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_read[bank]) begin
        bank_ce[bank] <= 1'b1;
        bank_we[bank] <= 1'b0;
      end
      else if (bank_command[bank]) begin
        bank_ce[bank] <= 1'b1;
        bank_we[bank] <= tap_write;
      end
      else begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end
    end
  end

  // Gate each macro address
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_addr
    logic bank_addr_load;
    logic bank_addr_clk;

    assign bank_addr_load = bank_read[bank] | bank_command[bank];

    ccf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_addr_load),
      .test_enable (scan_en),
      .gclk        (bank_addr_clk)
    );

    always_ff @(posedge bank_addr_clk)
      if (bank_read[bank])
        bank_addr[bank] <= tap_rd_addr;
      else
        bank_addr[bank] <= tap_addr;
  end

  // Write the staging registers as they stand, since they hold still during a command
  assign bank_wdata = {64'd0, tap_stage};

  ccf_sram_64x256 u_tb0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  ccf_sram_64x256 u_tb1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // Track the active read through the macro
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_issued <= 1'b0;
      read_ready <= 1'b0;
      next_taps_valid <= 1'b0;
    end
    else begin
      read_issued <= active_read;
      read_ready <= read_issued;
      next_taps_valid <= read_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank_issued <= tap_rd_bank;
    read_bank <= read_bank_issued;
  end

  // Recode the active word into the next-tap register
  assign active_word = bank_rdata[read_bank][191:0];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_recode
    ccf_booth_recode u_recode_i (
      .value  (active_word[24*tap +: 12]),
      .digits (recoded[36*tap +: 18])
    );

    ccf_booth_recode u_recode_q (
      .value  (active_word[24*tap+12 +: 12]),
      .digits (recoded[36*tap+18 +: 18])
    );
  end

  // Gate the next-tap register
  assign next_taps_load = read_ready;

  ccf_clock_gate u_next_taps_gate (
    .clk         (core_clk),
    .enable      (next_taps_load),
    .test_enable (scan_en),
    .gclk        (next_taps_clk)
  );

  always_ff @(posedge next_taps_clk)
    next_taps <= recoded;

  // Check that no command meets an active read
  always_ff @(posedge core_clk) begin
    if (!core_rst)
      assert ((bank_read & bank_command) == 2'd0)
      else $error("tap command and active read met on a tap bank");
  end

endmodule

// AXI4-Lite registers

module ccf_regs #(
  parameter int TAPS = 8
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         cfg_close,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         tap_req,
  output logic         tap_write,
  output logic [5:0]   tap_addr,
  output logic [191:0] tap_stage,
  input  logic         tap_ack,
  input  logic         tap_err,
  input  logic [191:0] tap_rdata,
  output logic         swap_req,
  input  logic         swap_ack,
  input  logic         swap_err,
  output logic         clear_error,

  input  logic         swap_pending,
  input  logic         active_bank,
  input  logic         order_error,
  input  logic         synced,
  input  logic         primed,
  input  logic         saturated,
  input  logic [3:0]   sat_chain
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TAP_ADDR = 10'h003;
  localparam logic [9:0] ADDR_TAP_COMMAND = 10'h004;
  localparam logic [6:0] ADDR_STAGE = 7'h01;

  localparam logic [31:0] ID_VALUE = {16'h0CCF, 8'd2, 8'(TAPS)};

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    TAP_WAIT,
    SWAP_WAIT,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        write_reply;
  logic        read_reply;
  logic        write_error;
  logic        read_error;
  logic        read_id;
  logic [23:0] read_word;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;
  logic        clear_after_swap;
  logic [0:7][23:0] stage;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic        write_accept;
  logic        stage_write;
  logic        stage_read_back;
  logic        write_request_load;
  logic        write_request_clk;
  logic        read_request_load;
  logic        read_request_clk;
  logic        read_data_load;
  logic        read_data_clk;
  logic        tap_addr_load;
  logic        tap_addr_clk;

  // Gate the handshake outputs while the ports are closed
  // cfg_close needs no cfg_clk, so the outputs are low in a reset even from a random power-on state.
  assign s_axi_awready = write_ready & ~cfg_close;
  assign s_axi_wready = write_ready & ~cfg_close;
  assign s_axi_arready = read_ready & ~cfg_close;
  assign s_axi_bvalid = write_reply & ~cfg_close;
  assign s_axi_rvalid = read_reply & ~cfg_close;

  // Widen the responses
  // Above bit 23 only the ID has set bits (0x0C), so one register carries them.
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_rdata = {4'd0, read_id, read_id, 2'd0, read_word};

  // Load the staging registers by byte lane
  // A write loads the lanes of its strobes in one entry, and a tap read-back loads every lane.
  assign write_accept = (state == WRITE_TAKE) & ~cfg_close & s_axi_awvalid & s_axi_wvalid;
  assign stage_write = write_accept & (write_index[9:3] == ADDR_STAGE);
  assign stage_read_back = (state == TAP_WAIT) & tap_req & tap_ack & ~tap_write & ~tap_err;

  for (genvar index = 0; index < 8; index++) begin : g_stage
    assign tap_stage[24*index +: 24] = stage[index];

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic stage_load;
      logic stage_clk;

      assign stage_load = cfg_rst | (stage_write & (write_index[2:0] == 3'(index)) & write_strobe[lane]) | stage_read_back;

      ccf_clock_gate u_gate (
        .clk         (cfg_clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gclk        (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (cfg_rst)
          stage[index][8*lane +: 8] <= '0;
        else if (stage_write)
          stage[index][8*lane +: 8] <= write_data[8*lane +: 8];
        else
          stage[index][8*lane +: 8] <= tap_rdata[24*index + 8*lane +: 8];
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    read_unmapped = 1'b0;
    if (read_index[9:3] == ADDR_STAGE) begin
      read_value = {8'd0, stage[read_index[2:0]]};
    end
    else begin
      case (read_index)
        ADDR_ID:
          read_value = ID_VALUE;
        ADDR_CONTROL:
          read_value = '0;
        ADDR_STATUS:
          read_value = {20'd0, sat_chain, 2'd0, saturated, primed, synced, order_error, active_bank, swap_pending};
        ADDR_TAP_ADDR:
          read_value = {26'd0, tap_addr};
        ADDR_TAP_COMMAND:
          read_value = '0;
        default:
          read_unmapped = 1'b1;
      endcase
    end
  end

  // Serve one transaction at a time
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_reply <= 1'b0;
      write_error <= 1'b0;
      read_reply <= 1'b0;
      clear_after_swap <= 1'b0;
      clear_error <= 1'b0;
      tap_req <= 1'b0;
      tap_write <= 1'b0;
      swap_req <= 1'b0;
    end
    else begin
      clear_error <= 1'b0;

      case (state)
        // Take a write ahead of a read
        IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid & ~cfg_close) begin
            write_ready <= 1'b1;
            state <= WRITE_TAKE;
          end
          else if (s_axi_arvalid & ~cfg_close) begin
            read_ready <= 1'b1;
            state <= READ_TAKE;
          end
        end

        // Decode the write
        // A port that closed during this cycle, or a master that withdrew its request in a reset,
        // made no handshake, so nothing is done.
        WRITE_TAKE: begin
          write_ready <= 1'b0;
          write_error <= 1'b0;
          if (cfg_close | ~s_axi_awvalid | ~s_axi_wvalid) begin
            state <= IDLE;
          end
          else if (write_index[9:3] == ADDR_STAGE) begin
            write_reply <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else begin
            case (write_index)
              ADDR_CONTROL: begin
                if (write_strobe[0] & write_data[0]) begin
                  clear_after_swap <= write_data[1];
                  state <= SWAP_WAIT;
                end
                else begin
                  clear_error <= write_strobe[0] & write_data[1];
                  write_reply <= 1'b1;
                  state <= WRITE_RESPONSE;
                end
              end
              ADDR_TAP_ADDR: begin
                write_reply <= 1'b1;
                state <= WRITE_RESPONSE;
              end
              ADDR_TAP_COMMAND: begin
                if (write_strobe[0] & write_data[0] & write_data[1]) begin
                  write_error <= 1'b1;
                  write_reply <= 1'b1;
                  state <= WRITE_RESPONSE;
                end
                else if (write_strobe[0] & (write_data[0] | write_data[1])) begin
                  tap_write <= write_data[0];
                  state <= TAP_WAIT;
                end
                else begin
                  write_reply <= 1'b1;
                  state <= WRITE_RESPONSE;
                end
              end
              default: begin
                write_error <= 1'b1;
                write_reply <= 1'b1;
                state <= WRITE_RESPONSE;
              end
            endcase
          end
        end

        // Wait for the tap command
        TAP_WAIT: begin
          if (tap_req & tap_ack) begin
            tap_req <= 1'b0;
            write_error <= tap_err;
            write_reply <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else if (~tap_ack) begin
            tap_req <= 1'b1;
          end
        end

        // Wait for the swap request
        SWAP_WAIT: begin
          if (swap_req & swap_ack) begin
            swap_req <= 1'b0;
            write_error <= swap_err;
            clear_error <= clear_after_swap & ~swap_err;
            write_reply <= 1'b1;
            state <= WRITE_RESPONSE;
          end
          else if (~swap_ack) begin
            swap_req <= 1'b1;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready & ~cfg_close) begin
            write_reply <= 1'b0;
            state <= IDLE;
          end
        end

        READ_TAKE: begin
          read_ready <= 1'b0;
          if (cfg_close | ~s_axi_arvalid) begin
            state <= IDLE;
          end
          else begin
            read_reply <= 1'b1;
            state <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready & ~cfg_close) begin
            read_reply <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the write request
  assign write_request_load = cfg_rst | ((state == IDLE) & s_axi_awvalid & s_axi_wvalid & ~cfg_close);

  ccf_clock_gate u_write_request_gate (
    .clk         (cfg_clk),
    .enable      (write_request_load),
    .test_enable (scan_en),
    .gclk        (write_request_clk)
  );

  always_ff @(posedge write_request_clk) begin
    if (cfg_rst) begin
      write_index <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end
    else begin
      write_index <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Capture the read request
  assign read_request_load = cfg_rst | ((state == IDLE) & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid & ~cfg_close);

  ccf_clock_gate u_read_request_gate (
    .clk         (cfg_clk),
    .enable      (read_request_load),
    .test_enable (scan_en),
    .gclk        (read_request_clk)
  );

  always_ff @(posedge read_request_clk) begin
    if (cfg_rst)
      read_index <= '0;
    else
      read_index <= s_axi_araddr[11:2];
  end

  // Capture the read data
  assign read_data_load = cfg_rst | ((state == READ_TAKE) & ~cfg_close & s_axi_arvalid);

  ccf_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_rst) begin
      read_word <= '0;
      read_id <= 1'b0;
      read_error <= 1'b0;
    end
    else begin
      read_word <= read_value[23:0];
      read_id <= read_value[26];
      read_error <= read_unmapped;
    end
  end

  // Capture the tap address
  assign tap_addr_load = cfg_rst | (write_accept & (write_index == ADDR_TAP_ADDR) & write_strobe[0]);

  ccf_clock_gate u_tap_addr_gate (
    .clk         (cfg_clk),
    .enable      (tap_addr_load),
    .test_enable (scan_en),
    .gclk        (tap_addr_clk)
  );

  always_ff @(posedge tap_addr_clk) begin
    if (cfg_rst)
      tap_addr <= '0;
    else
      tap_addr <= write_data[5:0];
  end

endmodule

// AXI4-Lite protocol engine in the AXI clock domain. It takes one transaction at a time,
// a complete write ahead of a waiting read, and hands it to the bridge in the core domain
// over a four-phase request and acknowledge pair. New transactions are only taken while
// the core is up and the bridge reports idle, and an access accepted while the core is
// down is answered with SLVERR here without reaching the bridge.

module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_reset_request_n,
  input  logic        core_reset_request_n,
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [1:0]  response,
  input  logic [31:0] response_rdata,
  input  logic        bridge_idle
);

  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT_BRIDGE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_down;
  logic        core_down_next;
  logic        can_start;
  logic        write_handshake;
  logic        read_handshake;
  logic        bridge_answered;
  logic        answer_write;
  logic        answer_read;
  logic        from_bridge;
  logic [1:0]  answer_response;
  logic [31:0] answer_rdata;

  // Core reset seen from this side
  assign core_down_next = !(core_reset_request_n && core_rst_n);
  assign can_start      = bridge_idle && !core_down_next && axi_reset_request_n;

  // Handshake edges: the slave's ready is high exactly in the ACCEPT states
  assign write_handshake = (state == ACCEPT_WRITE) && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake  = (state == ACCEPT_READ) && s_axi_arvalid;

  // Transaction sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (can_start && s_axi_awvalid && s_axi_wvalid) begin
          state_next = ACCEPT_WRITE;
        end else if (can_start && s_axi_arvalid) begin
          state_next = ACCEPT_READ;
        end
      end
      // The ready outputs are high in these states, so the access is taken at this edge only if its valids are
      // still high. A master entering reset may drop them without a handshake, and the access is then not taken.
      ACCEPT_WRITE: begin
        if (!write_handshake) begin
          state_next = IDLE;
        end else if (core_down_next) begin
          state_next = WRITE_RESPONSE;
        end else begin
          state_next = WAIT_BRIDGE;
        end
      end
      ACCEPT_READ: begin
        if (!read_handshake) begin
          state_next = IDLE;
        end else if (core_down_next) begin
          state_next = READ_RESPONSE;
        end else begin
          state_next = WAIT_BRIDGE;
        end
      end
      WAIT_BRIDGE: begin
        if ((core_down || acknowledge) && request_write) begin
          state_next = WRITE_RESPONSE;
        end else if (core_down || acknowledge) begin
          state_next = READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Response source
  // The response flops also load in the ACCEPT states, before it is known whether the core is down, so that the
  // late core_down_next (it comes through the core reset tree) reaches only a few state flops and not these 34
  // enables. The early value is overwritten before bvalid or rvalid rises.
  assign bridge_answered = (state == WAIT_BRIDGE) && (core_down || acknowledge);
  assign answer_write    = (state == ACCEPT_WRITE) || (bridge_answered && request_write);
  assign answer_read     = (state == ACCEPT_READ) || (bridge_answered && !request_write);
  assign from_bridge     = (state == WAIT_BRIDGE) && !core_down;
  assign answer_response = from_bridge ? response : SLVERR;
  assign answer_rdata    = from_bridge ? response_rdata : 32'd0;

  // The ready outputs take the core reset from the same sample as the flag, so they are
  // already low on the edge that sets it.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      core_down     <= 1'b1;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= 2'b00;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= 2'b00;
      s_axi_rdata   <= 32'd0;
    end else begin
      state         <= state_next;
      core_down     <= core_down_next;
      s_axi_awready <= state_next == ACCEPT_WRITE;
      s_axi_wready  <= state_next == ACCEPT_WRITE;
      s_axi_arready <= state_next == ACCEPT_READ;
      s_axi_bvalid  <= state_next == WRITE_RESPONSE;
      s_axi_rvalid  <= state_next == READ_RESPONSE;

      if (answer_write) begin
        s_axi_bresp <= answer_response;
      end

      if (answer_read) begin
        s_axi_rresp <= answer_response;
        s_axi_rdata <= answer_rdata;
      end
    end
  end

  // Bridge request, also cleared on the clock while the AXI reset is requested so that
  // the core domain sees it change only on clock edges
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 16'd0;
      request_wdata   <= 32'd0;
      request_wstrb   <= 4'd0;
    end else if (!axi_reset_request_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 16'd0;
      request_wdata   <= 32'd0;
      request_wstrb   <= 4'd0;
    end else begin
      request <= state_next == WAIT_BRIDGE;

      if (write_handshake) begin
        request_write   <= 1'b1;
        request_address <= s_axi_awaddr;
        request_wdata   <= s_axi_wdata;
        request_wstrb   <= s_axi_wstrb;
      end

      if (read_handshake) begin
        request_write   <= 1'b0;
        request_address <= s_axi_araddr;
      end
    end
  end

endmodule

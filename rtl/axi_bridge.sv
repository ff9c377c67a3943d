// Core-domain side of the AXI4-Lite path. We sample the slave's request on clk, run the
// access on the register bank and hold the response with the acknowledge until the
// request falls. While the AXI domain is being reset (axi_down) no access starts and the
// completion of one already under way is dropped. After a core reset the request must be
// seen low once before a new access can start. The access fields are loaded on the edge
// that starts the access, and the register bank decodes the next access from the request.

module axi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_reset_request_n,
  input  logic        core_reset_request_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic [1:0]  response,
  output logic [31:0] response_rdata,
  output logic        idle,

  output logic        access_start_next,
  output logic [15:0] access_address_next,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic [1:0]  access_response,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    ARM,
    READY,
    ACCESS,
    HOLD
  } state_t;

  state_t state;
  state_t state_next;
  logic   axi_down;
  logic   core_reset_seen;
  logic   core_reset_seen_next;
  logic   start;
  logic   complete;
  logic   access_clock;
  logic   response_clock;

  // Handshake sequence
  assign start    = (state == READY) && request && !axi_down;
  assign complete = (state == ACCESS) && access_done && request && !axi_down;

  always_comb begin
    state_next = state;
    case (state)
      ARM: begin
        if (!request) begin
          state_next = READY;
        end
      end
      READY: begin
        if (start) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (complete) begin
          state_next = HOLD;
        end else if (access_done) begin
          state_next = ARM;
        end
      end
      HOLD: begin
        if (!request) begin
          state_next = READY;
        end
      end
      default: begin
        state_next = ARM;
      end
    endcase
  end

  // Idle falls on the core reset request and stays low until our own reset, which
  // always follows three cycles later. The slave can miss a one-cycle reset pulse on
  // axi_clk and must not start an access that the reset would then swallow.
  assign core_reset_seen_next = core_reset_seen || !core_reset_request_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ARM;
      axi_down        <= 1'b1;
      core_reset_seen <= 1'b0;
      acknowledge     <= 1'b0;
      idle            <= 1'b0;
    end else begin
      state           <= state_next;
      axi_down        <= !axi_reset_request_n;
      core_reset_seen <= core_reset_seen_next;
      acknowledge     <= state_next == HOLD;
      idle            <= (state_next == READY) && axi_reset_request_n && !core_reset_seen_next;
    end
  end

  // Access to the register bank
  // The register bank reads the fields only in the cycle of access_start, so they clock on the start edge alone and
  // hold until the next one. start is one AND of the request flop and our own state, which reaches the gate well
  // ahead of the register bank's address decode.
  assign access_start_next   = start;
  assign access_address_next = request_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= start;
    end
  end

  // Every gate here also opens while rst_n is low. A simulation that starts with the reset already low sees
  // no falling edge, and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= 16'd0;
      access_wdata   <= 32'd0;
      access_wstrb   <= 4'd0;
    end else begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
      access_wstrb   <= request_wstrb;
    end
  end

  // Response held for the slave
  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (complete || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      response       <= 2'b00;
      response_rdata <= 32'd0;
    end else begin
      response       <= access_response;
      response_rdata <= access_rdata;
    end
  end

endmodule

// APB slave

module lsh_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Register file handshake
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        core_active;
  logic        ack_seen;
  logic        request_q;
  logic        release_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        waiting;
  logic        start;

  // Synchronize the core reset state and the acknowledge
  // Keep presetn off both synchronizers, so that they show the core's true
  // state in the first cycle after a presetn pulse. Reset copies would read
  // the core as in reset and the acknowledge as low there.
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_active)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // Find a transfer that is not in its last cycle
  assign waiting = psel & ~(penable & pready_q);
  assign start = waiting & ~request_q & ~release_q & core_active;

  // Hold the request fields
  // These flops have no reset and load only as the request rises, so a presetn
  // pulse in mid-handshake never changes or zeroes what the register file captures.
  always_ff @(posedge pclk) begin
    if (start) begin
      write_q <= pwrite;
      addr_q <= paddr;
      wdata_q <= pwdata;
    end
  end

  // Run the handshake and answer the bus
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_q <= 1'b0;
      // Wait for the acknowledge to fall after reset, since the register file
      // may still be answering a request that presetn cut short.
      release_q <= 1'b1;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;

      if (request_q) begin
        // Complete from the register file's answer
        if (ack_seen) begin
          request_q <= 1'b0;
          release_q <= 1'b1;
          pready_q <= 1'b1;
          pslverr_q <= reg_error;
          prdata_q <= reg_rdata;

        // Abandon the request once the core is seen in reset
        // The request must fall before the core leaves reset, or the core would
        // take it as new. The minimum rst_n length covers this.
        end else if (!core_active) begin
          request_q <= 1'b0;
          release_q <= 1'b1;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= '0;
        end

      // Wait for the acknowledge to fall
      end else if (release_q) begin
        if (!ack_seen) begin
          release_q <= 1'b0;
        end

      // Refuse at once while the core is in reset
      end else if (waiting && !core_active) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;

      // Raise the request
      end else if (start) begin
        request_q <= 1'b1;
      end
    end
  end

  assign reg_req = request_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule

// APB slave and pclk side of the bridge
module salu_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  input  logic        ack,
  input  logic        error,
  input  logic [31:0] read_data,
  output logic        request,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write
);

  // Synchronize the acknowledge and the core reset flag
  // The acknowledge synchronizer ignores presetn, so after an APB reset no request is raised until the
  // core side has finished its last access.
  logic ack_level;
  logic core_running;
  logic core_in_reset;

  salu_sync u_ack_sync (
    .clock   (pclk),
    .clear_n (1'b1),
    .d       (ack),
    .q       (ack_level)
  );

  salu_sync u_core_reset_sync (
    .clock   (pclk),
    .clear_n (presetn),
    .d       (core_reset_n),
    .q       (core_running)
  );

  assign core_in_reset = ~core_running;

  // Run the four-phase handshake
  logic access;
  logic reset_seen;

  assign access = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
      reset_seen <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      request_address <= 14'd0;
      request_wdata <= 32'd0;
      request_write <= 1'b0;
    end else begin
      apb_pready <= 1'b0;

      // Refuse an access that starts while the core is in reset
      if (!request & access & core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end

      // Raise the request once the last acknowledge has fallen
      if (!request & access & ~core_in_reset & ~ack_level) begin
        request <= 1'b1;
        request_address <= apb_paddr;
        request_wdata <= apb_pwdata;
        request_write <= apb_pwrite;
      end

      // Note a core reset during the request
      if (request & core_in_reset) begin
        reset_seen <= 1'b1;
      end

      // Answer when the acknowledge rises or the core reset has ended
      // A high acknowledge after a core reset still means that the access committed, and its held error
      // flag keeps a timed-out access an error.
      if (request & ~core_in_reset & (ack_level | reset_seen)) begin
        request <= 1'b0;
        reset_seen <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= ack_level ? error : 1'b1;
        apb_prdata <= ack_level ? read_data : 32'd0;
      end
    end
  end

endmodule

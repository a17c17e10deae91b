// ------------------------------------------------------------------
// host_bridge.sv : hclk to clk_core request and acknowledge toggles
// ------------------------------------------------------------------
module host_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,

  // hclk side
  input  logic        load,
  input  logic        request,
  input  logic [13:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        core_in_reset,
  output logic        core_reset_asserted,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,

  // clk_core side
  output logic        host_req,
  output logic [13:0] host_address,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  logic        core_reset_hclk_n;
  logic        host_reset_core_n;
  logic        core_reset_q;
  logic        host_reset_q;

  logic        request_toggle_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic        ack_pulse;
  logic        request_level;
  logic        ack_toggle_q;
  logic        error_q;
  logic [31:0] read_data_q;

  // ------------------------------------------------------------------
  // Partner resets
  // ------------------------------------------------------------------
  // Each side takes the other side's reset through a reset synchronizer
  // and one register in its own clock, and only that register reads the
  // synchronizer output. The sender toggles are cleared from it, so a reset
  // of one side alone leaves the toggles equal, and the pulse or level that
  // such a reset makes at the receiver is masked while it is set.
  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_hclk_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (host_reset_core_n)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= ~core_reset_hclk_n;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      host_reset_q <= 1'b0;
    end else begin
      host_reset_q <= ~host_reset_core_n;
    end
  end

  assign core_in_reset = core_reset_q;

  // Unsampled copy for the one response flop that ends a transfer in flight
  assign core_reset_asserted = ~core_reset_hclk_n;

  // ------------------------------------------------------------------
  // hclk side
  // ------------------------------------------------------------------
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle_q <= 1'b0;
    end else if (core_reset_q) begin
      request_toggle_q <= 1'b0;
    end else if (request) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  // The held request is read only by the core side, so it resets with
  // that side and an AHB reset never changes it under a read.
  always_ff @(posedge hclk or negedge core_reset_hclk_n) begin
    if (!core_reset_hclk_n) begin
      address_q    <= 14'h0;
      write_q      <= 1'b0;
      write_data_q <= 32'h0;
    end else begin
      if (load) begin
        address_q <= address;
        write_q   <= write;
      end
      if (request) begin
        write_data_q <= write_data;
      end
    end
  end

  sync_toggle u_ack_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .toggle_in (ack_toggle_q),
    .level     (),
    .pulse     (ack_pulse)
  );

  assign done      = ack_pulse & ~core_reset_q;
  assign error     = error_q;
  assign read_data = read_data_q;

  // ------------------------------------------------------------------
  // clk_core side
  // ------------------------------------------------------------------
  sync_toggle u_request_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .toggle_in (request_toggle_q),
    .level     (request_level),
    .pulse     ()
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ack_toggle_q <= 1'b0;
    end else if (host_reset_q) begin
      ack_toggle_q <= 1'b0;
    end else if (host_ack) begin
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // The held response is read only by the hclk side, so it resets with
  // that side and a core reset never changes it under a read.
  always_ff @(posedge clk_core or negedge host_reset_core_n) begin
    if (!host_reset_core_n) begin
      error_q     <= 1'b0;
      read_data_q <= 32'h0;
    end else if (host_ack) begin
      error_q     <= host_error;
      read_data_q <= host_rdata;
    end
  end

  assign host_req     = (request_level ^ ack_toggle_q) & ~host_reset_q;
  assign host_address = address_q;
  assign host_write   = write_q;
  assign host_wdata   = write_data_q;

endmodule

// ------------------------------------------------------------------
// capture.sv : monitor ADC capture into the capture SRAM
// ------------------------------------------------------------------
module capture (
  input  logic          clk_mon,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [23:0]   mon_data,

  // Handshake toggles with the core side
  input  logic          start_toggle,
  input  logic          abort_toggle,
  output logic          done_toggle,
  output logic          ack_toggle,

  // Capture SRAM port A
  output logic          capture_clk,
  output logic          write_enable,
  output logic [7:0]    write_address,
  output logic [31:0]   write_data
);

  // ------------------------------------------------------------------
  // Control (ungated)
  // ------------------------------------------------------------------
  logic       start_pulse;
  logic       abort_pulse;
  logic       active;
  logic       stopping;
  logic [8:0] count;

  sync_toggle u_sync_start (
    .clk       (clk_mon),
    .rst_n     (rst_n),
    .toggle_in (start_toggle),
    .level     (),
    .pulse     (start_pulse)
  );

  sync_toggle u_sync_abort (
    .clk       (clk_mon),
    .rst_n     (rst_n),
    .toggle_in (abort_toggle),
    .level     (),
    .pulse     (abort_pulse)
  );

  // Sample k reaches the retime register at count k+2; the last word is
  // written at count 258 and the done toggle follows one cycle later.
  always_ff @(posedge clk_mon or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      stopping    <= 1'b0;
      count       <= '0;
      done_toggle <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      if (abort_pulse) begin
        if (active) begin
          stopping <= 1'b1;
          count    <= 9'd259;
        end else begin
          ack_toggle <= ~ack_toggle;
        end
      end else if (active) begin
        count <= count + 9'd1;
        if (count == 9'd259) begin
          active   <= 1'b0;
          stopping <= 1'b0;
          if (stopping) begin
            ack_toggle  <= ~ack_toggle;
          end else begin
            done_toggle <= ~done_toggle;
          end
        end
      end else if (start_pulse) begin
        active <= 1'b1;
        count  <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Capture clock
  // ------------------------------------------------------------------
  logic gated_clk;

  clock_gate u_cg_mon (
    .clk       (clk_mon),
    .rst_n     (rst_n),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign capture_clk = gated_clk;

  // ------------------------------------------------------------------
  // Falling-edge input register and retime
  // ------------------------------------------------------------------
  logic [23:0] sample_fall;
  logic [23:0] sample;
  logic [23:0] sample_even;
  logic [11:0] lane1_odd;
  logic [6:0]  word;
  logic        write_lane0;
  logic        write_lane1;
  logic [23:0] write_pair;

  assign write_data = {8'd0, write_pair};

  always_ff @(negedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_fall <= '0;
    end else begin
      sample_fall <= mon_data;
    end
  end

  assign write_lane0 = count[0] & (count >= 9'd3) & (count <= 9'd257);
  assign write_lane1 = ~count[0] & (count >= 9'd4) & (count <= 9'd258);

  // ------------------------------------------------------------------
  // Sample pairs and port A writes
  // ------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample        <= '0;
      sample_even   <= '0;
      lane1_odd     <= '0;
      word          <= '0;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_pair    <= '0;
    end else begin
      sample <= sample_fall;
      if (!count[0]) begin
        sample_even <= sample;
      end
      write_enable <= write_lane0 | write_lane1;
      if (count == 9'd0) begin
        word <= '0;
      end
      if (write_lane0) begin
        lane1_odd     <= sample[23:12];
        write_address <= {1'b0, word};
        write_pair    <= {sample[11:0], sample_even[11:0]};
      end else if (write_lane1) begin
        write_address <= {1'b1, word};
        write_pair    <= {lane1_odd, sample_even[23:12]};
        word          <= word + 7'd1;
      end
    end
  end

endmodule

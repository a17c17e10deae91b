// ------------------------------------------------------------------
// ahb_regs.sv : AHB-Lite slave and hclk-side registers
// ------------------------------------------------------------------
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // host bridge, hclk side
  input  logic        core_in_reset,
  input  logic        core_reset_asserted,
  output logic        bridge_load,
  output logic        bridge_request,
  output logic [13:0] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4850_4404;
  localparam logic [5:0]  WORD_ID      = 6'd0;
  localparam logic [5:0]  WORD_HSTATUS = 6'd1;
  localparam logic [5:0]  WORD_CONFIG  = 6'd2;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        error_first_q;
  logic        write_launch_q;
  logic        core_wait_q;
  logic        status_write_q;
  logic        abort_q;

  logic        address_phase;
  logic        word_access;
  logic        hclk_side;
  logic        hclk_valid;
  logic        request_error;
  logic        abort_next;
  logic [31:0] hclk_rdata;

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------
  assign address_phase = hsel & hready & htrans[1];
  assign word_access   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign hclk_side     = (haddr[15:8] == 8'h00);

  // A read right after a write of HSTATUS returns the value after the write
  assign abort_next = abort_q & ~(status_write_q & hwdata[1]);

  always_comb begin
    hclk_valid = 1'b0;
    hclk_rdata = 32'h0;
    case (haddr[7:2])
      WORD_ID: begin
        hclk_valid = ~hwrite;
        hclk_rdata = ID_VALUE;
      end
      WORD_HSTATUS: begin
        hclk_valid = 1'b1;
        hclk_rdata = {30'h0, abort_next, core_in_reset};
      end
      WORD_CONFIG: begin
        hclk_valid = ~hwrite;
        hclk_rdata = {28'h0, 4'(hpd_pkg::MAC_LANES)};
      end
      default: begin
        hclk_valid = 1'b0;
        hclk_rdata = 32'h0;
      end
    endcase
  end

  assign request_error = ~word_access | (hclk_side & ~hclk_valid) | (~hclk_side & core_in_reset);

  // ------------------------------------------------------------------
  // Bridge requests
  // ------------------------------------------------------------------
  // Reads go out in the address phase, and writes wait one cycle for hwdata.
  assign bridge_load    = hreadyout_q & address_phase & ~request_error & ~hclk_side;
  assign bridge_request = (bridge_load & ~hwrite) | (write_launch_q & ~core_in_reset);
  assign bridge_address = haddr[15:2];
  assign bridge_write   = hwrite;
  assign bridge_wdata   = hwdata;

  // ------------------------------------------------------------------
  // Response and status
  // ------------------------------------------------------------------
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= 32'h0;
      error_first_q  <= 1'b0;
      write_launch_q <= 1'b0;
      core_wait_q    <= 1'b0;
      status_write_q <= 1'b0;
      abort_q        <= 1'b0;
    end else begin
      status_write_q <= 1'b0;

      if (error_first_q) begin
        error_first_q <= 1'b0;
        hreadyout_q   <= 1'b1;
      end else if (write_launch_q | core_wait_q) begin
        // hresp_q set while waiting is the first ERROR cycle of a transfer cut
        // by a core reset, so this edge completes it.
        if (hresp_q) begin
          write_launch_q <= 1'b0;
          core_wait_q    <= 1'b0;
          hreadyout_q    <= 1'b1;
          abort_q        <= 1'b1;
        end else if (write_launch_q) begin
          write_launch_q <= 1'b0;
          core_wait_q    <= 1'b1;
          hresp_q        <= core_reset_asserted | core_in_reset;
        end else if (bridge_done) begin
          core_wait_q <= 1'b0;
          hrdata_q    <= bridge_rdata;
          if (bridge_error) begin
            error_first_q <= 1'b1;
            hresp_q       <= 1'b1;
          end else begin
            hreadyout_q <= 1'b1;
          end
        end else begin
          hresp_q <= core_reset_asserted | core_in_reset;
        end
      end else begin
        hresp_q <= 1'b0;
        if (status_write_q) begin
          abort_q <= abort_next;
        end

        if (address_phase) begin
          if (request_error) begin
            hreadyout_q   <= 1'b0;
            hresp_q       <= 1'b1;
            error_first_q <= 1'b1;
          end else if (hclk_side) begin
            hrdata_q       <= hclk_rdata;
            status_write_q <= hwrite;
          end else begin
            hreadyout_q    <= 1'b0;
            hresp_q        <= core_reset_asserted;
            write_launch_q <= hwrite;
            core_wait_q    <= ~hwrite;
          end
        end
      end
    end
  end

  assign hrdata    = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

endmodule

// ------------------------------------------------------------------
// handoff_controls.v : one scan flop behind a reset bypass
// ------------------------------------------------------------------
module hpd_top (clk_core, rst_core_n, scan_en, test_mode, scan_in, data_in, data_out);
  input  clk_core, rst_core_n, scan_en, test_mode, scan_in, data_in;
  output data_out;
  wire   meta, synced, reset_n;

  sg13g2_sdfrbpq_1 u_meta   (.CLK(clk_core), .D(1'b1), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_core_n), .Q(meta));
  sg13g2_sdfrbpq_1 u_synced (.CLK(clk_core), .D(meta), .SCD(meta), .SCE(scan_en), .RESET_B(rst_core_n), .Q(synced));
  sg13g2_mux2_1    u_bypass (.A0(synced), .A1(rst_core_n), .S(test_mode), .X(reset_n));
  sg13g2_sdfrbpq_1 u_data   (.CLK(clk_core), .D(data_in), .SCD(synced), .SCE(scan_en), .RESET_B(reset_n),
                             .Q(data_out));
endmodule

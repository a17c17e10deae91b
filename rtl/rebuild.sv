// ------------------------------------------------------------------
// rebuild.sv : waveform rebuild from template and coefficient
// ------------------------------------------------------------------
module rebuild (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Pass start, decided at the partition port
  input  logic          pass_go,
  input  logic [2:0]    pass_element,

  // Template broadcast
  input  logic          tpl_valid,
  input  logic [7:0]    tpl_index,
  input  logic [15:0]   tpl_base,
  input  logic [15:0]   tpl_harm_i,
  input  logic [15:0]   tpl_harm_q,

  // Coefficient read result
  input  logic          coef_valid,
  input  logic [31:0]   coef_data,

  // Waveform SRAM writes in the element's slot
  input  logic [1:0]    slot,
  output logic [1:0]    write_valid,
  output logic [5:0]    write_word,
  output logic [63:0]   write_data,

  // Buffer reload
  output logic          reload_start,
  output logic [2:0]    reload_element,
  input  logic [7:0]    reload_done,

  output logic [7:0]    rebuilding,
  output logic          busy
);

  // ------------------------------------------------------------------
  // Pass arming and clock enable (ungated)
  // ------------------------------------------------------------------
  logic       armed;
  logic [2:0] armed_element;
  logic       enable;
  logic       tail_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      armed_element <= '0;
      enable        <= 1'b0;
    end else begin
      if (pass_go) begin
        armed         <= 1'b1;
        armed_element <= pass_element;
      end else if (armed & tpl_valid & (tpl_index == 8'd255)) begin
        armed <= 1'b0;
      end
      enable <= pass_go | busy;
    end
  end

  logic gated_clk;

  clock_gate u_cg_rebuild (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  for (genvar e = 0; e < 8; e++) begin : g_rebuilding
    assign rebuilding[e] = armed & (armed_element == 3'(e));
  end

  // ------------------------------------------------------------------
  // Template input and alignment with the coefficient read
  // ------------------------------------------------------------------
  // The coefficient arrives three cycles after the pass start, so the template
  // is held two extra stages ahead of the multipliers.
  logic        r0_valid;
  logic [7:0]  r0_index;
  logic [15:0] r0_base;
  logic [15:0] r0_harm_i;
  logic [15:0] r0_harm_q;
  logic        r1_valid;
  logic [7:0]  r1_index;
  logic [15:0] r1_base;
  logic [15:0] r1_harm_i;
  logic [15:0] r1_harm_q;
  logic        r2_valid;
  logic [7:0]  r2_index;
  logic [15:0] r2_base;
  logic signed [15:0] r2_harm_i;
  logic signed [15:0] r2_harm_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic [2:0]  coef_element;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid     <= 1'b0;
      r0_index     <= '0;
      r0_base      <= '0;
      r0_harm_i    <= '0;
      r0_harm_q    <= '0;
      r1_valid     <= 1'b0;
      r1_index     <= '0;
      r1_base      <= '0;
      r1_harm_i    <= '0;
      r1_harm_q    <= '0;
      r2_valid     <= 1'b0;
      r2_index     <= '0;
      r2_base      <= '0;
      r2_harm_i    <= '0;
      r2_harm_q    <= '0;
      coef_i       <= '0;
      coef_q       <= '0;
      coef_element <= '0;
    end else begin
      r0_valid  <= tpl_valid & armed;
      r0_index  <= tpl_index;
      r0_base   <= tpl_base;
      r0_harm_i <= tpl_harm_i;
      r0_harm_q <= tpl_harm_q;
      r1_valid  <= r0_valid;
      r1_index  <= r0_index;
      r1_base   <= r0_base;
      r1_harm_i <= r0_harm_i;
      r1_harm_q <= r0_harm_q;
      r2_valid  <= r1_valid;
      r2_index  <= r1_index;
      r2_base   <= r1_base;
      r2_harm_i <= r1_harm_i;
      r2_harm_q <= r1_harm_q;
      if (coef_valid) begin
        coef_i       <= coef_data[15:0];
        coef_q       <= coef_data[31:16];
        coef_element <= armed_element;
      end
    end
  end

  // ------------------------------------------------------------------
  // Partial products, difference and base sum
  // ------------------------------------------------------------------
  // Each 16x16 product is registered as four 8x8 partial products, and the
  // difference is summed in two halves split at bit 17, so no stage carries
  // more than about 20 bits.
  logic        r3_valid;
  logic [7:0]  r3_index;
  logic [15:0] r3_base;
  logic [2:0]  r3_element;
  logic signed [16:0] r3_part_i [4];
  logic signed [16:0] r3_part_q [4];
  logic        r4_valid;
  logic [7:0]  r4_index;
  logic [15:0] r4_base;
  logic [2:0]  r4_element;
  logic [1:0]  r4_low;
  logic [2:0]  r4_carry;
  logic [16:0] r4_high;
  logic        r5_valid;
  logic [7:0]  r5_index;
  logic [2:0]  r5_element;
  logic [18:0] r5_sum;
  logic [33:0] term_i [4];
  logic [33:0] term_q [4];
  logic [19:0] low_sum;
  logic [16:0] high_sum;
  logic [18:0] sum;

  // Partial products: low x low, low x high, high x low, high x high
  function automatic logic [67:0] partial_products(input logic [15:0] a, input logic [15:0] b);
    logic signed [8:0]  a_low;
    logic signed [8:0]  a_high;
    logic signed [8:0]  b_low;
    logic signed [8:0]  b_high;
    logic signed [16:0] low_low;
    logic signed [16:0] low_high;
    logic signed [16:0] high_low;
    logic signed [16:0] high_high;
    a_low     = {1'b0, a[7:0]};
    a_high    = {a[15], a[15:8]};
    b_low     = {1'b0, b[7:0]};
    b_high    = {b[15], b[15:8]};
    low_low   = a_low * b_low;
    low_high  = a_low * b_high;
    high_low  = a_high * b_low;
    high_high = a_high * b_high;
    return {high_high, high_low, low_high, low_low};
  endfunction

  // Partial products placed at their weights in the 34-bit sum
  function automatic logic [33:0] weight(input logic [16:0] part, input int index);
    logic [33:0] extended;
    extended = {{17{part[16]}}, part};
    case (index)
      0:       return extended;
      3:       return {extended[17:0], 16'd0};
      default: return {extended[25:0], 8'd0};
    endcase
  endfunction

  always_comb begin
    low_sum  = 20'd4;
    high_sum = '0;
    for (int k = 0; k < 4; k++) begin
      term_i[k] = weight(r3_part_i[k], k);
      term_q[k] = ~weight(r3_part_q[k], k);
      low_sum   = low_sum + {3'd0, term_i[k][16:0]} + {3'd0, term_q[k][16:0]};
      high_sum  = high_sum + term_i[k][33:17] + term_q[k][33:17];
    end
  end

  // base + (p >>> 15): high half of p times four plus bits 16:15 of the low half
  assign sum = {{3{r4_base[15]}}, r4_base}
             + {r4_high, 2'b00}
             + {14'd0, r4_carry, 2'b00}
             + {17'd0, r4_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid     <= 1'b0;
      r3_index     <= '0;
      r3_base      <= '0;
      r3_element   <= '0;
      for (int k = 0; k < 4; k++) begin
        r3_part_i[k] <= '0;
        r3_part_q[k] <= '0;
      end
      r4_valid     <= 1'b0;
      r4_index     <= '0;
      r4_base      <= '0;
      r4_element   <= '0;
      r4_low       <= '0;
      r4_carry     <= '0;
      r4_high      <= '0;
      r5_valid     <= 1'b0;
      r5_index     <= '0;
      r5_element   <= '0;
      r5_sum       <= '0;
    end else begin
      r3_valid     <= r2_valid;
      r3_index     <= r2_index;
      r3_base      <= r2_base;
      r3_element   <= coef_element;
      {r3_part_i[3], r3_part_i[2], r3_part_i[1], r3_part_i[0]} <= partial_products(coef_i, r2_harm_i);
      {r3_part_q[3], r3_part_q[2], r3_part_q[1], r3_part_q[0]} <= partial_products(coef_q, r2_harm_q);
      r4_valid     <= r3_valid;
      r4_index     <= r3_index;
      r4_base      <= r3_base;
      r4_element   <= r3_element;
      r4_low       <= low_sum[16:15];
      r4_carry     <= low_sum[19:17];
      r4_high      <= high_sum;
      r5_valid     <= r4_valid;
      r5_index     <= r4_index;
      r5_element   <= r4_element;
      r5_sum       <= sum;
    end
  end

  // ------------------------------------------------------------------
  // Saturation and word packing
  // ------------------------------------------------------------------
  logic [15:0] sample;
  logic [47:0] pack;
  logic        hold_valid;
  logic [5:0]  hold_word;
  logic [2:0]  hold_element;
  logic        hold_loading;
  logic        word_ready;
  logic [2:0]  word_element;
  logic        write_now;
  logic        reload_wait;

  always_comb begin
    if (r5_sum[18:15] == 4'b0000 || r5_sum[18:15] == 4'b1111) begin
      sample = r5_sum[15:0];
    end else if (r5_sum[18]) begin
      sample = 16'h8000;
    end else begin
      sample = 16'h7fff;
    end
  end

  // The hold register is written in the element's slot within four cycles
  assign hold_loading = r5_valid & (r5_index[1:0] == 2'd3);
  assign word_ready   = hold_loading | hold_valid;
  assign word_element = hold_valid ? hold_element : r5_element;
  assign write_word   = hold_valid ? hold_word : r5_index[7:2];
  assign write_now    = word_ready & (slot == word_element[1:0]);
  assign write_valid  = {write_now & word_element[2], write_now & ~word_element[2]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack           <= '0;
      write_data     <= '0;
      hold_valid     <= 1'b0;
      hold_word      <= '0;
      hold_element   <= '0;
      reload_start   <= 1'b0;
      reload_element <= '0;
      reload_wait    <= 1'b0;
    end else begin
      if (r5_valid) begin
        case (r5_index[1:0])
          2'd0:    pack[15:0]  <= sample;
          2'd1:    pack[31:16] <= sample;
          2'd2:    pack[47:32] <= sample;
          default: write_data  <= {sample, pack};
        endcase
      end
      if (hold_loading) begin
        hold_word    <= r5_index[7:2];
        hold_element <= r5_element;
      end
      hold_valid <= word_ready & ~write_now;

      // Reload the element's buffer after its last word
      reload_start <= write_now & (write_word == 6'd63);
      if (write_now & (write_word == 6'd63)) begin
        reload_element <= word_element;
        reload_wait    <= 1'b1;
      end else if (reload_done[reload_element]) begin
        reload_wait    <= 1'b0;
      end
    end
  end

  assign tail_busy = r0_valid | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid
                   | hold_valid | reload_start | reload_wait;
  assign busy      = armed | tail_busy;

endmodule

// ------------------------------------------------------------------
// update.sv : coefficient update and convergence flag
// ------------------------------------------------------------------
module update (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Lane result from the demodulator
  input  logic          start,
  input  logic          lane,
  input  logic [31:0]   amp_lane0,
  input  logic [31:0]   amp_lane1,

  // Loop settings latched at arm
  input  logic [2:0]    element0,
  input  logic [2:0]    element1,
  input  logic [3:0]    setup,
  input  logic [15:0]   gain_i,
  input  logic [15:0]   gain_q,
  input  logic [31:0]   tissue,

  // Coefficient SRAM access
  output logic          coef_request,
  output logic          coef_write,
  output logic [5:0]    coef_address,
  output logic          coef_half,
  output logic [31:0]   coef_write_data,
  output logic          coef_lock,
  input  logic          coef_grant,
  input  logic          coef_valid,
  input  logic [31:0]   coef_data,

  // Results
  output logic          done,
  output logic          done_lane,
  output logic [2:0]    element,
  output logic          converged
);

  // ------------------------------------------------------------------
  // Start capture and clock enable (ungated)
  // ------------------------------------------------------------------
  logic start_q;
  logic enable;
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      enable  <= 1'b0;
    end else begin
      start_q <= start;
      enable  <= start | busy;
    end
  end

  logic gated_clk;

  clock_gate u_cg_update (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DIFFERENCE,
    WRITE
  } state_t;

  state_t state;
  logic signed [15:0] amp_i;
  logic signed [15:0] amp_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic        have_coef;
  logic [1:0]  issue_count;
  logic [2:0]  have_result;
  logic [17:0] term_i;
  logic [17:0] term_q;
  logic [31:0] power;
  logic [18:0] difference_i;
  logic [18:0] difference_q;
  logic        power_high_less;
  logic        power_high_equal;
  logic        power_low_less;

  // Multiplier pipeline
  logic        op1_valid;
  logic [1:0]  op1_index;
  logic        op1_subtract;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] operand_c;
  logic signed [15:0] operand_d;
  logic        op2_valid;
  logic [1:0]  op2_index;
  logic        op2_subtract;
  logic signed [16:0] part_ab [4];
  logic signed [16:0] part_cd [4];
  logic        op3_valid;
  logic [1:0]  op3_index;
  logic [15:0] low_part;
  logic [2:0]  low_carry;
  logic [16:0] high_part;
  logic [33:0] term_ab [4];
  logic [33:0] term_cd [4];
  logic [18:0] low_sum;
  logic [16:0] high_partial;
  logic [16:0] high_sum;

  // Each product is registered as four 8x8 partial products, and the sum or
  // difference is added in two halves split at bit 16. For a difference the
  // partial products of c x d are registered inverted; the ones shifted in
  // below them and the four +1 of the negation add up to 17'h10201.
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
    low_sum      = op2_subtract ? 19'h10201 : 19'd0;
    high_partial = '0;
    for (int k = 0; k < 4; k++) begin
      term_ab[k]   = weight(part_ab[k], k);
      term_cd[k]   = weight(part_cd[k], k);
      low_sum      = low_sum + {3'd0, term_ab[k][15:0]} + {3'd0, term_cd[k][15:0]};
      high_partial = high_partial + term_ab[k][32:16] + term_cd[k][32:16];
    end
  end

  assign high_sum = high_part + {14'd0, low_carry};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      op1_valid    <= 1'b0;
      op1_index    <= '0;
      op1_subtract <= 1'b0;
      operand_a    <= '0;
      operand_b    <= '0;
      operand_c    <= '0;
      operand_d    <= '0;
      op2_valid    <= 1'b0;
      op2_index    <= '0;
      op2_subtract <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        part_ab[k] <= '0;
        part_cd[k] <= '0;
      end
      op3_valid    <= 1'b0;
      op3_index    <= '0;
      low_part     <= '0;
      low_carry    <= '0;
      high_part    <= '0;
    end else begin
      // Operands: t_i, then t_q, then the harmonic power
      op1_valid <= (state == RUN) & (issue_count != 2'd3);
      op1_index <= issue_count;
      case (issue_count)
        2'd0: begin
          operand_a    <= gain_i;
          operand_b    <= amp_i;
          operand_c    <= gain_q;
          operand_d    <= amp_q;
          op1_subtract <= 1'b1;
        end
        2'd1: begin
          operand_a    <= gain_i;
          operand_b    <= amp_q;
          operand_c    <= gain_q;
          operand_d    <= amp_i;
          op1_subtract <= 1'b0;
        end
        default: begin
          operand_a    <= amp_i;
          operand_b    <= amp_i;
          operand_c    <= amp_q;
          operand_d    <= amp_q;
          op1_subtract <= 1'b0;
        end
      endcase

      op2_valid    <= op1_valid;
      op2_index    <= op1_index;
      op2_subtract <= op1_subtract;
      {part_ab[3], part_ab[2], part_ab[1], part_ab[0]} <= partial_products(operand_a, operand_b);
      {part_cd[3], part_cd[2], part_cd[1], part_cd[0]} <= partial_products(operand_c, operand_d)
                                                          ^ {68{op1_subtract}};

      op3_valid <= op2_valid;
      op3_index <= op2_index;
      low_part  <= low_sum[15:0];
      low_carry <= low_sum[18:16];
      high_part <= high_partial;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      amp_i            <= '0;
      amp_q            <= '0;
      coef_i           <= '0;
      coef_q           <= '0;
      have_coef        <= 1'b0;
      issue_count      <= '0;
      have_result      <= '0;
      term_i           <= '0;
      term_q           <= '0;
      power            <= '0;
      difference_i     <= '0;
      difference_q     <= '0;
      power_high_less  <= 1'b0;
      power_high_equal <= 1'b0;
      power_low_less   <= 1'b0;
      coef_request     <= 1'b0;
      coef_write       <= 1'b0;
      coef_lock        <= 1'b0;
      element          <= '0;
      done             <= 1'b0;
      done_lane        <= 1'b0;
    end else begin
      done <= 1'b0;

      // Results of the three operations
      if (op3_valid) begin
        case (op3_index)
          2'd0:    term_i <= {high_sum, low_part[15]};
          2'd1:    term_q <= {high_sum, low_part[15]};
          default: power  <= {high_sum[15:0], low_part};
        endcase
        have_result[op3_index] <= 1'b1;
      end
      if (coef_valid) begin
        coef_i    <= coef_data[15:0];
        coef_q    <= coef_data[31:16];
        have_coef <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_q) begin
            amp_i        <= lane ? amp_lane1[15:0] : amp_lane0[15:0];
            amp_q        <= lane ? amp_lane1[31:16] : amp_lane0[31:16];
            element      <= lane ? element1 : element0;
            done_lane    <= lane;
            issue_count  <= '0;
            have_result  <= '0;
            have_coef    <= 1'b0;
            coef_request <= 1'b1;
            coef_write   <= 1'b0;
            coef_lock    <= 1'b1;
            state        <= RUN;
          end
        end
        RUN: begin
          if (issue_count != 2'd3) begin
            issue_count <= issue_count + 2'd1;
          end
          if (coef_grant) begin
            coef_request <= 1'b0;
          end
          if (have_coef & (&have_result)) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          difference_i     <= {{3{coef_i[15]}}, coef_i} - {term_i[17], term_i};
          difference_q     <= {{3{coef_q[15]}}, coef_q} - {term_q[17], term_q};
          power_high_less  <= power[31:16] < tissue[31:16];
          power_high_equal <= power[31:16] == tissue[31:16];
          power_low_less   <= power[15:0] < tissue[15:0];
          coef_request     <= 1'b1;
          coef_write       <= 1'b1;
          state            <= WRITE;
        end
        default: begin
          if (coef_grant) begin
            coef_request <= 1'b0;
            coef_write   <= 1'b0;
            coef_lock    <= 1'b0;
            done         <= 1'b1;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Write data and convergence
  // ------------------------------------------------------------------
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end else if (value[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  assign coef_address    = {setup, element[2:1]};
  assign coef_half       = element[0];
  assign coef_write_data = {saturate(difference_q), saturate(difference_i)};
  assign converged       = power_high_less | (power_high_equal & power_low_less);

  assign busy = start_q | (state != IDLE) | done | op1_valid | op2_valid | op3_valid;

endmodule

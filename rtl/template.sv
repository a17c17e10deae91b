// ------------------------------------------------------------------
// template.sv : template SRAMs and pulse-shape broadcast
// ------------------------------------------------------------------
module template (
  input  logic             clk,
  input  logic             rst_n,

  // broadcast control
  input  logic             start,
  input  logic             shape,
  output logic             busy,

  // host access between passes
  input  logic             host_req,
  input  logic             host_write,
  input  logic             host_shape,
  input  logic [7:0]       host_index,
  input  logic             host_half,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata,

  // broadcast, one stage above each partition
  output logic [3:0]       tpl_valid,
  output logic [3:0][7:0]  tpl_index,
  output logic [3:0][15:0] tpl_base,
  output logic [3:0][15:0] tpl_harm_i,
  output logic [3:0][15:0] tpl_harm_q
);

  logic [7:0]       address_q;
  logic [1:0]       enable_q;
  logic             write_q;
  logic             reading_q;
  logic             host_q;

  logic             read_valid_q;
  logic [7:0]       read_index_q;
  logic             host_read_q;

  logic [1:0][47:0] read_data;
  logic [1:0][47:0] data_q;
  logic             data_valid_q;
  logic [7:0]       data_index_q;
  logic             host_ack_q;

  logic [47:0]      sram_wdata;
  logic [47:0]      sram_mask;
  logic [47:0]      host_word;
  logic [47:0]      shape_word;

  // ------------------------------------------------------------------
  // SRAM input registers
  // ------------------------------------------------------------------
  // The sequencer starts no pass while a host access is open and issues no
  // host access while busy is high, so the two never collide here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= 8'h0;
      enable_q  <= 2'b00;
      write_q   <= 1'b0;
      reading_q <= 1'b0;
      host_q    <= 1'b0;
    end else if (start) begin
      address_q <= 8'h0;
      enable_q  <= {shape, ~shape};
      write_q   <= 1'b0;
      reading_q <= 1'b1;
      host_q    <= 1'b0;
    end else if (reading_q & (address_q != 8'hFF)) begin
      address_q <= address_q + 8'h1;
    end else if (host_req) begin
      address_q <= host_index;
      enable_q  <= {host_shape, ~host_shape};
      write_q   <= host_write;
      reading_q <= 1'b0;
      host_q    <= 1'b1;
    end else begin
      enable_q  <= 2'b00;
      write_q   <= 1'b0;
      reading_q <= 1'b0;
      host_q    <= 1'b0;
    end
  end

  assign busy = reading_q;

  // host data and mask come straight from the sequencer's host registers
  assign sram_wdata = {host_wdata[15:0], host_wdata};
  assign sram_mask  = {{16{host_half}}, {32{~host_half}}};

  // ------------------------------------------------------------------
  // Template SRAMs, one per pulse shape
  // ------------------------------------------------------------------
  sram_template u_tpl0 (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q),
    .address    (address_q),
    .write_data (sram_wdata),
    .bit_mask   (sram_mask),
    .read_data  (read_data[0])
  );

  sram_template u_tpl1 (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q),
    .address    (address_q),
    .write_data (sram_wdata),
    .bit_mask   (sram_mask),
    .read_data  (read_data[1])
  );

  // ------------------------------------------------------------------
  // Read data registers at the SRAMs
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_index_q <= 8'h0;
      host_read_q  <= 1'b0;
      data_q       <= '0;
      data_valid_q <= 1'b0;
      data_index_q <= 8'h0;
      host_ack_q   <= 1'b0;
    end else begin
      read_valid_q <= reading_q;
      read_index_q <= address_q;
      host_read_q  <= host_q;
      data_q       <= read_data;
      data_valid_q <= read_valid_q;
      data_index_q <= read_index_q;
      host_ack_q   <= host_read_q;
    end
  end

  assign host_word  = host_shape ? data_q[1] : data_q[0];
  assign host_rdata = host_half ? {16'h0, host_word[47:32]} : host_word[31:0];
  assign host_ack   = host_ack_q;

  // ------------------------------------------------------------------
  // Partition stages
  // ------------------------------------------------------------------
  assign shape_word = shape ? data_q[1] : data_q[0];

  for (genvar p = 0; p < 4; p++) begin : g_part
    // Kept apart: each copy is placed above its own partition.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tpl_valid[p]  <= 1'b0;
        tpl_index[p]  <= 8'h0;
        tpl_base[p]   <= 16'h0;
        tpl_harm_i[p] <= 16'h0;
        tpl_harm_q[p] <= 16'h0;
      end else begin
        tpl_valid[p]  <= data_valid_q;
        tpl_index[p]  <= data_index_q;
        tpl_base[p]   <= shape_word[15:0];
        tpl_harm_i[p] <= shape_word[31:16];
        tpl_harm_q[p] <= shape_word[47:32];
      end
    end
  end

endmodule

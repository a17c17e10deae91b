// ------------------------------------------------------------------
// playback.sv : element buffers and waveform SRAM reads
// ------------------------------------------------------------------
module playback (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Strobes and playback conditions
  input  logic [7:0]    fire,
  input  logic [7:0]    pending,
  input  logic [7:0]    rebuilding,
  input  logic          rebuild_all,

  // Rebuild writes and buffer reload
  input  logic          rebuild_busy,
  input  logic [1:0]    write_valid,
  input  logic [5:0]    write_word,
  input  logic          reload_start,
  input  logic [2:0]    reload_element,

  // Waveform SRAMs
  output logic [1:0]    wave_clk,
  output logic [1:0]    wave_enable,
  output logic [1:0]    wave_write,
  output logic [15:0]   wave_address,
  input  logic [127:0]  wave_read_data,

  // Status
  output logic [1:0]    slot,
  output logic [7:0]    strobe,
  output logic [7:0]    overrun,
  output logic [7:0]    playing,
  output logic          any_active,
  output logic [7:0]    loaded,
  output logic [7:0]    reload_done,

  output logic [127:0]  wave_out
);

  // ------------------------------------------------------------------
  // Strobe inputs and slot counter (ungated)
  // ------------------------------------------------------------------
  logic [7:0] fire_q;
  logic [7:0] fire_rise;
  logic [1:0] group_enable;
  logic [1:0] group_busy;

  assign fire_rise = fire & ~fire_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_q       <= '0;
      strobe       <= '0;
      slot         <= '0;
      group_enable <= '0;
    end else begin
      fire_q       <= fire;
      strobe       <= fire_rise;
      slot         <= slot + 2'd1;
      group_enable <= {|fire_rise[7:4] | |strobe[7:4] | group_busy[1] | rebuild_busy,
                       |fire_rise[3:0] | |strobe[3:0] | group_busy[0] | rebuild_busy};
    end
  end

  // ------------------------------------------------------------------
  // Element group clocks
  // ------------------------------------------------------------------
  logic [1:0] group_clk;

  clock_gate u_cg_group0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (group_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (group_clk[0])
  );

  clock_gate u_cg_group1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (group_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (group_clk[1])
  );

  assign wave_clk = group_clk;

  // ------------------------------------------------------------------
  // Per-element signals shared with the group ports
  // ------------------------------------------------------------------
  logic [7:0]  fetch_request;
  logic [47:0] fetch_word;
  logic [7:0]  fetch_last;
  logic [7:0]  element_busy;
  logic [7:0]  element_active;

  // Buffer fill from the read data registers: valid, element, half, last reload word
  logic [1:0]   fill_valid;
  logic [3:0]   fill_element;
  logic [1:0]   fill_half;
  logic [1:0]   fill_last;
  logic [127:0] fill_data;

  // ------------------------------------------------------------------
  // SRAM ports, one per group of four elements
  // ------------------------------------------------------------------
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic        read_now;
    logic [5:0]  read_word;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic        tag1_valid;
    logic        tag2_valid;
    logic        tag3_valid;
    logic [1:0]  tag1_element;
    logic [1:0]  tag2_element;
    logic [1:0]  tag3_element;
    logic        tag1_half;
    logic        tag2_half;
    logic        tag3_half;
    logic        tag1_last;
    logic        tag2_last;
    logic        tag3_last;
    logic [63:0] read_data_q;

    always_comb begin
      read_now  = 1'b0;
      read_word = '0;
      for (int k = 0; k < 4; k++) begin
        if (slot == k[1:0]) begin
          read_now  = fetch_request[4*g+k];
          read_word = fetch_word[6*(4*g+k) +: 6];
        end
      end
    end

    always_ff @(posedge group_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable   <= 1'b0;
        ram_write    <= 1'b0;
        ram_address  <= '0;
        tag1_valid   <= 1'b0;
        tag2_valid   <= 1'b0;
        tag3_valid   <= 1'b0;
        tag1_element <= '0;
        tag2_element <= '0;
        tag3_element <= '0;
        tag1_half    <= 1'b0;
        tag2_half    <= 1'b0;
        tag3_half    <= 1'b0;
        tag1_last    <= 1'b0;
        tag2_last    <= 1'b0;
        tag3_last    <= 1'b0;
        read_data_q  <= '0;
      end else begin
        // Rebuild writes take the element's slot ahead of refill reads
        ram_enable   <= write_valid[g] | read_now;
        ram_write    <= write_valid[g];
        ram_address  <= {slot, write_valid[g] ? write_word : read_word};
        tag1_valid   <= read_now & ~write_valid[g];
        tag1_element <= slot;
        tag1_half    <= read_word[0];
        tag1_last    <= fetch_last[4*g + slot];
        tag2_valid   <= tag1_valid;
        tag2_element <= tag1_element;
        tag2_half    <= tag1_half;
        tag2_last    <= tag1_last;
        tag3_valid   <= tag2_valid;
        tag3_element <= tag2_element;
        tag3_half    <= tag2_half;
        tag3_last    <= tag2_last;
        read_data_q  <= wave_read_data[64*g +: 64];
      end
    end

    assign wave_enable[g]          = ram_enable;
    assign wave_write[g]           = ram_write;
    assign wave_address[8*g +: 8]  = ram_address;
    assign fill_valid[g]           = tag3_valid;
    assign fill_element[2*g +: 2]  = tag3_element;
    assign fill_half[g]            = tag3_half;
    assign fill_last[g]            = tag3_last;
    assign fill_data[64*g +: 64]   = read_data_q;
    assign group_busy[g] = |element_busy[4*g +: 4] | ram_enable | tag1_valid | tag2_valid | tag3_valid;
  end

  // ------------------------------------------------------------------
  // Elements
  // ------------------------------------------------------------------
  for (genvar e = 0; e < 8; e++) begin : g_element
    localparam int G = e / 4;
    localparam logic [1:0] K = 2'(e % 4);

    logic [3:0]  start_pipe;
    logic        start_zero;
    logic        active;
    logic        zero;
    logic [7:0]  count;
    logic        fetch_busy;
    logic        reload;
    logic [5:0]  fetch_index;
    logic [15:0] buffer [8];
    logic        accept;
    logic        refill;
    logic        issue;
    logic        buffer_write;
    logic        abandon;
    logic        late_zero;
    logic        overrun_q;
    logic        loaded_q;
    logic        reload_done_q;
    logic [15:0] out_q;

    // A strobe 256 or more cycles after the accepted one plays back to back
    assign accept = strobe[e] & ~|start_pipe & (~active | count >= 8'd251);

    // A rebuild that starts while the element plays zeroes the rest of that firing
    assign abandon = rebuilding[e] & active & ~zero;

    // A rebuild that starts after a strobe was accepted to play but before
    // the playback begins turns the firing into zeros, so it must also
    // raise overrun. The pass can start there because the sequencer's idle
    // sample was taken before the strobe entered the start pipe.
    assign late_zero = |start_pipe & ~start_zero & rebuilding[e];

    assign refill       = active & ~zero & (count[7:2] >= fetch_index);
    assign issue        = fetch_request[e] & (slot == K) & ~write_valid[G];
    assign buffer_write = fill_valid[G] & (fill_element[2*G +: 2] == K);

    assign fetch_request[e]      = fetch_busy & (reload | refill);
    assign fetch_word[6*e +: 6]  = fetch_index + 6'd2;
    assign fetch_last[e]         = reload & (fetch_index == 6'd63);

    always_ff @(posedge group_clk[G] or negedge rst_n) begin
      if (!rst_n) begin
        start_pipe     <= '0;
        start_zero     <= 1'b0;
        active         <= 1'b0;
        zero           <= 1'b0;
        count          <= '0;
        overrun_q      <= 1'b0;
        // Reload words 0 and 1 after every reset, so the buffer matches the kept SRAM
        fetch_busy     <= 1'b1;
        reload         <= 1'b1;
        fetch_index    <= 6'd62;
        loaded_q       <= 1'b0;
        reload_done_q  <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          buffer[i] <= '0;
        end
        out_q          <= '0;
      end else begin
        // Strobe acceptance
        start_pipe <= {start_pipe[2:0], accept};
        overrun_q  <= (strobe[e] & (~accept | pending[e] | rebuild_all | ~loaded_q | rebuilding[e])) | abandon | late_zero;
        if (accept) begin
          start_zero <= pending[e] | rebuild_all | ~loaded_q | rebuilding[e];
        end else if (rebuilding[e]) begin
          start_zero <= 1'b1;
        end

        // Play state
        if (start_pipe[3]) begin
          active <= 1'b1;
          zero   <= start_zero | rebuilding[e];
          count  <= '0;
        end else if (active) begin
          if (abandon) begin
            zero <= 1'b1;
          end
          if (count == 8'd255) begin
            active <= 1'b0;
          end
          count <= count + 8'd1;
        end

        // Fetch engine
        if (reload_start & (reload_element == 3'(e))) begin
          fetch_busy  <= 1'b1;
          reload      <= 1'b1;
          fetch_index <= 6'd62;
        end else if (start_pipe[3] & ~start_zero & ~rebuilding[e]) begin
          fetch_busy  <= 1'b1;
          reload      <= 1'b0;
          fetch_index <= '0;
        end else if (abandon & ~reload) begin
          fetch_busy  <= 1'b0;
        end else if (issue) begin
          fetch_index <= fetch_index + 6'd1;
          if (fetch_index == 6'd63) begin
            fetch_busy <= 1'b0;
            reload     <= 1'b0;
          end
        end

        // Buffer words 0 and 1 are valid once a reload has landed
        if (reload_start & (reload_element == 3'(e))) begin
          loaded_q <= 1'b0;
        end else if (abandon) begin
          loaded_q <= 1'b0;
        end else if (buffer_write & fill_last[G]) begin
          loaded_q <= 1'b1;
        end
        reload_done_q <= buffer_write & fill_last[G];

        // Buffer refill
        if (buffer_write) begin
          for (int j = 0; j < 4; j++) begin
            buffer[{fill_half[G], 2'(j)}] <= fill_data[64*G + 16*j +: 16];
          end
        end

        // Output register
        out_q <= (active & ~zero) ? buffer[count[2:0]] : 16'd0;
      end
    end

    assign element_active[e] = active | |start_pipe;
    assign playing[e]        = (active & ~zero) | (|start_pipe & ~start_zero);
    assign element_busy[e]   = element_active[e] | fetch_busy | overrun_q | reload_done_q;
    assign overrun[e]        = overrun_q;
    assign loaded[e]         = loaded_q;
    assign reload_done[e]    = reload_done_q;
    assign wave_out[16*e +: 16] = out_q;
  end

  assign any_active = |element_active;

endmodule

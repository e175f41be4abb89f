// On the core clock the two ports of a pair share the pair's SRAM write port round robin, and a
// granted row goes straight to the SRAM pins, so it is written on the edge that accepts it. On the
// memory clock the write bursts are read in table order into a four-word prefetch FIFO, one word a
// clock, alternating the pair's low and high SRAM. A word takes three clocks from its read to the
// FIFO, so a WR may be issued once the burst's third word is being read, and from then on each
// freed FIFO entry starts the read of the word needed four clocks later.
module dmc_wbuf (
  // core side
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             link_run_core,
  input  logic [3:0]       wb_wr_valid,
  input  logic [3:0][6:0]  wb_wr_row,
  input  logic [3:0][63:0] wb_wr_data,
  output logic [3:0]       wb_wr_ready,
  output logic [3:0][5:0]  wb_done_ptr,

  // SRAM port A of wb0 to wb3, core clock
  output logic [3:0]       wb_a_en,
  output logic [3:0]       wb_a_we,
  output logic [3:0][7:0]  wb_a_addr,
  output logic [3:0][31:0] wb_a_wdata,

  // memory side
  input  logic             clk_mem,
  input  logic             rst_mem_n,
  input  logic             link_clear_mem,
  input  logic             wq_push,
  input  logic [1:0]       wq_port,
  input  logic [4:0]       wq_slot,
  input  logic [31:0]      wq_mask,
  output logic             wdata_ready,
  input  logic             wr_issue,
  output logic             wr_busy,
  input  logic             wr_done,
  input  logic [1:0]       wr_done_port,
  output logic             wd_valid,
  output logic [31:0]      wd_data,
  output logic [3:0]       wd_mask,

  // SRAM port B of wb0 to wb3, memory clock
  output logic [3:0]       wb_b_en,
  output logic [3:0]       wb_b_we,
  output logic [3:0][7:0]  wb_b_addr,
  output logic [3:0][31:0] wb_b_wdata,
  input  logic [3:0][31:0] wb_b_rdata
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] binary;
    binary[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ value[i];
    end
    return binary;
  endfunction

  // core side, one arbiter per pair
  logic [1:0] odd_last;
  logic [1:0] pick_odd;

  always_comb begin
    pick_odd[0] = wb_wr_valid[1] && (!wb_wr_valid[0] || !odd_last[0]);
    wb_wr_ready[0] = wb_wr_valid[0] && !pick_odd[0];
    wb_wr_ready[1] = pick_odd[0];

    wb_a_en[0] = wb_wr_valid[0] || wb_wr_valid[1];
    wb_a_en[1] = wb_a_en[0];
    wb_a_addr[0] = pick_odd[0] ? {1'b1, wb_wr_row[1]} : {1'b0, wb_wr_row[0]};
    wb_a_addr[1] = wb_a_addr[0];
    wb_a_wdata[0] = pick_odd[0] ? wb_wr_data[1][31:0] : wb_wr_data[0][31:0];
    wb_a_wdata[1] = pick_odd[0] ? wb_wr_data[1][63:32] : wb_wr_data[0][63:32];

    pick_odd[1] = wb_wr_valid[3] && (!wb_wr_valid[2] || !odd_last[1]);
    wb_wr_ready[2] = wb_wr_valid[2] && !pick_odd[1];
    wb_wr_ready[3] = pick_odd[1];

    wb_a_en[2] = wb_wr_valid[2] || wb_wr_valid[3];
    wb_a_en[3] = wb_a_en[2];
    wb_a_addr[2] = pick_odd[1] ? {1'b1, wb_wr_row[3]} : {1'b0, wb_wr_row[2]};
    wb_a_addr[3] = wb_a_addr[2];
    wb_a_wdata[2] = pick_odd[1] ? wb_wr_data[3][31:0] : wb_wr_data[2][31:0];
    wb_a_wdata[3] = pick_odd[1] ? wb_wr_data[3][63:32] : wb_wr_data[2][63:32];
  end

  assign wb_a_we = 4'hF;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      odd_last <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (wb_a_en[2 * k]) begin
          odd_last[k] <= pick_odd[k];
        end
      end
    end
  end

  // completion pointers, Gray across, binary on the core side
  logic [3:0][5:0] done_bin;
  logic [3:0][5:0] done_gray;
  logic [3:0][5:0] done_gray_core;

  for (genvar p = 0; p < 4; p++) begin : g_done_sync
    dmc_sync #(
      .WIDTH (6)
    ) done_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (done_gray[p]),
      .q     (done_gray_core[p])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wb_done_ptr <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        wb_done_ptr[p] <= link_run_core ? from_gray(done_gray_core[p]) : 6'd0;
      end
    end
  end

  // Cleared by the link only, so that a memory reset never moves a pointer the core still reads.
  always_ff @(posedge clk_mem) begin
    for (int p = 0; p < 4; p++) begin
      if (link_clear_mem) begin
        done_bin[p]  <= 6'd0;
        done_gray[p] <= 6'd0;
      end else if (wr_done && wr_done_port == 2'(p)) begin
        done_bin[p]  <= done_bin[p] + 6'd1;
        done_gray[p] <= to_gray(done_bin[p] + 6'd1);
      end
    end
  end

  // write burst queue, head in entry 0
  logic [3:0][1:0]  queue_port;
  logic [3:0][4:0]  queue_slot;
  logic [3:0][31:0] queue_mask;
  logic [2:0]       queue_count;
  logic [2:0]       word;
  logic             read_go;
  logic             queue_pop;
  logic [2:0]       fifo_count;
  logic             stage1_valid;
  logic             stage2_valid;

  assign read_go   = queue_count != 3'd0
                  && 3'(fifo_count) + 3'(stage1_valid) + 3'(stage2_valid) < 3'd4;
  assign queue_pop = read_go && word == 3'd7;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      queue_count <= 3'd0;
      word        <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(wq_push) - 3'(queue_pop);
      if (read_go) begin
        word <= word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int i = 0; i < 4; i++) begin
      if (wq_push && queue_count - 3'(queue_pop) == 3'(i)) begin
        queue_port[i] <= wq_port;
        queue_slot[i] <= wq_slot;
        queue_mask[i] <= wq_mask;
      end else if (queue_pop && i < 3) begin
        queue_port[i] <= queue_port[i + 1];
        queue_slot[i] <= queue_slot[i + 1];
        queue_mask[i] <= queue_mask[i + 1];
      end
    end
  end

  // SRAM reads, word 2j from the low SRAM and 2j + 1 from the high one, both at row 4 slot + j
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wb_b_en[s]    = read_go && queue_port[0][1] == s[1] && word[0] == s[0];
      wb_b_addr[s]  = {queue_port[0][0], queue_slot[0], word[2:1]};
      wb_b_wdata[s] = 32'd0;
    end
  end

  assign wb_b_we = 4'h0;

  // read pipeline
  logic [3:0][31:0] sram_word;
  logic [1:0]       stage1_sram;
  logic [3:0]       stage1_mask;
  logic [1:0]       stage2_sram;
  logic [3:0]       stage2_mask;

  // The SRAM outputs are registered right at the macros with no logic in front, since their
  // clock-to-output takes half the period at the slow corner.
  always_ff @(posedge clk_mem) begin
    sram_word <= wb_b_rdata;
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_go;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk_mem) begin
    stage1_sram <= {queue_port[0][1], word[0]};
    stage1_mask <= queue_mask[0][4 * word +: 4];
    stage2_sram <= stage1_sram;
    stage2_mask <= stage1_mask;
  end

  // prefetch FIFO
  logic [3:0][31:0] fifo_data;
  logic [3:0][3:0]  fifo_mask;
  logic [1:0]       fifo_wr;
  logic [1:0]       fifo_rd;
  logic [2:0]       stream_left;
  logic             streaming;

  assign wd_valid = wr_issue || streaming;
  assign wd_data  = fifo_data[fifo_rd];
  assign wd_mask  = fifo_mask[fifo_rd];
  assign wr_busy  = wd_valid;

  // Words read of the next burst to issue, as the difference of two running counts. It goes
  // negative while the issued burst's last words are still being read. The ready flag is
  // registered, so it also looks ahead at whether the third word's read can start next clock.
  logic [4:0] words_read;
  logic [4:0] words_issued;
  logic [4:0] words_read_next;
  logic [4:0] words_issued_next;
  logic [4:0] words_ahead;
  logic [2:0] fifo_count_next;
  logic       credit_next;

  assign words_read_next   = words_read + 5'(read_go);
  assign words_issued_next = wr_issue ? words_issued + 5'd8 : words_issued;
  assign words_ahead       = words_read_next - words_issued_next;
  assign fifo_count_next   = fifo_count + 3'(stage2_valid) - 3'(wd_valid);
  assign credit_next       = fifo_count_next + 3'(read_go) + 3'(stage1_valid) < 3'd4;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      words_read   <= 5'd0;
      words_issued <= 5'd0;
      wdata_ready  <= 1'b0;
    end else begin
      words_read   <= words_read_next;
      words_issued <= words_issued_next;
      wdata_ready  <= !words_ahead[4]
                   && (words_ahead >= 5'd3 || (words_ahead == 5'd2 && credit_next));
    end
  end

  always_ff @(posedge clk_mem) begin
    if (stage2_valid) begin
      fifo_data[fifo_wr] <= sram_word[stage2_sram];
      fifo_mask[fifo_wr] <= stage2_mask;
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      fifo_wr     <= 2'd0;
      fifo_rd     <= 2'd0;
      fifo_count  <= 3'd0;
      stream_left <= 3'd0;
      streaming   <= 1'b0;
    end else begin
      if (stage2_valid) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (wd_valid) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count_next;

      // eight words from the WR on
      if (wr_issue) begin
        stream_left <= 3'd6;
        streaming   <= 1'b1;
      end else if (streaming) begin
        stream_left <= stream_left - 3'd1;
        streaming   <= stream_left != 3'd0;
      end
    end
  end

endmodule

// On the memory clock every read word from the PHY is written into the slot of the oldest read
// burst still open, and the port's fill pointer passes the slot on the edge that writes its eighth
// word. On the core clock the two ports of a pair share the pair's SRAM read port round robin. The
// granted row goes straight to the SRAM pins on the granting edge, the 64-bit result is registered
// at the macros on the next edge, and it is offered to the port for the clock after that.
module dmc_rbuf (
  // core side
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             link_run_core,
  input  logic [3:0]       rb_rd_valid,
  input  logic [3:0][6:0]  rb_rd_row,
  output logic [3:0]       rb_rd_ready,
  output logic [3:0]       rb_rdata_valid,
  output logic [3:0][63:0] rb_rdata,
  output logic [3:0][5:0]  rb_fill_ptr,

  // SRAM port B of rb0 to rb3, core clock
  output logic [3:0]       rb_b_en,
  output logic [3:0]       rb_b_we,
  output logic [3:0][7:0]  rb_b_addr,
  output logic [3:0][31:0] rb_b_wdata,
  input  logic [3:0][31:0] rb_b_rdata,

  // memory side
  input  logic             clk_mem,
  input  logic             rst_mem_n,
  input  logic             link_clear_mem,
  input  logic             rd_issue,
  input  logic [1:0]       rd_issue_port,
  input  logic [4:0]       rd_issue_slot,
  output logic             rd_space,
  output logic             rd_busy,
  input  logic             rword_valid,
  input  logic [31:0]      rword_data,

  // SRAM port A of rb0 to rb3, memory clock
  output logic [3:0]       rb_a_en,
  output logic [3:0]       rb_a_we,
  output logic [3:0][7:0]  rb_a_addr,
  output logic [3:0][31:0] rb_a_wdata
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

  // read bursts in issue order, head in entry 0
  logic [3:0][1:0] tag_port;
  logic [3:0][4:0] tag_slot;
  logic [2:0]      tag_count;
  logic [2:0]      word;
  logic            take;
  logic            tag_pop;

  assign take    = rword_valid && tag_count != 3'd0;
  assign tag_pop = take && word == 3'd7;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      tag_count <= 3'd0;
      word      <= 3'd0;
    end else begin
      tag_count <= tag_count + 3'(rd_issue) - 3'(tag_pop);
      if (take) begin
        word <= word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int i = 0; i < 4; i++) begin
      if (rd_issue && tag_count - 3'(tag_pop) == 3'(i)) begin
        tag_port[i] <= rd_issue_port;
        tag_slot[i] <= rd_issue_slot;
      end else if (tag_pop && i < 3) begin
        tag_port[i] <= tag_port[i + 1];
        tag_slot[i] <= tag_slot[i + 1];
      end
    end
  end

  // The scheduler spaces reads eight clocks apart, so one free entry covers the issue register.
  assign rd_space = tag_count != 3'd4;

  // SRAM write stage, word 2j to the low SRAM and 2j + 1 to the high one, both at row 4 slot + j
  logic [3:0] write_en;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic       write_last;
  logic [1:0] write_port;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      write_en   <= 4'd0;
      write_last <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        write_en[s] <= take && tag_port[0][1] == s[1] && word[0] == s[0];
      end
      write_last <= tag_pop;
    end
  end

  always_ff @(posedge clk_mem) begin
    write_addr <= {tag_port[0][0], tag_slot[0], word[2:1]};
    write_data <= rword_data;
    write_port <= tag_port[0];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rb_a_addr[s]  = write_addr;
      rb_a_wdata[s] = write_data;
    end
  end

  assign rb_a_en = write_en;
  assign rb_a_we = 4'hF;
  assign rd_busy = tag_count != 3'd0 || write_last;

  // Fill pointers move on the edge that writes the last word, and only the link clears them.
  logic [3:0][5:0] fill_bin;
  logic [3:0][5:0] fill_gray;

  always_ff @(posedge clk_mem) begin
    for (int p = 0; p < 4; p++) begin
      if (link_clear_mem) begin
        fill_bin[p]  <= 6'd0;
        fill_gray[p] <= 6'd0;
      end else if (write_last && write_port == 2'(p)) begin
        fill_bin[p]  <= fill_bin[p] + 6'd1;
        fill_gray[p] <= to_gray(fill_bin[p] + 6'd1);
      end
    end
  end

  // core side, one arbiter per pair
  logic [1:0] odd_last;
  logic [3:0] read_pending;
  logic [1:0] pick_odd;
  logic [1:0][6:0] pick_row;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pick_odd[k] = rb_rd_valid[2 * k + 1] && (!rb_rd_valid[2 * k] || !odd_last[k]);
      pick_row[k] = pick_odd[k] ? rb_rd_row[2 * k + 1] : rb_rd_row[2 * k];
      rb_rd_ready[2 * k]     = rb_rd_valid[2 * k] && !pick_odd[k];
      rb_rd_ready[2 * k + 1] = pick_odd[k];

      rb_b_en[2 * k]       = rb_rd_valid[2 * k] || rb_rd_valid[2 * k + 1];
      rb_b_en[2 * k + 1]   = rb_b_en[2 * k];
      rb_b_addr[2 * k]     = {pick_odd[k], pick_row[k]};
      rb_b_addr[2 * k + 1] = rb_b_addr[2 * k];
      rb_b_wdata[2 * k]     = 32'd0;
      rb_b_wdata[2 * k + 1] = 32'd0;
    end
  end

  assign rb_b_we = 4'h0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      odd_last       <= 2'b00;
      read_pending   <= 4'd0;
      rb_rdata_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (rb_b_en[2 * k]) begin
          odd_last[k] <= pick_odd[k];
        end
      end
      read_pending   <= rb_rd_ready;
      rb_rdata_valid <= read_pending;
    end
  end

  // Read data is registered right at the macros with no logic in front, since their
  // clock-to-output leaves about 1 ns of the core period.
  logic [1:0][63:0] pair_data;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 2; k++) begin
      pair_data[k] <= {rb_b_rdata[2 * k + 1], rb_b_rdata[2 * k]};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rb_rdata[p] = pair_data[p / 2];
    end
  end

  // fill pointers on the core side
  logic [3:0][5:0] fill_gray_core;

  for (genvar p = 0; p < 4; p++) begin : g_fill_sync
    dmc_sync #(
      .WIDTH (6)
    ) fill_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (fill_gray[p]),
      .q     (fill_gray_core[p])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rb_fill_ptr <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rb_fill_ptr[p] <= link_run_core ? from_gray(fill_gray_core[p]) : 6'd0;
      end
    end
  end

endmodule

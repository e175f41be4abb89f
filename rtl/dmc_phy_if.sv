// PHY command, write-data and read-data registers
module dmc_phy_if (
  input  logic        clk,
  input  logic        rst_n,

  // command from the scheduler
  input  logic [3:0]  cmd,
  input  logic [1:0]  cmd_bank,
  input  logic [12:0] cmd_addr,

  // write words from the write buffer
  input  logic        wd_valid,
  input  logic [31:0] wd_data,
  input  logic [3:0]  wd_mask,

  // read words to the read buffer
  output logic        rword_valid,
  output logic [31:0] rword_data,

  // PHY
  output logic        phy_cke,
  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [31:0] phy_wdata,
  output logic [3:0]  phy_wmask,
  output logic        phy_wvalid,
  input  logic [31:0] phy_rdata,
  input  logic        phy_rvalid
);

  // Clock enable stays high from reset on, through initialization, so it is a constant.
  assign phy_cke = 1'b1;

  // command, reset to NOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_cs_n  <= 1'b0;
      phy_ras_n <= 1'b1;
      phy_cas_n <= 1'b1;
      phy_we_n  <= 1'b1;
      phy_ba    <= 2'd0;
      phy_addr  <= 13'd0;
    end else begin
      {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= cmd;
      phy_ba   <= cmd_bank;
      phy_addr <= cmd_addr;
    end
  end

  // write data, every lane masked while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_wvalid <= 1'b0;
      phy_wdata  <= 32'd0;
      phy_wmask  <= 4'hF;
    end else begin
      phy_wvalid <= wd_valid;
      phy_wdata  <= wd_data;
      phy_wmask  <= wd_valid ? wd_mask : 4'hF;
    end
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rword_valid <= 1'b0;
      rword_data  <= 32'd0;
    end else begin
      rword_valid <= phy_rvalid;
      rword_data  <= phy_rdata;
    end
  end

endmodule

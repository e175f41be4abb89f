// Interconnect master of one port, with its own reference memory and response scoreboard
`timescale 1ns/1ps

module port_master #(
  parameter int  PORT = 0,
  parameter real OUTPUT_DELAY = 2.9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        sweep,
  input  logic        stall_response,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_addr,
  output logic        req_write,
  output logic [1:0]  req_size,
  output logic [63:0] req_wdata,
  output logic [7:0]  req_wstrb,
  output logic        req_last,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_last,
  input  logic        rsp_write,
  input  logic        rsp_err,
  output integer      accepted,
  output integer      completed,
  output logic        sweep_done
);

  import modeswitch_pkg::*;

  localparam int QUEUE = 128;
  localparam int SWEEP_READS = 16;

  integer seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 8 + PORT;
  end

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // The port's region is rows 2048p and 2048p + 1, column high 0 to 7, all banks (2 KB). It is
  // kept small so that reads often return data written earlier in the run.
  logic [7:0] reference [0:8191];

  function automatic integer reference_index(input logic [31:0] address);
    return {address[14:13], address[10:7], address[6:0]};
  endfunction

  function automatic logic [31:0] region_address(input integer row, input integer column_high,
                                                 input integer offset);
    logic [31:0] address;
    address = 32'd0;
    address[25:24] = PORT;
    address[14:13] = row;
    address[10:7] = column_high;
    address[6:0] = offset;
    return address;
  endfunction

  initial begin
    for (int index = 0; index < 8192; index++) begin
      reference[index] = fresh_byte(region_address(index[12:11], index[10:7], index[6:0]));
    end
  end

  // Expected responses, in acceptance order
  logic        expect_write [0:QUEUE-1];
  integer      expect_beats [0:QUEUE-1];
  logic [31:0] expect_address [0:QUEUE-1];
  logic [63:0] expect_data [0:QUEUE*16-1];
  integer      head = 0;
  integer      tail = 0;
  integer      count = 0;
  integer      response_beat = 0;

  // Current request
  logic        active = 1'b0;
  logic [31:0] request_address;
  logic        request_write;
  logic [1:0]  request_size;
  integer      request_beats;
  integer      beat = 0;
  integer      gap = 0;
  integer      stall = 0;
  integer      sweep_index = 0;
  logic [63:0] beat_data [0:15];
  logic [7:0]  beat_strobe [0:15];

  task automatic new_request();
    integer bytes;

    if (sweep) begin
      request_write = 1'b0;
      request_size = 2'd3;
      request_address = region_address(sweep_index / 8, sweep_index % 8, 0);
      sweep_index = sweep_index + 1;
    end else begin
      request_write = random_range(0, 1);
      request_size = random_range(0, 3);
      bytes = 16 << request_size;
      request_address = region_address(random_range(0, 1), random_range(0, 7),
                                       random_range(0, 127) & ~(bytes - 1));
    end
    request_beats = request_write ? (16 << request_size) / 8 : 1;
    for (int index = 0; index < 16; index++) begin
      beat_data[index] = {$random(seed), $random(seed)};
      beat_strobe[index] = random_range(0, 3) == 0 ? random_range(0, 255) : 8'hff;
    end
    active = 1'b1;
    beat = 0;
  endtask

  task automatic record_request();
    integer bytes;
    integer index;
    logic [63:0] word;

    if (count == QUEUE) begin
      fail("ORDER", $sformatf("port %0d has more than %0d requests outstanding", PORT, QUEUE));
      return;
    end
    bytes = 16 << request_size;
    expect_write[tail] = request_write;
    expect_beats[tail] = request_write ? 1 : bytes / 8;
    expect_address[tail] = request_address;
    if (!request_write) begin
      for (int response = 0; response < bytes / 8; response++) begin
        for (int lane = 0; lane < 8; lane++) begin
          word[8 * lane +: 8] = reference[reference_index(request_address + 8 * response + lane)];
        end
        expect_data[tail * 16 + response] = word;
      end
    end
    tail = (tail + 1) % QUEUE;
    count = count + 1;
    accepted = accepted + 1;
  endtask

  task automatic record_write_beat();
    for (int lane = 0; lane < 8; lane++) begin
      if (beat_strobe[beat][lane]) begin
        reference[reference_index(request_address + 8 * beat + lane)] = beat_data[beat][8 * lane +: 8];
      end
    end
  endtask

  function automatic string kind_name(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic check_response();
    logic [63:0] data;

    if (count == 0) begin
      fail("ORDER", $sformatf("port %0d response beat with no request outstanding", PORT));
      return;
    end
    data = expect_write[head] ? 64'd0 : expect_data[head * 16 + response_beat];
    if (rsp_err !== 1'b0 || rsp_write !== expect_write[head]
        || rsp_last !== (response_beat == expect_beats[head] - 1) || rsp_rdata !== data) begin
      fail("ORDER", $sformatf("port %0d, %0s of 0x%h, beat %0d: got write %b err %b last %b data %h, expected %h",
                              PORT, kind_name(expect_write[head]), expect_address[head],
                              response_beat, rsp_write, rsp_err, rsp_last, rsp_rdata, data));
    end
    if (response_beat == expect_beats[head] - 1 || rsp_last === 1'b1) begin
      response_beat = 0;
      head = (head + 1) % QUEUE;
      count = count - 1;
      completed = completed + 1;
    end else begin
      response_beat = response_beat + 1;
    end
  endtask

  // An offered response beat must stay as it is until it is taken
  logic        held = 1'b0;
  logic [66:0] held_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held = 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      if (held && (rsp_valid !== 1'b1 || {rsp_rdata, rsp_last, rsp_write, rsp_err} !== held_beat)) begin
        fail("HOLD", $sformatf("port %0d changed or withdrew an offered response beat", PORT));
      end
      if (rsp_valid === 1'b1 && rsp_ready) check_response();
      held = rsp_valid === 1'b1 && !rsp_ready;
      held_beat = {rsp_rdata, rsp_last, rsp_write, rsp_err};
      rsp_ready <= #(OUTPUT_DELAY) !stall_response && random_range(0, 7) != 0;
    end
  end

  // Requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= #(OUTPUT_DELAY) 1'b0;
      req_addr <= #(OUTPUT_DELAY) 32'd0;
      req_write <= #(OUTPUT_DELAY) 1'b0;
      req_size <= #(OUTPUT_DELAY) 2'd0;
      req_wdata <= #(OUTPUT_DELAY) 64'd0;
      req_wstrb <= #(OUTPUT_DELAY) 8'd0;
      req_last <= #(OUTPUT_DELAY) 1'b0;
    end else begin
      if (req_valid && req_ready === 1'b1) begin
        if (beat == 0) record_request();
        if (request_write) record_write_beat();
        if (beat == request_beats - 1) begin
          active = 1'b0;
          gap = random_range(0, 3) == 0 ? random_range(1, 12) : 0;
        end else begin
          beat = beat + 1;
          stall = random_range(0, 5) == 0 ? random_range(1, 6) : 0;
        end
      end

      if (!active && gap > 0) begin
        gap = gap - 1;
      end else if (!active && sweep && sweep_index < SWEEP_READS) begin
        new_request();
      end else if (!active && enable && !sweep) begin
        new_request();
      end

      if (active && stall > 0) begin
        stall = stall - 1;
        req_valid <= #(OUTPUT_DELAY) 1'b0;
      end else if (active) begin
        req_valid <= #(OUTPUT_DELAY) 1'b1;
        req_addr <= #(OUTPUT_DELAY) request_address;
        req_write <= #(OUTPUT_DELAY) request_write;
        req_size <= #(OUTPUT_DELAY) request_size;
        req_wdata <= #(OUTPUT_DELAY) request_write ? beat_data[beat] : 64'd0;
        req_wstrb <= #(OUTPUT_DELAY) request_write ? beat_strobe[beat] : 8'd0;
        req_last <= #(OUTPUT_DELAY) beat == request_beats - 1;
      end else begin
        req_valid <= #(OUTPUT_DELAY) 1'b0;
      end
    end
  end

  initial begin
    accepted = 0;
    completed = 0;
  end

  assign sweep_done = sweep && sweep_index == SWEEP_READS && !active && count == 0;

endmodule

// Interconnect master of one request port, with its response monitor and scoreboard.
// Beats are driven and the design's outputs sampled at the falling edge of the interconnect
// clock, so a transfer at a rising edge is seen at the next falling one. Requests are framed
// as the port must frame them, and every response is checked in order against the expected
// DRAM image and, for runs taken from the reference model, against its expected responses.
module port_agent #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        safe_active,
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
  input  logic        rsp_err
);
  import dmc_tb_pkg::*;

  localparam int QUIET_CLOCKS = 32;
  localparam int SWITCH_QUIET_CLOCKS = 28;
  // The memory reset reaches the ports as synchronized data, so ready falls at a rising edge, at
  // the latest the fourth after rst_mem_n falls. A beat taken up to that edge belongs to a request
  // that is answered like one outstanding at the reset.
  localparam int MEMORY_RESET_EDGES = 4;
  localparam int VECTOR_LINES = 4096;

  typedef enum logic [1:0] {IDLE, WRITE_DATA, DISCARD} frame_state_t;

  // Settings of the run
  int              ready_percent = 100;
  bit              hold_response = 1'b0;
  bit              hold_next_offer = 1'b0;
  bit              offer_held = 1'b0;
  bit              use_vectors = 1'b0;
  bit              auto_traffic = 1'b0;
  bit              stream_reads = 1'b0;
  int              error_percent = 0;
  longint unsigned response_timeout_ns = 250_000;
  int unsigned     random_state = 32'h1234_5678 + PORT;
  logic [31:0]     stream_address = '0;
  logic [1:0]      stream_size = 2'd2;

  // Driver
  beat_t           send_queue [$];
  beat_t           current = '0;
  bit              loaded = 1'b0;
  bit              presenting = 1'b0;
  int              gap_left = 0;
  bit              ready_seen = 1'b0;
  realtime         last_beat_time = 0;
  realtime         ready_fall_time = 0;
  realtime         rise_time = 0;
  realtime         fall_time = 0;

  // Monitor and scoreboard
  request_t        outstanding [$];
  response_t       expected [$];
  frame_state_t    frame_state = IDLE;
  int unsigned     next_id = 0;
  bit              offered = 1'b0;
  response_t       offer = '0;
  bit              rsp_ready_driven = 1'b0;

  // Boundary checks
  int              quiet_left = 0;
  bit              armed = 1'b0;
  bit              core_reset_seen = 1'b0;
  int              clocks_since_core_release = 1000;
  int              memory_reset_edges = MEMORY_RESET_EDGES + 1;

  // Counters for the run
  int              accepted_requests = 0;
  int              completed_requests = 0;
  int              error_responses = 0;
  int              config_responses = 0;
  int              reset_error_beats = 0;
  int              response_beats = 0;

  // Clock numbers of response beats and of the last framed request, for cycle counts across ports
  int unsigned     clock_count = 0;
  bit              log_beats = 1'b0;
  int unsigned     beat_clocks [$];
  int unsigned     config_latency = 0;

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_write = 1'b0;
    req_size = '0;
    req_wdata = '0;
    req_wstrb = '0;
    req_last = 1'b0;
    rsp_ready = 1'b0;
  end

  function automatic string where();
    return $sformatf("port %0d", PORT);
  endfunction

  // Stimulus
  function automatic void push_beat(beat_t beat);
    send_queue.push_back(beat);
  endfunction

  function automatic void push_read(logic [31:0] addr, logic [1:0] size, int gap = 0);
    beat_t beat = '0;
    beat.gap = 8'(gap);
    beat.addr = addr;
    beat.size = size;
    beat.last = 1'b1;
    send_queue.push_back(beat);
  endfunction

  function automatic void push_write(logic [31:0] addr, logic [1:0] size, int gap = 0, bit sparse = 1'b0,
                                     int stall_beat = -1, int stall = 0, logic [7:0] strobe = 8'hFF);
    int beats = request_bytes(size) / 8;
    for (int number = 0; number < beats; number++) begin
      beat_t beat = '0;
      beat.gap = 8'(number == 0 ? gap : number == stall_beat ? stall : 0);
      beat.write = 1'b1;
      beat.last = number == beats - 1;
      beat.size = size;
      beat.addr = addr;
      beat.wdata = {next_random(random_state), next_random(random_state)};
      beat.wstrb = sparse ? random_strobe() : strobe;
      send_queue.push_back(beat);
    end
  endfunction

  function automatic logic [7:0] random_strobe();
    int unsigned roll = next_random(random_state) % 100;
    if (roll < 55)
      return 8'hFF;
    if (roll < 65)
      return 8'h00;
    if (roll < 80)
      return 8'h0F << (4 * (roll % 2));
    return 8'(next_random(random_state));
  endfunction

  function automatic void push_random_request();
    int unsigned roll = next_random(random_state);
    logic [1:0] size = 2'(roll);
    int bytes = request_bytes(size);
    logic [31:0] addr = (32'(PORT) << 24) + (next_random(random_state) % 32'h10000) / bytes * bytes;
    int gap = (roll >> 8) % 8 == 0 ? (roll >> 12) % 10 : 0;
    if (error_percent > 0 && (roll >> 16) % 100 < error_percent)
      addr = (roll >> 24) % 2 ? addr + 8 : addr | 32'h0800_0000;
    if ((roll >> 4) % 2)
      push_read(addr, size, gap);
    else
      push_write(addr, size, gap, 1'b1, (roll >> 20) % 4 == 0 ? 1 + (roll >> 22) % (bytes / 8 - 1) : -1, 1 + (roll >> 25) % 30);
  endfunction

  // Vectors of the reference model
  function automatic int load_vectors(string run);
    logic [119:0] request_lines [VECTOR_LINES];
    logic [67:0]  response_lines [VECTOR_LINES];
    string request_file = $sformatf("tb/vectors/%s_p%0d_req.hex", run, PORT);
    string response_file = $sformatf("tb/vectors/%s_p%0d_rsp.hex", run, PORT);
    int count = 0;
    for (int line = 0; line < VECTOR_LINES; line++) begin
      request_lines[line] = {8'h00, 4'h8, 108'h0};
      response_lines[line] = {4'h8, 64'h0};
    end
    $readmemh(request_file, request_lines);
    $readmemh(response_file, response_lines);

    for (int line = 0; line < VECTOR_LINES && !request_lines[line][111]; line++) begin
      beat_t beat = '0;
      beat.gap = request_lines[line][119:112];
      beat.last = request_lines[line][108];
      beat.write = request_lines[line][109];
      beat.size = request_lines[line][105:104];
      beat.addr = request_lines[line][103:72];
      beat.wstrb = request_lines[line][71:64];
      beat.wdata = request_lines[line][63:0];
      send_queue.push_back(beat);
      count++;
    end
    for (int line = 0; line < VECTOR_LINES && !response_lines[line][67]; line++)
      expected.push_back('{last: response_lines[line][64], write: response_lines[line][65], err: response_lines[line][66],
                           rdata: response_lines[line][63:0]});
    if (count == 0 || expected.size() == 0)
      fail($sformatf("%s: no vectors in %s or %s", where(), request_file, response_file));
    use_vectors = 1'b1;
    return count;
  endfunction

  // Framing of accepted beats
  function automatic void accept_beat(beat_t beat);
    request_t request;
    if (beat.last)
      last_beat_time = rise_time;
    case (frame_state)
      IDLE: begin
        request = '0;
        request.id = next_id++;
        request.addr = beat.addr;
        request.write = beat.write;
        request.size = beat.size;
        request.accepted_ns = longint'($time);
        if (!rst_mem_n && memory_reset_edges > MEMORY_RESET_EDGES)
          fail($sformatf("%s: request 0x%h accepted %0d core edges after the memory reset was asserted", where(),
                         beat.addr, memory_reset_edges));
        request.may_fail = !rst_mem_n || memory_reset_edges <= MEMORY_RESET_EDGES;
        request.framed_clock = clock_count;
        if (!beat.write) begin
          request.framed = 1'b1;
          request.framing_ok = beat.last;
          request.kind = beat.last ? classify(PORT, beat.addr, 1'b0, beat.size) : REQUEST_ERROR;
          if (!beat.last)
            frame_state = DISCARD;
        end else begin
          request.wdata[0] = beat.wdata;
          request.wstrb[0] = beat.wstrb;
          request.beats_in = 1;
          request.kind = REQUEST_ERROR;
          if (beat.last)
            request.framed = 1'b1;
          else
            frame_state = WRITE_DATA;
        end
        outstanding.push_back(request);
        accepted_requests++;
      end

      WRITE_DATA: begin
        request = outstanding[outstanding.size() - 1];
        if (request.beats_in < 16) begin
          request.wdata[request.beats_in] = beat.wdata;
          request.wstrb[request.beats_in] = beat.wstrb;
        end
        if (request.beats_in < 63)
          request.beats_in++;
        if (beat.last) begin
          request.framed = 1'b1;
          request.framed_clock = clock_count;
          request.framing_ok = request.beats_in == request_bytes(request.size) / 8;
          request.kind = request.framing_ok ? classify(PORT, request.addr, 1'b1, request.size) : REQUEST_ERROR;
          frame_state = IDLE;
          if (request.kind == REQUEST_DRAM)
            for (int number = 0; number < request.beats_in; number++)
              for (int lane = 0; lane < 8; lane++)
                if (request.wstrb[number][lane])
                  last_writer[(request.addr + 8 * number + lane) & 32'h03FF_FFFF] = request.id;
        end
        outstanding[outstanding.size() - 1] = request;
      end

      DISCARD: begin
        if (beat.last)
          frame_state = IDLE;
      end

      default: ;
    endcase
  endfunction

  function automatic string describe(request_t request);
    string direction = "read";
    if (request.write)
      direction = "write";
    return $sformatf("%s %0d-byte %s at 0x%h (request %0d)", where(), request_bytes(request.size), direction,
                     request.addr, request.id);
  endfunction

  // Scoreboard
  function automatic void check_response(response_t beat);
    request_t  request;
    response_t reference;
    int        count;
    bit        compare_reference;

    if (outstanding.size() == 0)
      fail($sformatf("%s: response beat (last %b write %b err %b data 0x%h) with no request outstanding",
                     where(), beat.last, beat.write, beat.err, beat.rdata));
    request = outstanding[0];
    response_beats++;
    if (log_beats)
      beat_clocks.push_back(clock_count);
    compare_reference = use_vectors && !request.may_fail;
    if (use_vectors) begin
      if (expected.size() == 0)
        fail($sformatf("%s: more response beats than the reference model expects", where()));
      reference = expected.pop_front();
    end

    if (!request.write) begin
      count = request_bytes(request.size) / 8;
      if (beat.write)
        fail($sformatf("%s: read answered with rsp_write set", describe(request)));
      if (beat.last != (request.beats_out == count - 1))
        fail($sformatf("%s: rsp_last %b on beat %0d of %0d", describe(request), beat.last, request.beats_out, count));
      if (request.kind != REQUEST_DRAM) begin
        if (!beat.err || beat.rdata != 0)
          fail($sformatf("%s: expected an error beat, got err %b data 0x%h", describe(request), beat.err, beat.rdata));
      end else if (beat.err) begin
        if (!request.may_fail)
          fail($sformatf("%s: unexpected error on beat %0d", describe(request), request.beats_out));
        if (beat.rdata != 0)
          fail($sformatf("%s: error beat with data 0x%h", describe(request), beat.rdata));
        request.err_seen = 1'b1;
        reset_error_beats++;
      end else begin
        if (request.err_seen)
          fail($sformatf("%s: data beat %0d after an error beat", describe(request), request.beats_out));
        for (int lane = 0; lane < 8; lane++) begin
          int unsigned address = request.addr + 8 * request.beats_out + lane;
          logic [8:0] known = shadow_byte(address);
          if (!known[8] && beat.rdata[8*lane +: 8] != known[7:0])
            fail($sformatf("%s: beat %0d byte 0x%h read 0x%h, expected 0x%h", describe(request), request.beats_out,
                           address, beat.rdata[8*lane +: 8], known[7:0]));
          if (use_vectors && !known[8] && reference.rdata[8*lane +: 8] != known[7:0])
            fail($sformatf("%s: the reference model expects 0x%h at 0x%h, the testbench 0x%h", describe(request),
                           reference.rdata[8*lane +: 8], address, known[7:0]));
        end
      end
      if (compare_reference && beat != reference)
        fail($sformatf("%s: beat %0d is {last %b write %b err %b 0x%h}, the reference model expects {last %b write %b err %b 0x%h}",
                       describe(request), request.beats_out, beat.last, beat.write, beat.err, beat.rdata,
                       reference.last, reference.write, reference.err, reference.rdata));
      request.beats_out++;
      outstanding[0] = request;
      if (beat.last) begin
        void'(outstanding.pop_front());
        completed_requests++;
      end
      if (beat.err)
        error_responses++;
      return;
    end

    if (!beat.write || !beat.last || beat.rdata != 0)
      fail($sformatf("%s: write response must be one beat with rsp_write and rsp_last and no data, got write %b last %b data 0x%h",
                     describe(request), beat.write, beat.last, beat.rdata));
    if (!request.framed)
      fail($sformatf("%s: answered before its last beat was accepted", describe(request)));
    if (request.kind == REQUEST_ERROR && !beat.err)
      fail($sformatf("%s: expected an error response", describe(request)));
    if (request.must_fail && !beat.err)
      fail($sformatf("%s: answered OK although a memory reset cut its beats", describe(request)));
    if (request.kind != REQUEST_ERROR && !request.may_fail && beat.err)
      fail($sformatf("%s: unexpected error response", describe(request)));
    if (request.complete_at_reset && beat.err)
      fail($sformatf("%s: answered {last %b write %b err %b} in interconnect clock %0d, an error although complete in the DRAM before the memory reset",
                     describe(request), beat.last, beat.write, beat.err, clock_count));
    if (compare_reference && beat != reference)
      fail($sformatf("%s: response {err %b} differs from the reference model's {err %b}", describe(request), beat.err, reference.err));

    if (request.kind == REQUEST_DRAM) begin
      for (int number = 0; number < request.beats_in && number < 16; number++)
        for (int lane = 0; lane < 8; lane++)
          if (request.wstrb[number][lane]) begin
            int unsigned address = (request.addr + 8 * number + lane) & 32'h03FF_FFFF;
            logic [7:0] value = request.wdata[number][8*lane +: 8];
            if (beat.err) begin
              shadow_forget(address);
            end else begin
              shadow_write(address, value);
              if (last_writer.exists(address) && last_writer[address] == request.id && dram_read_byte(address) != value)
                fail($sformatf("%s: answered OK but the DRAM holds 0x%h at 0x%h, not 0x%h", describe(request),
                               dram_read_byte(address), address, value));
            end
          end
      if (beat.err)
        reset_error_beats++;
    end
    if (request.kind == REQUEST_CONFIG && !beat.err) begin
      config_responses++;
      config_latency = clock_count - request.framed_clock;
    end
    if (beat.err)
      error_responses++;
    void'(outstanding.pop_front());
    completed_requests++;
  endfunction

  // Resets
  function automatic void drop_request(request_t request);
    int bytes;
    if (!request.write || request.kind != REQUEST_DRAM && request.framed)
      return;
    if (!request.framed && classify(PORT, request.addr, 1'b1, request.size) != REQUEST_DRAM)
      return;
    bytes = request_bytes(request.size);
    for (int offset = 0; offset < bytes; offset += 32) begin
      dropped_burst_t burst = '0;
      burst.block = 26'(request.addr + offset);
      burst.may_be_written = request.framed;
      for (int index = 0; index < 32 && offset + index < bytes; index++) begin
        int number = (offset + index) / 8;
        int lane = (offset + index) % 8;
        if (number < request.beats_in && request.wstrb[number][lane]) begin
          burst.strobes[index] = 1'b1;
          burst.previous[index] = shadow_byte(request.addr + offset + index);
          burst.written[index] = request.wdata[number][8*lane +: 8];
        end
      end
      dropped_bursts.push_back(burst);
    end
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    foreach (outstanding[index])
      drop_request(outstanding[index]);
    outstanding.delete();
    send_queue.delete();
    frame_state = IDLE;
    loaded = 1'b0;
    presenting = 1'b0;
    gap_left = 0;
    ready_seen = 1'b0;
    offered = 1'b0;
    offer_held = 1'b0;
    req_valid = 1'b0;
  end

  always @(posedge rst_core_n)
    clocks_since_core_release = 0;

  // A write whose data has been in the DRAM for 300 ns at a memory reset was complete, since its
  // tWR and the completion's crossing to the core take far less. A write without an enabled byte
  // leaves nothing to compare, so it never counts as complete and may get either answer.
  function automatic bit in_dram(request_t request);
    bit compared = 1'b0;
    if (!request.write || !request.framed || request.kind != REQUEST_DRAM || $realtime - dram_write_ns < 300.0)
      return 1'b0;
    for (int number = 0; number < request.beats_in && number < 16; number++)
      for (int lane = 0; lane < 8; lane++)
        if (request.wstrb[number][lane]) begin
          if (dram_read_byte(request.addr + 8 * number + lane) != request.wdata[number][8*lane +: 8])
            return 1'b0;
          compared = 1'b1;
        end
    return compared;
  endfunction

  always @(negedge rst_mem_n) begin
    foreach (outstanding[index]) begin
      outstanding[index].may_fail = 1'b1;
      outstanding[index].complete_at_reset = in_dram(outstanding[index]);
      if (outstanding[index].write && !outstanding[index].framed)
        outstanding[index].must_fail = 1'b1;
    end
    memory_reset_edges = 0;
  end

  always @(posedge safe_active or negedge safe_active)
    quiet_left = SWITCH_QUIET_CLOCKS;

  // A ready that falls between the falling and the rising edge of the clock was cleared by a reset,
  // and the rising edge saw it low
  always @(negedge req_ready)
    ready_fall_time = $realtime;

  always @(posedge clk) begin
    rise_time = $realtime;
    if (memory_reset_edges <= MEMORY_RESET_EDGES)
      memory_reset_edges++;
  end

  // One interconnect clock
  always @(negedge clk) begin
    response_t sampled;
    bit        valid_now;

    clock_count++;
    if (ready_fall_time > fall_time && ready_fall_time < rise_time)
      ready_seen = 1'b0;
    fall_time = $realtime;

    // The outputs count once the power-on reset has reached them, as for the PHY. Before that
    // reset is asserted the pin is already high and every output holds its random start value.
    if (!armed && core_reset_seen && rst_core_n && !req_ready && !rsp_valid)
      armed = 1'b1;

    if (!rst_core_n || !armed) begin
      if (armed && (req_ready || rsp_valid || rsp_rdata != 0 || rsp_last || rsp_write || rsp_err))
        fail($sformatf("%s: outputs not at their reset values during the core reset, ready %b rsp_valid %b rdata 0x%h last %b write %b err %b",
                       where(), req_ready, rsp_valid, rsp_rdata, rsp_last, rsp_write, rsp_err));
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
      rsp_ready_driven = 1'b0;
    end else begin
      if (clocks_since_core_release < 1000)
        clocks_since_core_release++;

      // transfers at the last rising edge
      if (presenting && ready_seen) begin
        accept_beat(current);
        presenting = 1'b0;
        loaded = 1'b0;
      end
      if (offered && rsp_ready_driven)
        check_response(offer);

      // design outputs for the next rising edge
      valid_now = rsp_valid;
      sampled = '{last: rsp_last, write: rsp_write, err: rsp_err, rdata: rsp_rdata};
      if (offered && !rsp_ready_driven && (!valid_now || sampled != offer))
        fail($sformatf("%s: response beat withdrawn or changed while rsp_ready was low", where()));
      offered = valid_now;
      offer = sampled;

      if (quiet_left > 0) begin
        quiet_left--;
        if (req_ready || valid_now)
          fail($sformatf("%s: ready %b or rsp_valid %b within %0d clocks of a change of safe_active_core",
                         where(), req_ready, valid_now, SWITCH_QUIET_CLOCKS));
      end
      if (req_ready && clocks_since_core_release <= QUIET_CLOCKS)
        fail($sformatf("%s: ready rose %0d clocks after the core reset ended, the boundary stays quiet for %0d",
                       where(), clocks_since_core_release, QUIET_CLOCKS));
      if (req_ready && !rst_mem_n && memory_reset_edges >= MEMORY_RESET_EDGES)
        fail($sformatf("%s: ready still high %0d core edges after the memory reset was asserted", where(),
                       memory_reset_edges));
      ready_seen = req_ready;

      // traffic of its own
      if (auto_traffic && send_queue.size() < 4) begin
        if (stream_reads) begin
          push_read(stream_address, stream_size);
          stream_address += request_bytes(stream_size);
        end else begin
          push_random_request();
        end
      end

      // next request beat
      if (!presenting && !loaded && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        loaded = 1'b1;
        gap_left = current.gap;
      end
      if (loaded && !presenting) begin
        if (gap_left > 0)
          gap_left--;
        else
          presenting = 1'b1;
      end
      req_valid <= presenting;
      if (presenting) begin
        req_addr <= current.addr;
        req_write <= current.write;
        req_size <= current.size;
        req_wdata <= current.wdata;
        req_wstrb <= current.wstrb;
        req_last <= current.last;
      end

      // response backpressure
      if (hold_next_offer && valid_now) begin
        hold_next_offer = 1'b0;
        hold_response = 1'b1;
        offer_held = 1'b1;
      end
      rsp_ready_driven = !hold_response && next_random(random_state) % 100 < ready_percent;
      rsp_ready <= rsp_ready_driven;

      if (outstanding.size() > 0 && longint'($time) - outstanding[0].accepted_ns > response_timeout_ns)
        fail($sformatf("%s: no response within %0d us, %0d beats answered so far", describe(outstanding[0]),
                       response_timeout_ns / 1000, outstanding[0].beats_out));
    end
  end

  function automatic bit drained();
    return send_queue.size() == 0 && !loaded && !presenting && outstanding.size() == 0 && frame_state == IDLE;
  endfunction

endmodule

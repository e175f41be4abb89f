// Request port of the controller
//
// Beats enter a two-entry skid buffer and are framed into requests in order. A DRAM request takes
// its buffer slots at its first beat and waits in the request queue until the arbiter grants it,
// while error requests and configuration packets take no slots. Responses leave in request order
// through a short pipeline that reads the read buffer, then through a two-entry output skid buffer,
// so every port output comes from a flop. When the link clears, every request not yet complete is
// answered with an error.
module dmc_port
  import dmc_pkg::*;
#(
  parameter int PORT        = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // request channel
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  input  logic        req_write,
  input  logic [1:0]  req_size,
  input  logic [63:0] req_wdata,
  input  logic [7:0]  req_wstrb,
  input  logic        req_last,

  // response channel
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_rdata,
  output logic        rsp_last,
  output logic        rsp_write,
  output logic        rsp_err,

  // boundary and link
  input  logic        hold_core,
  output logic        quiet_done,
  input  logic        link_run_core,
  input  logic        link_clear_core,
  input  logic        mem_reset_core_n,
  input  logic        replay_done,

  // write buffer
  output logic        wb_wr_valid,
  output logic [6:0]  wb_wr_row,
  output logic [63:0] wb_wr_data,
  input  logic        wb_wr_ready,
  input  logic [5:0]  wb_done_ptr,

  // read buffer
  output logic        rb_rd_valid,
  output logic [6:0]  rb_rd_row,
  input  logic        rb_rd_ready,
  input  logic        rb_rdata_valid,
  input  logic [63:0] rb_rdata,
  input  logic [5:0]  rb_fill_ptr,

  // head request offered to the arbiter and the pattern generator
  output logic        offer_valid,
  output logic [1:0]  offer_kind,
  output logic [2:0]  offer_bursts,
  output logic [1:0]  offer_bank,
  output logic [12:0] offer_row,
  output logic [5:0]  offer_column,
  output logic [4:0]  offer_slot,
  output logic        offer_more_next,
  input  logic        grant_take,

  // write masks, addressed one clock ahead
  input  logic        mask_follow,
  input  logic [4:0]  mask_slot,
  output logic [31:0] mask_data,

  // configuration packets, port 0 only
  output logic        cfg_beat_valid,
  output logic        cfg_beat_first,
  output logic [1:0]  cfg_beat_index,
  output logic [63:0] cfg_beat_data,
  output logic [7:0]  cfg_beat_strb,
  output logic        cfg_commit,
  output logic        cfg_abort,
  output logic        cfg_release,
  input  logic        cfg_idle,
  input  logic        cfg_ready,
  input  logic        cfg_done,
  input  logic [1:0]  cfg_entries
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH);

  // Slots free at completion, so while the responses are held every queued write can complete,
  // four slots each, before the first is released. The completed counts therefore reach four times
  // the queue depth, more than the ring's 32 slots.
  localparam int COMPLETED_WIDTH = $clog2(4 * QUEUE_DEPTH + 1);

  // The address checks of a first beat are made as it enters the skid buffer and travel with it.
  typedef struct packed {
    logic [31:0] addr;
    logic        write;
    logic [1:0]  size;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic        last;
    logic        aligned;
    logic        dram_hit;
    logic        setting_hit;
  } beat_t;

  // address holds addr[25:4]
  typedef struct packed {
    logic        write;
    logic        setting;
    logic [1:0]  size;
    logic [21:0] address;
  } request_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        write;
    logic        err;
  } response_t;

  localparam logic [1:0] MODE_WRITE   = 2'd0;
  localparam logic [1:0] MODE_SETTING = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  function automatic logic [2:0] bursts_of(input logic [1:0] size);
    bursts_of = {size == 2'd3, size == 2'd2, !size[1]};
  endfunction

  function automatic logic [4:0] beats_of(input logic [1:0] size);
    beats_of = 5'd2 << size;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Input skid buffer

  beat_t      incoming;
  logic       incoming_aligned;
  beat_t      head;
  beat_t      skid [2];
  logic [1:0] skid_stale;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       head_full;
  logic       head_stale;
  logic       accept;
  logic       consume;
  logic       port_open;

  assign incoming.addr = req_addr;
  assign incoming.write = req_write;
  assign incoming.size = req_size;
  assign incoming.wdata = req_wdata;
  assign incoming.wstrb = req_wstrb;
  assign incoming.last = req_last;
  assign incoming.aligned = incoming_aligned;
  assign incoming.dram_hit = !req_addr[31] && req_addr[30:26] == 5'd0;
  assign incoming.setting_hit = PORT == 0 && req_addr[31] && req_addr[30:5] == 26'd0 && req_write && !req_size[1];

  always_comb begin
    case (req_size)
      2'd0: incoming_aligned = req_addr[3:0] == 4'd0;
      2'd1: incoming_aligned = req_addr[4:0] == 5'd0;
      2'd2: incoming_aligned = req_addr[5:0] == 6'd0;
      default: incoming_aligned = req_addr[6:0] == 7'd0;
    endcase
  end

  assign accept = req_valid && req_ready;
  assign port_open = !hold_core && link_run_core && replay_done;
  assign head = skid[read_pointer];
  assign head_full = skid_count != 2'd0;
  assign head_stale = skid_stale[read_pointer];
  assign skid_count_next = skid_count + 2'(accept) - 2'(consume);

  // A beat that was taken before the link cleared belongs to a request that must fail. The link is
  // never running while it clears, so the decode below only looks at link_run_core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_count <= 2'd0;
      skid_stale <= 2'b00;
    end else begin
      skid_count <= skid_count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (consume) begin
        read_pointer <= !read_pointer;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (accept && write_pointer == 1'(entry)) begin
          skid_stale[entry] <= !link_run_core || link_clear_core;
        end else if (link_clear_core) begin
          skid_stale[entry] <= 1'b1;
        end
      end
    end
  end

  // Ready falls on the synchronized memory reset, a clock ahead of the link's run flag. Beats taken
  // before that fail with the other outstanding requests when the link clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= port_open && mem_reset_core_n && skid_count_next != 2'd2;
    end
  end

  // The entry at the write pointer is free unless both are full, so it samples the inputs every
  // clock and req_valid only moves the pointer.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid[write_pointer] <= incoming;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Framing

  logic                   in_request;
  logic [1:0]             receive_mode;
  logic [3:0]             receive_left;
  logic [INDEX_WIDTH-1:0] receive_entry;
  logic [2:0]             receive_bursts;
  logic [6:0]             receive_row;
  logic [1:0]             receive_index;

  logic [4:0]             write_alloc;
  logic [4:0]             write_grant_slot;
  logic [4:0]             read_grant_slot;
  logic [5:0]             write_used;
  logic [5:0]             read_used;
  logic [2:0]             read_room;
  logic [2:0]             write_room;
  logic [COUNT_WIDTH-1:0] count;
  logic [INDEX_WIDTH-1:0] tail;
  logic                   stage_lands;
  logic                   stage_fill;
  logic [7:0]             stage_strobe;

  // first beat checks
  logic [2:0] head_bursts;
  logic       aligned;
  logic       link_ok;
  logic       dram_hit;
  logic       setting_hit;
  logic       well_formed;
  logic       open_read;
  logic       open_write;
  logic       open_setting;
  logic       open_error;
  logic       room_ok;
  logic       stage_free;
  logic       first_ready;
  logic [6:0] first_row;

  assign head_bursts = bursts_of(head.size);

  assign link_ok = !head_stale && link_run_core;
  assign aligned = head.aligned;
  assign dram_hit = head.dram_hit;
  assign setting_hit = head.setting_hit;
  assign well_formed = link_ok && aligned && (dram_hit || setting_hit);
  assign open_read = well_formed && !head.write && head.last;
  assign open_write = well_formed && dram_hit && head.write && !head.last;
  assign open_setting = well_formed && setting_hit && !head.last;
  assign open_error = !open_read && !open_write && !open_setting;

  assign read_room = {read_used <= 6'd28, read_used <= 6'd30, read_used <= 6'd31};
  assign write_room = {write_used <= 6'd28, write_used <= 6'd30, write_used <= 6'd31};

  always_comb begin
    case (head.size)
      2'd3: room_ok = open_read ? read_room[2] : write_room[2];
      2'd2: room_ok = open_read ? read_room[1] : write_room[1];
      default: room_ok = open_read ? read_room[0] : write_room[0];
    endcase
  end

  assign stage_free = !wb_wr_valid || wb_wr_ready;

  always_comb begin
    first_ready = count != FULL_COUNT;
    if (open_read) begin
      first_ready = first_ready && room_ok;
    end else if (open_write) begin
      first_ready = first_ready && room_ok && stage_free;
    end else if (open_setting) begin
      first_ready = first_ready && cfg_idle;
    end
  end

  assign first_row = {write_alloc, head.size == 2'd0 && head.addr[4], 1'b0};

  // later beats
  logic discard_beat;
  logic final_beat;
  logic store_beat;
  logic next_ready;

  assign discard_beat = receive_mode == MODE_DISCARD;
  assign final_beat = receive_left == 4'd1;
  assign store_beat = !discard_beat && head.last == final_beat;
  assign next_ready = receive_mode != MODE_WRITE || stage_free;

  assign consume = head_full && (in_request ? next_ready : first_ready);

  // actions
  logic alloc;
  logic alloc_read;
  logic alloc_write;
  logic alloc_setting;
  logic store_write;
  logic store_setting;
  logic frame_error;
  logic rollback;
  logic stage_load;

  assign alloc = consume && !in_request;
  assign alloc_read = alloc && open_read;
  assign alloc_write = alloc && open_write;
  assign alloc_setting = alloc && open_setting;
  assign store_write = consume && in_request && receive_mode == MODE_WRITE && store_beat;
  assign store_setting = consume && in_request && receive_mode == MODE_SETTING && store_beat;
  assign frame_error = consume && in_request && !discard_beat && head.last != final_beat;
  assign rollback = frame_error && receive_mode == MODE_WRITE;
  assign stage_load = alloc_write || store_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_request <= 1'b0;
      receive_mode <= MODE_DISCARD;
      receive_left <= 4'd0;
      receive_entry <= '0;
      receive_bursts <= 3'd0;
      receive_row <= 7'd0;
      receive_index <= 2'd0;
    end else if (alloc) begin
      in_request <= !head.last;
      receive_mode <= open_write ? MODE_WRITE : open_setting ? MODE_SETTING : MODE_DISCARD;
      receive_left <= 4'(beats_of(head.size) - 5'd1);
      receive_entry <= tail;
      receive_bursts <= head_bursts;
      receive_row <= first_row + 7'd1;
      receive_index <= head.addr[4:3] + 2'd1;
    end else if (consume && in_request) begin
      in_request <= !head.last;
      if (frame_error || link_clear_core) begin
        receive_mode <= MODE_DISCARD;
      end
      receive_left <= receive_left - 4'd1;
      receive_row <= receive_row + 7'd1;
      receive_index <= receive_index + 2'd1;
    end else if (link_clear_core) begin
      receive_mode <= MODE_DISCARD;
    end
  end

  // configuration beats
  // The beats reach the configuration unit one clock late, through a register, so that its byte
  // merge does not follow the framing decode in the same clock. A packet has at least two beats,
  // so the unit has left IDLE before the next packet's first beat is looked at.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_beat_valid <= 1'b0;
      cfg_commit <= 1'b0;
      cfg_abort <= 1'b0;
    end else begin
      cfg_beat_valid <= alloc_setting || store_setting;
      cfg_commit <= store_setting && head.last;
      cfg_abort <= frame_error && receive_mode == MODE_SETTING;
    end
  end

  always_ff @(posedge clk) begin
    cfg_beat_first <= alloc_setting;
    cfg_beat_index <= alloc_setting ? head.addr[4:3] : receive_index;
    cfg_beat_data <= head.wdata;
    cfg_beat_strb <= head.wstrb;
  end

  // ---------------------------------------------------------------------------------------------
  // Write stage and masks

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_wr_valid <= 1'b0;
    end else if (link_clear_core) begin
      wb_wr_valid <= 1'b0;
    end else if (stage_load) begin
      wb_wr_valid <= 1'b1;
    end else if (wb_wr_ready) begin
      wb_wr_valid <= 1'b0;
    end
  end

  // The stage data follows the head whenever the stage is free, and only the valid bit waits for
  // consume.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      wb_wr_row <= in_request ? receive_row : first_row;
      wb_wr_data <= head.wdata;
      stage_strobe <= head.wstrb;
      stage_fill <= !in_request && head.size == 2'd0;
      stage_lands <= in_request && head.last;
    end
  end

  // Masks are written while the row waits in the stage, so the same value may be written twice.
  logic [31:0][31:0] mask_store;

  for (genvar slot = 0; slot < 32; slot++) begin : g_mask
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      always_ff @(posedge clk) begin
        if (wb_wr_valid && wb_wr_row == 7'(4 * slot + quarter)) begin
          mask_store[slot][8*quarter +: 8] <= ~stage_strobe;
        end else if (wb_wr_valid && stage_fill && wb_wr_row[6:2] == 5'(slot)
                     && wb_wr_row[1] != quarter[1]) begin
          mask_store[slot][8*quarter +: 8] <= 8'hFF;
        end
      end
    end
  end

  // An idle port points at its next write, which is where the generator starts. The mask read from
  // the addressed slot is registered here, next to the store, and the generator merges it into its
  // entry one clock after the burst leaves, because the ports lie up to a millimetre from it.
  logic [4:0]  mask_address;
  logic [31:0] mask_pick;

  assign mask_address = mask_follow ? mask_slot : write_grant_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_pick <= 32'd1;
    end else begin
      mask_pick <= 32'd1 << mask_address;
    end
  end

  logic [31:0] mask_read;

  always_comb begin
    mask_read = 32'd0;
    for (int slot = 0; slot < 32; slot++) begin
      mask_read = mask_read | (mask_store[slot] & {32{mask_pick[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    mask_data <= mask_read;
  end

  // ---------------------------------------------------------------------------------------------
  // Request queue

  request_t               entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_error;
  logic [INDEX_WIDTH-1:0] grant_head;
  logic [INDEX_WIDTH-1:0] response_head;
  logic [COUNT_WIDTH-1:0] ungranted;
  logic [COUNT_WIDTH-1:0] passed;
  logic [COUNT_WIDTH-1:0] fail_left;
  logic                   response_load;

  // The tail entry is free unless the queue is full, so it takes every waiting first beat.
  logic entry_write;

  assign entry_write = head_full && !in_request && count != FULL_COUNT;

  request_t new_request;

  assign new_request.write = head.write;
  assign new_request.setting = open_setting;
  assign new_request.size = head.size;
  assign new_request.address = head.addr[25:4];

  always_ff @(posedge clk) begin
    if (entry_write) begin
      entries[tail] <= new_request;
    end
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (entry_write && tail == INDEX_WIDTH'(index)) begin
        entry_error[index] <= open_error;
      end else if (frame_error && receive_entry == INDEX_WIDTH'(index)) begin
        entry_error[index] <= 1'b1;
      end
    end
  end

  // offer of the oldest request not yet granted
  request_t               grant_request;
  logic                   grant_error;
  logic [COUNT_WIDTH-1:0] writes_landed;
  logic                   landing;
  logic                   eligible;
  logic                   offer_load;
  logic                   skip;
  logic                   take;

  assign grant_request = entries[grant_head];
  assign grant_error = entry_error[grant_head];
  assign landing = wb_wr_valid && wb_wr_ready && stage_lands;

  always_comb begin
    if (grant_request.setting) begin
      eligible = cfg_ready;
    end else if (grant_request.write) begin
      eligible = writes_landed != '0 || landing;
    end else begin
      eligible = 1'b1;
    end
  end

  assign offer_load = !offer_valid && ungranted != '0 && !grant_error && eligible;
  assign skip = !offer_valid && ungranted != '0 && grant_error;
  assign take = offer_valid && grant_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else if (link_clear_core) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
    end else if (take) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!offer_valid) begin
      offer_kind <= grant_request.setting ? KIND_CONFIG : grant_request.write ? KIND_WRITE : KIND_READ;
      offer_bursts <= grant_request.setting ? {1'b0, cfg_entries} : bursts_of(grant_request.size);
      offer_bank <= grant_request.address[2:1];
      offer_column <= grant_request.address[8:3];
      offer_row <= grant_request.address[21:9];
      offer_slot <= grant_request.write ? write_grant_slot : read_grant_slot;
    end
  end

  // queue pointers and counts
  // Each count steps by a final select between values formed from its flop alone, because alloc and
  // the response load settle late in the clock.
  logic                   advance;
  logic [COUNT_WIDTH-1:0] count_up;
  logic [COUNT_WIDTH-1:0] count_down;
  logic [COUNT_WIDTH-1:0] ungranted_up;
  logic [COUNT_WIDTH-1:0] ungranted_down;
  logic [COUNT_WIDTH-1:0] passed_up;
  logic [COUNT_WIDTH-1:0] passed_down;

  assign advance = skip || take;
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign ungranted_up = ungranted + 1'b1;
  assign ungranted_down = ungranted - 1'b1;
  assign passed_up = passed + 1'b1;
  assign passed_down = passed - 1'b1;

  // Whether another request than the offered one waits after this edge, for the arbiter's
  // register of the granted port. Both compares come from the flop, and the late alloc only
  // selects between them.
  logic more_kept;
  logic more_added;

  assign more_kept = advance ? ungranted > COUNT_WIDTH'(2) : ungranted > COUNT_WIDTH'(1);
  assign more_added = advance ? ungranted > COUNT_WIDTH'(1) : ungranted != '0;
  assign offer_more_next = !link_clear_core && (alloc ? more_added : more_kept);

  // On a link clear every queued request is passed to the response side as failed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      grant_head <= '0;
      response_head <= '0;
      count <= '0;
      ungranted <= '0;
      passed <= '0;
      fail_left <= '0;
    end else begin
      if (alloc) begin
        tail <= next_index(tail);
      end
      if (response_load) begin
        response_head <= next_index(response_head);
      end
      if (alloc && !response_load) begin
        count <= count_up;
      end else if (!alloc && response_load) begin
        count <= count_down;
      end
      if (link_clear_core) begin
        grant_head <= tail;
        ungranted <= COUNT_WIDTH'(alloc);
        passed <= count;
        fail_left <= count;
      end else begin
        if (advance) begin
          grant_head <= next_index(grant_head);
        end
        if (alloc && !advance) begin
          ungranted <= ungranted_up;
        end else if (!alloc && advance) begin
          ungranted <= ungranted_down;
        end
        if (advance && !response_load) begin
          passed <= passed_up;
        end else if (!advance && response_load) begin
          passed <= passed_down;
        end
        if (response_load && fail_left != '0) begin
          fail_left <= fail_left - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slot rings

  logic [5:0]                 done_seen;
  logic [5:0]                 fill_seen;
  logic [5:0]                 done_step;
  logic [5:0]                 fill_step;
  logic [5:0]                 write_base;
  logic [5:0]                 read_filled;
  logic [5:0]                 filled_base;
  logic [COMPLETED_WIDTH-1:0] write_completed;
  logic [COMPLETED_WIDTH-1:0] fail_completed;
  logic                       fail_setting_done;
  logic [2:0]                 release_bursts;
  logic                       release_write;
  logic                       fail_release;
  logic                       fail_keep;
  logic [4:0]                 read_free;
  logic                       slot_done;
  logic                       write_response;
  logic                       failed_write_response;
  logic                       failed_write_ok;
  logic                       take_write;
  logic                       take_read;
  logic [2:0]                 response_bursts;

  // Pointers are only meaningful while the link runs, and they restart at 0 after a clear.
  assign done_step = link_run_core ? wb_done_ptr - done_seen : 6'd0;
  assign fill_step = link_run_core ? rb_fill_ptr - fill_seen : 6'd0;
  assign write_base = write_used - done_step;
  assign filled_base = read_filled + fill_step;
  assign take_write = take && offer_kind == KIND_WRITE;
  assign take_read = take && offer_kind == KIND_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 6'd0;
      fill_seen <= 6'd0;
    end else begin
      done_seen <= link_run_core ? wb_done_ptr : 6'd0;
      fill_seen <= link_run_core ? rb_fill_ptr : 6'd0;
    end
  end

  // write ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_alloc <= 5'd0;
      write_used <= 6'd0;
      write_grant_slot <= 5'd0;
      writes_landed <= '0;
    end else if (link_clear_core) begin
      write_alloc <= 5'd0;
      write_used <= 6'd0;
      write_grant_slot <= 5'd0;
      writes_landed <= '0;
    end else begin
      if (alloc_write) begin
        write_alloc <= write_alloc + {2'd0, head_bursts};
        write_used <= write_base + {3'd0, head_bursts};
      end else if (rollback) begin
        write_alloc <= write_alloc - {2'd0, receive_bursts};
        write_used <= write_base - {3'd0, receive_bursts};
      end else begin
        write_used <= write_base;
      end
      if (take_write) begin
        write_grant_slot <= write_grant_slot + {2'd0, offer_bursts};
      end
      if (landing && !take_write) begin
        writes_landed <= writes_landed + 1'b1;
      end else if (!landing && take_write) begin
        writes_landed <= writes_landed - 1'b1;
      end
    end
  end

  // read ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_used <= 6'd0;
      read_filled <= 6'd0;
      read_grant_slot <= 5'd0;
      read_free <= 5'd0;
    end else if (link_clear_core) begin
      read_used <= 6'd0;
      read_filled <= 6'd0;
      read_grant_slot <= 5'd0;
      read_free <= 5'd0;
    end else begin
      if (alloc_read) begin
        read_used <= read_used + {3'd0, head_bursts} - {5'd0, slot_done};
      end else if (slot_done) begin
        read_used <= read_used - 6'd1;
      end
      read_filled <= slot_done ? filled_base - 6'd1 : filled_base;
      if (take_read) begin
        read_grant_slot <= read_grant_slot + {2'd0, offer_bursts};
      end
      if (slot_done) begin
        read_free <= read_free + 5'd1;
      end
    end
  end

  // Completed write slots are released one clock after the response loads, before the next load.
  // A second clear keeps the completed slots of the writes still failing from the first. The slots
  // completed since are added only when every one of those writes was complete, because a count
  // behind an incomplete write would be given to the wrong writes. Otherwise they wait as a newer
  // count, which replaces the older one as the last older failed request loads, so that load
  // releases nothing. A third clear can add to the newer count only as the second clear adds to the
  // older one, and drops its slots otherwise.
  logic [COMPLETED_WIDTH-1:0] released;
  logic [COMPLETED_WIDTH-1:0] fail_remaining;
  logic [COMPLETED_WIDTH-1:0] fail_carried;
  logic                       fail_whole;
  logic [COUNT_WIDTH-1:0]     older_left;
  logic [COMPLETED_WIDTH-1:0] newer_completed;
  logic                       newer_whole;
  logic                       older_done;

  assign older_done = response_load && older_left == COUNT_WIDTH'(1);

  assign released = release_write ? COMPLETED_WIDTH'(release_bursts) : '0;

  always_comb begin
    fail_remaining = fail_completed;
    if (fail_release) begin
      fail_remaining = fail_keep ? fail_completed - COMPLETED_WIDTH'(release_bursts) : '0;
    end
  end

  always_comb begin
    if (fail_left == '0) begin
      fail_carried = write_completed - released;
    end else if (fail_whole) begin
      fail_carried = fail_remaining + write_completed - released;
    end else begin
      fail_carried = fail_remaining;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_completed <= '0;
      release_bursts <= 3'd0;
      release_write <= 1'b0;
      fail_completed <= '0;
      fail_release <= 1'b0;
      fail_keep <= 1'b0;
      fail_whole <= 1'b0;
      fail_setting_done <= 1'b0;
      older_left <= '0;
      newer_completed <= '0;
      newer_whole <= 1'b0;
    end else begin
      release_bursts <= response_bursts;
      if (link_clear_core) begin
        write_completed <= '0;
        release_write <= 1'b0;
        fail_completed <= fail_carried;
        fail_release <= 1'b0;
        fail_whole <= (fail_left == '0 || fail_whole) && write_used == 6'd0;
        fail_setting_done <= cfg_done;
        if (older_left != '0) begin
          if (newer_whole) begin
            newer_completed <= newer_completed + write_completed - released;
          end
          newer_whole <= newer_whole && write_used == 6'd0;
        end else if (fail_left != '0 && !fail_whole) begin
          older_left <= fail_left;
          newer_completed <= write_completed - released;
          newer_whole <= write_used == 6'd0;
        end
      end else begin
        write_completed <= write_completed + COMPLETED_WIDTH'(done_step) - released;
        release_write <= write_response;
        fail_release <= failed_write_response && !older_done;
        fail_keep <= failed_write_ok;
        if (older_done) begin
          fail_completed <= newer_completed;
          fail_whole <= newer_whole;
        end else begin
          fail_completed <= fail_remaining;
        end
        if (response_load && older_left != '0) begin
          older_left <= older_left - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Response engine

  request_t   response_request;
  logic       response_error;
  logic       receiving;
  logic       failed;
  logic       present;
  logic       good_read;
  logic       good_write;
  logic       good_setting;
  logic       response_ready;
  logic       response_ok;

  assign response_request = entries[response_head];
  assign response_error = entry_error[response_head];
  assign response_bursts = bursts_of(response_request.size);
  assign receiving = in_request && receive_entry == response_head;
  assign failed = fail_left != '0;
  assign present = passed != '0 && !receiving && !link_clear_core;

  assign good_read = !response_error && !response_request.write;
  assign good_write = !response_error && response_request.write && !response_request.setting;
  assign good_setting = !response_error && response_request.setting;
  assign failed_write_ok = fail_completed >= COMPLETED_WIDTH'(response_bursts);

  always_comb begin
    response_ready = 1'b1;
    response_ok = 1'b0;
    if (good_read && !failed) begin
      response_ready = read_filled >= {3'd0, response_bursts};
      response_ok = 1'b1;
    end else if (good_write && !failed) begin
      response_ready = write_completed >= COMPLETED_WIDTH'(response_bursts);
      response_ok = 1'b1;
    end else if (good_setting && !failed) begin
      response_ready = cfg_done;
      response_ok = 1'b1;
    end else if (good_write) begin
      response_ok = failed_write_ok;
    end else if (good_setting) begin
      response_ok = fail_setting_done;
    end
  end

  logic       active;
  logic       active_sram;
  logic       active_write;
  logic       active_err;
  logic [4:0] active_beats;
  logic [6:0] active_row;
  logic [1:0] out_credit;
  logic       beat_fire;
  logic       beat_last;

  assign response_load = !active && present && response_ready;
  assign write_response = response_load && good_write && !failed;
  assign failed_write_response = response_load && good_write && failed;
  assign cfg_release = response_load && good_setting && response_ok;

  // beat issue
  assign rb_rd_valid = active && active_sram && out_credit != 2'd0;
  assign rb_rd_row = active_row;
  assign beat_fire = active && out_credit != 2'd0 && (!active_sram || rb_rd_ready);
  assign beat_last = active_beats == 5'd1;
  assign slot_done = beat_fire && active_sram && (active_row[1:0] == 2'd3 || beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!active) begin
      active <= response_load;
    end else if (beat_fire && beat_last) begin
      active <= 1'b0;
    end
  end

  // The fields follow the head entry until a response loads. A read cut by a link clear sends its
  // remaining beats as error beats.
  always_ff @(posedge clk) begin
    if (!active) begin
      active_sram <= good_read && !failed;
      active_write <= response_request.write;
      active_err <= !response_ok;
      active_beats <= response_request.write ? 5'd1 : beats_of(response_request.size);
      active_row <= {read_free, response_request.size == 2'd0 && response_request.address[0], 1'b0};
    end else begin
      if (beat_fire) begin
        active_beats <= active_beats - 5'd1;
        active_row <= active_row + 7'd1;
      end
      if (link_clear_core && active_sram) begin
        active_sram <= 1'b0;
        active_err <= 1'b1;
      end
    end
  end

  // Read data arrives two clocks after the issuing edge, so every beat takes the same two stages.
  logic pipe_valid [2];
  logic pipe_sram [2];
  logic pipe_last [2];
  logic pipe_write [2];
  logic pipe_err [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
    end else begin
      pipe_valid[0] <= beat_fire;
      pipe_valid[1] <= pipe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    pipe_sram[0] <= active_sram;
    pipe_last[0] <= beat_last;
    pipe_write[0] <= active_write;
    pipe_err[0] <= active_err;
    pipe_sram[1] <= pipe_sram[0];
    pipe_last[1] <= pipe_last[0];
    pipe_write[1] <= pipe_write[0];
    pipe_err[1] <= pipe_err[0];
  end

  // ---------------------------------------------------------------------------------------------
  // Output skid buffer

  response_t pushed;
  response_t spare_response;
  logic      push;
  logic      pop;
  logic      head_stored;
  logic      spare_stored;
  logic      head_free;
  logic      head_stored_next;

  assign push = pipe_valid[1];
  assign pushed.data = (pipe_sram[1] && rb_rdata_valid) ? rb_rdata : 64'd0;
  assign pushed.last = pipe_last[1];
  assign pushed.write = pipe_write[1];
  assign pushed.err = pipe_err[1];

  assign pop = rsp_valid && rsp_ready;
  assign head_free = !head_stored || pop;
  assign head_stored_next = head_free ? spare_stored || push : 1'b1;

  // Credits count the free entries less the beats in the read pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit <= 2'd2;
    end else begin
      out_credit <= out_credit - 2'(beat_fire) + 2'(pop);
    end
  end

  // Under hold an offered beat stays until it is taken, and nothing new is offered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_stored <= 1'b0;
      spare_stored <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      rsp_write <= 1'b0;
      rsp_err <= 1'b0;
      rsp_rdata <= 64'd0;
      quiet_done <= 1'b0;
    end else begin
      head_stored <= head_stored_next;
      spare_stored <= head_free ? spare_stored && push : spare_stored || push;
      rsp_valid <= hold_core ? rsp_valid && !pop : head_stored_next;
      quiet_done <= hold_core && !(rsp_valid && !pop);
      if (head_free && spare_stored) begin
        rsp_last <= spare_response.last;
        rsp_write <= spare_response.write;
        rsp_err <= spare_response.err;
        rsp_rdata <= spare_response.data;
      end else if (head_free && push) begin
        rsp_last <= pushed.last;
        rsp_write <= pushed.write;
        rsp_err <= pushed.err;
        rsp_rdata <= pushed.data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (head_free ? spare_stored : 1'b1)) begin
      spare_response <= pushed;
    end
  end

endmodule

// Testbench types, request classification and the expected memory image
package dmc_tb_pkg;

  import dmc_memory_pkg::*;
  export dmc_memory_pkg::*;

  // request kinds after classification at the port
  localparam logic [1:0] REQUEST_DRAM   = 2'd0;
  localparam logic [1:0] REQUEST_CONFIG = 2'd1;
  localparam logic [1:0] REQUEST_ERROR  = 2'd2;

  // one request beat as the interconnect drives it
  typedef struct packed {
    logic [7:0]  gap;
    logic        write;
    logic        last;
    logic [1:0]  size;
    logic [31:0] addr;
    logic [7:0]  wstrb;
    logic [63:0] wdata;
  } beat_t;

  // one response beat
  typedef struct packed {
    logic        last;
    logic        write;
    logic        err;
    logic [63:0] rdata;
  } response_t;

  // an accepted request, from its first beat to its last response beat
  typedef struct packed {
    int unsigned     id;
    logic [31:0]     addr;
    logic            write;
    logic [1:0]      size;
    logic [1:0]      kind;
    logic            framed;
    logic            framing_ok;
    logic [5:0]      beats_in;
    logic [4:0]      beats_out;
    logic            may_fail;
    logic            must_fail;
    logic            complete_at_reset;
    logic            err_seen;
    longint unsigned accepted_ns;
    int unsigned     framed_clock;
    logic [15:0][63:0] wdata;
    logic [15:0][7:0]  wstrb;
  } request_t;

  function automatic int request_bytes(logic [1:0] size);
    return 16 << size;
  endfunction

  // Port classification of a well-framed request
  function automatic logic [1:0] classify(int port, logic [31:0] addr, logic write, logic [1:0] size);
    int bytes = request_bytes(size);
    if (addr[31]) begin
      if (port == 0 && write && size <= 1 && addr % bytes == 0 && addr - 32'h8000_0000 + bytes <= 32)
        return REQUEST_CONFIG;
      return REQUEST_ERROR;
    end
    if (addr % bytes != 0)
      return REQUEST_ERROR;
    if (addr[30:26] != 0)
      return REQUEST_ERROR;
    return REQUEST_DRAM;
  endfunction

  // The models' rule counts and DRAM image, read with the methods of associative arrays
  class rule_record;
    function void delete();
      forget_rules();
    endfunction

    function bit exists(string rule);
      return rule_count(rule) != 0;
    endfunction
  endclass

  class word_record;
    function int size();
      return words_written;
    endfunction

    function bit first(output int unsigned key);
      longint found = next_written_word(-1);
      if (found < 0)
        return 1'b0;
      key = found;
      return 1'b1;
    endfunction

    function bit next(inout int unsigned key);
      longint found = next_written_word(key);
      if (found < 0)
        return 1'b0;
      key = found;
      return 1'b1;
    endfunction
  endclass

  rule_record rule_counts = new;
  word_record dram_words = new;

  // Watchdog of the step in progress
  string           waiting_for = "the start of the run";
  longint unsigned deadline_ns = 64'd1_000_000;

  function automatic void expect_within(string what, longint unsigned ns);
    waiting_for = what;
    deadline_ns = longint'($time) + ns;
  endfunction

  function automatic void done_waiting();
    waiting_for = "nothing in particular";
    deadline_ns = '1;
  endfunction

  function automatic logic [7:0] dram_read_byte(int unsigned address);
    logic [31:0] word = dram_read_word(address[25:2]);
    return word[8*address[1:0] +: 8];
  endfunction

  // Expected DRAM image, byte by byte, as completed responses define it. Bit 8 set marks a byte
  // whose value is unknown because a reset cut the write that last covered it.
  logic [8:0]  shadow [int unsigned];
  int unsigned last_writer [int unsigned];

  function automatic logic [7:0] initial_byte(int unsigned address);
    logic [31:0] word = initial_word(address[25:2]);
    return word[8*address[1:0] +: 8];
  endfunction

  bit dram_contents_lost = 1'b0;

  function automatic logic [8:0] shadow_byte(int unsigned address);
    int unsigned key = address & 32'h03FF_FFFF;
    if (shadow.exists(key))
      return shadow[key];
    if (dram_contents_lost)
      return 9'h100;
    return {1'b0, initial_byte(key)};
  endfunction

  // A memory reset leaves the DRAM without refresh for the initialization wait
  function automatic void forget_dram();
    int unsigned key;
    dram_contents_lost = 1'b1;
    if (shadow.first(key))
      do
        shadow[key] = 9'h100;
      while (shadow.next(key));
  endfunction

  // A write dropped by a core reset leaves each of its bursts written completely or not at all
  typedef struct packed {
    logic [25:0]      block;
    logic             may_be_written;
    logic [31:0]      strobes;
    logic [31:0][8:0] previous;
    logic [31:0][7:0] written;
  } dropped_burst_t;

  dropped_burst_t dropped_bursts [$];

  function automatic void shadow_write(int unsigned address, logic [7:0] value);
    shadow[address & 32'h03FF_FFFF] = {1'b0, value};
  endfunction

  function automatic void shadow_forget(int unsigned address);
    shadow[address & 32'h03FF_FFFF] = 9'h100;
  endfunction

  // Random numbers of the testbench's own, so a run repeats whatever $urandom does
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage

// Error count and data pattern shared by the mode-switch testbench models
`timescale 1ns/1ps

package modeswitch_pkg;

  integer errors = 0;
  string  checks_seen = " ";

  // Past the first 40 failures, only the first failure of each check is printed
  task automatic fail(input string check, input string text);
    string key;
    logic  seen;

    errors = errors + 1;
    key = {" ", check, " "};
    seen = 1'b0;
    for (int index = 0; index + key.len() <= checks_seen.len(); index++) begin
      if (checks_seen.substr(index, index + key.len() - 1) == key) seen = 1'b1;
    end
    if (!seen) checks_seen = {checks_seen, check, " "};
    if (errors <= 40 || !seen) $display("FAIL %s at %0.3f ns: %s", check, $realtime, text);
  endtask

  // Contents of a DRAM byte that no write has reached. Master and DRAM model use the same pattern,
  // so reads of untouched bytes are checked too.
  function automatic logic [7:0] fresh_byte(input logic [25:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ {6'd0, address[25:24]} ^ 8'h5a;
  endfunction

endpackage

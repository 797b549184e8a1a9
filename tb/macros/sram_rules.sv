`ifndef SRAM_RULES
`define SRAM_RULES

// the model of each macro lists this file, hence the guard
package sram_rules;

  bit scan_en = 1'b0;
  bit reads_checked = 1'b0;
  int violations = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage

`endif

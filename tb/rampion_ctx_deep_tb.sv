// Rampion-CTX testbench at the deepest log

`timescale 1ns/1ps

module rampion_ctx_deep_tb;

  import ctx_model_pkg::*;

  localparam int LOG_ENTRIES = 48;
  localparam int FILLS = LOG_ENTRIES / 4;

  `include "ctx_bench.svh"

  rampion_ctx #(.LOG_ENTRIES(LOG_ENTRIES)) dut (.*);

  `include "share_tests.svh"
  `include "queued_hit_tests.svh"

  // Select the run
  initial begin
    open_run("crowded_set");
    case (test_name)
      "crowded_set": test_crowded_set();
      "crowded_sweep": test_crowded_sweep();
      "queued_hit_wait": test_queued_hit_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    close_run();
  end

endmodule

`timescale 1ns / 1ps

module tb_top_pulse;

  tb_top #(.VARIANT(1)) bench ();

  // the configuration engine starts in the slot that the previous image booted
  initial begin
    int slot;
    if ($value$plusargs("flash_running=%h", slot)) bench.flash.running = slot;
  end

endmodule

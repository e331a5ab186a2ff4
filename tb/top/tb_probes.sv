`timescale 1ns / 1ps

// every change of a probed level, with the instance path and the time in ps
package probe_log;

  int file = 0;

  function automatic void note(input string kind, input string path, input logic level);
    if (file == 0) file = $fopen("probes.log", "w");
    $fdisplay(file, "%s %s %b %0d", kind, path, level, longint'($realtime * 1000.0));
    $fflush(file);
  endfunction

endpackage

module level_probe #(
  parameter string KIND = "level"
) (
  input wire level
);

  initial #0 probe_log::note(KIND, $sformatf("%m"), level);

  always @(level) probe_log::note(KIND, $sformatf("%m"), level);

endmodule

// The probes are bound by module name, so they follow the primitives wherever
// the design places them and need no path into the design.
`ifndef NETLIST
bind ECLKSYNCB level_probe #(.KIND("edge_stop")) edge_stop_probe (.level(STOP));
bind CLKDIVF level_probe #(.KIND("divider_reset")) divider_reset_probe (.level(RST));
bind IDDRX2F level_probe #(.KIND("iddr_reset")) iddr_reset_probe (.level(RST));

// chip select of converter A, low in every transfer of the setup sequence
bind tb_top level_probe #(.KIND("adc_csb")) csb_probe (.level(adc_a_csb));
`endif

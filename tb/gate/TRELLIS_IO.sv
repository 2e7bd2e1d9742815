// ECP5 I/O buffer model for Verilator, in place of the one that Yosys installs.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  // The Yosys model pulls a floating T low by comparing it with z, which Verilator rejects as a
  // tristate port. The netlist always drives T, so that case is left out. Verilator keeps the
  // first declaration of a module, so this file is read ahead of common_sim.vh.
  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidirectional
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

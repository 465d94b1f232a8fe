// ===========================================================================
// nhe_secded_correct.sv : SEC-DED data correction and outcome
// ===========================================================================

module nhe_secded_correct
  import nhe_secded_pkg::*;
#(
  parameter int DATA      = 120,
  parameter int CODE      = 128,
  parameter bit KEEP_DATA = 1'b0
) (
  input  logic [DATA-1:0]      stored,
  input  logic [CODE-DATA-2:0] syndrome,
  input  logic                 parity,
  output logic [DATA-1:0]      data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int CHECK = CODE - DATA - 1;

  logic flip_enable;

  // Without KEEP_DATA the parity term is left out of the flips to keep it
  // off the slice's data path, where an uncorrectable word gives a zero
  // result. With it, an uncorrectable word keeps its stored bits, as the
  // master readback returns them.
  assign flip_enable = !KEEP_DATA || parity;

  for (genvar i = 0; i < DATA; i++) begin : g_bit
    localparam logic [CHECK-1:0] POSITION = CHECK'(position(i));
    assign data[i] = stored[i] ^ (flip_enable && syndrome == POSITION);
  end

  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != '0);

endmodule

// Blend confidence lookup

module confidence_lookup
  import mctnr_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0] magnitude,
  input  logic [2:0]             diff_shift,
  input  logic [63:0]            entries,
  output logic [3:0]             weight
);

  logic [SAMPLE_BITS-1:0] scaled;
  logic [3:0]             index;

  // scale and saturate the difference
  assign scaled = magnitude >> diff_shift;
  assign index = (scaled > SAMPLE_BITS'(15)) ? 4'd15 : scaled[3:0];

  // read the table entry
  assign weight = entries[4 * index +: 4];

endmodule

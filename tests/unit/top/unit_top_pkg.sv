// Values shared between the top's unit testbench and its stand-in tile
package unit_top_pkg;

  // Result words the stand-in puts on its write port: norm20 weights and
  // the {e, m} norm word
  logic [43:0] weight_words [16];
  logic [47:0] norm_word;

  // Downdate decisions are rejects while this is set
  bit          reject_downdates;

  // Errors found inside the stand-in, and the bank reads it compared
  int          tile_errors;
  int          reads_compared;

endpackage

// Key hash

module ashlar_hash (
  input  logic [28:0] key,
  output logic [28:0] hash
);

  logic [28:0] round_one;

  // rotate-xor rounds, each invertible mod x^29+1
  assign round_one = key ^ {key[23:0], key[28:24]} ^ {key[10:0], key[28:11]};
  assign hash = round_one ^ {round_one[17:0], round_one[28:18]} ^ {round_one[5:0], round_one[28:6]};

endmodule

// Reciprocal seed of the normalized rear level, one entry per 1/64 interval.
module dls_seed_table (
  input  logic [5:0] index,         // m[10:5]
  output logic [9:0] seed           // ufixed(-1 downto -10)
);

  // round(131072 / (129 + 2 index))
  localparam logic [9:0] SEED [64] = '{
    10'd1016, 10'd1001, 10'd986, 10'd971, 10'd957, 10'd943, 10'd930, 10'd917,
    10'd904, 10'd892, 10'd880, 10'd868, 10'd857, 10'd846, 10'd835, 10'd824,
    10'd814, 10'd804, 10'd794, 10'd785, 10'd776, 10'd767, 10'd758, 10'd749,
    10'd741, 10'd732, 10'd724, 10'd716, 10'd708, 10'd701, 10'd694, 10'd686,
    10'd679, 10'd672, 10'd665, 10'd659, 10'd652, 10'd646, 10'd639, 10'd633,
    10'd627, 10'd621, 10'd615, 10'd610, 10'd604, 10'd599, 10'd593, 10'd588,
    10'd583, 10'd577, 10'd572, 10'd567, 10'd563, 10'd558, 10'd553, 10'd548,
    10'd544, 10'd539, 10'd535, 10'd531, 10'd526, 10'd522, 10'd518, 10'd514
  };

  assign seed = SEED[index];

endmodule

// Reciprocal start

module analysis_recip_start (
  input  logic [16:0] value,
  output logic [4:0]  shift,
  output logic [16:0] normalized,
  output logic [10:0] seed
);

  // Count the zeros above the leading one
  always_comb begin
    shift = 5'd17;
    for (int i = 0; i < 17; i++) begin
      if (value[i])
        shift = 5'(16 - i);
    end
  end

  assign normalized = value << shift;

  analysis_recip_seed u_seed (
    .index(normalized[15:9]),
    .seed (seed)
  );

endmodule

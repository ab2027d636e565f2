module tile_labels (
  input  logic signed [4:0] level,
  input  logic [1:0]        modulation,
  output logic [3:0]        bits
);

  // bit k of the result is b(2k) of the level
  always_comb begin
    logic [3:0] magnitude;
    logic [3:0] half;
    bits = '0;
    bits[0] = level[4];
    magnitude = level[4] ? 4'(-level) : 4'(level);
    half = 4'd1 << modulation;
    for (int k = 1; k < 4; k++) begin
      if (k <= int'(modulation)) begin
        bits[k] = magnitude > half;
        magnitude = (magnitude > half) ? magnitude - half : half - magnitude;
        half = half >> 1;
      end
    end
  end

endmodule

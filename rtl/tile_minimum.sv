module tile_minimum #(
  parameter int K = 4
) (
  input  logic        stage_clk,
  input  logic        clk,

  input  logic        group_valid,
  input  logic [19:0] group_distance [K],
  input  logic [15:0] group_label [K],

  input  logic        first,

  output logic [19:0] minimum [16][2]
);

  // one comparator per pair, shared by every position; ties go to the lower slice
  logic wins [K][K];

  always_comb begin
    for (int a = 0; a < K; a++) begin
      for (int b = 0; b < K; b++) begin
        wins[a][b] = 1'b1;
      end
    end
    for (int a = 0; a < K; a++) begin
      for (int b = a + 1; b < K; b++) begin
        wins[a][b] = group_distance[a] <= group_distance[b];
        wins[b][a] = !(group_distance[a] <= group_distance[b]);
      end
    end
  end

  // the group's own winner for every position and value, registered ahead of the loop
  logic [19:0]  distance [K];
  logic [K-1:0] leads [16][2];

  always_ff @(posedge stage_clk) begin
    distance <= group_distance;
    for (int n = 0; n < 16; n++) begin
      for (int v = 0; v < 2; v++) begin
        for (int a = 0; a < K; a++) begin
          leads[n][v][a] <= group_valid && group_label[a][n] == 1'(v);
          for (int b = 0; b < K; b++) begin
            if (b != a && group_label[b][n] == 1'(v) && !wins[a][b]) begin
              leads[n][v][a] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // every running minimum against every candidate, then a one-hot select
  for (genvar n = 0; n < 16; n++) begin : g_position
    for (genvar v = 0; v < 2; v++) begin : g_value
      logic [K-1:0] take;
      logic [19:0]  chosen;

      always_comb begin
        for (int a = 0; a < K; a++) begin
          take[a] = leads[n][v][a] && (first || distance[a] < minimum[n][v]);
        end
        chosen = take == '0 ? (minimum[n][v] | {20{first}}) : '0;
        for (int a = 0; a < K; a++) begin
          chosen = chosen | (take[a] ? distance[a] : '0);
        end
      end

      always_ff @(posedge clk) begin
        minimum[n][v] <= chosen;
      end
    end
  end

endmodule

module issue_round_robin #(
  parameter int N = 16,
  parameter int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] last,
  output logic [W-1:0] pick,
  output logic         found
);

  logic [N-1:0] above;
  logic [W-1:0] first_above;
  logic [W-1:0] first_any;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      above[i] = request[i] && W'(i) > last;
    end
  end

  // lowest set bit of each
  always_comb begin
    first_above = '0;
    first_any = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (above[i]) begin
        first_above = W'(i);
      end
      if (request[i]) begin
        first_any = W'(i);
      end
    end
  end

  assign pick = |above ? first_above : first_any;
  assign found = |request;

endmodule

module elem_queue
  import catshark_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_y,
  input  elem_meta_t   in_meta,
  input  logic         in_parity,
  input  logic [2:0]   in_pair,
  input  logic [7:0]   in_addr,
  input  logic [1:0]   in_ahead,

  input  logic         write_done,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [127:0] head_y,
  output elem_meta_t   head_meta,
  output logic         head_parity,
  output logic [2:0]   head_pair,
  output logic [7:0]   head_addr,
  output logic [1:0]   head_ahead
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  function automatic logic [1:0] ahead_after(logic [1:0] ahead, logic done);
    return (done && ahead != 2'd0) ? ahead - 2'd1 : ahead;
  endfunction

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic                   push;

  logic [127:0] entry_y [DEPTH];
  elem_meta_t   entry_meta [DEPTH];
  logic         entry_parity [DEPTH];
  logic [2:0]   entry_pair [DEPTH];
  logic [7:0]   entry_addr [DEPTH];
  logic [1:0]   entry_ahead [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // a pop frees its entry on the same edge, so a full queue still takes one
  assign in_ready = (count < (INDEX_WIDTH + 1)'(DEPTH)) | head_pop;
  assign push = in_valid & in_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((push && write_index == INDEX_WIDTH'(e)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] y;
    elem_meta_t   meta;
    logic         parity;
    logic [2:0]   pair;
    logic [7:0]   addr;
    logic [1:0]   ahead;

    always_ff @(posedge entry_clk[e]) begin
      y <= in_y;
      meta <= in_meta;
      parity <= in_parity;
      pair <= in_pair;
      addr <= in_addr;
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        ahead <= '0;
      end else if (push && write_index == INDEX_WIDTH'(e)) begin
        ahead <= ahead_after(in_ahead, write_done);
      end else begin
        ahead <= ahead_after(ahead, write_done);
      end
    end

    assign entry_y[e] = y;
    assign entry_meta[e] = meta;
    assign entry_parity[e] = parity;
    assign entry_pair[e] = pair;
    assign entry_addr[e] = addr;
    assign entry_ahead[e] = ahead;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (head_pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(head_pop);
    end
  end

  assign head_valid = count != '0;
  assign head_y = entry_y[read_index];
  assign head_meta = entry_meta[read_index];
  assign head_parity = entry_parity[read_index];
  assign head_pair = entry_pair[read_index];
  assign head_addr = entry_addr[read_index];
  assign head_ahead = entry_ahead[read_index];

endmodule

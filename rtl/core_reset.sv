module core_reset (
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_mode,
  output logic                               open,
  output logic                               rst_feed,
  output logic                               rst_front,
  output logic                               rst_back,
  output logic                               rst_regs,
  output logic [catshark_pkg::TILES-1:0]     rst_tile
);

  localparam int WING = catshark_pkg::TILES / 2;

  logic rst_sync;
  logic rst_west;
  logic rst_east;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_sync)
  );

  // the ports close on the same edge as the first stage below, so the units
  // are first cleared on an edge at which no port can transfer
  port_flag u_port_flag (
    .clk  (core_clk),
    .rst  (rst_sync),
    .open (open)
  );

  // first stage: one register per unit and per wing
  always_ff @(posedge core_clk) begin
    rst_feed <= rst_sync;
    rst_front <= rst_sync;
    rst_back <= rst_sync;
    rst_regs <= rst_sync;
    rst_west <= rst_sync;
    rst_east <= rst_sync;
  end

  // second stage: one register beside each tile
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < catshark_pkg::TILES; t++) begin
      rst_tile[t] <= (t < WING) ? rst_west : rst_east;
    end
  end

endmodule

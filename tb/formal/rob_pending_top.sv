module rob_pending_top (
  input logic         core_clk,
  input logic         rst,
  input logic         word_valid,
  input logic [8:0]   word_slot,
  input logic [95:0]  word_data,
  input logic         llr_ready,
  input logic [191:0] sram_rdata
);

  logic         gold_valid;
  logic         mutant_valid;
  logic         gold_pop;
  logic         mutant_pop;
  logic [95:0]  gold_data;
  logic [95:0]  mutant_data;
  logic [1:0]   gold_enable;
  logic [1:0]   mutant_enable;
  logic [1:0]   gold_write;
  logic [1:0]   mutant_write;
  logic [15:0]  gold_address;
  logic [15:0]  mutant_address;
  logic [95:0]  gold_wdata;
  logic [95:0]  mutant_wdata;
  logic [926:0] gold_kept;
  logic [926:0] mutant_kept;
  logic [1:0]   gold_pending;
  logic [1:0]   mutant_pending;
  logic [104:0] gold_entry_0;
  logic [104:0] mutant_entry_0;
  logic [104:0] gold_entry_1;
  logic [104:0] mutant_entry_1;

  // both copies read the same SRAM data
  rob_gold u_gold (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .llr_valid_raw (gold_valid),
    .llr_ready     (llr_ready),
    .llr_data      (gold_data),
    .rob_pop       (gold_pop),
    .sram_enable   (gold_enable),
    .sram_write    (gold_write),
    .sram_address  (gold_address),
    .sram_wdata    (gold_wdata),
    .sram_rdata    (sram_rdata),
    .state_kept    (gold_kept),
    .state_pending (gold_pending),
    .state_entry_0 (gold_entry_0),
    .state_entry_1 (gold_entry_1)
  );

  rob_mutant u_mutant (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .llr_valid_raw (mutant_valid),
    .llr_ready     (llr_ready),
    .llr_data      (mutant_data),
    .rob_pop       (mutant_pop),
    .sram_enable   (mutant_enable),
    .sram_write    (mutant_write),
    .sram_address  (mutant_address),
    .sram_wdata    (mutant_wdata),
    .sram_rdata    (sram_rdata),
    .state_kept    (mutant_kept),
    .state_pending (mutant_pending),
    .state_entry_0 (mutant_entry_0),
    .state_entry_1 (mutant_entry_1)
  );

  always_comb begin
    // outputs and SRAM pins
    assert ({gold_valid, gold_pop, gold_data} == {mutant_valid, mutant_pop, mutant_data});
    assert ({gold_enable, gold_write, gold_address, gold_wdata}
            == {mutant_enable, mutant_write, mutant_address, mutant_wdata});
`ifndef PORTS_ONLY
    // induction needs every other register equal, and a queue entry only while it is pending
    assert (gold_kept == mutant_kept);
    assert (!gold_pending[1] || gold_pending[0]);
    assert (!gold_pending[0] || gold_entry_0 == mutant_entry_0);
    assert (!gold_pending[1] || gold_entry_1 == mutant_entry_1);
`endif
  end

endmodule

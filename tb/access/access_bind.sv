// ----------------------------------------------------------------
// access_bind.sv
// Access monitor bound into the testbench
// ----------------------------------------------------------------

bind tarvos_fb_tb access_monitor #(
  .LANES (LANES)
) u_access_monitor (
  .clk                  (clk),
  .core_rst_n           (dut.core_rst_n),
  .data_rst_n           (dut.data_rst_n),
  .mapper_write         (dut.mapper_write),
  .mapper_word          (dut.mapper_wr_word),
  .projector_write      (dut.projector_write),
  .projector_write_word (dut.projector_wr_word),
  .stream_read          (dut.stream_rd_en),
  .stream_word          (dut.stream_rd_word),
  .stream_final         (dut.u_loop.u_stream.final_q),
  .projector_read       (dut.projector_rd_en),
  .projector_read_word  (dut.projector_rd_word),
  .loop_buffer          (dut.loop_buffer),
  .bist_select          (dut.bist_select),
  .bist_read            (dut.bist_read),
  .bist_write           (dut.bist_write),
  .bist_word            (dut.bist_word),
  .read_word            (dut.read_word),
  .fill_setup           (dut.u_mapper.setup),
  .fill_select          (dut.u_mapper.buffer_q),
  .fill_done            (dut.fill_done),
  .fill_buffer          (dut.fill_buffer),
  .take                 (dut.u_loop.take),
  .take_buffer          (dut.u_loop.next_buffer_q),
  .iterations           (dut.iterations),
  .iterations_left      (dut.u_loop.iterations_left_q),
  .symbol_base          (u_checker.symbol_base),
  .symbols_done         (u_checker.symbols_done),
  .enable_a             ({dut.u_buffer_a.u_sram_3.enable, dut.u_buffer_a.u_sram_2.enable,
                          dut.u_buffer_a.u_sram_1.enable, dut.u_buffer_a.u_sram_0.enable}),
  .write_a              ({dut.u_buffer_a.u_sram_3.write, dut.u_buffer_a.u_sram_2.write,
                          dut.u_buffer_a.u_sram_1.write, dut.u_buffer_a.u_sram_0.write}),
  .enable_b             ({dut.u_buffer_b.u_sram_3.enable, dut.u_buffer_b.u_sram_2.enable,
                          dut.u_buffer_b.u_sram_1.enable, dut.u_buffer_b.u_sram_0.enable}),
  .write_b              ({dut.u_buffer_b.u_sram_3.write, dut.u_buffer_b.u_sram_2.write,
                          dut.u_buffer_b.u_sram_1.write, dut.u_buffer_b.u_sram_0.write})
);

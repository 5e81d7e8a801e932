`timescale 1ns/1ps

module cee_depth_tb;

  `include "cee_bench.svh"
  `include "cee_tests.svh"

  cee_top dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data (rx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data (tx_data),
    .scan_en (1'b0),
    .scan_in ('0),
    .scan_out()
  );

  // DEPTH IN THE HIERARCHY
  // The depth is read from each partition's queue, where it sets the entries with the eight for sends in the
  // lane, and the largest occupancy seen shows that the queue really holds that many items.
  int depth [4];
  int most_occupied [4];

  initial begin
    depth[0] = dut.u_part_nw.u_queue.QUEUE_DEPTH;
    depth[1] = dut.u_part_ne.u_queue.QUEUE_DEPTH;
    depth[2] = dut.u_part_sw.u_queue.QUEUE_DEPTH;
    depth[3] = dut.u_part_se.u_queue.QUEUE_DEPTH;
    for (int p = 0; p < 4; p++) begin
      most_occupied[p] = 0;
      $display("holding queue depth %0d in partition %s", depth[p], partition_name(p));
    end
  end

  always @(posedge clk) begin
    if (int'(dut.u_part_nw.u_queue.occupancy) > most_occupied[0]) most_occupied[0] = int'(dut.u_part_nw.u_queue.occupancy);
    if (int'(dut.u_part_ne.u_queue.occupancy) > most_occupied[1]) most_occupied[1] = int'(dut.u_part_ne.u_queue.occupancy);
    if (int'(dut.u_part_sw.u_queue.occupancy) > most_occupied[2]) most_occupied[2] = int'(dut.u_part_sw.u_queue.occupancy);
    if (int'(dut.u_part_se.u_queue.occupancy) > most_occupied[3]) most_occupied[3] = int'(dut.u_part_se.u_queue.occupancy);
  end

  final begin
    for (int p = 0; p < 4; p++) begin
      $display("holding queue occupancy at most %0d in partition %s", most_occupied[p], partition_name(p));
    end
  end

endmodule

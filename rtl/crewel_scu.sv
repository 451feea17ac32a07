// Crewel-SCU top: eight partitions, retirement, read-out merge, alarm path and ring node.
module crewel_scu (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // STREAM 0
  input  logic         strm0_valid,
  input  logic [511:0] strm0_lanes,
  input  logic [15:0]  strm0_alive,
  input  logic [11:0]  strm0_tag,
  input  logic         strm0_end,
  output logic         strm0_credit,

  // STREAM 1
  input  logic         strm1_valid,
  input  logic [511:0] strm1_lanes,
  input  logic [15:0]  strm1_alive,
  input  logic [11:0]  strm1_tag,
  input  logic         strm1_end,
  output logic         strm1_credit,

  // STREAM 2
  input  logic         strm2_valid,
  input  logic [511:0] strm2_lanes,
  input  logic [15:0]  strm2_alive,
  input  logic [11:0]  strm2_tag,
  input  logic         strm2_end,
  output logic         strm2_credit,

  // STREAM 3
  input  logic         strm3_valid,
  input  logic [511:0] strm3_lanes,
  input  logic [15:0]  strm3_alive,
  input  logic [11:0]  strm3_tag,
  input  logic         strm3_end,
  output logic         strm3_credit,

  // STREAM 4
  input  logic         strm4_valid,
  input  logic [511:0] strm4_lanes,
  input  logic [15:0]  strm4_alive,
  input  logic [11:0]  strm4_tag,
  input  logic         strm4_end,
  output logic         strm4_credit,

  // STREAM 5
  input  logic         strm5_valid,
  input  logic [511:0] strm5_lanes,
  input  logic [15:0]  strm5_alive,
  input  logic [11:0]  strm5_tag,
  input  logic         strm5_end,
  output logic         strm5_credit,

  // STREAM 6
  input  logic         strm6_valid,
  input  logic [511:0] strm6_lanes,
  input  logic [15:0]  strm6_alive,
  input  logic [11:0]  strm6_tag,
  input  logic         strm6_end,
  output logic         strm6_credit,

  // STREAM 7
  input  logic         strm7_valid,
  input  logic [511:0] strm7_lanes,
  input  logic [15:0]  strm7_alive,
  input  logic [11:0]  strm7_tag,
  input  logic         strm7_end,
  output logic         strm7_credit,

  // ENGINE
  input  logic [11:0]  strm_oldest_tag,

  // OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_lanes,
  output logic [15:0]  out_alive,
  output logic [11:0]  out_tag,
  output logic [2:0]   out_stream,
  output logic         out_last,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         ring_scan_in,
  output logic         ring_scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_reset_n;
  logic partition_rst_n;

  scu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  scu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_n)
  );

  // The top's own logic takes the reset two edges later, as the partitions do behind their
  // port register, so that no side samples the other's outputs from before a short reset.
  logic top_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      partition_rst_n <= 1'b0;
    end else begin
      partition_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    top_rst_n <= partition_rst_n;
  end

  // PARTITION SIGNALS
  logic [7:0]        desc_valid;
  logic [7:0][11:0]  desc_tag;
  logic [7:0][5:0]   desc_count;
  logic [7:0]        bound_valid;
  logic [7:0][11:0]  bound_tag;
  logic [7:0]        desc_credit;
  logic [7:0]        rd_grant;
  logic [7:0][511:0] rd_lanes;
  logic [7:0][15:0]  rd_alive;
  logic [7:0]        rd_last;
  logic              window_hold;
  logic              throttle;
  logic [8:0][7:0]   scan_chain;

  // SCAN
  // Scan insertion links the top's own flops into these chains and the ring chain.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];
  assign ring_scan_out = 1'b0;

  // The ring chain is stitched after synthesis, so the input has no load in RTL.
  logic unused_ring_scan;

  assign unused_ring_scan = ring_scan_in;

  // PARTITIONS
  scu_partition u_part0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm0_valid),
    .in_lanes    (strm0_lanes),
    .in_alive    (strm0_alive),
    .in_tag      (strm0_tag),
    .in_end      (strm0_end),
    .in_credit   (strm0_credit),
    .desc_valid  (desc_valid[0]),
    .desc_tag    (desc_tag[0]),
    .desc_count  (desc_count[0]),
    .bound_valid (bound_valid[0]),
    .bound_tag   (bound_tag[0]),
    .desc_credit (desc_credit[0]),
    .rd_grant    (rd_grant[0]),
    .rd_lanes    (rd_lanes[0]),
    .rd_alive    (rd_alive[0]),
    .rd_last     (rd_last[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  scu_partition u_part1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm1_valid),
    .in_lanes    (strm1_lanes),
    .in_alive    (strm1_alive),
    .in_tag      (strm1_tag),
    .in_end      (strm1_end),
    .in_credit   (strm1_credit),
    .desc_valid  (desc_valid[1]),
    .desc_tag    (desc_tag[1]),
    .desc_count  (desc_count[1]),
    .bound_valid (bound_valid[1]),
    .bound_tag   (bound_tag[1]),
    .desc_credit (desc_credit[1]),
    .rd_grant    (rd_grant[1]),
    .rd_lanes    (rd_lanes[1]),
    .rd_alive    (rd_alive[1]),
    .rd_last     (rd_last[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  scu_partition u_part2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm2_valid),
    .in_lanes    (strm2_lanes),
    .in_alive    (strm2_alive),
    .in_tag      (strm2_tag),
    .in_end      (strm2_end),
    .in_credit   (strm2_credit),
    .desc_valid  (desc_valid[2]),
    .desc_tag    (desc_tag[2]),
    .desc_count  (desc_count[2]),
    .bound_valid (bound_valid[2]),
    .bound_tag   (bound_tag[2]),
    .desc_credit (desc_credit[2]),
    .rd_grant    (rd_grant[2]),
    .rd_lanes    (rd_lanes[2]),
    .rd_alive    (rd_alive[2]),
    .rd_last     (rd_last[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  scu_partition u_part3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm3_valid),
    .in_lanes    (strm3_lanes),
    .in_alive    (strm3_alive),
    .in_tag      (strm3_tag),
    .in_end      (strm3_end),
    .in_credit   (strm3_credit),
    .desc_valid  (desc_valid[3]),
    .desc_tag    (desc_tag[3]),
    .desc_count  (desc_count[3]),
    .bound_valid (bound_valid[3]),
    .bound_tag   (bound_tag[3]),
    .desc_credit (desc_credit[3]),
    .rd_grant    (rd_grant[3]),
    .rd_lanes    (rd_lanes[3]),
    .rd_alive    (rd_alive[3]),
    .rd_last     (rd_last[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  scu_partition u_part4 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm4_valid),
    .in_lanes    (strm4_lanes),
    .in_alive    (strm4_alive),
    .in_tag      (strm4_tag),
    .in_end      (strm4_end),
    .in_credit   (strm4_credit),
    .desc_valid  (desc_valid[4]),
    .desc_tag    (desc_tag[4]),
    .desc_count  (desc_count[4]),
    .bound_valid (bound_valid[4]),
    .bound_tag   (bound_tag[4]),
    .desc_credit (desc_credit[4]),
    .rd_grant    (rd_grant[4]),
    .rd_lanes    (rd_lanes[4]),
    .rd_alive    (rd_alive[4]),
    .rd_last     (rd_last[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  scu_partition u_part5 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm5_valid),
    .in_lanes    (strm5_lanes),
    .in_alive    (strm5_alive),
    .in_tag      (strm5_tag),
    .in_end      (strm5_end),
    .in_credit   (strm5_credit),
    .desc_valid  (desc_valid[5]),
    .desc_tag    (desc_tag[5]),
    .desc_count  (desc_count[5]),
    .bound_valid (bound_valid[5]),
    .bound_tag   (bound_tag[5]),
    .desc_credit (desc_credit[5]),
    .rd_grant    (rd_grant[5]),
    .rd_lanes    (rd_lanes[5]),
    .rd_alive    (rd_alive[5]),
    .rd_last     (rd_last[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  scu_partition u_part6 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm6_valid),
    .in_lanes    (strm6_lanes),
    .in_alive    (strm6_alive),
    .in_tag      (strm6_tag),
    .in_end      (strm6_end),
    .in_credit   (strm6_credit),
    .desc_valid  (desc_valid[6]),
    .desc_tag    (desc_tag[6]),
    .desc_count  (desc_count[6]),
    .bound_valid (bound_valid[6]),
    .bound_tag   (bound_tag[6]),
    .desc_credit (desc_credit[6]),
    .rd_grant    (rd_grant[6]),
    .rd_lanes    (rd_lanes[6]),
    .rd_alive    (rd_alive[6]),
    .rd_last     (rd_last[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7])
  );

  scu_partition u_part7 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .throttle    (throttle),
    .in_valid    (strm7_valid),
    .in_lanes    (strm7_lanes),
    .in_alive    (strm7_alive),
    .in_tag      (strm7_tag),
    .in_end      (strm7_end),
    .in_credit   (strm7_credit),
    .desc_valid  (desc_valid[7]),
    .desc_tag    (desc_tag[7]),
    .desc_count  (desc_count[7]),
    .bound_valid (bound_valid[7]),
    .bound_tag   (bound_tag[7]),
    .desc_credit (desc_credit[7]),
    .rd_grant    (rd_grant[7]),
    .rd_lanes    (rd_lanes[7]),
    .rd_alive    (rd_alive[7]),
    .rd_last     (rd_last[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8])
  );

  // RETIREMENT
  logic        grant_valid;
  logic [2:0]  grant_stream;
  logic [11:0] grant_tag;
  logic        beat_sent;

  scu_retire u_retire (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .desc_valid   (desc_valid),
    .desc_tag     (desc_tag),
    .desc_count   (desc_count),
    .bound_valid  (bound_valid),
    .bound_tag    (bound_tag),
    .engine_tag   (strm_oldest_tag),
    .beat_sent    (beat_sent),
    .rd_grant     (rd_grant),
    .desc_credit  (desc_credit),
    .window_hold  (window_hold),
    .grant_valid  (grant_valid),
    .grant_stream (grant_stream),
    .grant_tag    (grant_tag)
  );

  // READ-OUT MERGE
  scu_merge u_merge (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_stream (grant_stream),
    .grant_tag    (grant_tag),
    .rd_lanes     (rd_lanes),
    .rd_alive     (rd_alive),
    .rd_last      (rd_last),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_lanes    (out_lanes),
    .out_alive    (out_alive),
    .out_tag      (out_tag),
    .out_stream   (out_stream),
    .out_last     (out_last),
    .beat_sent    (beat_sent)
  );

  // ALARM PATH
  logic       alarm;
  logic       throttle_enable;
  logic [2:0] alarm_count;

  scu_alarm u_alarm (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .alarm           (alarm),
    .throttle_enable (throttle_enable),
    .window_hold     (window_hold),
    .throttle        (throttle),
    .alarm_count     (alarm_count)
  );

  // RING NODE
  logic       monitor_enable;
  logic [7:0] monitor_trim;
  logic [9:0] code_value;
  logic       code_captured;
  logic       alarm_live;
  logic       alarm_sticky;
  logic       sticky_clear;

  scu_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .monitor_enable  (monitor_enable),
    .throttle_enable (throttle_enable),
    .monitor_trim    (monitor_trim),
    .code_value      (code_value),
    .code_captured   (code_captured),
    .alarm_live      (alarm_live),
    .alarm_sticky    (alarm_sticky),
    .sticky_clear    (sticky_clear)
  );

  // MONITOR
  logic       tvmon_enable;
  logic [7:0] tvmon_trim;
  logic [9:0] tvmon_code;
  logic       tvmon_code_valid;

  scu_mon_if u_mon_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .monitor_enable (monitor_enable),
    .monitor_trim   (monitor_trim),
    .sticky_clear   (sticky_clear),
    .alarm          (alarm),
    .alarm_count    (alarm_count),
    .code           (tvmon_code),
    .code_valid     (tvmon_code_valid),
    .tvmon_enable   (tvmon_enable),
    .tvmon_trim     (tvmon_trim),
    .code_value     (code_value),
    .code_captured  (code_captured),
    .alarm_live     (alarm_live),
    .alarm_sticky   (alarm_sticky)
  );

  tv_monitor u_tvmon (
    .clk        (ring_clk),
    .enable     (tvmon_enable),
    .trim       (tvmon_trim),
    .code       (tvmon_code),
    .code_valid (tvmon_code_valid),
    .alarm      (alarm)
  );

endmodule

// Survivor crossbar: compaction into lane order, then rotation onto the ring row.
module scu_xbar #(
  parameter int SCATTER_WIDTH = 16,
  localparam int OFFSET_WIDTH = $clog2(SCATTER_WIDTH),
  localparam int COUNT_WIDTH  = OFFSET_WIDTH + 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      beat_valid,
  input  logic [10:0]                               beat_tail,
  input  logic [COUNT_WIDTH-1:0]                    beat_count,
  input  logic [SCATTER_WIDTH-1:0]                  beat_alive,
  input  logic [(SCATTER_WIDTH-1)*OFFSET_WIDTH-1:0] beat_offsets,
  input  logic [SCATTER_WIDTH*32-1:0]               beat_lanes,
  input  logic                                      spill_merge,   // the held spill lane goes out with this row
  output logic                                      scatter_valid,
  output logic [10:0]                               scatter_tail,
  output logic [COUNT_WIDTH-1:0]                    scatter_count,
  output logic [511:0]                              bank_data
);

  // COMPACTION
  // Packed position j takes the lane whose offset is j, so it only looks at lanes j and up.
  logic [31:0] packed_lane [SCATTER_WIDTH];

  always_comb begin
    for (int j = 0; j < SCATTER_WIDTH; j++) begin
      packed_lane[j] = '0;
      for (int i = j; i < SCATTER_WIDTH; i++) begin
        if (i == 0) begin
          packed_lane[j] = packed_lane[j] | ({32{beat_alive[0]}} & beat_lanes[31:0]);
        end else if (beat_alive[i] && (beat_offsets[(i-1)*OFFSET_WIDTH +: OFFSET_WIDTH] == OFFSET_WIDTH'(j))) begin
          packed_lane[j] = packed_lane[j] | beat_lanes[i*32 +: 32];
        end
      end
    end
  end

  // FIRST STAGE REGISTER
  logic        first_clk;
  logic [31:0] compact_lane [SCATTER_WIDTH];

  scu_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    compact_lane <= packed_lane;
  end

  // The tail and count hold while no beat arrives, so a spill written alone
  // is still rotated by the tail of the beat that produced it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_valid <= 1'b0;
      scatter_tail  <= '0;
      scatter_count <= '0;
    end else begin
      scatter_valid <= beat_valid;
      if (beat_valid) begin
        scatter_tail  <= beat_tail;
        scatter_count <= beat_count;
      end
    end
  end

  // SPILL MERGE
  // With 16 survivors from an odd tail, packed position 15 is the spill lane.
  // It is held and rotated into the next row at position 15 again.
  logic [31:0] source_lane [16];
  logic        second_clk;
  logic        second_enable;

  assign second_enable = scatter_valid | spill_merge;

  scu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  if (SCATTER_WIDTH == 16) begin : g_spill
    logic [31:0] spill_lane;

    always_ff @(posedge second_clk) begin
      spill_lane <= compact_lane[15];
    end

    always_comb begin
      for (int j = 0; j < 15; j++) begin
        source_lane[j] = compact_lane[j];
      end
      source_lane[15] = spill_merge ? spill_lane : compact_lane[15];
    end
  end else begin : g_no_spill
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        source_lane[j] = (j < SCATTER_WIDTH) ? compact_lane[j % SCATTER_WIDTH] : '0;
      end
    end
  end

  // ROTATION
  // Position p of the row gets packed lane (p - tail) mod 16.
  logic [31:0] rotate_stage [5][16];

  always_comb begin
    rotate_stage[0] = source_lane;
    for (int step = 0; step < 4; step++) begin
      for (int p = 0; p < 16; p++) begin
        if (scatter_tail[step]) begin
          rotate_stage[step+1][p] = rotate_stage[step][(p + 16 - (1 << step)) % 16];
        end else begin
          rotate_stage[step+1][p] = rotate_stage[step][p];
        end
      end
    end
  end

  // SECOND STAGE REGISTER
  always_ff @(posedge second_clk) begin
    for (int p = 0; p < 16; p++) begin
      bank_data[p*32 +: 32] <= rotate_stage[4][p];
    end
  end

endmodule

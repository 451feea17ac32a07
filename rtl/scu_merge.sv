// Read-out merge along the spine and the eight-beat output stage.
module scu_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              grant_valid,
  input  logic [2:0]        grant_stream,
  input  logic [11:0]       grant_tag,
  input  logic [7:0][511:0] rd_lanes,
  input  logic [7:0][15:0]  rd_alive,
  input  logic [7:0]        rd_last,
  input  logic              out_ready,
  output logic              out_valid,
  output logic [511:0]      out_lanes,
  output logic [15:0]       out_alive,
  output logic [11:0]       out_tag,
  output logic [2:0]        out_stream,
  output logic              out_last,
  output logic              beat_sent
);

  // BEAT TAGS BESIDE THE READ PATH
  // Stages 1 to 3 follow the partition's port, bank read and read-out registers.
  logic [3:1]       stage_valid;
  logic [3:1][2:0]  stage_stream;
  logic [3:1][11:0] stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= grant_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_stream[1] <= grant_stream;
    stage_tag[1]    <= grant_tag;
    stage_stream[2] <= stage_stream[1];
    stage_tag[2]    <= stage_tag[1];
    stage_stream[3] <= stage_stream[2];
    stage_tag[3]    <= stage_tag[2];
  end

  // HALF REGISTERS
  // Each half is clocked only for a beat of its own partitions. The stale value it keeps
  // afterwards is masked by its valid bit at the output stage.
  logic         west_load;
  logic         east_load;
  logic         west_clk;
  logic         east_clk;
  logic         west_valid;
  logic         east_valid;
  logic [511:0] west_lanes;
  logic [15:0]  west_alive;
  logic [511:0] east_lanes;
  logic [15:0]  east_alive;
  logic [2:0]   half_stream;
  logic [11:0]  half_tag;
  logic         half_last;

  assign west_load = stage_valid[3] & !stage_stream[3][2];
  assign east_load = stage_valid[3] & stage_stream[3][2];

  scu_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (west_load),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  scu_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (east_load),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_lanes <= rd_lanes[0] | rd_lanes[1] | rd_lanes[2] | rd_lanes[3];
    west_alive <= rd_alive[0] | rd_alive[1] | rd_alive[2] | rd_alive[3];
  end

  always_ff @(posedge east_clk) begin
    east_lanes <= rd_lanes[4] | rd_lanes[5] | rd_lanes[6] | rd_lanes[7];
    east_alive <= rd_alive[4] | rd_alive[5] | rd_alive[6] | rd_alive[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= west_load;
      east_valid <= east_load;
    end
  end

  always_ff @(posedge clk) begin
    half_stream <= stage_stream[3];
    half_tag    <= stage_tag[3];
    half_last   <= stage_stream[3][2] ? |rd_last[7:4] : |rd_last[3:0];
  end

  // MERGED BEAT
  logic         arrival_valid;
  logic [511:0] arrival_lanes;
  logic [15:0]  arrival_alive;

  assign arrival_valid = west_valid | east_valid;
  assign arrival_lanes = ({512{west_valid}} & west_lanes) | ({512{east_valid}} & east_lanes);
  assign arrival_alive = ({16{west_valid}} & west_alive) | ({16{east_valid}} & east_alive);

  // OUTPUT STAGE CONTROL
  // The output register and seven skid entries hold every beat that the grant stop lets in.
  logic       stage_free;
  logic       skid_empty;
  logic       out_load;
  logic       skid_push;
  logic       skid_pop;
  logic       skid_capture;
  logic [2:0] skid_count;
  logic [6:0] skid_write;   // one-hot write entry
  logic [6:0] skid_read;    // one-hot read entry

  assign stage_free = !out_valid | out_ready;
  assign skid_empty = skid_count == 3'd0;
  assign out_load = stage_free & (arrival_valid | !skid_empty);
  assign skid_pop = stage_free & !skid_empty;
  assign skid_push = arrival_valid & !(stage_free & skid_empty);
  assign beat_sent = out_valid & out_ready;

  // A beat is written into the free entry whenever it may have to wait, and
  // out_ready only decides whether the entry is kept. out_ready arrives late
  // and the entries' clock gates see the clock early, so it stays off their
  // enables. The extra writes land in a free entry of an empty skid buffer.
  assign skid_capture = arrival_valid & (out_valid | !skid_empty);

  // out_ready arrives late in the cycle, so the count is formed for both of its values and
  // out_ready only selects.
  logic       push_if_ready;
  logic       pop_if_ready;
  logic       push_if_stalled;
  logic       pop_if_stalled;
  logic [2:0] count_if_ready;
  logic [2:0] count_if_stalled;

  assign push_if_ready    = arrival_valid & !skid_empty;
  assign pop_if_ready     = !skid_empty;
  assign push_if_stalled  = arrival_valid & (out_valid | !skid_empty);
  assign pop_if_stalled   = !out_valid & !skid_empty;
  assign count_if_ready   = skid_count + 3'(push_if_ready) - 3'(pop_if_ready);
  assign count_if_stalled = skid_count + 3'(push_if_stalled) - 3'(pop_if_stalled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= '0;
      skid_write <= 7'b0000001;
      skid_read  <= 7'b0000001;
    end else begin
      out_valid  <= out_load | (out_valid & !out_ready);
      skid_count <= out_ready ? count_if_ready : count_if_stalled;
      if (skid_push) begin
        skid_write <= {skid_write[5:0], skid_write[6]};
      end
      if (skid_pop) begin
        skid_read <= {skid_read[5:0], skid_read[6]};
      end
    end
  end

  // SKID ENTRIES
  logic [6:0][511:0] skid_lanes;
  logic [6:0][15:0]  skid_alive;
  logic [6:0][2:0]   skid_stream;
  logic [6:0][11:0]  skid_tag;
  logic [6:0]        skid_last;

  for (genvar i = 0; i < 7; i++) begin : g_skid
    logic         entry_clk;
    logic [511:0] entry_lanes;
    logic [15:0]  entry_alive;
    logic [2:0]   entry_stream;
    logic [11:0]  entry_tag;
    logic         entry_last;

    scu_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_capture & skid_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_lanes  <= arrival_lanes;
      entry_alive  <= arrival_alive;
      entry_stream <= half_stream;
      entry_tag    <= half_tag;
      entry_last   <= half_last;
    end

    assign skid_lanes[i] = entry_lanes;
    assign skid_alive[i] = entry_alive;
    assign skid_stream[i] = entry_stream;
    assign skid_tag[i] = entry_tag;
    assign skid_last[i] = entry_last;
  end

  // OUTPUT REGISTER
  logic [511:0] skid_head_lanes;
  logic [15:0]  skid_head_alive;
  logic [2:0]   skid_head_stream;
  logic [11:0]  skid_head_tag;
  logic         skid_head_last;
  logic         out_clk;

  always_comb begin
    skid_head_lanes = '0;
    skid_head_alive = '0;
    skid_head_stream = '0;
    skid_head_tag = '0;
    skid_head_last = 1'b0;
    for (int i = 0; i < 7; i++) begin
      skid_head_lanes = skid_head_lanes | ({512{skid_read[i]}} & skid_lanes[i]);
      skid_head_alive = skid_head_alive | ({16{skid_read[i]}} & skid_alive[i]);
      skid_head_stream = skid_head_stream | ({3{skid_read[i]}} & skid_stream[i]);
      skid_head_tag = skid_head_tag | ({12{skid_read[i]}} & skid_tag[i]);
      skid_head_last = skid_head_last | (skid_read[i] & skid_last[i]);
    end
  end

  scu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_lanes  <= skid_empty ? arrival_lanes : skid_head_lanes;
    out_alive  <= skid_empty ? arrival_alive : skid_head_alive;
    out_stream <= skid_empty ? half_stream : skid_head_stream;
    out_tag    <= skid_empty ? half_tag : skid_head_tag;
    out_last   <= skid_empty ? half_last : skid_head_last;
  end

endmodule

// Slot allocation: prefix sum of the alive mask, ring tail and wave closing.
module scu_slot_alloc #(
  parameter int SCATTER_WIDTH = 16,
  localparam int OFFSET_WIDTH = $clog2(SCATTER_WIDTH),
  localparam int COUNT_WIDTH  = OFFSET_WIDTH + 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      head_valid,
  input  logic [511:0]                              head_lanes,
  input  logic [15:0]                               head_alive,
  input  logic [11:0]                               head_tag,
  input  logic                                      head_end,
  input  logic [6:0]                                read_base,     // oldest unread wave, with wrap bit
  input  logic [4:0]                                queue_fill,
  output logic                                      pop,
  output logic                                      slot_valid,
  output logic [11:0]                               slot_tag,
  output logic                                      close_dense,
  output logic                                      close_partial,
  output logic [11:0]                               close_tag,
  output logic [4:0]                                partial_count,
  output logic                                      beat_valid,
  output logic [10:0]                               beat_tail,
  output logic [COUNT_WIDTH-1:0]                    beat_count,
  output logic [SCATTER_WIDTH-1:0]                  beat_alive,
  output logic [(SCATTER_WIDTH-1)*OFFSET_WIDTH-1:0] beat_offsets,  // lanes 1 and up (lane 0 is at offset 0)
  output logic [SCATTER_WIDTH*32-1:0]               beat_lanes
);

  localparam int LEVELS = OFFSET_WIDTH;

  logic                             issue;
  logic                             chunk_end;
  logic [SCATTER_WIDTH-1:0]         chunk_alive;
  logic [SCATTER_WIDTH*32-1:0]      chunk_lanes;
  logic                             slot_end;
  logic [COUNT_WIDTH-1:0]           slot_count;
  logic [SCATTER_WIDTH-1:0]         slot_alive;
  logic [(SCATTER_WIDTH-1)*OFFSET_WIDTH-1:0] slot_offsets;
  logic [SCATTER_WIDTH*32-1:0]      slot_lanes;
  logic [11:0]                      tail;            // slot index with a wrap bit
  logic                             spill_block;

  // CHUNK SELECT
  if (SCATTER_WIDTH == 16) begin : g_full
    assign chunk_alive = head_alive;
    assign chunk_lanes = head_lanes;
    assign chunk_end   = head_end;
    assign pop         = issue;

    // A spilling end beat moves the next beat to a new wave, which needs the
    // spill's bank in another row, so that beat is held back one cycle.
    assign spill_block = slot_valid & slot_count[4] & tail[0] & slot_end;
  end else begin : g_half
    logic chunk;  // 1 while lanes 8 to 15 are taken

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk <= 1'b0;
      end else if (issue) begin
        chunk <= ~chunk;
      end
    end

    assign chunk_alive = chunk ? head_alive[15:8] : head_alive[7:0];
    assign chunk_lanes = chunk ? head_lanes[511:256] : head_lanes[255:0];
    assign chunk_end   = chunk & head_end;
    assign pop         = issue & chunk;
    assign spill_block = 1'b0;
  end

  // PREFIX SUM
  logic [COUNT_WIDTH-1:0]                    running [LEVELS+1][SCATTER_WIDTH];
  logic [COUNT_WIDTH-1:0]                    chunk_count;
  logic [(SCATTER_WIDTH-1)*OFFSET_WIDTH-1:0] chunk_offsets;

  always_comb begin
    for (int i = 0; i < SCATTER_WIDTH; i++) begin
      running[0][i] = COUNT_WIDTH'(chunk_alive[i]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < SCATTER_WIDTH; i++) begin
        if (i >= (1 << level)) begin
          running[level+1][i] = running[level][i] + running[level][i-(1<<level)];
        end else begin
          running[level+1][i] = running[level][i];
        end
      end
    end
    for (int i = 1; i < SCATTER_WIDTH; i++) begin
      chunk_offsets[(i-1)*OFFSET_WIDTH +: OFFSET_WIDTH] = OFFSET_WIDTH'(running[LEVELS][i-1]);
    end
  end

  assign chunk_count = running[LEVELS][SCATTER_WIDTH-1];

  // ISSUE CHECK
  // Every beat between the issue and the tail update may take 47 slots and close two waves.
  logic [11:0] used_slots;
  logic        room_ok;
  logic        queue_ok;

  assign used_slots = tail - {read_base, 5'd0};
  assign room_ok    = slot_valid ? (used_slots <= 12'd1954) : (used_slots <= 12'd2001);
  assign queue_ok   = slot_valid ? (queue_fill <= 5'd12) : (queue_fill <= 5'd14);
  assign issue      = head_valid & room_ok & queue_ok & ~spill_block;

  // SLOT STAGE REGISTER
  logic slot_clk;

  scu_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_alive   <= chunk_alive;
    slot_offsets <= chunk_offsets;
    slot_lanes   <= chunk_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_tag   <= '0;
      slot_end   <= 1'b0;
      slot_count <= '0;
    end else begin
      slot_valid <= issue;
      if (issue) begin
        slot_tag   <= head_tag;
        slot_end   <= chunk_end;
        slot_count <= chunk_count;
      end
    end
  end

  // TAIL UPDATE AND WAVE CLOSING
  // Only the low five bits pass an adder. The wave index is picked from three precomputed values.
  logic [5:0] low_sum;
  logic [6:0] wave_plus_one;
  logic [6:0] wave_plus_two;
  logic [11:0] tail_next;

  assign low_sum       = {1'b0, tail[4:0]} + 6'(slot_count);
  assign wave_plus_one = tail[11:5] + 7'd1;
  assign wave_plus_two = tail[11:5] + 7'd2;
  assign close_dense   = slot_valid & low_sum[5];
  assign close_partial = slot_valid & slot_end & (low_sum[4:0] != 5'd0);
  assign close_tag     = slot_tag;
  assign partial_count = low_sum[4:0];

  always_comb begin
    if (close_partial) begin
      tail_next = {(low_sum[5] ? wave_plus_two : wave_plus_one), 5'd0};
    end else if (low_sum[5]) begin
      tail_next = {wave_plus_one, low_sum[4:0]};
    end else begin
      tail_next = {tail[11:5], low_sum[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (slot_valid) begin
      tail <= tail_next;
    end
  end

  // SCATTER STAGE REGISTER
  logic beat_clk;

  scu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_alive   <= slot_alive;
    beat_offsets <= slot_offsets;
    beat_lanes   <= slot_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tail  <= '0;
      beat_count <= '0;
    end else begin
      beat_valid <= slot_valid;
      if (slot_valid) begin
        beat_tail  <= tail[10:0];
        beat_count <= slot_count;
      end
    end
  end

endmodule

// One stream's compaction partition: input FIFO, scatter into the staging ring and wave read-out.
`include "scu_config.svh"

module scu_partition #(
  parameter int SCATTER_WIDTH = `SCU_SCATTER_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         throttle,
  input  logic         in_valid,
  input  logic [511:0] in_lanes,
  input  logic [15:0]  in_alive,
  input  logic [11:0]  in_tag,
  input  logic         in_end,
  output logic         in_credit,
  output logic         desc_valid,
  output logic [11:0]  desc_tag,
  output logic [5:0]   desc_count,
  output logic         bound_valid,
  output logic [11:0]  bound_tag,
  input  logic         desc_credit,
  input  logic         rd_grant,
  output logic [511:0] rd_lanes,
  output logic [15:0]  rd_alive,
  output logic         rd_last,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int OFFSET_WIDTH = $clog2(SCATTER_WIDTH);
  localparam int COUNT_WIDTH  = OFFSET_WIDTH + 1;

  // RESET PORT REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // STREAM PORT
  logic         pop;
  logic         head_valid;
  logic [511:0] head_lanes;
  logic [15:0]  head_alive;
  logic [11:0]  head_tag;
  logic         head_end;
  logic         slot_valid;

  scu_in_port u_in_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .throttle        (throttle),
    .in_valid        (in_valid),
    .in_lanes        (in_lanes),
    .in_alive        (in_alive),
    .in_tag          (in_tag),
    .in_end          (in_end),
    .in_credit       (in_credit),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_lanes      (head_lanes),
    .head_alive      (head_alive),
    .head_tag        (head_tag),
    .head_end        (head_end)
  );

  // SLOT ALLOCATION
  logic [6:0]                                read_base;
  logic [4:0]                                queue_fill;
  logic [11:0]                               slot_tag;
  logic                                      close_dense;
  logic                                      close_partial;
  logic [11:0]                               close_tag;
  logic [4:0]                                partial_count;
  logic                                      beat_valid;
  logic [10:0]                               beat_tail;
  logic [COUNT_WIDTH-1:0]                    beat_count;
  logic [SCATTER_WIDTH-1:0]                  beat_alive;
  logic [(SCATTER_WIDTH-1)*OFFSET_WIDTH-1:0] beat_offsets;
  logic [SCATTER_WIDTH*32-1:0]               beat_lanes;

  scu_slot_alloc #(
    .SCATTER_WIDTH (SCATTER_WIDTH)
  ) u_slot_alloc (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_lanes    (head_lanes),
    .head_alive    (head_alive),
    .head_tag      (head_tag),
    .head_end      (head_end),
    .read_base     (read_base),
    .queue_fill    (queue_fill),
    .pop           (pop),
    .slot_valid    (slot_valid),
    .slot_tag      (slot_tag),
    .close_dense   (close_dense),
    .close_partial (close_partial),
    .close_tag     (close_tag),
    .partial_count (partial_count),
    .beat_valid    (beat_valid),
    .beat_tail     (beat_tail),
    .beat_count    (beat_count),
    .beat_alive    (beat_alive),
    .beat_offsets  (beat_offsets),
    .beat_lanes    (beat_lanes)
  );

  // CROSSBAR
  logic                   spill_merge;
  logic                   scatter_valid;
  logic [10:0]            scatter_tail;
  logic [COUNT_WIDTH-1:0] scatter_count;
  logic [511:0]           bank_data;

  scu_xbar #(
    .SCATTER_WIDTH (SCATTER_WIDTH)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_tail     (beat_tail),
    .beat_count    (beat_count),
    .beat_alive    (beat_alive),
    .beat_offsets  (beat_offsets),
    .beat_lanes    (beat_lanes),
    .spill_merge   (spill_merge),
    .scatter_valid (scatter_valid),
    .scatter_tail  (scatter_tail),
    .scatter_count (scatter_count),
    .bank_data     (bank_data)
  );

  // RING WRITE
  logic [7:0]  write_enable;
  logic [6:0]  write_row [8];
  logic [63:0] write_mask [8];

  scu_ring_write #(
    .SCATTER_WIDTH (SCATTER_WIDTH)
  ) u_ring_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .scatter_valid (scatter_valid),
    .scatter_tail  (scatter_tail),
    .scatter_count (scatter_count),
    .spill_merge   (spill_merge),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_mask    (write_mask)
  );

  // WAVE BUILDER
  scu_wave_builder u_wave_builder (
    .clk             (clk),
    .rst_n           (reset_n),
    .close_dense     (close_dense),
    .close_partial   (close_partial),
    .close_tag       (close_tag),
    .partial_count   (partial_count),
    .slot_valid      (slot_valid),
    .slot_tag        (slot_tag),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .desc_credit     (desc_credit),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_count      (desc_count),
    .bound_valid     (bound_valid),
    .bound_tag       (bound_tag),
    .queue_fill      (queue_fill)
  );

  // READ-OUT
  logic        read_enable;
  logic [6:0]  read_row;
  logic [63:0] read_data [8];

  scu_readout u_readout (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .rd_grant    (rd_grant),
    .desc_valid  (desc_valid),
    .desc_count  (desc_count),
    .read_data   (read_data),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_base   (read_base),
    .rd_lanes    (rd_lanes),
    .rd_alive    (rd_alive),
    .rd_last     (rd_last)
  );

  // RING BANKS
  // Bank b holds lanes 2b and 2b+1 of every ring row.
  scu_sram u_ring_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (bank_data[63:0]),
    .write_mask   (write_mask[0]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[0])
  );

  scu_sram u_ring_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (bank_data[127:64]),
    .write_mask   (write_mask[1]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[1])
  );

  scu_sram u_ring_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_data   (bank_data[191:128]),
    .write_mask   (write_mask[2]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[2])
  );

  scu_sram u_ring_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_data   (bank_data[255:192]),
    .write_mask   (write_mask[3]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[3])
  );

  scu_sram u_ring_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[4]),
    .write_row    (write_row[4]),
    .write_data   (bank_data[319:256]),
    .write_mask   (write_mask[4]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[4])
  );

  scu_sram u_ring_bank5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[5]),
    .write_row    (write_row[5]),
    .write_data   (bank_data[383:320]),
    .write_mask   (write_mask[5]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[5])
  );

  scu_sram u_ring_bank6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[6]),
    .write_row    (write_row[6]),
    .write_data   (bank_data[447:384]),
    .write_mask   (write_mask[6]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[6])
  );

  scu_sram u_ring_bank7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[7]),
    .write_row    (write_row[7]),
    .write_data   (bank_data[511:448]),
    .write_mask   (write_mask[7]),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[7])
  );

endmodule

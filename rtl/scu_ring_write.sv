// Ring bank write control: lane masks, rows and the spill lane.
module scu_ring_write #(
  parameter int SCATTER_WIDTH = 16,
  localparam int COUNT_WIDTH  = $clog2(SCATTER_WIDTH) + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scatter_valid,
  input  logic [10:0]            scatter_tail,
  input  logic [COUNT_WIDTH-1:0] scatter_count,
  output logic                   spill_merge,
  output logic [7:0]             write_enable,
  output logic [6:0]             write_row [8],
  output logic [63:0]            write_mask [8]
);

  logic [3:0] start;
  logic [6:0] base_row;
  logic       spill_now;
  logic [6:0] spill_row;
  logic [2:0] spill_bank;
  logic [1:0] half_next [8];
  logic [6:0] row_next [8];
  logic [1:0] half_write [8];

  assign start      = scatter_tail[3:0];
  assign base_row   = scatter_tail[10:4];
  assign spill_bank = start[3:1];

  // SPILL DETECTION
  if (SCATTER_WIDTH == 16) begin : g_spill
    assign spill_now = scatter_valid & scatter_count[4] & start[0];
  end else begin : g_no_spill
    assign spill_now = 1'b0;
  end

  // LANE MASKS AND ROWS
  // Row position p holds packed lane (p - start) mod 16. Index 15 is the held
  // spill lane under a merge, and is left out of a beat that spills.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int h = 0; h < 2; h++) begin
        logic [3:0] index;

        index = 4'(2 * b + h) - start;
        if (index == 4'd15) begin
          half_next[b][h] = spill_merge | (scatter_valid & (5'(scatter_count) == 5'd16) & ~start[0]);
        end else begin
          half_next[b][h] = scatter_valid & (5'(index) < 5'(scatter_count));
        end
      end
      if (spill_merge && (spill_bank == 3'(b))) begin
        row_next[b] = spill_row;
      end else if (4'(2 * b + 1) < start) begin
        row_next[b] = base_row + 7'd1;
      end else begin
        row_next[b] = base_row;
      end
    end
  end

  // BANK WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_merge <= 1'b0;
      spill_row   <= '0;
      for (int b = 0; b < 8; b++) begin
        write_enable[b] <= 1'b0;
        write_row[b]    <= '0;
        half_write[b]   <= '0;
      end
    end else begin
      spill_merge <= spill_now;
      spill_row   <= base_row + 7'd1;
      for (int b = 0; b < 8; b++) begin
        write_enable[b] <= |half_next[b];
        write_row[b]    <= row_next[b];
        half_write[b]   <= half_next[b];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign write_mask[b] = {{32{half_write[b][1]}}, {32{half_write[b][0]}}};
  end

endmodule

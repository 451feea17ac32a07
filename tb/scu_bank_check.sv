// Shadow of a partition's banks on the free-running clock, checked against the gated banks' read data.
module scu_bank_check (
  input logic         clk,
  input logic         scan_en,
  input logic [7:0]   write_enable,
  input logic [6:0]   write_row [8],
  input logic [511:0] bank_data,
  input logic [63:0]  write_mask [8],
  input logic         read_enable,
  input logic [6:0]   read_row,
  input logic [63:0]  read_data [8]
);

  logic [63:0] shadow [8][128];
  logic [63:0] expected [8];
  logic        read_seen = 1'b0;

  always @(posedge clk) begin
    if (!scan_en) begin
      // READ DATA
      // The banks must show the last read in every cycle, also while their read clock is stopped.
      if (read_seen) begin
        for (int b = 0; b < 8; b++) begin
          if (read_data[b] !== expected[b]) begin
            $error("bank %0d reads %h, expected %h", b, read_data[b], expected[b]);
          end
        end
      end

      // SAME-ROW READ AND WRITE
      for (int b = 0; b < 8; b++) begin
        if (read_enable && write_enable[b] && (read_row == write_row[b])) begin
          $error("bank %0d row %0d read and written at one edge", b, read_row);
        end
      end

      // SHADOW UPDATE
      for (int b = 0; b < 8; b++) begin
        if (read_enable) begin
          expected[b] <= shadow[b][read_row];
        end
        if (write_enable[b]) begin
          shadow[b][write_row[b]] <= (shadow[b][write_row[b]] & ~write_mask[b]) | (bank_data[64*b +: 64] & write_mask[b]);
        end
      end
      if (read_enable) begin
        read_seen <= 1'b1;
      end
    end
  end

endmodule

bind scu_partition scu_bank_check u_bank_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .write_row    (write_row),
  .bank_data    (bank_data),
  .write_mask   (write_mask),
  .read_enable  (read_enable),
  .read_row     (read_row),
  .read_data    (read_data)
);

// One staging bank: a 128 x 64 register file with one read and one write port.
module scu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  // PORT CLOCK GATES
  // Each port's clock pin switches only in a cycle that uses it, because the
  // register file draws its clock-pin energy at every edge. Both enables come
  // from registers on the core clock.
  logic write_clk;
  logic read_clk;

  scu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  scu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The enables stay on the macro's pins too, so that a port whose gate
  // passes an edge in scan shift neither reads nor writes unless enabled.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule

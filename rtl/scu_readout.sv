// Read-out of granted wave beats from the ring banks.
module scu_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_grant,
  input  logic         desc_valid,
  input  logic [5:0]   desc_count,
  input  logic [63:0]  read_data [8],
  output logic         read_enable,
  output logic [6:0]   read_row,
  output logic [6:0]   read_base,   // oldest wave not fully read, with wrap bit
  output logic [511:0] rd_lanes,
  output logic [15:0]  rd_alive,
  output logic         rd_last
);

  localparam int PUSHED = 4;  // pushed waves not yet read, bounded by the descriptor credits

  logic       grant_port;
  logic [5:0] pushed_count [PUSHED];
  logic [1:0] count_write_pointer;
  logic [1:0] count_read_pointer;
  logic       beat;

  // LANE COUNTS OF PUSHED WAVES
  always_ff @(posedge clk) begin
    for (int k = 0; k < PUSHED; k++) begin
      if (desc_valid && (count_write_pointer == 2'(k))) begin
        pushed_count[k] <= desc_count;
      end
    end
  end

  // BANK READ
  logic [5:0]  wave_count;
  logic [4:0]  beat_lanes;
  logic        beat_last;
  logic [15:0] beat_alive;

  assign read_enable = grant_port;
  assign read_row    = {read_base[5:0], beat};
  assign wave_count  = pushed_count[count_read_pointer];

  always_comb begin
    if (beat) begin
      beat_lanes = 5'(wave_count - 6'd16);
      beat_last  = 1'b1;
    end else if (wave_count > 6'd16) begin
      beat_lanes = 5'd16;
      beat_last  = 1'b0;
    end else begin
      beat_lanes = 5'(wave_count);
      beat_last  = 1'b1;
    end
    for (int i = 0; i < 16; i++) begin
      beat_alive[i] = (5'(i) < beat_lanes);
    end
  end

  // A wave's slots are freed at the edge that reads its last beat.
  logic        fetch_valid;
  logic [15:0] fetch_alive;
  logic        fetch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_port          <= 1'b0;
      count_write_pointer <= '0;
      count_read_pointer  <= '0;
      read_base           <= '0;
      beat                <= 1'b0;
      fetch_valid         <= 1'b0;
      fetch_alive         <= '0;
      fetch_last          <= 1'b0;
    end else begin
      grant_port <= rd_grant;
      if (desc_valid) begin
        count_write_pointer <= count_write_pointer + 2'd1;
      end
      fetch_valid <= grant_port;
      fetch_alive <= grant_port ? beat_alive : 16'd0;
      fetch_last  <= grant_port & beat_last;
      if (grant_port) begin
        beat <= ~beat_last;
        if (beat_last) begin
          read_base          <= read_base + 7'd1;
          count_read_pointer <= count_read_pointer + 2'd1;
        end
      end
    end
  end

  // READ-OUT REGISTER
  // The register is clocked during reset, once after it and once after each
  // beat, so that it returns to zero.
  logic readout_clk;
  logic readout_active;
  logic readout_enable;

  assign readout_enable = fetch_valid | readout_active | ~rst_n;

  scu_clock_gate u_readout_gate (
    .clk       (clk),
    .enable    (readout_enable),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    for (int i = 0; i < 16; i++) begin
      rd_lanes[i*32 +: 32] <= read_data[i/2][(i%2)*32 +: 32] & {32{fetch_alive[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b1;
      rd_alive       <= '0;
      rd_last        <= 1'b0;
    end else begin
      readout_active <= fetch_valid;
      rd_alive       <= fetch_alive;
      rd_last        <= fetch_last;
    end
  end

endmodule

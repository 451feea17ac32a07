// Stream port: input FIFO of eight beats and the credit return.
module scu_in_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         throttle,
  input  logic         in_valid,
  input  logic [511:0] in_lanes,
  input  logic [15:0]  in_alive,
  input  logic [11:0]  in_tag,
  input  logic         in_end,
  output logic         in_credit,
  input  logic         pop,
  output logic         head_valid,
  output logic [511:0] head_lanes,
  output logic [15:0]  head_alive,
  output logic [11:0]  head_tag,
  output logic         head_end
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_WIDTH = 1 + 12 + 16 + 512;

  logic [DEPTH-1:0]       write_select;  // one-hot pointers
  logic [DEPTH-1:0]       read_select;
  logic [3:0]             fill;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  // FIFO STORAGE
  // The stream inputs go straight to the entry flops, which serve as the port register.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] storage;

    assign entry_write = in_valid & write_select[k];

    scu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= {in_end, in_tag, in_alive, in_lanes};
    end

    assign entry[k] = storage;
  end

  // FIFO POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      fill         <= '0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + 4'(in_valid) - 4'(pop);
    end
  end

  // HEAD BEAT
  logic [ENTRY_WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_entry = head_entry | ({ENTRY_WIDTH{read_select[k]}} & entry[k]);
    end
  end

  assign head_valid = (fill != 4'd0);
  assign {head_end, head_tag, head_alive, head_lanes} = head_entry;

  // CREDIT RETURN
  // The top folds the tag-window hold into throttle, so one bit holds every credit.
  logic        throttle_port;  // alarm path, resets throttled
  logic [3:0]  owed;
  logic        credit_issue;

  assign credit_issue = (owed != 4'd0) & ~throttle_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle_port <= 1'b1;
      owed          <= 4'(DEPTH);
      in_credit     <= 1'b0;
    end else begin
      throttle_port <= throttle;
      owed      <= owed + 4'(pop) - 4'(credit_issue);
      in_credit <= credit_issue;
    end
  end

endmodule

// Wave builder: queue of closed waves, descriptor push and the bound.
module scu_wave_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        close_dense,
  input  logic        close_partial,
  input  logic [11:0] close_tag,
  input  logic [4:0]  partial_count,
  input  logic        slot_valid,
  input  logic [11:0] slot_tag,
  input  logic        head_valid,
  input  logic [11:0] head_tag,
  input  logic        desc_credit,
  output logic        desc_valid,
  output logic [11:0] desc_tag,
  output logic [5:0]  desc_count,
  output logic        bound_valid,
  output logic [11:0] bound_tag,
  output logic [4:0]  queue_fill
);

  localparam int DEPTH   = 16;
  localparam int CREDITS = 4;

  logic [11:0] entry_tag [DEPTH];
  logic [5:0]  entry_count [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [2:0]  credits;
  logic        credit_port;
  logic        first_write;
  logic        second_write;
  logic [5:0]  first_count;
  logic        push;

  // QUEUE WRITE
  // The two entries at the write pointer are written for every beat at the
  // closing stage, because the issue check keeps them free. Only closed waves
  // move the pointer, so the write enables wait for no adder.
  assign first_write  = close_dense | close_partial;
  assign second_write = close_dense & close_partial;
  assign first_count  = close_dense ? 6'd32 : {1'b0, partial_count};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (slot_valid && (write_pointer == 4'(k))) begin
        entry_tag[k]   <= close_tag;
        entry_count[k] <= first_count;
      end else if (slot_valid && (write_pointer + 4'd1 == 4'(k))) begin
        entry_tag[k]   <= close_tag;
        entry_count[k] <= {1'b0, partial_count};
      end
    end
  end

  // DESCRIPTOR PUSH
  logic       queue_filled;
  logic       queue_several;
  logic [3:0] read_pointer_after;

  assign queue_filled       = (queue_fill != 5'd0);
  assign queue_several      = (queue_fill[4:1] != 4'd0);
  assign read_pointer_after = read_pointer + 4'd1;
  assign push               = queue_filled & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_fill    <= '0;
      credits       <= 3'(CREDITS);
      credit_port   <= 1'b0;
      desc_valid    <= 1'b0;
      desc_tag      <= '0;
      desc_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(first_write) + 4'(second_write);
      if (push) begin
        read_pointer <= read_pointer_after;
      end
      queue_fill  <= queue_fill + 5'(first_write) + 5'(second_write) - 5'(push);
      credits     <= credits - 3'(push) + 3'(credit_port);
      credit_port <= desc_credit;
      desc_valid  <= push;
      if (push) begin
        desc_tag   <= entry_tag[read_pointer];
        desc_count <= entry_count[read_pointer];
      end
    end
  end

  // BOUND
  // The bound is registered with the descriptor, so it skips the entry pushed at the same edge.
  logic        bound_valid_next;
  logic [11:0] bound_tag_next;

  always_comb begin
    bound_valid_next = 1'b1;
    if (queue_several || (queue_filled && !push)) begin
      bound_tag_next = push ? entry_tag[read_pointer_after] : entry_tag[read_pointer];
    end else if (slot_valid) begin
      bound_tag_next = slot_tag;
    end else if (head_valid) begin
      bound_tag_next = head_tag;
    end else begin
      bound_valid_next = 1'b0;
      bound_tag_next   = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_tag   <= '0;
    end else begin
      bound_valid <= bound_valid_next;
      bound_tag   <= bound_tag_next;
    end
  end

endmodule

// Descriptor queues, in-order retirement select and read grants of the eight partitions.
module scu_retire (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       desc_valid,
  input  logic [7:0][11:0] desc_tag,
  input  logic [7:0][5:0]  desc_count,
  input  logic [7:0]       bound_valid,
  input  logic [7:0][11:0] bound_tag,
  input  logic [11:0]      engine_tag,    // strm_oldest_tag
  input  logic             beat_sent,     // a beat left the output stage at this edge
  output logic [7:0]       rd_grant,
  output logic [7:0]       desc_credit,
  output logic             window_hold,   // hold every stream's credits
  output logic             grant_valid,
  output logic [2:0]       grant_stream,
  output logic [11:0]      grant_tag
);

  logic [11:0] reference_tag;  // oldest live tag, registered

  // INPUT REGISTERS
  logic [7:0]       desc_double;      // more than 16 lanes, two beats
  logic [7:0]       arrival_valid;
  logic [7:0][11:0] arrival_tag;
  logic [7:0]       arrival_double;
  logic [11:0]      engine_tag_1;
  logic [11:0]      engine_tag_2;
  logic [11:0]      engine_tag_3;     // lined up with the registered bounds

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      desc_double[p] = desc_count[p][5] | (desc_count[p][4] & (desc_count[p][3:0] != 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= desc_valid;
    end
  end

  // The engine tag's delay registers sample through the core reset, so that the reference tag
  // can take the delayed engine tag there (see REFERENCE TAG AND TAG WINDOW).
  always_ff @(posedge clk) begin
    engine_tag_1 <= engine_tag;
    engine_tag_2 <= engine_tag_1;
    engine_tag_3 <= engine_tag_2;
  end

  always_ff @(posedge clk) begin
    arrival_tag    <= desc_tag;
    arrival_double <= desc_double;
  end

  // CANDIDATES
  // A partition's bound is never older than its own head, so each partition offers one
  // candidate: its head, else its bound. The select and the reference tag share the
  // compares. The candidate is a register of its own, loaded with the head that the select
  // leaves, so that no multiplexer stands at the start of the select loop. It also serves as
  // the registered bound.
  logic [7:0]       head_valid;
  logic [7:0]       head_double;
  logic [7:0]       candidate_valid;
  logic [7:0][11:0] candidate_tag;

  // AGE COMPARE
  // Distances from the reference tag are compared without subtracting: the plain order of two
  // tags flips once for each of them that lies behind the reference (wrapped past 4095).
  logic [7:0]      candidate_behind;
  logic            engine_behind;
  logic [7:0]      before_engine;
  logic [7:0][7:0] ahead;           // ahead[p][q], p < q: candidate p goes first, ties to p

  always_comb begin
    engine_behind = engine_tag_3 < reference_tag;
    for (int p = 0; p < 8; p++) begin
      candidate_behind[p] = candidate_tag[p] < reference_tag;
    end
    for (int p = 0; p < 8; p++) begin
      before_engine[p] = (candidate_tag[p] < engine_tag_3) ^ candidate_behind[p] ^ engine_behind;
    end
    ahead = '0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        ahead[p][q] = ((candidate_tag[p] < candidate_tag[q]) ^ candidate_behind[p] ^ candidate_behind[q]) | (candidate_tag[p] == candidate_tag[q]);
      end
    end
  end

  // OLDEST CANDIDATE
  logic [7:0] oldest;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      oldest[p] = candidate_valid[p];
      for (int q = 0; q < 8; q++) begin
        if (q < p) begin
          oldest[p] = oldest[p] & (!candidate_valid[q] | !ahead[q][p]);
        end else if (q > p) begin
          oldest[p] = oldest[p] & (!candidate_valid[q] | ahead[p][q]);
        end
      end
    end
  end

  // OUTPUT STAGE ROOM
  // Beats granted and not yet sent. The counter takes a grant one edge late, from the grant
  // register, so that the select does not feed it.
  logic [3:0] granted_unsent;
  logic [3:0] in_flight;
  logic       room_single;
  logic       room_double;

  assign in_flight = granted_unsent + 4'(grant_valid);
  assign room_single = in_flight <= 4'd7;
  assign room_double = in_flight <= 4'd6;

  // SELECT
  logic        pending_valid;   // second beat of the last selected wave
  logic [7:0]  pending_select;
  logic [2:0]  pending_stream;
  logic [11:0] pending_tag;
  logic [7:0]  select;
  logic        select_any;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      select[p] = oldest[p] & head_valid[p] & before_engine[p] & !pending_valid & (head_double[p] ? room_double : room_single);
    end
  end

  assign select_any = select != 8'd0;

  // OLDEST WAVE
  // Tag, stream and size of a selected wave are those of the oldest candidate, so they are
  // formed beside the select, not behind it.
  logic [11:0] oldest_tag;
  logic [2:0]  oldest_stream;
  logic        oldest_double;
  logic        oldest_before_engine;

  always_comb begin
    oldest_tag = '0;
    oldest_stream = '0;
    oldest_double = 1'b0;
    oldest_before_engine = 1'b0;
    for (int p = 0; p < 8; p++) begin
      oldest_tag = oldest_tag | ({12{oldest[p]}} & candidate_tag[p]);
      oldest_stream = oldest_stream | ({3{oldest[p]}} & 3'(p));
      oldest_double = oldest_double | (oldest[p] & head_double[p]);
      oldest_before_engine = oldest_before_engine | (oldest[p] & before_engine[p]);
    end
  end

  // REFERENCE TAG AND TAG WINDOW
  // Credits stop while the engine runs 3584 or more tags ahead of the oldest live tag, so that
  // no tag in flight reaches the reference again. In the core reset there is no head and no
  // bound, so the reference tag is the delayed engine tag, as it is whenever no candidate is
  // older: the first distance after the reset is then that of one cycle's engine step.
  logic [11:0] engine_lead;

  assign engine_lead = engine_tag_3 - reference_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_tag <= engine_tag_3;
      window_hold <= 1'b0;
    end else begin
      window_hold <= (engine_lead >= 12'd3584);
      if (oldest_before_engine) begin
        reference_tag <= oldest_tag;
      end else begin
        reference_tag <= engine_tag_3;
      end
    end
  end

  // DESCRIPTOR QUEUES
  // Shift queues with the head in entry 0. The registered arrival joins behind the entries
  // held, or is taken at once when the queue is empty. Both next values of an entry are
  // formed from registers, and the select only picks one of them. An entry that a pop leaves
  // free takes any value.
  logic [7:0][3:0]       queue_held;    // thermometer, bit k set while entry k is held
  logic [7:0][3:0][11:0] queue_tag;
  logic [7:0][3:0]       queue_double;
  logic [7:0][4:0]       queue_tail;    // bit k set when entry k is the first free one
  logic [7:0][3:0][11:0] keep_tag;
  logic [7:0][3:0]       keep_double;
  logic [7:0][3:0][11:0] shift_tag;
  logic [7:0][3:0]       shift_double;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      queue_tail[p][0] = !queue_held[p][0];
      for (int k = 1; k < 4; k++) begin
        queue_tail[p][k] = !queue_held[p][k] & queue_held[p][k - 1];
      end
      queue_tail[p][4] = queue_held[p][3];
      for (int k = 0; k < 4; k++) begin
        if (arrival_valid[p] && queue_tail[p][k]) begin
          keep_tag[p][k] = arrival_tag[p];
          keep_double[p][k] = arrival_double[p];
        end else begin
          keep_tag[p][k] = queue_tag[p][k];
          keep_double[p][k] = queue_double[p][k];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (arrival_valid[p] && queue_tail[p][k + 1]) begin
          shift_tag[p][k] = arrival_tag[p];
          shift_double[p][k] = arrival_double[p];
        end else begin
          shift_tag[p][k] = queue_tag[p][k + 1];
          shift_double[p][k] = queue_double[p][k + 1];
        end
      end
      shift_tag[p][3] = arrival_tag[p];
      shift_double[p][3] = arrival_double[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      queue_tag[p] <= select[p] ? shift_tag[p] : keep_tag[p];
      queue_double[p] <= select[p] ? shift_double[p] : keep_double[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_held <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (arrival_valid[p] && !select[p]) begin
          queue_held[p] <= {queue_held[p][2:0], 1'b1};
        end else if (!arrival_valid[p] && select[p]) begin
          queue_held[p] <= {1'b0, queue_held[p][3:1]};
        end
      end
    end
  end

  // NEXT CANDIDATES
  // Without a head left in the queue, the candidate is the descriptor or the bound at the
  // partition's port, registered here at the same edge as the arrival.
  logic [7:0]       keep_head;
  logic [7:0]       shift_head;
  logic [7:0][11:0] port_tag;
  logic [7:0][11:0] keep_candidate;
  logic [7:0][11:0] shift_candidate;
  logic [7:0]       keep_candidate_double;
  logic [7:0]       shift_candidate_double;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      keep_head[p] = queue_held[p][0] | arrival_valid[p];
      shift_head[p] = arrival_valid[p] ? queue_held[p][0] : queue_held[p][1];
      port_tag[p] = desc_valid[p] ? desc_tag[p] : bound_tag[p];
      keep_candidate[p] = keep_head[p] ? keep_tag[p][0] : port_tag[p];
      shift_candidate[p] = shift_head[p] ? shift_tag[p][0] : port_tag[p];
      keep_candidate_double[p] = keep_head[p] ? keep_double[p][0] : desc_double[p];
      shift_candidate_double[p] = shift_head[p] ? shift_double[p][0] : desc_double[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= '0;
      candidate_valid <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        head_valid[p]      <= (select[p] ? shift_head[p] : keep_head[p]) | desc_valid[p];
        candidate_valid[p] <= (select[p] ? shift_head[p] : keep_head[p]) | desc_valid[p] | bound_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      candidate_tag[p] <= select[p] ? shift_candidate[p] : keep_candidate[p];
      head_double[p]   <= select[p] ? shift_candidate_double[p] : keep_candidate_double[p];
    end
  end

  // GRANTS
  logic grant_next;

  assign grant_next = select_any | pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_grant       <= '0;
      desc_credit    <= '0;
      grant_valid    <= 1'b0;
      pending_valid  <= 1'b0;
      granted_unsent <= '0;
    end else begin
      rd_grant       <= select | ({8{pending_valid}} & pending_select);
      desc_credit    <= (select & ~head_double) | ({8{pending_valid}} & pending_select);
      grant_valid    <= grant_next;
      pending_valid  <= select_any & oldest_double;
      granted_unsent <= beat_sent ? in_flight - 4'd1 : in_flight;
    end
  end

  always_ff @(posedge clk) begin
    pending_select <= select;
    pending_stream <= oldest_stream;
    pending_tag    <= oldest_tag;
    grant_stream   <= pending_valid ? pending_stream : oldest_stream;
    grant_tag      <= pending_valid ? pending_tag : oldest_tag;
  end

endmodule

// Coder of one of the tree levels 4 to 7, with its probabilities in a register file macro.
module ace_level_ram #(
  parameter int LEVEL = 4,
  parameter int SLOTS = 2,
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic       clk,          // level clock, runs on advancing edges and in reset

  input  logic [7:0] a_byte,
  input  logic [1:0] a_ctx,
  input  logic       a_start,      // first token of a block in A
  input  logic [7:0] r_byte,
  input  logic [1:0] r_ctx,
  input  logic       r_start,
  input  logic       r_decision,
  input  logic       match_c,      // C holds a byte of the same block as R
  input  logic       match_w1,
  input  logic       match_w2,
  input  logic [7:0] c_byte,
  input  logic [1:0] c_ctx,
  input  logic [7:0] w1_byte,
  input  logic [1:0] w1_ctx,
  input  logic       w1_decision,  // byte token in W1, its word is written
  input  logic       w1_mark,      // same, and of the block of the newest token in A
  input  logic [7:0] w2_byte,
  input  logic [1:0] w2_ctx,

  output logic       carry_q,
  output logic [2:0] shift_q,
  output logic [4:0] bits_q,
  (* keep *) output logic [8:0] low_q,    // keeps its name through synthesis for loop timing
  output logic       settled         // no later carry reaches the bits emitted so far
);

  localparam int NODE_BITS = LEVEL + 2;
  localparam int SLOT_BITS = (SLOTS == 4) ? 2 : 1;
  localparam int WORD_BITS = NODE_BITS - SLOT_BITS;
  localparam int USED      = 12 * SLOTS;

  // ADDRESSES
  logic [WORD_BITS-1:0] a_word;
  logic [WORD_BITS-1:0] r_word;
  logic [WORD_BITS-1:0] c_word;
  logic [WORD_BITS-1:0] w1_word;
  logic [WORD_BITS-1:0] w2_word;
  logic [SLOT_BITS-1:0] r_slot;

  assign a_word  = WORD_BITS'({a_ctx, a_byte} >> (8 - LEVEL + SLOT_BITS));
  assign r_word  = WORD_BITS'({r_ctx, r_byte} >> (8 - LEVEL + SLOT_BITS));
  assign c_word  = WORD_BITS'({c_ctx, c_byte} >> (8 - LEVEL + SLOT_BITS));
  assign w1_word = WORD_BITS'({w1_ctx, w1_byte} >> (8 - LEVEL + SLOT_BITS));
  assign w2_word = WORD_BITS'({w2_ctx, w2_byte} >> (8 - LEVEL + SLOT_BITS));
  assign r_slot  = r_byte[8-LEVEL +: SLOT_BITS];

  // FRESH BITS
  // A word is fresh once a byte of the current block has written it. The
  // clear at the first token leaving A wins over a set at the same edge.
  logic [DEPTH-1:0] fresh_q;
  logic             r_fresh_q;

  always_ff @(posedge clk) begin
    for (int word = 0; word < DEPTH; word++) begin
      if (a_start) begin
        fresh_q[word] <= 1'b0;
      end else if (w1_mark & (w1_word == WORD_BITS'(word))) begin
        fresh_q[word] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_fresh_q <= ~a_start & fresh_q[a_word];
  end

  // MACRO
  // The W1 word keeps its name through synthesis, where the macro port would
  // otherwise name it, so that the loop can be found in the netlist.
  logic [WIDTH-1:0] read_data;
  logic [USED-1:0]  read_word;
  (* keep *) logic [USED-1:0] w1_word_q;
  logic [USED-1:0]  w2_word_q;

  ace_ram #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_ram (
    .clk     (clk),
    .rd_en   (1'b1),
    .rd_addr (a_word),
    .rd_data (read_data),
    .wr_en   (w1_decision),
    .wr_addr (w1_word),
    .wr_data (WIDTH'(w1_word_q))
  );

  assign read_word = read_data[USED-1:0];

  // FORWARDING
  // R is compared with the bytes that will sit in W1, W2 and W3 when it
  // reaches C. Every source but W1 is merged into the far word at the end of
  // R, so that C chooses only between the W1 word and the far word.
  logic            hit_w1;
  logic            hit_w2;
  logic            hit_w3;
  logic [USED-1:0] far_word;
  logic [11:0]     far_probability;
  logic [SLOTS-1:0] r_slot_select;

  assign hit_w1        = match_c & (r_word == c_word);
  assign hit_w2        = match_w1 & (r_word == w1_word);
  assign hit_w3        = match_w2 & (r_word == w2_word);
  assign r_slot_select = SLOTS'(1) << r_slot;

  always_comb begin
    if (hit_w2) begin
      far_word = w1_word_q;
    end else if (hit_w3) begin
      far_word = w2_word_q;
    end else if (r_fresh_q) begin
      far_word = read_word;
    end else begin
      far_word = {SLOTS{12'h800}};
    end
  end

  assign far_probability = far_word[12*r_slot +: 12];

  logic [USED-1:0]  far_word_q;
  logic [11:0]      far_probability_q;
  logic [SLOTS-1:0] c_near_q;   // W1 word and its slot, one-hot
  logic             c_far_q;
  logic [SLOTS-1:0] c_slot_q;
  logic             c_start_q;
  logic             c_decision_q;
  logic             c_bit_q;

  always_ff @(posedge clk) begin
    far_word_q        <= far_word;
    far_probability_q <= far_probability;
    c_near_q          <= r_slot_select & {SLOTS{hit_w1}};
    c_far_q           <= ~hit_w1;
    c_slot_q          <= r_slot_select;
    c_start_q         <= r_start;
    c_decision_q      <= r_decision;
    c_bit_q           <= r_byte[7-LEVEL];
  end

  // SOURCE WORD
  logic [USED-1:0] source_word;
  logic [11:0]     probability;

  assign source_word = c_far_q ? far_word_q : w1_word_q;

  always_comb begin
    probability = far_probability_q & {12{c_far_q}};
    for (int slot = 0; slot < SLOTS; slot++) begin
      probability = probability | (w1_word_q[12*slot +: 12] & {12{c_near_q[slot]}});
    end
  end

  // DECISION
  logic [8:0]  range_q;
  logic [8:0]  range_in;
  logic [8:0]  low_in;
  logic [8:0]  range_next;
  logic [8:0]  low_next;
  logic        carry;
  logic [2:0]  shift;
  logic [4:0]  bits;
  logic [11:0] probability_next;

  assign range_in = c_start_q ? 9'd511 : range_q;
  assign low_in   = c_start_q ? 9'd0 : low_q;

  ace_coder u_coder (
    .range_in        (range_in),
    .low_in          (low_in),
    .probability_in  (probability),
    .bit_in          (c_bit_q),
    .range_out       (range_next),
    .low_out         (low_next),
    .carry_out       (carry),
    .shift_out       (shift),
    .bits_out        (bits),
    .probability_out (probability_next)
  );

  // The interval after the last decision ends at or below the carry boundary
  // above low, and later intervals lie inside it.
  assign settled = ({1'b0, low_q} + {1'b0, range_q}) <= 10'd512;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (c_decision_q) begin
      range_q <= range_next;
      low_q   <= low_next;
    end
    carry_q <= carry;
    shift_q <= shift;
    bits_q  <= bits;
  end

  // WRITE WORDS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      w1_word_q[12*slot +: 12] <= c_slot_q[slot] ? probability_next : source_word[12*slot +: 12];
    end
    w2_word_q <= w1_word_q;
  end

endmodule

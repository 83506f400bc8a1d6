// Coder of one of the tree levels 0 to 3, with its probabilities held in flops.
module ace_level_flop #(
  parameter int LEVEL = 0
) (
  input  logic       clk,          // level clock, runs on advancing edges and in reset

  input  logic [7:0] r_byte,
  input  logic [1:0] r_ctx,
  input  logic       r_start,      // first token of a block in R
  input  logic       r_decision,   // byte token in R

  output logic       carry_q,
  output logic [2:0] shift_q,
  output logic [4:0] bits_q,
  (* keep *) output logic [8:0] low_q,    // keeps its name through synthesis for loop timing
  output logic       settled         // no later carry reaches the bits emitted so far
);

  localparam int NODES     = 4 << LEVEL;
  localparam int NODE_BITS = LEVEL + 2;

  // NODE SELECT
  // The node is read in R. A byte in C that updates the same node at the
  // edge ending R is covered by its own result, kept in w1_probability_q.
  logic [NODE_BITS-1:0] r_node;
  logic [NODES-1:0]     r_node_select;
  logic [11:0]          node_q [NODES];
  logic [11:0]          node_read;
  logic [NODES-1:0]     c_node_q;
  logic                 c_start_q;
  logic                 c_decision_q;
  logic                 c_bit_q;
  logic                 c_near_q;
  logic [11:0]          far_probability_q;
  logic [11:0]          w1_probability_q;

  assign r_node        = NODE_BITS'({r_ctx, r_byte} >> (8 - LEVEL));
  assign r_node_select = NODES'(1) << r_node;

  always_comb begin
    node_read = 12'd0;
    for (int node = 0; node < NODES; node++) begin
      node_read = node_read | (node_q[node] & {12{r_node_select[node]}});
    end
  end

  // Even odds for a block's first byte, and for the byte behind it when the
  // first byte in C reloads every node at this edge.
  always_ff @(posedge clk) begin
    far_probability_q <= (r_start | c_start_q) ? 12'h800 : node_read;
    c_near_q          <= ~r_start & c_decision_q & |(c_node_q & r_node_select);
    c_node_q          <= r_node_select;
    c_start_q         <= r_start;
    c_decision_q      <= r_decision;
    c_bit_q           <= r_byte[7-LEVEL];
  end

  // PROBABILITY READ
  logic [11:0] probability;

  assign probability = c_near_q ? w1_probability_q : far_probability_q;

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
    carry_q          <= carry;
    shift_q          <= shift;
    bits_q           <= bits;
    w1_probability_q <= probability_next;
  end

  // Every node returns to even odds when a block's first token passes C.
  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      if (c_decision_q & c_node_q[node]) begin
        node_q[node] <= probability_next;
      end else if (c_start_q) begin
        node_q[node] <= 12'h800;
      end
    end
  end

endmodule

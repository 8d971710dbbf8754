// Signed coupling sums of one word: sixteen-input group sums at T1, half sums at T2
module sbe_field_tree
  import sbe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [COUPLING_ADDR_BITS-1:0]             coupling_addr,
  input  logic [COUPLING_MACROS*COUPLING_WIDTH-1:0] read_data,
  input  logic [2*OSC_PER_TILE-1:0]                 signs,

  output logic signed [10:0]                        even_sum,
  output logic signed [10:0]                        odd_sum
);

  localparam int GROUP_INPUTS = COUPLING_WIDTH / COUPLING_BITS;
  localparam int GROUP_BITS = 9;
  localparam int HALF_GROUPS = COUPLING_MACROS / 2;

  // J_ii sits in the local block, the even half of word 0. The mask is
  // decoded from the address in R so that T1 starts from a register.
  logic [OSC_PER_TILE-1:0] self_mask_next;
  logic [OSC_PER_TILE-1:0] self_mask;

  always_comb begin
    self_mask_next = '0;
    self_mask_next[coupling_addr[7:2]] = (coupling_addr[1:0] == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      self_mask <= '0;
    end else begin
      self_mask <= self_mask_next;
    end
  end

  // T1: a negated coupling is its complement plus one, so each group adds
  // the complemented couplings and then the number of negated ones
  logic signed [GROUP_BITS-1:0] group_sum [COUPLING_MACROS];

  always_comb begin
    for (int m = 0; m < COUPLING_MACROS; m++) begin
      logic signed [GROUP_BITS-1:0] term_sum;
      logic [4:0]                   negate_count;

      term_sum = '0;
      negate_count = '0;
      for (int c = 0; c < GROUP_INPUTS; c++) begin
        logic [COUPLING_BITS-1:0] coupling;
        logic                     keep;
        logic                     negate;
        logic [COUPLING_BITS-1:0] term;

        coupling = read_data[m*COUPLING_WIDTH + c*COUPLING_BITS +: COUPLING_BITS];
        keep = (m >= HALF_GROUPS) || !self_mask[m*GROUP_INPUTS + c];
        negate = keep & signs[m*GROUP_INPUTS + c];
        term = keep ? (coupling ^ {COUPLING_BITS{negate}}) : '0;
        term_sum = term_sum + GROUP_BITS'(signed'(term));
        negate_count = negate_count + 5'(negate);
      end
      group_sum[m] = term_sum + signed'({4'd0, negate_count});
    end
  end

  logic signed [GROUP_BITS-1:0] group_sum_q [COUPLING_MACROS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sum_q <= '{default: '0};
    end else begin
      group_sum_q <= group_sum;
    end
  end

  // T2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_sum <= '0;
      odd_sum <= '0;
    end else begin
      even_sum <= 11'(group_sum_q[0]) + 11'(group_sum_q[1]) + 11'(group_sum_q[2]) + 11'(group_sum_q[3]);
      odd_sum <= 11'(group_sum_q[4]) + 11'(group_sum_q[5]) + 11'(group_sum_q[6]) + 11'(group_sum_q[7]);
    end
  end

endmodule

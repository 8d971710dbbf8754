// Signed coupling sums of one word. T1 registers sixteen group sums of eight
// couplings, two a macro, and the number of negated couplings of each macro.
// T2 adds them into the even-half and odd-half sums. The macro data arrives
// late in T1, so T1 keeps a short tree and T2, which starts from registers,
// takes the rest of the sum and the long wires to the middle of the band.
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
  localparam int SPLIT_INPUTS = GROUP_INPUTS / 2;
  localparam int SPLIT_BITS = 7;
  localparam int COUNT_BITS = 5;
  localparam int HALF_GROUPS = COUPLING_MACROS / 2;
  localparam int HALF_BITS = 11;

  // Each term enters T1 as its value plus 8, so T2 takes 8 off for each of the
  // 64 couplings of a half
  localparam logic [HALF_BITS-1:0] HALF_BIAS = HALF_BITS'(8 * HALF_GROUPS * GROUP_INPUTS);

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

  // T1: a negated coupling is its complement plus one. The group sums add the
  // complemented terms, and the ones are counted from the registered signs
  // alone, off the path of the macro data.
  logic [SPLIT_BITS-1:0] group_sum [COUPLING_MACROS][2];
  logic [COUNT_BITS-1:0] negate_count [COUPLING_MACROS];

  always_comb begin
    for (int m = 0; m < COUPLING_MACROS; m++) begin
      negate_count[m] = '0;
      for (int p = 0; p < 2; p++) begin
        group_sum[m][p] = '0;
        for (int c = p * SPLIT_INPUTS; c < (p + 1) * SPLIT_INPUTS; c++) begin
          logic [COUPLING_BITS-1:0] coupling;
          logic                     keep;
          logic                     negate;
          logic [COUPLING_BITS-1:0] biased;

          coupling = read_data[m*COUPLING_WIDTH + c*COUPLING_BITS +: COUPLING_BITS];
          keep = (m >= HALF_GROUPS) || !self_mask[m*GROUP_INPUTS + c];
          negate = keep & signs[m*GROUP_INPUTS + c];
          biased = keep ? (coupling ^ {~negate, {(COUPLING_BITS-1){negate}}}) : 4'b1000;
          group_sum[m][p] = group_sum[m][p] + SPLIT_BITS'(biased);
          negate_count[m] = negate_count[m] + COUNT_BITS'(negate);
        end
      end
    end
  end

  logic [SPLIT_BITS-1:0] group_sum_q [COUPLING_MACROS][2];
  logic [COUNT_BITS-1:0] negate_count_q [COUPLING_MACROS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sum_q <= '{default: '{default: '0}};
      negate_count_q <= '{default: '0};
    end else begin
      group_sum_q <= group_sum;
      negate_count_q <= negate_count;
    end
  end

  // T2, modulo 2^11, which holds the signed half sums exactly
  logic [HALF_BITS-1:0] even_next;
  logic [HALF_BITS-1:0] odd_next;

  always_comb begin
    even_next = -HALF_BIAS;
    odd_next = -HALF_BIAS;
    for (int m = 0; m < HALF_GROUPS; m++) begin
      even_next = even_next + HALF_BITS'(group_sum_q[m][0]) + HALF_BITS'(group_sum_q[m][1])
                + HALF_BITS'(negate_count_q[m]);
      odd_next = odd_next + HALF_BITS'(group_sum_q[HALF_GROUPS+m][0]) + HALF_BITS'(group_sum_q[HALF_GROUPS+m][1])
               + HALF_BITS'(negate_count_q[HALF_GROUPS+m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_sum <= '0;
      odd_sum <= '0;
    end else begin
      even_sum <= even_next;
      odd_sum <= odd_next;
    end
  end

endmodule

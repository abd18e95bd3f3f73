// FP32 adder

module rcn_fp32_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_exp_a;
  logic        max_exp_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] man_a;
  logic [23:0] man_b;
  logic        subtract;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign max_exp_a = exp_a == 8'hFF;
  assign max_exp_b = exp_b == 8'hFF;
  assign nan_a = max_exp_a && (a[22:0] != 23'd0);
  assign nan_b = max_exp_b && (b[22:0] != 23'd0);
  assign inf_a = max_exp_a && (a[22:0] == 23'd0);
  assign inf_b = max_exp_b && (b[22:0] == 23'd0);

  // Inputs come flushed, so a zero exponent always has a zero fraction and
  // the fraction needs no gate in front of the adders.
  assign man_a = {!zero_a, a[22:0]};
  assign man_b = {!zero_b, b[22:0]};
  assign subtract = sign_a ^ sign_b;

  // subtract exponents both ways
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;
  logic       a_big;
  logic       exp_equal;
  logic       a_one_up;
  logic       b_one_up;

  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
  assign a_big = !diff_ab[8];
  assign exp_equal = exp_a == exp_b;
  assign a_one_up = diff_ab == 9'd1;
  assign b_one_up = diff_ba == 9'd1;

  // pick the larger exponent
  logic [7:0]  exp_big;
  logic        sign_big;

  assign exp_big = a_big ? exp_a : exp_b;
  assign sign_big = a_big ? sign_a : sign_b;

  // align both mantissas for the far path
  logic [25:0] aligned_a;
  logic [25:0] aligned_b;
  logic        sticky_a;
  logic        sticky_b;

  rcn_fp32_align u_align_a (
    .mantissa(man_a),
    .shift(diff_ba[7:0]),
    .aligned(aligned_a),
    .sticky(sticky_a)
  );

  rcn_fp32_align u_align_b (
    .mantissa(man_b),
    .shift(diff_ab[7:0]),
    .aligned(aligned_b),
    .sticky(sticky_b)
  );

  // Add for either order at once, so the far path adders need not wait
  // for the exponent compare.
  logic [23:0] addend_b;
  logic [23:0] addend_a;
  logic [24:0] a_sum0;
  logic [24:0] a_sum1;
  logic [24:0] b_sum0;
  logic [24:0] b_sum1;

  assign addend_b = subtract ? ~aligned_b[25:2] : aligned_b[25:2];
  assign addend_a = subtract ? ~aligned_a[25:2] : aligned_a[25:2];
  assign a_sum0 = {1'b0, man_a} + {1'b0, addend_b};
  assign a_sum1 = {1'b0, man_a} + {1'b0, addend_b} + 25'd1;
  assign b_sum0 = {1'b0, man_b} + {1'b0, addend_a};
  assign b_sum1 = {1'b0, man_b} + {1'b0, addend_a} + 25'd1;

  logic [24:0] far_sum0;
  logic [24:0] far_sum1;
  logic [2:0]  far_tail;
  logic [2:0]  far_low;
  logic        far_borrow;

  assign far_sum0 = a_big ? a_sum0 : b_sum0;
  assign far_sum1 = a_big ? a_sum1 : b_sum1;
  assign far_tail = a_big ? {aligned_b[1:0], sticky_b} : {aligned_a[1:0], sticky_a};
  assign far_borrow = subtract && (far_tail != 3'd0);
  assign far_low = subtract ? 3'd0 - far_tail : far_tail;

  // round every normalization case, then pick one by the leading bit
  logic        add_carry;
  logic        add_carry_up;
  logic        add_plain_up;
  logic        sub_msb;
  logic        sub_lsb;
  logic        sub_plain_up;
  logic        sub_left_up;
  logic        sub_left_take;
  logic [22:0] far_fraction;

  assign add_carry = far_sum0[24];
  assign add_carry_up = far_sum0[0] && ((far_low != 3'd0) || far_sum0[1]);
  assign add_plain_up = far_low[2] && ((far_low[1:0] != 2'd0) || far_sum0[0]);
  assign sub_msb = far_borrow ? far_sum0[23] : far_sum1[23];
  assign sub_lsb = far_borrow ? far_sum0[0] : far_sum1[0];
  assign sub_plain_up = far_low[2] && ((far_low[1:0] != 2'd0) || sub_lsb);
  assign sub_left_up = far_low[1] && (far_low[0] || far_low[2]);
  assign sub_left_take = far_low[2] && sub_left_up;

  always_comb begin
    if (!subtract) begin
      if (add_carry) begin
        far_fraction = add_carry_up ? far_sum1[23:1] : far_sum0[23:1];
      end else begin
        far_fraction = add_plain_up ? far_sum1[22:0] : far_sum0[22:0];
      end
    end else begin
      if (sub_msb) begin
        far_fraction = (far_borrow && !sub_plain_up) ? far_sum0[22:0] : far_sum1[22:0];
      end else begin
        far_fraction = (far_borrow && !sub_left_take) ? {far_sum0[21:0], far_low[2] ^ sub_left_up}
                                                      : {far_sum1[21:0], far_low[2] ^ sub_left_up};
      end
    end
  end

  // choose the far exponent late
  logic [7:0] exp_up;
  logic [7:0] exp_down;
  logic       far_exp_up;
  logic       far_exp_down;
  logic [7:0] far_exp;
  logic       far_overflow;

  assign exp_up = exp_big + 8'd1;
  assign exp_down = exp_big - 8'd1;
  assign far_exp_up = !subtract && (add_carry || (add_plain_up && far_sum1[24]));
  assign far_exp_down = subtract && !sub_msb && !(sub_left_take && far_sum1[23]);
  assign far_exp = far_exp_up ? exp_up : (far_exp_down ? exp_down : exp_big);
  assign far_overflow = far_exp_up && (exp_big == 8'd254);

  // subtract for the near path, exponents at most one apart
  logic [25:0] near_ab0;
  logic [24:0] near_ba0;
  logic [24:0] near_ab1;
  logic [24:0] near_ba1;

  assign near_ab0 = {1'b0, man_a, 1'b0} - {1'b0, man_b, 1'b0};
  assign near_ba0 = {man_b, 1'b0} - {man_a, 1'b0};
  assign near_ab1 = {man_a, 1'b0} - {1'b0, man_b};
  assign near_ba1 = {man_b, 1'b0} - {1'b0, man_a};

  // Count leading zeros of every candidate before the exponents are
  // compared. The count is written as a tree of gates, so synthesis keeps
  // four counters instead of one behind the candidate select.
  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    logic [31:0]     padded;
    logic [15:0]     zero;
    logic [15:0][4:0] count;
    padded = {value, 7'h7F};
    for (int group = 0; group < 16; group++) begin
      zero[group] = !(padded[2*group+1] || padded[2*group]);
      count[group] = {4'd0, !padded[2*group+1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        count[group] = zero[2*group+1] ? (count[2*group] | (5'd1 << level)) : count[2*group+1];
        zero[group] = zero[2*group+1] && zero[2*group];
      end
    end
    return count[0];
  endfunction

  logic [4:0] zeros_ab0;
  logic [4:0] zeros_ba0;
  logic [4:0] zeros_ab1;
  logic [4:0] zeros_ba1;

  assign zeros_ab0 = leading_zeros(near_ab0[24:0]);
  assign zeros_ba0 = leading_zeros(near_ba0);
  assign zeros_ab1 = leading_zeros(near_ab1);
  assign zeros_ba1 = leading_zeros(near_ba1);

  // Within the near path the exponent parity tells apart a difference of 0
  // from one of 1, so the candidate is chosen without the full compare.
  logic        near_odd;
  logic [24:0] near_diff;
  logic [4:0]  near_zeros;
  logic        near_sign;

  assign near_odd = exp_a[0] ^ exp_b[0];

  always_comb begin
    if (!near_odd) begin
      near_diff = near_ab0[25] ? near_ba0 : near_ab0[24:0];
      near_zeros = near_ab0[25] ? zeros_ba0 : zeros_ab0;
      near_sign = near_ab0[25] ? sign_b : sign_a;
    end else begin
      near_diff = a_big ? near_ab1 : near_ba1;
      near_zeros = a_big ? zeros_ab1 : zeros_ba1;
      near_sign = a_big ? sign_a : sign_b;
    end
  end

  // normalize the near path
  logic [22:0] near_fraction;
  logic [7:0]  near_exp;
  logic        near_zero;
  logic        near_underflow;
  logic        use_near;

  assign near_fraction = 23'((near_diff << near_zeros) >> 1);
  assign near_exp = exp_big - {3'd0, near_zeros};
  assign near_zero = near_diff == 25'd0;
  assign near_underflow = {3'd0, near_zeros} >= exp_big;
  assign use_near = subtract && (exp_equal || a_one_up || b_one_up) && !near_diff[24];

  // select the result, special values first
  logic nan_out;
  logic inf_out;

  assign nan_out = nan_a || nan_b || (inf_a && inf_b && subtract);
  assign inf_out = inf_a || inf_b;

  always_comb begin
    if (nan_out) begin
      sum = 32'h7FC0_0000;
    end else if (inf_out) begin
      sum = {inf_a ? sign_a : sign_b, 8'hFF, 23'd0};
    end else if (zero_a && zero_b) begin
      sum = {sign_a && !subtract, 31'd0};
    end else if (use_near) begin
      if (near_zero) begin
        sum = 32'd0;
      end else if (near_underflow) begin
        sum = {near_sign, 31'd0};
      end else begin
        sum = {near_sign, near_exp, near_fraction};
      end
    end else if (far_overflow) begin
      sum = {sign_big, 8'hFF, 23'd0};
    end else begin
      sum = {sign_big, far_exp, far_fraction};
    end
  end

endmodule

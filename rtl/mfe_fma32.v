// FP32 fused multiply-add in five pipeline stages, round to nearest even with subnormals flushed.
module mfe_fma32 (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        in_valid,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_c,
    output wire        out_valid,
    output wire [31:0] out_result
);

    localparam LATENCY = 5;

    // The sum is formed in a 76-bit window. The product sits at bits 49:2 and the addend is
    // shifted right from bits 75:52. Addend bits below bit 1 are ORed into bit 0, which lies
    // below every rounding boundary of such a sum, so the rounding is that of the exact sum.
    // A product that lies wholly below an addend at bits 75:52 is dropped, because it is
    // smaller than a quarter of the result's last place and cannot change the rounding.

    function [47:0] csa_sum;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        begin
            csa_sum = x ^ y ^ z;
        end
    endfunction

    function [47:0] csa_carry;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        begin
            csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endfunction

    // VALID PIPELINE
    reg [LATENCY-1:0] valid_stage;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_stage <= {LATENCY{1'b0}};
        end else begin
            valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_stage[LATENCY-1];

    // STAGE 1: DECODE
    wire [7:0] exponent_a = in_a[30:23];
    wire [7:0] exponent_b = in_b[30:23];
    wire [7:0] exponent_c = in_c[30:23];

    wire zero_a = exponent_a == 8'd0;
    wire zero_b = exponent_b == 8'd0;
    wire zero_c = exponent_c == 8'd0;

    wire maximum_a = exponent_a == 8'hFF;
    wire maximum_b = exponent_b == 8'hFF;
    wire maximum_c = exponent_c == 8'hFF;

    wire nan_a = maximum_a & (|in_a[22:0]);
    wire nan_b = maximum_b & (|in_b[22:0]);
    wire nan_c = maximum_c & (|in_c[22:0]);

    wire infinite_a = maximum_a & ~(|in_a[22:0]);
    wire infinite_b = maximum_b & ~(|in_b[22:0]);
    wire infinite_c = maximum_c & ~(|in_c[22:0]);

    wire sign_product = in_a[31] ^ in_b[31];
    wire sign_addend = in_c[31];
    wire subtract = sign_product ^ sign_addend;

    wire [23:0] significand_a = zero_a ? 24'd0 : {1'b1, in_a[22:0]};
    wire [23:0] significand_b = zero_b ? 24'd0 : {1'b1, in_b[22:0]};
    wire [23:0] significand_c = zero_c ? 24'd0 : {1'b1, in_c[22:0]};

    // STAGE 1: SPECIAL OPERANDS
    wire product_infinite = infinite_a | infinite_b;
    wire product_zero = zero_a | zero_b;

    wire result_nan = nan_a
                    | nan_b
                    | nan_c
                    | (infinite_a & zero_b)
                    | (infinite_b & zero_a)
                    | (product_infinite & infinite_c & subtract);

    wire result_infinite = product_infinite | infinite_c;
    wire infinite_sign = product_infinite ? sign_product : sign_addend;

    // STAGE 1: ALIGNMENT
    // Shift of the addend from the top of the window, and the biased exponent that bit 75
    // of the window would carry.
    wire [9:0] exponent_product = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;
    wire [9:0] shift_raw = exponent_product - {2'b00, exponent_c};

    wire shift_negative = shift_raw[9];
    wire shift_beyond = ~shift_negative & (shift_raw[8:0] > 9'd76);
    wire use_addend_exponent = product_zero | (~zero_c & shift_negative);
    wire product_dropped = ~product_zero & ~zero_c & shift_negative;

    reg [6:0] shift_amount;

    always @(*) begin
        if (use_addend_exponent) begin
            shift_amount = 7'd0;
        end else if (zero_c | shift_beyond) begin
            shift_amount = 7'd76;
        end else begin
            shift_amount = shift_raw[6:0];
        end
    end

    wire [9:0] exponent_base = use_addend_exponent ? {2'b00, exponent_c} : exponent_product;

    // STAGE 1: PARTIAL PRODUCTS
    reg [47:0] partial [0:23];

    integer row;

    always @(*) begin
        for (row = 0; row < 24; row = row + 1) begin
            partial[row] = {24'd0, significand_a & {24{significand_b[row]}}} << row;
        end
    end

    // STAGE 1: COMPRESSION 24 TO 6
    reg [47:0] level1 [0:15];
    reg [47:0] level2 [0:10];
    reg [47:0] level3 [0:7];
    reg [47:0] level4 [0:5];

    integer group;

    always @(*) begin
        for (group = 0; group < 8; group = group + 1) begin
            level1[2*group] = csa_sum(partial[3*group], partial[3*group+1], partial[3*group+2]);
            level1[2*group+1] = csa_carry(partial[3*group], partial[3*group+1], partial[3*group+2]);
        end

        for (group = 0; group < 5; group = group + 1) begin
            level2[2*group] = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
            level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
        end
        level2[10] = level1[15];

        for (group = 0; group < 3; group = group + 1) begin
            level3[2*group] = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
            level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
        end
        level3[6] = level2[9];
        level3[7] = level2[10];

        for (group = 0; group < 2; group = group + 1) begin
            level4[2*group] = csa_sum(level3[3*group], level3[3*group+1], level3[3*group+2]);
            level4[2*group+1] = csa_carry(level3[3*group], level3[3*group+1], level3[3*group+2]);
        end
        level4[4] = level3[6];
        level4[5] = level3[7];
    end

    // STAGE 1 REGISTERS
    reg [47:0]       s1_rows [0:5];
    reg [23:0]       s1_significand_c;
    reg [6:0]        s1_shift_amount;
    reg              s1_product_dropped;
    reg              s1_subtract;
    reg              s1_sign_product;
    reg              s1_sign_addend;
    reg [9:0]        s1_exponent_base;
    reg              s1_nan;
    reg              s1_infinite;
    reg              s1_infinite_sign;

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 6; index = index + 1) begin
            s1_rows[index] <= level4[index];
        end
        s1_significand_c <= significand_c;
        s1_shift_amount <= shift_amount;
        s1_product_dropped <= product_dropped;
        s1_subtract <= subtract;
        s1_sign_product <= sign_product;
        s1_sign_addend <= sign_addend;
        s1_exponent_base <= exponent_base;
        s1_nan <= result_nan;
        s1_infinite <= result_infinite;
        s1_infinite_sign <= infinite_sign;
    end

    // STAGE 2: COMPRESSION 6 TO 2
    wire [47:0] level5_0 = csa_sum(s1_rows[0], s1_rows[1], s1_rows[2]);
    wire [47:0] level5_1 = csa_carry(s1_rows[0], s1_rows[1], s1_rows[2]);
    wire [47:0] level5_2 = csa_sum(s1_rows[3], s1_rows[4], s1_rows[5]);
    wire [47:0] level5_3 = csa_carry(s1_rows[3], s1_rows[4], s1_rows[5]);

    wire [47:0] level6_0 = csa_sum(level5_0, level5_1, level5_2);
    wire [47:0] level6_1 = csa_carry(level5_0, level5_1, level5_2);

    wire [47:0] product_sum = csa_sum(level6_0, level6_1, level5_3);
    wire [47:0] product_carry = csa_carry(level6_0, level6_1, level5_3);

    // STAGE 2: ADDEND SHIFT
    wire [99:0] addend_field = {s1_significand_c, 76'd0} >> s1_shift_amount;
    wire        addend_jam = |addend_field[24:0];
    wire [75:0] addend_window = {addend_field[99:25], addend_jam};
    wire [76:0] addend_row = {77{s1_subtract}} ^ {1'b0, addend_window};

    // STAGE 2: ADDEND JOIN
    wire [47:0] product_sum_kept = s1_product_dropped ? 48'd0 : product_sum;
    wire [47:0] product_carry_kept = s1_product_dropped ? 48'd0 : product_carry;
    wire [76:0] product_row0 = {27'd0, product_sum_kept, 2'b00};
    wire [76:0] product_row1 = {27'd0, product_carry_kept, 2'b00};

    wire [76:0] window_sum = product_row0 ^ product_row1 ^ addend_row;
    wire [76:0] window_majority = (product_row0 & product_row1) | (product_row0 & addend_row) | (product_row1 & addend_row);
    wire [76:0] window_carry = {window_majority[75:0], 1'b0};

    // STAGE 2 REGISTERS
    reg [76:0]       s2_sum;
    reg [76:0]       s2_carry;
    reg              s2_subtract;
    reg              s2_sign_product;
    reg              s2_sign_addend;
    reg [9:0]        s2_exponent_base;
    reg              s2_nan;
    reg              s2_infinite;
    reg              s2_infinite_sign;

    always @(posedge clk) begin
        s2_sum <= window_sum;
        s2_carry <= window_carry;
        s2_subtract <= s1_subtract;
        s2_sign_product <= s1_sign_product;
        s2_sign_addend <= s1_sign_addend;
        s2_exponent_base <= s1_exponent_base;
        s2_nan <= s1_nan;
        s2_infinite <= s1_infinite;
        s2_infinite_sign <= s1_infinite_sign;
    end

    // STAGE 3: CARRY-PROPAGATE ADD
    // In a subtraction the addend row is complemented. A non-negative sum plus one is the
    // difference, and a negative sum is the complement of the negated difference. One
    // Kogge-Stone tree gives the carries of both sums.
    reg [76:0] generate_level [0:7];
    reg [76:0] propagate_level [0:7];

    integer level;
    integer position;

    always @(*) begin
        generate_level[0] = s2_sum & s2_carry;
        propagate_level[0] = s2_sum ^ s2_carry;
        for (level = 0; level < 7; level = level + 1) begin
            for (position = 0; position < 77; position = position + 1) begin
                if (position >= (1 << level)) begin
                    generate_level[level+1][position] = generate_level[level][position]
                                                      | (propagate_level[level][position] & generate_level[level][position-(1<<level)]);
                    propagate_level[level+1][position] = propagate_level[level][position] & propagate_level[level][position-(1<<level)];
                end else begin
                    generate_level[level+1][position] = generate_level[level][position];
                    propagate_level[level+1][position] = propagate_level[level][position];
                end
            end
        end
    end

    wire [76:0] carry_into = {generate_level[7][75:0], 1'b0};
    wire [76:0] carry_into_plus_one = {generate_level[7][75:0] | propagate_level[7][75:0], 1'b1};
    wire [76:0] total = propagate_level[0] ^ carry_into;
    wire [76:0] total_plus_one = propagate_level[0] ^ carry_into_plus_one;

    wire addend_larger = s2_subtract & total_plus_one[76];

    reg [75:0] magnitude;

    always @(*) begin
        if (!s2_subtract) begin
            magnitude = total[75:0];
        end else if (addend_larger) begin
            magnitude = ~total[75:0];
        end else begin
            magnitude = total_plus_one[75:0];
        end
    end

    wire result_sign = addend_larger ? s2_sign_addend : s2_sign_product;

    // STAGE 3 REGISTERS
    reg [75:0]       s3_magnitude;
    reg              s3_sign;
    reg              s3_zero_sign;
    reg [9:0]        s3_exponent_base;
    reg              s3_nan;
    reg              s3_infinite;
    reg              s3_infinite_sign;

    always @(posedge clk) begin
        s3_magnitude <= magnitude;
        s3_sign <= result_sign;
        s3_zero_sign <= s2_sign_product & s2_sign_addend;
        s3_exponent_base <= s2_exponent_base;
        s3_nan <= s2_nan;
        s3_infinite <= s2_infinite;
        s3_infinite_sign <= s2_infinite_sign;
    end

    // STAGE 4: LEADING-ZERO COUNT
    // Tree over 128 bits, the window padded below with zeros.
    wire [127:0] count_input = {s3_magnitude, 52'd0};

    reg [63:0] found1;
    reg [63:0] count1;
    reg [31:0] found2;
    reg [63:0] count2;
    reg [15:0] found3;
    reg [47:0] count3;
    reg [7:0]  found4;
    reg [31:0] count4;
    reg [3:0]  found5;
    reg [19:0] count5;
    reg [1:0]  found6;
    reg [11:0] count6;
    reg        found7;
    reg [6:0]  count7;

    integer node;

    always @(*) begin
        for (node = 0; node < 64; node = node + 1) begin
            found1[node] = count_input[2*node+1] | count_input[2*node];
            count1[node] = ~count_input[2*node+1];
        end

        for (node = 0; node < 32; node = node + 1) begin
            found2[node] = found1[2*node+1] | found1[2*node];
            count2[2*node +: 2] = found1[2*node+1] ? {1'b0, count1[2*node+1]} : {1'b1, count1[2*node]};
        end

        for (node = 0; node < 16; node = node + 1) begin
            found3[node] = found2[2*node+1] | found2[2*node];
            count3[3*node +: 3] = found2[2*node+1] ? {1'b0, count2[2*(2*node+1) +: 2]} : {1'b1, count2[2*(2*node) +: 2]};
        end

        for (node = 0; node < 8; node = node + 1) begin
            found4[node] = found3[2*node+1] | found3[2*node];
            count4[4*node +: 4] = found3[2*node+1] ? {1'b0, count3[3*(2*node+1) +: 3]} : {1'b1, count3[3*(2*node) +: 3]};
        end

        for (node = 0; node < 4; node = node + 1) begin
            found5[node] = found4[2*node+1] | found4[2*node];
            count5[5*node +: 5] = found4[2*node+1] ? {1'b0, count4[4*(2*node+1) +: 4]} : {1'b1, count4[4*(2*node) +: 4]};
        end

        for (node = 0; node < 2; node = node + 1) begin
            found6[node] = found5[2*node+1] | found5[2*node];
            count6[6*node +: 6] = found5[2*node+1] ? {1'b0, count5[5*(2*node+1) +: 5]} : {1'b1, count5[5*(2*node) +: 5]};
        end

        found7 = found6[1] | found6[0];
        count7 = found6[1] ? {1'b0, count6[11:6]} : {1'b1, count6[5:0]};
    end

    // STAGE 4: NORMALISE
    wire [75:0] normalised = s3_magnitude << count7;
    wire        normalised_sticky = |normalised[50:0];
    wire [9:0] exponent_normalised = s3_exponent_base - {3'b000, count7};

    // STAGE 4 REGISTERS
    reg [23:0]       s4_significand;
    reg              s4_round;
    reg              s4_sticky;
    reg [9:0]        s4_exponent;
    reg              s4_sign;
    reg              s4_zero;
    reg              s4_zero_sign;
    reg              s4_nan;
    reg              s4_infinite;
    reg              s4_infinite_sign;

    always @(posedge clk) begin
        s4_significand <= normalised[75:52];
        s4_round <= normalised[51];
        s4_sticky <= normalised_sticky;
        s4_exponent <= exponent_normalised;
        s4_sign <= s3_sign;
        s4_zero <= ~found7;
        s4_zero_sign <= s3_zero_sign;
        s4_nan <= s3_nan;
        s4_infinite <= s3_infinite;
        s4_infinite_sign <= s3_infinite_sign;
    end

    // STAGE 5: ROUND
    // Bit i of ones_below is set when every significand bit below i is set. It is formed in
    // four groups of six bits, so that the group flags, not a chain, carry it upwards.
    wire [3:0] group_ones;
    reg [23:0] ones_within;
    reg [23:0] ones_below;

    integer digit;

    assign group_ones[0] = &s4_significand[5:0];
    assign group_ones[1] = &s4_significand[11:6];
    assign group_ones[2] = &s4_significand[17:12];
    assign group_ones[3] = &s4_significand[23:18];

    always @(*) begin
        for (digit = 0; digit < 24; digit = digit + 1) begin
            if (digit % 6 == 0) begin
                ones_within[digit] = 1'b1;
            end else begin
                ones_within[digit] = ones_within[digit-1] & s4_significand[digit-1];
            end
        end
        for (digit = 0; digit < 24; digit = digit + 1) begin
            case (digit / 6)
                0:       ones_below[digit] = ones_within[digit];
                1:       ones_below[digit] = ones_within[digit] & group_ones[0];
                2:       ones_below[digit] = ones_within[digit] & group_ones[0] & group_ones[1];
                default: ones_below[digit] = ones_within[digit] & group_ones[0] & group_ones[1] & group_ones[2];
            endcase
        end
    end

    wire        increment = s4_round & (s4_sticky | s4_significand[0]);
    wire [23:0] significand_incremented = s4_significand ^ ones_below;
    wire [22:0] fraction_rounded = increment ? significand_incremented[22:0] : s4_significand[22:0];
    wire        rounding_carry = increment & (&group_ones);

    // The exponent after a rounding carry is selected, not added, to keep the carry off the
    // exponent adder.
    wire [9:0] exponent_plus_one = s4_exponent + 10'd1;
    wire [9:0] exponent_rounded = rounding_carry ? exponent_plus_one : s4_exponent;
    wire exponent_is_zero = s4_exponent == 10'd0;
    wire exponent_is_254 = s4_exponent == 10'd254;
    wire overflow = (~s4_exponent[9] & (s4_exponent[8:0] > 9'd254)) | (rounding_carry & exponent_is_254);
    wire underflow = s4_exponent[9] | (exponent_is_zero & ~rounding_carry);

    // STAGE 5: PACK
    reg [31:0] result;

    always @(*) begin
        if (s4_nan) begin
            result = 32'h7FC00000;
        end else if (s4_infinite) begin
            result = {s4_infinite_sign, 31'h7F800000};
        end else if (s4_zero) begin
            result = {s4_zero_sign, 31'd0};
        end else if (overflow) begin
            result = {s4_sign, 31'h7F800000};
        end else if (underflow) begin
            result = {s4_sign, 31'd0};
        end else begin
            result = {s4_sign, exponent_rounded[7:0], fraction_rounded};
        end
    end

    // OUTPUT REGISTER
    reg [31:0] s5_result;

    always @(posedge clk) begin
        s5_result <= result;
    end

    assign out_result = s5_result;

endmodule

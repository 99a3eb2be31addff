// Inversionless Berlekamp-Massey key equation with the erasures folded in,
// followed by the errata evaluator. One array of n - k + 1 positions holds
// the discrepancy window and the locator side by side: position p carries
// coefficient p + r of Lambda(x) T(x) below the boundary n - k - 1 - r and
// Lambda itself from the boundary up, so the window shrinks as the locator
// grows. A second array holds the same for B(x). Iterations take two cycles,
// lower half then upper half, on 17 shared pairs of multipliers; the first f
// iterations multiply by (1 + X x) for the erasures. After the last iteration
// the same multipliers form Omega(x) = T(x) Lambda(x) mod x^(n-k) by Horner's
// rule, two coefficients of Lambda per step, while the Chien search runs.
module gcd_outer_key_equation
  import gcd_outer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic start,
  input  logic [1:0] level,
  input  logic [31:0][7:0] syndrome,

  input  logic erasure_valid,
  input  logic [6:0] erasure_row,
  input  logic exhausted,
  output logic erasure_take,

  output logic lambda_ready,
  output logic omega_ready,
  output logic [32:0][7:0] array,
  output logic length_fail,
  output logic [6:0] length
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DECIDE,
    ITER_LOW,
    ITER_HIGH,
    OMEGA_PREP,
    OMEGA_LOW,
    OMEGA_HIGH,
    DONE
  } state_t;

  state_t state;
  logic [5:0] redundancy;
  logic [5:0] iteration;
  logic [5:0] erasures;
  logic signed [6:0] order;
  logic [7:0] gamma;
  logic mode_erasure;
  logic mode_change;
  logic mode_last;
  logic [32:0] boundary;
  logic [3:0] pair;
  logic omega_first;
  logic [7:0] a_shared;
  logic [7:0] b_shared;
  logic [63:0] a_table;
  logic [63:0] b_table;
  logic [32:0][7:0] lambda_window;
  logic [32:0][7:0] b_window;

  assign redundancy = level == 2'd1 ? 6'd32 : (level == 2'd2 ? 6'd16 : 6'd8);

  // decision for the next iteration
  logic iteration_end;
  logic decide;
  logic discrepancy_zero;
  logic change;

  assign iteration_end = state == ITER_HIGH && !mode_last;
  assign decide = (state == DECIDE || iteration_end) && (erasure_valid || exhausted);
  assign erasure_take = decide && erasure_valid;
  assign discrepancy_zero = lambda_window[0] == 8'h00;
  assign change = !discrepancy_zero && !order[6];

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (decide) begin
            state <= ITER_LOW;
          end
        end
        ITER_LOW: begin
          state <= ITER_HIGH;
        end
        ITER_HIGH: begin
          if (mode_last) begin
            state <= OMEGA_PREP;
          end else if (decide) begin
            state <= ITER_LOW;
          end else begin
            state <= DECIDE;
          end
        end
        OMEGA_PREP: begin
          state <= OMEGA_LOW;
        end
        OMEGA_LOW: begin
          state <= OMEGA_HIGH;
        end
        OMEGA_HIGH: begin
          if (pair == 4'd0) begin
            state <= DONE;
          end else begin
            state <= OMEGA_LOW;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // iteration bookkeeping
  logic count_clk;
  logic gamma_clk;
  logic boundary_clk;

  gcd_clock_gate u_count_gate (
    .clk(clk),
    .enable(state == LOAD || decide),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(count_clk)
  );

  gcd_clock_gate u_gamma_gate (
    .clk(clk),
    .enable(state == LOAD || (decide && !erasure_valid && change)),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(gamma_clk)
  );

  gcd_clock_gate u_boundary_gate (
    .clk(clk),
    .enable(state == LOAD || state == ITER_HIGH),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(boundary_clk)
  );

  always_ff @(posedge count_clk) begin
    if (state == LOAD) begin
      iteration <= '0;
      order <= '0;
    end else begin
      iteration <= iteration + 6'd1;
      mode_erasure <= erasure_valid;
      mode_change <= !erasure_valid && change;
      if (!erasure_valid && change) begin
        order <= -order - 7'sd1;
      end else if (!erasure_valid) begin
        order <= order + 7'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      erasures <= '0;
    end else if (erasure_take) begin
      erasures <= erasures + 6'd1;
    end
  end

  always_ff @(posedge gamma_clk) begin
    if (state == LOAD) begin
      gamma <= 8'h01;
    end else begin
      gamma <= lambda_window[0];
    end
  end

  always_ff @(posedge boundary_clk) begin
    if (state == LOAD) begin
      boundary <= 33'(1) << (redundancy - 6'd1);
    end else begin
      boundary <= boundary >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      mode_last <= 1'b0;
    end else if (decide) begin
      mode_last <= iteration == redundancy - 6'd1;
    end
  end

  // Omega pairs: Lambda_(2i+1) and Lambda_(2i), from i = (n-k)/2 - 1 down
  logic [3:0] pair_next;
  logic [7:0] omega_high;
  logic [7:0] omega_low;

  assign pair_next = state == OMEGA_PREP ? 4'(redundancy[5:1] - 5'd1) : pair - 4'd1;

  always_comb begin
    omega_high = '0;
    omega_low = '0;
    for (int i = 0; i < 16; i++) begin
      if (pair_next == 4'(i)) begin
        omega_high = b_window[2*i + 1];
        omega_low = b_window[2*i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == OMEGA_PREP || state == OMEGA_HIGH) begin
      pair <= pair_next;
      omega_first <= state == OMEGA_PREP;
    end
  end

  // broadcast operands
  logic table_enable;
  logic table_clk;
  logic [7:0] a_operand;
  logic [7:0] b_operand;

  assign table_enable = decide || state == OMEGA_PREP || (state == OMEGA_HIGH && pair != 4'd0);

  always_comb begin
    if (state == OMEGA_PREP || state == OMEGA_HIGH) begin
      a_operand = omega_high;
      b_operand = omega_low;
    end else if (erasure_valid) begin
      a_operand = 8'h01;
      b_operand = gf_row_locator(erasure_row);
    end else begin
      a_operand = gamma;
      b_operand = lambda_window[0];
    end
  end

  gcd_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(table_clk)
  );

  always_ff @(posedge table_clk) begin
    a_shared <= a_operand;
    b_shared <= b_operand;
  end

  assign a_table = gf_table(a_shared);
  assign b_table = gf_table(b_shared);

  // operands of each position
  logic omega_mode;
  logic high_half;
  logic [32:0][7:0] first_operand;
  logic [32:0][7:0] second_operand;
  logic [32:0][7:0] addend;
  logic [32:0][7:0] lambda_above;

  assign omega_mode = state == OMEGA_LOW || state == OMEGA_HIGH;
  assign high_half = state == ITER_HIGH || state == OMEGA_HIGH;

  for (genvar p = 0; p <= 32; p++) begin : g_operand
    logic [7:0] next_lambda;
    logic [7:0] second_lambda;
    logic [7:0] omega_first_syndrome;
    logic [7:0] omega_second_syndrome;
    logic [7:0] shifted;
    logic stray;
    logic drop;

    if (p < 32) begin : g_next
      assign next_lambda = lambda_window[p+1];
    end else begin : g_top
      assign next_lambda = '0;
    end

    if (p < 31) begin : g_second
      assign second_lambda = lambda_window[p+2];
      assign omega_first_syndrome = syndrome[30-p];
    end else begin : g_second_top
      assign second_lambda = '0;
      assign omega_first_syndrome = '0;
    end

    if (p < 32) begin : g_syndrome
      assign omega_second_syndrome = syndrome[31-p];
    end else begin : g_syndrome_top
      assign omega_second_syndrome = '0;
    end

    // At levels 2 and 3 the truncation mod x^(n-k) falls inside the array:
    // position 31-(n-k) would pick up T_(n-k) x^(n-k) and positions
    // 30-(n-k) and 31-(n-k) would shift in valid coefficients. Both are
    // dropped so that every position above Omega stays zero.
    assign stray = (p == 15 && level == 2'd2) || (p == 23 && level == 2'd3);
    assign drop = omega_first || ((p == 14 || p == 15) && level == 2'd2) || ((p == 22 || p == 23) && level == 2'd3);

    assign lambda_above[p] = next_lambda;
    assign shifted = mode_erasure ? lambda_window[p] : b_window[p];
    assign first_operand[p] = omega_mode ? (stray ? 8'h00 : omega_first_syndrome) : next_lambda;
    assign second_operand[p] = omega_mode ? omega_second_syndrome : (boundary[p] ? 8'h00 : shifted);
    assign addend[p] = omega_mode && !drop ? second_lambda : 8'h00;
  end

  // shared multiplier pairs: pair j serves position j, then position j + 17
  logic [16:0][7:0] product;

  for (genvar j = 0; j <= 16; j++) begin : g_pair
    logic [7:0] x1;
    logic [7:0] x2;
    logic [7:0] x3;

    if (j < 16) begin : g_shared
      assign x1 = high_half ? first_operand[j+17] : first_operand[j];
      assign x2 = high_half ? second_operand[j+17] : second_operand[j];
      assign x3 = high_half ? addend[j+17] : addend[j];
    end else begin : g_single
      assign x1 = first_operand[j];
      assign x2 = second_operand[j];
      assign x3 = addend[j];
    end

    assign product[j] = gf_multiply_table(a_table, x1) ^ gf_multiply_table(b_table, x2) ^ x3;
  end

  // array registers
  logic low_enable;
  logic high_enable;
  logic low_clk;
  logic high_clk;

  assign low_enable = state == LOAD || state == ITER_LOW || state == OMEGA_LOW;
  assign high_enable = state == LOAD || state == ITER_HIGH || state == OMEGA_HIGH;

  gcd_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_enable),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(low_clk)
  );

  gcd_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_enable),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(high_clk)
  );

  for (genvar p = 0; p <= 32; p++) begin : g_position
    localparam int PAIR = p % 17;
    logic [7:0] load_value;
    logic in_half;
    logic b_enable;
    logic b_clk;
    logic position_clk;

    if (p < 32) begin : g_load
      assign load_value = syndrome[p] ^ (redundancy == 6'(p) ? 8'h01 : 8'h00);
    end else begin : g_load_top
      assign load_value = redundancy == 6'd32 ? 8'h01 : 8'h00;
    end

    assign in_half = p < 17 ? state == ITER_LOW : state == ITER_HIGH;
    assign b_enable = state == LOAD || (in_half && (mode_erasure || mode_last || mode_change || boundary[p]));
    assign position_clk = p < 17 ? low_clk : high_clk;

    always_ff @(posedge position_clk) begin
      if (state == LOAD) begin
        lambda_window[p] <= load_value;
      end else begin
        lambda_window[p] <= product[PAIR];
      end
    end

    gcd_clock_gate u_b_gate (
      .clk(clk),
      .enable(b_enable),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .clk_gated(b_clk)
    );

    // B becomes Lambda in erasure steps, x B without a length change, and
    // the old Lambda with one; the last step copies Lambda for the Omega pass
    always_ff @(posedge b_clk) begin
      if (state == LOAD) begin
        b_window[p] <= load_value;
      end else if (mode_erasure || mode_last) begin
        b_window[p] <= product[PAIR];
      end else if (mode_change) begin
        b_window[p] <= lambda_above[p];
      end else begin
        b_window[p] <= '0;
      end
    end
  end

  // results
  logic signed [7:0] twice_length;

  assign twice_length = 8'(redundancy) + 8'(erasures) - 8'(order);

  assign lambda_ready = state == OMEGA_PREP;
  assign omega_ready = state == DONE;
  assign array = lambda_window;
  assign length_fail = order[6];
  assign length = twice_length[7:1];

endmodule

// Chien search at four positions a cycle. Register i holds coefficient i
// times beta^(-i r) for the first row r of the cycle, so the four rows of a
// cycle are the sums of register i times beta^(-i k), k = 0 to 3, split into
// even and odd i. The first pass evaluates Lambda: a row is a root when both
// halves agree, and the odd half (x Lambda'(x)) of each root goes to a
// scratch word for Forney's formula. The second pass evaluates x Omega(x).
module gcd_outer_chien
  import gcd_outer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic level_start,
  input  logic load_lambda,
  input  logic load_omega,
  input  logic [32:0][7:0] array,

  output logic [3:0][7:0] even_sum,
  output logic [3:0][7:0] odd_sum,

  output logic scratch_write,
  output logic [3:0] scratch_beat,
  output logic [63:0] scratch_data,
  output logic roots_done,
  output logic [7:0] root_count
);

  logic running;
  logic pass;
  logic evaluation_valid;
  logic evaluation_pass;
  logic [4:0] evaluation_index;
  logic [4:0] step;
  logic [32:0][7:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      running <= 1'b0;
      evaluation_valid <= 1'b0;
    end else begin
      if (load_lambda || load_omega) begin
        running <= 1'b1;
      end else if (step == 5'd31) begin
        running <= 1'b0;
      end
      evaluation_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lambda || load_omega) begin
      step <= '0;
      pass <= load_omega;
    end else if (running) begin
      step <= step + 5'd1;
    end
    if (running) begin
      evaluation_index <= step;
      evaluation_pass <= pass;
    end
  end

  // coefficient registers
  logic term_clk;

  gcd_clock_gate u_term_gate (
    .clk(clk),
    .enable(load_lambda || load_omega || running),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(term_clk)
  );

  for (genvar i = 0; i <= 32; i++) begin : g_term
    localparam logic [7:0] STEP = gf_power(-4 * i);

    always_ff @(posedge term_clk) begin
      if (load_lambda) begin
        term[i] <= array[i];
      end else if (load_omega) begin
        term[i] <= i == 0 ? 8'h00 : array[32-i];
      end else begin
        term[i] <= gf_multiply(term[i], STEP);
      end
    end
  end

  // four rows a cycle
  logic sum_clk;
  logic [3:0][7:0] even_next;
  logic [3:0][7:0] odd_next;

  for (genvar k = 0; k < 4; k++) begin : g_row
    logic [32:0][7:0] scaled;
    logic [7:0] even;
    logic [7:0] odd;

    for (genvar i = 0; i <= 32; i++) begin : g_scaled
      localparam logic [7:0] FACTOR = gf_power(-k * i);

      assign scaled[i] = gf_multiply(term[i], FACTOR);
    end

    always_comb begin
      even = '0;
      odd = '0;
      for (int i = 0; i <= 32; i++) begin
        if (i % 2 == 0) begin
          even ^= scaled[i];
        end else begin
          odd ^= scaled[i];
        end
      end
    end

    assign even_next[k] = even;
    assign odd_next[k] = odd;
  end

  gcd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(running),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    even_sum <= even_next;
    odd_sum <= odd_next;
  end

  // roots and scratch words of the first pass
  logic count_pass;
  logic [3:0] root;
  logic [3:0][7:0] derivative;
  logic [2:0] root_total;
  logic [31:0] low_half;

  assign count_pass = evaluation_valid && !evaluation_pass;

  always_comb begin
    root_total = '0;
    for (int k = 0; k < 4; k++) begin
      root[k] = even_sum[k] == odd_sum[k];
      derivative[k] = root[k] ? odd_sum[k] : 8'h00;
      root_total += 3'(root[k]);
    end
  end

  logic count_clk;

  gcd_clock_gate u_count_gate (
    .clk(clk),
    .enable(load_lambda || count_pass),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (load_lambda) begin
      root_count <= '0;
    end else begin
      root_count <= root_count + 8'(root_total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || level_start || load_lambda) begin
      roots_done <= 1'b0;
    end else if (count_pass && evaluation_index == 5'd31) begin
      roots_done <= 1'b1;
    end
  end

  logic low_clk;

  gcd_clock_gate u_low_gate (
    .clk(clk),
    .enable(count_pass && !evaluation_index[0]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= derivative;
  end

  assign scratch_write = count_pass && evaluation_index[0];
  assign scratch_beat = evaluation_index[4:1];
  assign scratch_data = {derivative, low_half};

endmodule

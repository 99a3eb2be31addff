// GF(2^8) inverse in two pipeline stages, computed in the composite field
// GF((2^4)^2) with y^2 + y + 15 over GF(16) = GF(2)[x] / (x^4 + x + 1).
// The basis change sends beta^i to g^i, g = 0x2B being a root of 0x11D in the
// composite field. Zero maps to zero.
module gcd_outer_inverse (
  input  logic clk,
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [63:0] TO_COMPOSITE = 64'h1648_C132_2140_2B01;
  localparam logic [63:0] FROM_COMPOSITE = 64'h2504_0957_4499_4E01;
  localparam logic [3:0] LAMBDA = 4'hF;

  function automatic logic [7:0] change_basis(input logic [63:0] columns, input logic [7:0] data);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (data[i]) begin
        result ^= columns[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] multiply16(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] wide;
    wide = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        wide ^= 7'(a) << i;
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (wide[i]) begin
        wide ^= 7'h13 << (i - 4);
      end
    end
    return wide[3:0];
  endfunction

  function automatic logic [3:0] inverse16(input logic [3:0] a);
    case (a)
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'hE;
      4'h4: return 4'hD;
      4'h5: return 4'hB;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hF;
      4'h9: return 4'h2;
      4'hA: return 4'hC;
      4'hB: return 4'h5;
      4'hC: return 4'hA;
      4'hD: return 4'h4;
      4'hE: return 4'h3;
      4'hF: return 4'h8;
      default: return 4'h0;
    endcase
  endfunction

  // norm of a_high y + a_low
  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] high_stage;
  logic [3:0] low_stage;
  logic [3:0] norm_stage;

  assign composite = change_basis(TO_COMPOSITE, value);
  assign high = composite[7:4];
  assign low = composite[3:0];
  assign norm = multiply16(multiply16(high, high), LAMBDA) ^ multiply16(high, low) ^ multiply16(low, low);

  always_ff @(posedge clk) begin
    high_stage <= high;
    low_stage <= low;
    norm_stage <= norm;
  end

  // (a_high y + a_low)^-1 = norm^-1 (a_high y + a_high + a_low)
  logic [3:0] norm_inverse;
  logic [7:0] composite_inverse;

  assign norm_inverse = inverse16(norm_stage);
  assign composite_inverse = {multiply16(high_stage, norm_inverse), multiply16(high_stage ^ low_stage, norm_inverse)};

  always_ff @(posedge clk) begin
    inverse <= change_basis(FROM_COMPOSITE, composite_inverse);
  end

endmodule

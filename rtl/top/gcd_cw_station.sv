// One-row pipeline station on a cw_ bus, with its ready from a register.
// It takes a row only when empty, so it moves at most one row every two
// cycles, four times what egress needs from one partition.
module gcd_cw_station (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic [48:0] in_flip,
  input  logic [2:0] in_count,
  input  logic in_kept,

  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,
  output logic [48:0] out_flip,
  output logic [2:0] out_count,
  output logic out_kept
);

  logic full_q;
  logic ready_q;
  logic take_in;
  logic take_out;
  logic full_next;

  assign take_in = in_valid & ready_q;
  assign take_out = full_q & out_ready;
  assign full_next = take_in | (full_q & ~take_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      full_q <= full_next;
      ready_q <= ~full_next;
    end
  end

  // row held
  logic row_clock;
  logic [127:0] data_q;
  logic [48:0] flip_q;
  logic [2:0] count_q;
  logic kept_q;

  gcd_clock_gate u_row_gate (
    .clk(clk),
    .enable(take_in),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(row_clock)
  );

  always_ff @(posedge row_clock) begin
    data_q <= in_data;
    flip_q <= in_flip;
    count_q <= in_count;
    kept_q <= in_kept;
  end

  assign in_ready = ready_q;
  assign out_valid = full_q;
  assign out_data = data_q;
  assign out_flip = flip_q;
  assign out_count = count_q;
  assign out_kept = kept_q;

endmodule

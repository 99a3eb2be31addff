// LLR store of the row partition: two 256x64 banks at one address, so that
// they act as one 128-bit memory, with bank 0 on positions 0 to 63. A fill
// beat pair (half 0, then half 1 of a row) is written as three full-width
// plane writes, the first in the cycle half 1 arrives. Bank cycles go to
// fill, then descriptor writes, then egress reads, then the decode fetch.
// Fetched planes land in the row buffers that the finder and the syndrome
// unit read.
module gcd_llr_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fill_valid,
  input  logic fill_slot,
  input  logic [4:0] fill_row,
  input  logic fill_half,
  input  logic [191:0] fill_data,

  input  logic descriptor_request,
  input  logic [7:0] descriptor_address,
  input  logic [127:0] descriptor_data,
  output logic descriptor_grant,

  input  logic egress_request,
  input  logic [7:0] egress_address,
  input  logic egress_descriptor,
  output logic egress_grant,

  input  logic fetch_request,
  input  logic [7:0] fetch_address,
  input  logic [1:0] fetch_plane,
  output logic fetch_grant,

  output logic [127:0] read_data,
  output logic egress_hard_valid,
  output logic egress_descriptor_valid,

  output logic [127:0] hard,
  output logic [127:0] magnitude_low,
  output logic [127:0] magnitude_high,
  output logic magnitude_load
);

  localparam logic [1:0] PLANE_HARD = 2'd0;
  localparam logic [1:0] PLANE_LOW = 2'd1;
  localparam logic [1:0] PLANE_HIGH = 2'd2;

  // Fill

  logic fill_first;
  logic fill_second;
  logic [1:0] fill_step;
  logic fill_write;
  logic [7:0] fill_base;
  logic [7:0] fill_address_q;
  logic [7:0] fill_address;
  logic [191:0] half0;
  logic [127:0] half1_magnitude;
  logic [63:0] half0_high;
  logic [127:0] fill_write_data;

  assign fill_first = fill_valid & ~fill_half;
  assign fill_second = fill_valid & fill_half;
  assign fill_write = fill_second | (fill_step != 2'd0);

  // slot s local row q plane p sits at 96 * s + 3 * q + p
  assign fill_base = (fill_slot ? 8'd96 : 8'd0) + {3'd0, fill_row} + {2'd0, fill_row, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_step <= 2'd0;
    end else if (fill_second) begin
      fill_step <= 2'd1;
    end else if (fill_step == 2'd1) begin
      fill_step <= 2'd2;
    end else begin
      fill_step <= 2'd0;
    end
  end

  logic half0_clock;

  gcd_clock_gate u_half0_gate (
    .clk(clk),
    .enable(fill_first),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(half0_clock)
  );

  always_ff @(posedge half0_clock) begin
    half0 <= fill_data;
  end

  // A new half 0 may follow half 1 by one cycle, so the planes still to be
  // written leave the half-0 buffer here.
  logic hold_clock;

  gcd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(fill_second),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    half1_magnitude <= fill_data[191:64];
    half0_high <= half0[191:128];
  end

  logic fill_address_clock;

  gcd_clock_gate u_fill_address_gate (
    .clk(clk),
    .enable(fill_second | (fill_step == 2'd1)),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(fill_address_clock)
  );

  always_ff @(posedge fill_address_clock) begin
    fill_address_q <= fill_address + 8'd1;
  end

  assign fill_address = fill_second ? fill_base : fill_address_q;

  always_comb begin
    case (fill_step)
      2'd1: fill_write_data = {half1_magnitude[63:0], half0[127:64]};
      2'd2: fill_write_data = {half1_magnitude[127:64], half0_high};
      default: fill_write_data = {fill_data[63:0], half0[63:0]};
    endcase
  end

  // Arbitration

  assign descriptor_grant = descriptor_request & ~fill_write;
  assign egress_grant = egress_request & ~fill_write & ~descriptor_request;
  assign fetch_grant = fetch_request & ~fill_write & ~descriptor_request & ~egress_request;

  logic bank_enable;
  logic bank_write;
  logic [7:0] bank_address;
  logic [127:0] bank_write_data;

  assign bank_enable = fill_write | descriptor_grant | egress_grant | fetch_grant;
  assign bank_write = fill_write | descriptor_grant;

  always_comb begin
    if (fill_write) begin
      bank_address = fill_address;
    end else if (descriptor_request) begin
      bank_address = descriptor_address;
    end else if (egress_request) begin
      bank_address = egress_address;
    end else begin
      bank_address = fetch_address;
    end
  end

  assign bank_write_data = fill_write ? fill_write_data : descriptor_data;

  gcd_sram_256x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[63:0]),
    .read_data(read_data[63:0])
  );

  gcd_sram_256x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[127:64]),
    .read_data(read_data[127:64])
  );

  // Read data owner, one cycle after the access

  logic fetch_read_q;
  logic [1:0] fetch_plane_q;
  logic egress_read_q;
  logic egress_descriptor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read_q <= 1'b0;
      egress_read_q <= 1'b0;
    end else begin
      fetch_read_q <= fetch_grant;
      egress_read_q <= egress_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_plane_q <= fetch_plane;
    egress_descriptor_q <= egress_descriptor;
  end

  assign egress_hard_valid = egress_read_q & ~egress_descriptor_q;
  assign egress_descriptor_valid = egress_read_q & egress_descriptor_q;

  // Row buffers

  logic load_hard;
  logic load_stage;
  logic [127:0] magnitude_stage;

  assign load_hard = fetch_read_q & (fetch_plane_q == PLANE_HARD);
  assign load_stage = fetch_read_q & (fetch_plane_q == PLANE_LOW);
  assign magnitude_load = fetch_read_q & (fetch_plane_q == PLANE_HIGH);

  logic hard_clock;
  logic stage_clock;
  logic magnitude_clock;

  gcd_clock_gate u_hard_gate (
    .clk(clk),
    .enable(load_hard),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(hard_clock)
  );

  gcd_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load_stage),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(stage_clock)
  );

  gcd_clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(magnitude_load),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(magnitude_clock)
  );

  always_ff @(posedge hard_clock) begin
    hard <= read_data;
  end

  always_ff @(posedge stage_clock) begin
    magnitude_stage <= read_data;
  end

  // Both magnitude planes change together, when the finder is done with them.
  always_ff @(posedge magnitude_clock) begin
    magnitude_low <= magnitude_stage;
    magnitude_high <= read_data;
  end

endmodule

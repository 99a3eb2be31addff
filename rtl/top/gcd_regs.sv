// Ring registers in the core domain. A request from the ring node is seen
// through a synchronizer; its fields have been stable since before it rose.
// The access happens once, on the first cycle the request is seen, and the
// acknowledge follows the synchronized request, which gives the four-phase
// handshake. The response stays in its register until the next access.
module gcd_regs
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ring_request,
  input  logic ring_write,
  input  logic [6:0] ring_address,
  input  logic [15:0] ring_data,
  output logic ring_acknowledge,
  output logic ring_fail,
  output logic [15:0] ring_value,

  input  logic [15:0] codeword_count,
  input  logic [15:0] fail_count,
  input  logic [15:0] frame_errors,

  output logic [23:0] cfg_llr,
  output logic [31:0] cfg_weight,
  output logic [23:0] cfg_threshold
);

  // handshake
  logic request_seen;
  logic acknowledge_q;
  logic access;

  gcd_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(ring_request),
    .data_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
    end
  end

  assign access = request_seen & ~acknowledge_q;
  assign ring_acknowledge = acknowledge_q;

  // shadow registers
  logic [11:0] llr_lo_q;
  logic [11:0] llr_hi_q;
  logic [15:0] weight01_q;
  logic [15:0] weight23_q;
  logic [15:0] thresh12_q;
  logic [7:0] thresh3_q;

  // decode
  logic [15:0] current;
  logic [15:0] written;
  logic writable;
  logic mapped;

  always_comb begin
    current = 16'h0000;
    written = 16'h0000;
    writable = 1'b0;
    mapped = 1'b1;
    case (ring_address)
      REG_ID: begin
        current = ID_VALUE;
      end
      REG_LLR_LO: begin
        current = {4'd0, llr_lo_q};
        written = {4'd0, ring_data[11:0]};
        writable = 1'b1;
      end
      REG_LLR_HI: begin
        current = {4'd0, llr_hi_q};
        written = {4'd0, ring_data[11:0]};
        writable = 1'b1;
      end
      REG_WEIGHT01: begin
        current = weight01_q;
        written = ring_data;
        writable = 1'b1;
      end
      REG_WEIGHT23: begin
        current = weight23_q;
        written = ring_data;
        writable = 1'b1;
      end
      REG_THRESH12: begin
        current = thresh12_q;
        written = ring_data;
        writable = 1'b1;
      end
      REG_THRESH3: begin
        current = {8'd0, thresh3_q};
        written = {8'd0, ring_data[7:0]};
        writable = 1'b1;
      end
      REG_CW_COUNT: begin
        current = codeword_count;
      end
      REG_FAIL_COUNT: begin
        current = fail_count;
      end
      REG_FRAME_ERRORS: begin
        current = frame_errors;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // writes, one clock gate per register
  logic write_hit;
  logic [5:0] write_enable;
  logic [5:0] write_clock;

  assign write_hit = access & ring_write & writable;
  assign write_enable[0] = write_hit & (ring_address == REG_LLR_LO);
  assign write_enable[1] = write_hit & (ring_address == REG_LLR_HI);
  assign write_enable[2] = write_hit & (ring_address == REG_WEIGHT01);
  assign write_enable[3] = write_hit & (ring_address == REG_WEIGHT23);
  assign write_enable[4] = write_hit & (ring_address == REG_THRESH12);
  assign write_enable[5] = write_hit & (ring_address == REG_THRESH3);

  for (genvar r = 0; r < 6; r++) begin : g_write_gate
    gcd_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable[r]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clk_gated(write_clock[r])
    );
  end

  always_ff @(posedge write_clock[0]) begin
    if (!rst_n) begin
      llr_lo_q <= LLR_LO_RESET[11:0];
    end else begin
      llr_lo_q <= ring_data[11:0];
    end
  end

  always_ff @(posedge write_clock[1]) begin
    if (!rst_n) begin
      llr_hi_q <= LLR_HI_RESET[11:0];
    end else begin
      llr_hi_q <= ring_data[11:0];
    end
  end

  always_ff @(posedge write_clock[2]) begin
    if (!rst_n) begin
      weight01_q <= WEIGHT01_RESET;
    end else begin
      weight01_q <= ring_data;
    end
  end

  always_ff @(posedge write_clock[3]) begin
    if (!rst_n) begin
      weight23_q <= WEIGHT23_RESET;
    end else begin
      weight23_q <= ring_data;
    end
  end

  always_ff @(posedge write_clock[4]) begin
    if (!rst_n) begin
      thresh12_q <= THRESH12_RESET;
    end else begin
      thresh12_q <= ring_data;
    end
  end

  always_ff @(posedge write_clock[5]) begin
    if (!rst_n) begin
      thresh3_q <= THRESH3_RESET[7:0];
    end else begin
      thresh3_q <= ring_data[7:0];
    end
  end

  // response: the value after the access, 0 for an unmapped address
  logic response_clock;
  logic fail_q;
  logic [15:0] value_q;

  gcd_clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(response_clock)
  );

  always_ff @(posedge response_clock) begin
    fail_q <= ~mapped | (ring_write & ~writable);
    value_q <= (ring_write & writable) ? written : current;
  end

  assign ring_fail = fail_q;
  assign ring_value = value_q;

  assign cfg_llr = {llr_hi_q, llr_lo_q};
  assign cfg_weight = {weight23_q, weight01_q};
  assign cfg_threshold = {thresh3_q, thresh12_q};

endmodule

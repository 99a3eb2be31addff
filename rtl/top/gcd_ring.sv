// Register ring node, in the rr_clk domain. Frames for other nodes pass with
// the hop count decreased, responses pass unchanged, and a frame with hop
// count 0 is taken off the ring and served through a four-phase request and
// acknowledge with the core. The request fields stay stable from before the
// request rises until the acknowledge is seen, and the core holds its
// response the same way, so only the two handshake bits and the core's
// reset cross through synchronizers.
module gcd_ring (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic din_valid,
  input  logic [7:0] din,
  output logic dout_valid,
  output logic [7:0] dout,

  input  logic core_rst_n,
  output logic request,
  output logic request_write,
  output logic [6:0] request_address,
  output logic [15:0] request_data,
  input  logic acknowledge,
  input  logic response_fail,
  input  logic [15:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    REQUEST,
    RESPOND
  } state_t;

  // Two input registers without reset: a byte that arrives in the cycle
  // after rr_rst_n rises is used only after the synchronized reset has
  // ended, even when the reset synchronizer takes an extra edge.
  logic arrive_valid_q;
  logic [7:0] arrive_byte_q;
  logic in_valid_q;
  logic [7:0] in_byte_q;

  always_ff @(posedge clk) begin
    arrive_valid_q <= din_valid;
    arrive_byte_q <= din;
    in_valid_q <= arrive_valid_q;
    in_byte_q <= arrive_byte_q;
  end

  // handshake and core reset synchronizers
  logic acknowledge_seen;
  logic core_running;

  gcd_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  gcd_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(core_rst_n),
    .data_out(core_running)
  );

  // frame position, counted from the last ring reset
  logic [1:0] byte_index_q;
  logic absorb_q;
  logic first_byte;
  logic serve_first;
  logic absorb_byte;
  logic forward_byte;
  logic [7:0] forward_value;

  assign first_byte = (byte_index_q == 2'd0);
  assign serve_first = ~in_byte_q[7] & (in_byte_q[6:0] == 7'd0);
  assign absorb_byte = in_valid_q & (first_byte ? serve_first : absorb_q);
  assign forward_byte = in_valid_q & ~absorb_byte;
  assign forward_value = (first_byte & ~in_byte_q[7]) ? in_byte_q - 8'd1 : in_byte_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index_q <= 2'd0;
      absorb_q <= 1'b0;
    end else if (in_valid_q) begin
      byte_index_q <= byte_index_q + 2'd1;
      if (first_byte) begin
        absorb_q <= serve_first;
      end
    end
  end

  // request bytes 1 to 3 of a served frame
  logic field_clock;
  logic [23:0] field_q;

  gcd_clock_gate u_field_gate (
    .clk(clk),
    .enable(absorb_byte & ~first_byte),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_q <= {field_q[15:0], in_byte_q};
  end

  assign request_write = field_q[23];
  assign request_address = field_q[22:16];
  assign request_data = field_q[15:0];

  // access
  state_t state_q;
  logic request_q;
  logic [1:0] response_index_q;
  logic serve;
  logic respond_failed;
  logic respond_served;

  assign serve = absorb_byte & (byte_index_q == 2'd3) & (state_q == IDLE);
  assign respond_failed = ~core_running & (serve | state_q == WAIT_IDLE | (state_q == REQUEST & ~acknowledge_seen));
  assign respond_served = (state_q == REQUEST) & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      response_index_q <= 2'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (respond_failed) begin
            state_q <= RESPOND;
          end else if (serve && acknowledge_seen) begin
            state_q <= WAIT_IDLE;
          end else if (serve) begin
            request_q <= 1'b1;
            state_q <= REQUEST;
          end
        end
        WAIT_IDLE: begin
          if (respond_failed) begin
            state_q <= RESPOND;
          end else if (!acknowledge_seen) begin
            request_q <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (respond_served || respond_failed) begin
            request_q <= 1'b0;
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          response_index_q <= response_index_q + 2'd1;
          if (response_index_q == 2'd3) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign request = request_q;

  // response, taken from the core once its acknowledge is seen
  logic response_clock;
  logic response_fail_q;
  logic [15:0] response_value_q;

  gcd_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond_served | respond_failed),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_fail_q <= respond_failed | response_fail;
    response_value_q <= respond_failed ? 16'h0000 : response_data;
  end

  // output byte
  logic dout_valid_q;
  logic [7:0] dout_q;
  logic [7:0] response_byte;

  always_comb begin
    case (response_index_q)
      2'd0: response_byte = {1'b1, response_fail_q, 6'd0};
      2'd1: response_byte = field_q[23:16];
      2'd2: response_byte = response_value_q[15:8];
      default: response_byte = response_value_q[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid_q <= 1'b0;
    end else begin
      dout_valid_q <= (state_q == RESPOND) | forward_byte;
    end
  end

  always_ff @(posedge clk) begin
    dout_q <= (state_q == RESPOND) ? response_byte : forward_value;
  end

  assign dout_valid = dout_valid_q;
  assign dout = dout_q;

endmodule

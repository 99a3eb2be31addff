// Egress of a decoded slot: the partition's 32 rows in order, each with its
// hard decisions and the flip list that its level-3 choice names. cw_ready
// reaches us a cycle late through its port register, so cw_valid is high
// for single cycles and a row that was not taken is offered again two
// cycles later.
module gcd_row_egress
  import gcd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start_valid,
  input  logic start_slot,
  input  logic descriptors_idle,

  output logic egress_request,
  output logic [7:0] egress_address,
  output logic egress_descriptor,
  input  logic egress_grant,
  input  logic [127:0] read_data,
  input  logic hard_valid,
  input  logic descriptor_valid,

  output logic choice_slot,
  output logic [4:0] choice_row,
  input  logic [1:0] choice,

  input  logic ready,
  output logic cw_valid,
  output logic [4:0] cw_row,
  output logic [127:0] cw_data,
  output logic [48:0] cw_flip,
  output logic [2:0] cw_count,
  output logic cw_kept
);

  typedef enum logic [2:0] {
    IDLE,
    READ_HARD,
    READ_DESCRIPTOR,
    DATA,
    OFFER,
    CHECK
  } state_t;

  state_t state;

  // slots waiting for egress, in order of their last label beat
  logic [1:0] queued;
  logic [1:0] queue_slot;
  logic queue_push;
  logic queue_pop;

  assign queue_push = start_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      if (queue_push && !queue_pop) begin
        queued <= {queued[0], 1'b1};
      end else if (queue_pop && !queue_push) begin
        queued <= {1'b0, queued[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_slot[0] <= queue_slot[1];
    end
    if (queue_push) begin
      if (queue_pop ? queued[1] : queued[0]) begin
        queue_slot[1] <= start_slot;
      end else begin
        queue_slot[0] <= start_slot;
      end
    end
  end

  // row walk

  logic slot;
  logic [4:0] row;
  logic [7:0] hard_address;
  logic taken;
  logic last_row;
  logic start;

  assign start = (state == IDLE) & queued[0] & descriptors_idle;
  assign taken = (state == CHECK) & ready;
  assign last_row = (row == 5'd31);
  assign queue_pop = taken & last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ_HARD;
          end
        end
        READ_HARD: begin
          if (egress_grant) begin
            state <= READ_DESCRIPTOR;
          end
        end
        READ_DESCRIPTOR: begin
          if (egress_grant) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= OFFER;
        end
        OFFER: begin
          state <= CHECK;
        end
        default: begin
          if (!taken) begin
            state <= OFFER;
          end else if (last_row) begin
            state <= IDLE;
          end else begin
            state <= READ_HARD;
          end
        end
      endcase
    end
  end

  logic walk_clock;

  gcd_clock_gate u_walk_gate (
    .clk(clk),
    .enable(start | taken),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(walk_clock)
  );

  // slot s local row q is at 96 * s + 3 * q
  always_ff @(posedge walk_clock) begin
    if (start) begin
      slot <= queue_slot[0];
      row <= '0;
      hard_address <= queue_slot[0] ? 8'd96 : 8'd0;
    end else begin
      row <= row + 5'd1;
      hard_address <= hard_address + 8'd3;
    end
  end

  assign egress_request = (state == READ_HARD) | (state == READ_DESCRIPTOR);
  assign egress_descriptor = (state == READ_DESCRIPTOR);
  assign egress_address = (state == READ_DESCRIPTOR) ? {2'b11, slot, row} : hard_address;

  assign choice_slot = slot;
  assign choice_row = row;

  // port registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= (state == DATA) | ((state == CHECK) & ~ready);
    end
  end

  assign cw_row = row;

  logic data_clock;
  logic flip_clock;

  gcd_clock_gate u_data_gate (
    .clk(clk),
    .enable(hard_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(data_clock)
  );

  gcd_clock_gate u_flip_gate (
    .clk(clk),
    .enable(descriptor_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .clk_gated(flip_clock)
  );

  always_ff @(posedge data_clock) begin
    cw_data <= read_data;
  end

  // bank 0 holds the best's flip list and bank 1 the second's
  always_ff @(posedge flip_clock) begin
    case (choice)
      CHOICE_BEST: begin
        cw_flip <= read_data[48:0];
        cw_count <= read_data[51:49];
        cw_kept <= 1'b0;
      end
      CHOICE_SECOND: begin
        cw_flip <= read_data[112:64];
        cw_count <= read_data[115:113];
        cw_kept <= 1'b0;
      end
      default: begin
        cw_flip <= '0;
        cw_count <= '0;
        cw_kept <= 1'b1;
      end
    endcase
  end

endmodule

// Ring node and core registers across the two clock domains

module tb_ring_regs;
  import gcd_pkg::*;

  // clocks: the ring phase is set per run to move the crossings around
  int unsigned ring_phase_ps;
  logic clk = 1'b0;
  logic rr_clk = 1'b0;

  initial begin
    if (!$value$plusargs("ring_phase=%d", ring_phase_ps)) begin
      ring_phase_ps = 3300;
    end
    fork
      forever #588 clk = ~clk;
      begin
        #(ring_phase_ps);
        forever #5000 rr_clk = ~rr_clk;
      end
    join_none
  end

  // design
  logic rst_n = 1'b0;
  logic rr_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic din_valid = 1'b0;
  logic [7:0] din = 8'h00;
  logic dout_valid;
  logic [7:0] dout;
  logic request;
  logic request_write;
  logic [6:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic response_fail;
  logic [15:0] response_data;
  logic [15:0] codeword_count = 16'h1357;
  logic [15:0] fail_count = 16'h0246;
  logic [15:0] frame_errors = 16'h00A5;
  logic [23:0] cfg_llr;
  logic [31:0] cfg_weight;
  logic [23:0] cfg_threshold;

  gcd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_raw(rst_n),
    .rst_n_sync(core_rst_n)
  );

  gcd_reset_sync u_ring_reset_sync (
    .clk(rr_clk),
    .rst_n_raw(rr_rst_n),
    .rst_n_sync(ring_rst_n)
  );

  gcd_ring u_ring (
    .clk(rr_clk),
    .rst_n(ring_rst_n),
    .scan_en(1'b0),
    .din_valid(din_valid),
    .din(din),
    .dout_valid(dout_valid),
    .dout(dout),
    .core_rst_n(core_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_fail(response_fail),
    .response_data(response_data)
  );

  gcd_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .ring_request(request),
    .ring_write(request_write),
    .ring_address(request_address),
    .ring_data(request_data),
    .ring_acknowledge(acknowledge),
    .ring_fail(response_fail),
    .ring_value(response_data),
    .codeword_count(codeword_count),
    .fail_count(fail_count),
    .frame_errors(frame_errors),
    .cfg_llr(cfg_llr),
    .cfg_weight(cfg_weight),
    .cfg_threshold(cfg_threshold)
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Bytes leaving the node, and any byte sent while the node is in reset,
  // which holds from the first edge at which the synchronized reset is low
  logic [7:0] received[$];
  int leaked = 0;
  logic node_in_reset = 1'b1;

  always @(negedge rr_clk) begin
    if (dout_valid) begin
      received.push_back(dout);
      if (node_in_reset) begin
        leaked++;
      end
    end
  end

  always @(posedge rr_clk) begin
    node_in_reset <= !ring_rst_n;
  end

  // Every core write must come from a served frame: writes are logged with
  // the core state so that a stale access after a reset shows up.
  int core_writes = 0;

  always @(posedge clk) begin
    if (u_regs.write_hit) begin
      core_writes++;
    end
  end

  // ring master, driving on the falling edge
  task automatic send_byte(input logic [7:0] value);
    din_valid = 1'b1;
    din = value;
    @(negedge rr_clk);
    din_valid = 1'b0;
    din = 8'hxx;
  endtask

  task automatic send_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
    send_byte(b0);
    send_byte(b1);
    send_byte(b2);
    send_byte(b3);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge rr_clk);
  endtask

  // wait for four bytes, or give up after a time limit
  task automatic take_frame(output logic [7:0] frame[4], output logic complete);
    int waited;
    waited = 0;
    while (received.size() < 4 && waited < 200) begin
      @(negedge rr_clk);
      waited++;
    end
    complete = (received.size() >= 4);
    for (int i = 0; i < 4; i++) begin
      frame[i] = complete ? received.pop_front() : 8'hxx;
    end
  endtask

  task automatic expect_frame(input logic [7:0] e0, input logic [7:0] e1, input logic [7:0] e2, input logic [7:0] e3, input string what);
    logic [7:0] frame[4];
    logic complete;
    take_frame(frame, complete);
    check(complete, {what, ": four bytes out"});
    if (complete) begin
      check(frame[0] == e0 && frame[1] == e1 && frame[2] == e2 && frame[3] == e3,
            $sformatf("%s: got %02x %02x %02x %02x, expected %02x %02x %02x %02x",
                      what, frame[0], frame[1], frame[2], frame[3], e0, e1, e2, e3));
    end
    ring_idle(3);
    check(received.size() == 0, {what, ": nothing after the frame"});
    received.delete();
  endtask

  task automatic access(input logic write, input logic [6:0] address, input logic [15:0] data,
                        input logic [7:0] e0, input logic [15:0] value, input string what);
    send_frame(8'h00, {write, address}, data[15:8], data[7:0]);
    expect_frame(e0, {write, address}, value[15:8], value[7:0], what);
  endtask

  // the first byte may follow in the next ring cycle
  task automatic ring_reset(input int cycles);
    rr_rst_n = 1'b0;
    ring_idle(cycles);
    rr_rst_n = 1'b1;
    @(negedge rr_clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // register values after reset
  task automatic check_reset_values(input string when);
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, {when, ": ID"});
    access(1'b0, REG_LLR_LO, 16'h0000, 8'h80, LLR_LO_RESET, {when, ": LLR_LO"});
    access(1'b0, REG_LLR_HI, 16'h0000, 8'h80, LLR_HI_RESET, {when, ": LLR_HI"});
    access(1'b0, REG_WEIGHT01, 16'h0000, 8'h80, WEIGHT01_RESET, {when, ": WEIGHT01"});
    access(1'b0, REG_WEIGHT23, 16'h0000, 8'h80, WEIGHT23_RESET, {when, ": WEIGHT23"});
    access(1'b0, REG_THRESH12, 16'h0000, 8'h80, THRESH12_RESET, {when, ": THRESH12"});
    access(1'b0, REG_THRESH3, 16'h0000, 8'h80, THRESH3_RESET, {when, ": THRESH3"});
  endtask

  initial begin
    logic [7:0] frame[4];
    logic complete;
    int writes_before;
    int served;
    int refused;

    // both resets at their minimum lengths, released apart
    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    @(negedge rr_clk);
    rr_rst_n = 1'b1;
    @(negedge rr_clk);

    // access in the first ring cycle after the ring reset ends
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, "read ID just after ring reset");
    check_reset_values("after reset");
    check(cfg_llr == {LLR_HI_RESET[11:0], LLR_LO_RESET[11:0]}, "reset LLR table");
    check(cfg_weight == {WEIGHT23_RESET, WEIGHT01_RESET}, "reset weights");
    check(cfg_threshold == {THRESH3_RESET[7:0], THRESH12_RESET}, "reset thresholds");

    // writes, with unused bits dropped
    access(1'b1, REG_WEIGHT01, 16'h1234, 8'h80, 16'h1234, "write WEIGHT01");
    access(1'b1, REG_WEIGHT23, 16'hA5C3, 8'h80, 16'hA5C3, "write WEIGHT23");
    access(1'b1, REG_LLR_LO, 16'hFFFF, 8'h80, 16'h0FFF, "write LLR_LO");
    access(1'b1, REG_LLR_HI, 16'h7123, 8'h80, 16'h0123, "write LLR_HI");
    access(1'b1, REG_THRESH12, 16'h0910, 8'h80, 16'h0910, "write THRESH12");
    access(1'b1, REG_THRESH3, 16'hBE07, 8'h80, 16'h0007, "write THRESH3");
    check(cfg_weight == 32'hA5C3_1234, "weights after writes");
    check(cfg_llr == 24'h123FFF, "LLR table after writes");
    check(cfg_threshold == 24'h07_0910, "thresholds after writes");
    access(1'b0, REG_WEIGHT01, 16'hFFFF, 8'h80, 16'h1234, "read back WEIGHT01");
    access(1'b0, REG_LLR_LO, 16'h0000, 8'h80, 16'h0FFF, "read back LLR_LO");

    // counters
    access(1'b0, REG_CW_COUNT, 16'h0000, 8'h80, 16'h1357, "read CW_COUNT");
    access(1'b0, REG_FAIL_COUNT, 16'h0000, 8'h80, 16'h0246, "read FAIL_COUNT");
    access(1'b0, REG_FRAME_ERRORS, 16'h0000, 8'h80, 16'h00A5, "read FRAME_ERRORS");

    // failed accesses change nothing
    writes_before = core_writes;
    access(1'b1, REG_ID, 16'hFFFF, 8'hC0, ID_VALUE, "write ID");
    access(1'b1, REG_CW_COUNT, 16'h0000, 8'hC0, 16'h1357, "write CW_COUNT");
    access(1'b1, REG_FRAME_ERRORS, 16'h0000, 8'hC0, 16'h00A5, "write FRAME_ERRORS");
    access(1'b0, 7'h01, 16'h0000, 8'hC0, 16'h0000, "read 0x01");
    access(1'b0, 7'h0B, 16'h0000, 8'hC0, 16'h0000, "read 0x0B");
    access(1'b1, 7'h7F, 16'hFFFF, 8'hC0, 16'h0000, "write 0x7F");
    check(core_writes == writes_before, "failed writes reach no register");
    check(cfg_weight == 32'hA5C3_1234, "weights unchanged by failed writes");

    // frames for other nodes and responses pass through
    send_frame(8'h05, 8'h84, 8'hDE, 8'hAD);
    expect_frame(8'h04, 8'h84, 8'hDE, 8'hAD, "request for hop 5");
    send_frame(8'h7F, 8'h02, 8'h00, 8'h00);
    expect_frame(8'h7E, 8'h02, 8'h00, 8'h00, "request for hop 127");
    send_frame(8'h01, 8'h00, 8'h00, 8'h00);
    expect_frame(8'h00, 8'h00, 8'h00, 8'h00, "request for hop 1");
    send_frame(8'h80, 8'h00, 8'h47, 8'h44);
    expect_frame(8'h80, 8'h00, 8'h47, 8'h44, "response passing");
    send_frame(8'hC0, 8'h85, 8'h12, 8'h34);
    expect_frame(8'hC0, 8'h85, 8'h12, 8'h34, "failed response passing");
    check(cfg_weight == 32'hA5C3_1234, "passing frames leave the registers alone");

    // spaced bytes
    send_byte(8'h00);
    ring_idle(5);
    send_byte(8'h85);
    ring_idle(2);
    send_byte(8'h00);
    ring_idle(7);
    send_byte(8'h42);
    expect_frame(8'h80, 8'h85, 8'h00, 8'h42, "spaced write WEIGHT23");

    // accesses while the core is in reset fail
    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(4);
    access(1'b0, REG_ID, 16'h0000, 8'hC0, 16'h0000, "read in core reset");
    writes_before = core_writes;
    access(1'b1, REG_WEIGHT01, 16'h5555, 8'hC0, 16'h0000, "write in core reset");
    check(core_writes == writes_before, "write in core reset reaches no register");
    @(negedge clk);
    rst_n = 1'b1;

    // access in the first ring cycle after the core reset ends
    @(negedge rr_clk);
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, "read ID just after core reset");
    check_reset_values("after core reset");

    // core reset of minimum length at every point of an access
    served = 0;
    refused = 0;
    for (int offset = 0; offset < 40; offset++) begin
      logic [15:0] value;
      value = 16'h1000 + 16'(offset);
      fork
        send_frame(8'h00, {1'b1, REG_WEIGHT01}, value[15:8], value[7:0]);
        begin
          #(offset * 2500 + 20000);
          core_reset(64);
        end
      join
      take_frame(frame, complete);
      check(complete, $sformatf("core reset at offset %0d: response", offset));
      check(frame[0] == 8'h80 || frame[0] == 8'hC0, $sformatf("core reset at offset %0d: status byte %02x", offset, frame[0]));
      check(frame[1] == {1'b1, REG_WEIGHT01}, $sformatf("core reset at offset %0d: byte 1", offset));
      served += (frame[0] == 8'h80);
      refused += (frame[0] == 8'hC0);
      if (frame[0] == 8'h80) begin
        check({frame[2], frame[3]} == value, $sformatf("core reset at offset %0d: value", offset));
      end else begin
        check({frame[2], frame[3]} == 16'h0000, $sformatf("core reset at offset %0d: failed value", offset));
      end
      while (rst_n !== 1'b1) @(negedge rr_clk);
      ring_idle(6);
      received.delete();

      // no stale access once the core is back
      check(cfg_weight[15:0] == WEIGHT01_RESET, $sformatf("core reset at offset %0d: WEIGHT01 at reset value", offset));
      access(1'b0, REG_WEIGHT01, 16'h0000, 8'h80, WEIGHT01_RESET, $sformatf("core reset at offset %0d: read back", offset));
    end

    $display("core reset sweep: %0d accesses served, %0d refused", served, refused);
    check(served > 0 && refused > 0, "core reset sweep covers both outcomes");

    // ring reset in the middle of a frame
    send_byte(8'h00);
    send_byte({1'b1, REG_THRESH3});
    ring_reset(8);
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, "frame after ring reset mid-frame");
    check(cfg_threshold[23:16] == THRESH3_RESET[7:0], "dropped frame wrote nothing");

    // ring reset while passing a frame and while responding
    send_byte(8'h03);
    send_byte(8'h11);
    send_byte(8'h22);
    ring_reset(8);
    received.delete();
    access(1'b1, REG_THRESH3, 16'h0033, 8'h80, 16'h0033, "write after ring reset while passing");
    send_frame(8'h00, {1'b0, REG_ID}, 8'h00, 8'h00);
    while (received.size() < 2) @(negedge rr_clk);
    ring_reset(8);
    received.delete();
    access(1'b0, REG_THRESH3, 16'h0000, 8'h80, 16'h0033, "read after ring reset while responding");

    // Ring reset right after the last byte of a write: the access is under
    // way in the core, completes there, and its response is lost.
    for (int offset = 0; offset < 6; offset++) begin
      logic [15:0] value;
      value = 16'h2000 + 16'(offset);
      send_frame(8'h00, {1'b1, REG_WEIGHT23}, value[15:8], value[7:0]);
      ring_idle(offset);
      ring_reset(8);
      check(received.size() == 0 || offset > 1, $sformatf("ring reset %0d cycles after a write: no response", offset));
      received.delete();
      access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, $sformatf("ring reset %0d cycles after a write: next access", offset));
      check(cfg_weight[31:16] == value,
            $sformatf("ring reset %0d cycles after a write: core value %04x", offset, cfg_weight[31:16]));
    end

    // A byte together with the rise of rr_rst_n still starts a frame, which
    // is the margin for a reset synchronizer that takes one edge more.
    rr_rst_n = 1'b0;
    ring_idle(8);
    rr_rst_n = 1'b1;
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, "frame starting as rr_rst_n rises");

    // both resets together, at their minimum lengths
    @(negedge rr_clk);
    fork
      ring_reset(8);
      core_reset(64);
    join
    access(1'b0, REG_ID, 16'h0000, 8'h80, ID_VALUE, "read after both resets");
    check_reset_values("after both resets");

    check(leaked == 0, $sformatf("%0d bytes left the node in reset", leaked));

    if (errors == 0) begin
      $display("PASS tb_ring_regs: %0d checks, ring phase %0d ps", checks, ring_phase_ps);
    end else begin
      $display("FAIL tb_ring_regs: %0d of %0d checks failed, ring phase %0d ps", errors, checks, ring_phase_ps);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL tb_ring_regs: time limit");
    $finish;
  end

endmodule

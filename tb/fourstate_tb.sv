// Four-state check that no control output of the top is unknown once reset has acted
`timescale 1ns/1ps
module fourstate_tb;

  localparam real PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESET_GRACE = 4;
  localparam int WORDS_IN = 768;
  localparam int TIMEOUT_CYCLES = 8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rr_clk = 1'b0;
  logic rr_rst_n = 1'b0;
  logic nd_valid = 1'b0;
  logic nd_ready;
  logic nd_sof = 1'bx;
  logic [63:0] nd_data = 'x;
  logic hs_valid;
  logic hs_ready = 1'b0;
  logic hs_last;
  logic [63:0] hs_data;
  logic [15:0] hs_status;
  logic rr_din_valid = 1'b0;
  logic [7:0] rr_din = 'x;
  logic rr_dout_valid;
  logic [7:0] rr_dout;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  garonne_gcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .rr_clk(rr_clk),
    .rr_rst_n(rr_rst_n),
    .nd_valid(nd_valid),
    .nd_ready(nd_ready),
    .nd_sof(nd_sof),
    .nd_data(nd_data),
    .hs_valid(hs_valid),
    .hs_ready(hs_ready),
    .hs_last(hs_last),
    .hs_data(hs_data),
    .hs_status(hs_status),
    .rr_din_valid(rr_din_valid),
    .rr_din(rr_din),
    .rr_dout_valid(rr_dout_valid),
    .rr_dout(rr_dout),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int words_out = 0;
  int ring_bytes = 0;
  bit codeword_out = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) rr_clk = ~rr_clk;

  task automatic unknown(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FOURSTATE FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Outputs are sampled just before each rising edge, once reset has acted.
  always @(negedge clk) begin
    #(PERIOD_NS * 0.45);
    core_edges++;
    if (core_edges > RESET_GRACE) begin
      if ($isunknown(nd_ready)) unknown($sformatf("nd_ready is %b", nd_ready));
      if ($isunknown(hs_valid)) unknown($sformatf("hs_valid is %b", hs_valid));
      if ($isunknown(hs_last)) unknown($sformatf("hs_last is %b", hs_last));
      if (hs_last === 1'b1 && $isunknown(hs_status)) unknown($sformatf("hs_status is %h on hs_last", hs_status));
    end
    if (hs_valid === 1'b1 && hs_ready === 1'b1) begin
      words_out++;
      if (hs_last === 1'b1) begin
        $display("codeword left after %0d words: last data %h, status %h", words_out, hs_data, hs_status);
        codeword_out = 1'b1;
      end
    end
  end

  always @(negedge rr_clk) begin
    #(RING_PERIOD_NS * 0.45);
    ring_edges++;
    if (ring_edges > RESET_GRACE && $isunknown(rr_dout_valid)) begin
      unknown($sformatf("rr_dout_valid is %b", rr_dout_valid));
    end
    if (rr_dout_valid === 1'b1) begin
      ring_bytes++;
      $display("ring byte %0d: %h", ring_bytes, rr_dout);
    end
  end

  // An all-zero codeword: with the reset LLR table every position is a strong 0.
  task automatic send_codeword();
    int word;
    word = 0;
    while (word < WORDS_IN) begin
      @(negedge clk);
      nd_valid = 1'b1;
      nd_sof = word == 0;
      nd_data = '0;
      #(PERIOD_NS * 0.45);
      if (nd_ready === 1'b1) begin
        word++;
      end
    end
    @(negedge clk);
    nd_valid = 1'b0;
    nd_sof = 1'bx;
    nd_data = 'x;
  endtask

  task automatic read_id();
    logic [7:0] frame [0:3];
    frame[0] = 8'h00;
    frame[1] = 8'h00;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      @(negedge rr_clk);
      rr_din_valid = 1'b1;
      rr_din = frame[i];
    end
    @(negedge rr_clk);
    rr_din_valid = 1'b0;
    rr_din = 'x;
  endtask

  initial begin
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge rr_clk);
        @(negedge rr_clk);
        rr_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    repeat (20) @(posedge clk);
    hs_ready = 1'b1;
    fork
      send_codeword();
      read_id();
    join

    fork : wait_for_egress
      begin
        wait (codeword_out);
        disable wait_for_egress;
      end
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $display("FOURSTATE FAIL: no codeword left within %0d cycles", TIMEOUT_CYCLES);
        errors++;
        disable wait_for_egress;
      end
    join
    repeat (20) @(posedge clk);

    if (ring_bytes != 4) begin
      $display("FOURSTATE FAIL: %0d ring bytes came back for one read, expected 4", ring_bytes);
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

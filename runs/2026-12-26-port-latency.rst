Ports: codeword latency and ring response time on the bench
===========================================================

This record gives the two port timings that the interface description and
the specification quote from a simulation: the latency of a codeword and
the time a node takes to answer a ring request. Both come from the
top-level bench (``scripts/bench.sh``, Verilator) at commit ``5c19405``,
whose RTL and bench are those of release 1.1, run on 2026-12-26.

Codeword latency
----------------

The bench has no latency figure of its own, so a copy of ``tb/`` outside
the checkout got one print in ``egress_take`` (not committed)::

   if (eg_word == WORDS_OUT - 1) begin
     $display("PROBE latency codeword %0d: first word accepted at cycle %0d, last word taken at cycle %0d, %0d cycles",
              n, sof_cycle[n], cycle, cycle - sof_cycle[n]);
   end

and ran the test ``workload`` (16 codewords, ``nd_valid`` and ``hs_ready``
high in every cycle) with ``BENCH_ROOT`` set to that copy. The first
codeword finds the engine idle; from the fifth on, codewords follow each
other at the sustained interval (920 cycles in this run)::

   PROBE latency codeword 0: first word accepted at cycle 69, last word taken at cycle 2062, 1993 cycles
   PROBE latency codeword 1: first word accepted at cycle 837, last word taken at cycle 2971, 2134 cycles
   PROBE latency codeword 2: first word accepted at cycle 1605, last word taken at cycle 3891, 2286 cycles
   PROBE latency codeword 3: first word accepted at cycle 2373, last word taken at cycle 4811, 2438 cycles
   PROBE latency codeword 4: first word accepted at cycle 3229, last word taken at cycle 5731, 2502 cycles
   ...
   PROBE latency codeword 14: first word accepted at cycle 12429, last word taken at cycle 14931, 2502 cycles
   PROBE latency codeword 15: first word accepted at cycle 13349, last word taken at cycle 15787, 2438 cycles
   FIGURE codeword_cycles 920
   BENCH PASS

No bound was derived: a host that holds ``hs_ready`` low, or a stream of
codewords, lengthens it without limit, and the requirements set none.

Ring response time
------------------

Read from ``gcd_ring`` and ``gcd_regs``: a byte passes two input
registers and the output register, so a forwarded byte is on ``rr_dout``
three ``rr_clk`` cycles after it was on ``rr_din``. For a served access,
the request rises one cycle after the request's last byte has passed the
input registers, crosses to ``clk`` through two flops, the access and the
acknowledge take one ``clk`` edge, and the acknowledge crosses back
through two ``rr_clk`` flops; the node then sends its four response bytes
in consecutive cycles. With the acknowledge crossing inside one ``rr_clk``
cycle (two ``clk`` flops and one register at 850 MHz, about 3.5 ns of the
10 ns ring cycle), the last response byte is on ``rr_dout`` ten cycles
after the cycle that carried the request's last byte, which the interface
description gives as "within 11 cycles".

The bench test ``reset_ring`` (same build, its own print) measures a
frame sent on consecutive cycles to the node::

   a ring frame takes 13 rr_clk cycles from its first byte to the last byte back

that is, three cycles of request bytes after the first and ten more.

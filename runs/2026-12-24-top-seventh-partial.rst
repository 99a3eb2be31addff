Top, seventh layout: clock repeaters taken out (partial sign-off)
=================================================================

The seventh top layout ran from the tree stage at commit ``088d21d``, whose
clock hook takes out a repeater of the tree's net repair where a tree
buffer drives only that repeater (run record "Top, sixth layout", section
on the port skew's cause). The hook read::

   post_cts: clkbuf_4_11__f_clk_regs moved to its repeater's place, 23 sinks on clknet_4_11__leaf_clk_regs
   post_cts: 1 leaf repeaters taken out
   eco: after the ECO: setup 15.1 ps, hold -2.4 ps

Only the clocks and slack groups of sign-off were run on it
(``signoff run signoff/garonne_gcd.toml --only clocks,slack``), since the
session ran out of time for a full run::

   port_skew/func/SS/clk  0.050529 ns (at most 0.0588), u_merge.word_data_q[29]$_DFF_P_/CLK at 0.6712, mean 0.6207; 0 of 175 port registers over
   port_skew/func/TT/clk  0.048978 ns (at most 0.0588); 0 of 175 port registers over
   hold/func/FF           -0.002392 ns, u_merge.sample_llr_q[10]$_DFF_P_/QN to u_merge.table_q[10]$_DFF_P_/D; 1 of 5986 endpoints miss

==================  ======================  ======================
item                sixth layout            seventh layout
==================  ======================  ======================
port skew at SS     68.3 ps, 23 over        50.5 ps, none over
port skew at TT     60.9 ps, 23 over        49.0 ps, none over
setup at SS         +7.1 ps                 met (slack group)
hold at FF          +5.7 ps                 -2.4 ps, one endpoint
==================  ======================  ======================

So the repeater was the port skew's cause, and the fix holds at every
corner. The routing ECO's hold repair left one endpoint 2.4 ps short at FF
(the flow read the same figure after the ECO). Not run on this layout: the
full sign-off (routing, DRC, LVS, IR and the rest), flat timing, scan shift,
SLVT and the hand-off views. The README's figures stay those of the sixth
layout until a full run of the seventh.

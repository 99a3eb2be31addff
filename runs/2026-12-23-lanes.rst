Lane count: the workload at three lanes
=======================================

We ran the bench's workload with ``N_LANES`` at 3 to see whether four lanes
are the fewest that meet 1,024 cycles a codeword. The run used a copy of the
RTL at commit ``7f52735`` in the build folder, and the committed RTL stays
at four lanes. ``scripts/bench.sh`` changes to the root of its own copy, so
the copy builds and runs on its own vectors::

   mkdir -p build/lanes3/tests
   cp -r rtl tb scripts build/lanes3/
   cp -r tests/cases build/lanes3/tests/
   sed -i 's/N_LANES = 4;/N_LANES = 3;/' build/lanes3/rtl/common/gcd_pkg.sv
   build/lanes3/scripts/bench.sh workload

Three lanes are outside the RTL's range
---------------------------------------

The package gives ``N_LANES`` no range, and until this run the
specification named only four lanes. The row control has one: it checks at elaboration that a row's 16
test patterns fit in its period of four cycles, which is the time the
least reliable position finder takes for a row. Three lanes need six issue
cycles. Verilator reported the check and built the bench anyway, because
the script builds with ``-Wno-fatal``::

   %Warning-USERERROR: rtl/row/gcd_row_ctrl.sv:129:5: the finder needs a row
   every four cycles, so N_LANES must be at least 4

The design that was built keeps the four-cycle period. It issues four
groups of three patterns (0 to 11) and never 12 to 15, and the row's last
group, ``2'(ISSUE_CYCLES - 1)``, wraps to group 1, so the list selector
takes each row's result after patterns 0 to 5. The bench failed on the
decoded output in 4 of 16 codewords::

   BENCH FAIL 2166.721 ns, cycle 1842: codeword 0 word 82: data 07651ff3f239aa91
   last 0 status 0000, expected 07651ff3f079aa91 0 0000
   BENCH FAIL 2396.041 ns, cycle 2037: codeword 0 word 255: data fa6185944e5208fa
   last 1 status 0801, expected fa6185944e5208fa 1 0000
   codeword 0: 3 of 256 words differ
   codewords 4 to 12: 926.0 cycles between ingress starts, 926.0 between egress starts
   FIGURE codeword_cycles 926
   BENCH FAIL 18913.712 ns, cycle 16082: FAIL_COUNT reads 4, expected 0
   BENCH FAIL: 13 errors

Codewords 0, 3, 8 and 9 each lost one row (status ``0801``: one row with
choice neither, uncorrectable), and both words of that row differ. So the
output does depend on the lane count here, because this build is outside
the range. The 926 cycles measure a four-cycle row period that scores six
patterns a row, not a three-lane decoder, and are no throughput figure.

Fix
---

``scripts/bench.sh`` now builds with ``-Werror-USERERROR``, so that an
elaboration ``$error`` stops the build. The same copy then stops at once::

   %Error-USERERROR: rtl/row/gcd_row_ctrl.sv:129:5: the finder needs a row
   every four cycles, so N_LANES must be at least 4
   build failed, see build/bench/logs/build.log

With the committed RTL and the changed script, all twelve bench runs pass
and the workload gives ``FIGURE codeword_cycles 920``, as before.

=======  ==================================  ===========================  ===============
lanes    build                               bench                        codeword_cycles
=======  ==================================  ===========================  ===============
3        range check as a warning (before)   workload fails, 13 errors    926, not valid
3        stops at the range check (after)    not run                      --
4        passes                              twelve runs pass             920
=======  ==================================  ===========================  ===============

Conclusion
----------

Four is the smallest lane count that the RTL accepts, and it meets the
specification's 1,024 cycles with 104 to spare, so ``N_LANES`` stays at 4.
Three lanes were not measured, since they need a row control with a
six-cycle period, which is a design change. Whether such a design would
meet 1,024 is open, and the estimates disagree:

=====================================================  ============  =======
estimate                                               3 lanes       4 lanes
=====================================================  ============  =======
schedule model (``model/gcdmodel/cycles.py``)          886           790
measured 920 plus 2 cycles a row, 32 rows, 3 levels    up to 1,112   920
design review, lane count finding                      about 1,075   --
=====================================================  ============  =======

The model reads 130 cycles under the measurement at four lanes. Its
three-lane figure plus that gap is about 1,016, so even a six-cycle row
control would leave almost no margin. The second row is an upper bound,
because the longer row period also gives the banks idle cycles that absorb
some fill and egress stalls.

Not run: synthesis at three lanes, and the other eleven bench runs at three
lanes.

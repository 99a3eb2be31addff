Late ECO: list selector function
================================

The late ECO changes two things in the row partition's list selector
(``gcd_list_sel``): the 8-bit candidate metric saturates at 255 instead of
wrapping, and at equal metrics the earlier pattern keeps its place, so that
the hard decision (pattern 0) stays ahead of every other pattern. The
specification (section "List rule") already gave this as "every ``<=``
becomes ``<``", and the reference model's ECO mode follows it. We checked the model against
the closed form (first candidate of least metric, then the first of least
metric among the other labels) on random candidate lists, and against the
requirement that pattern 0 is never displaced at equal metric. The model
needed no change. The new model test fails when the ECO mode is given the
frozen tie rule.

The RTL change is ``eco/list_selector.patch``, on ``gcd_list_sel.sv`` alone.
``later_wins`` becomes a strict compare, and the stage-one sum is carried
in 11 bits and clamped. No pipeline stage is added and the ports are
unchanged. ``eco/testbench.patch`` lets the top-level testbench read the
ECO's expectations (``+expect=expect_eco.hex``) and adds two test names.
``make eco-rtl`` applies the patches to copies in ``build/eco`` (both) and
``build/eco-frozen`` (testbench only), and ``scripts/bench.sh`` takes the
copy through ``BENCH_ROOT``.

Cases
-----

The existing ``ties`` set has ties only between two non-zero patterns, and
its wraps leave the truth's sum below 255. Two new sets fill the gap.

``saturation`` runs at weights 0x30, 0x40, 0x50, 0xE0 and has five level-3
rows in each of two codewords. In the first, both sums pass 255 and the
truth's is the larger, so only a clamp (not a wider compare) keeps it. The
model prints for one row::

  row 23 level 3: pattern 0 label fa sum 672 metric 160 frozen, 255 ECO;
  pattern 3 label 22 sum 288 metric 32 frozen, 255 ECO; pattern 15 label 22
  sum 288 metric 32 frozen, 255 ECO; best and second 15 and 0 frozen,
  0 and 3 ECO

In the second codeword only the wrong candidate's sum (608) passes 255, and
it wraps to 96, below the truth's 192.

``hard_decision_ties`` has ten level-3 rows in which pattern 0 (the truth)
ties with a later wrong candidate for best, at the reset weights, and four
rows under ``w[3] = 4`` in which it ties for second behind a wrong best::

  row 5 level 3: pattern 0 label bb sum 6 metric 6 frozen, 6 ECO; pattern 3
  label 91 sum 6 ...; pattern 15 label 91 sum 6 ...; best and second 15 and 0
  frozen, 0 and 3 ECO
  row 57 level 3: pattern 0 label c9 sum 12 ...; pattern 3 label 15 sum 12 ...;
  pattern 12 label fb sum 10 ...; best and second 12 and 3 frozen, 12 and 0 ECO

Model status words are ``0c00 1c00`` frozen and ``0000 1000`` after the
ECO for ``saturation``, and ``0c08 1804`` and ``0c00 1000`` for
``hard_decision_ties``.

Results
-------

All runs are the top-level testbench under Verilator 5.046 at 1.176 ns::

  make eco-cases-frozen     (frozen RTL, ECO testbench)
  make eco-bench            (ECO RTL and testbench, expect_eco.hex)
  scripts/bench.sh          (frozen RTL and testbench, expect.hex)

======================  ==============  ===================  ===================
test                    frozen RTL,     frozen RTL,          ECO RTL,
                        expect.hex      expect_eco.hex       expect_eco.hex
======================  ==============  ===================  ===================
saturation              PASS            FAIL (word 46)       PASS
hard_decision_ties      PASS            FAIL (word 10)       PASS
ties                    PASS            FAIL (word 40)       PASS
overflow                PASS            FAIL (codeword 3)    PASS
other ten tests         PASS            PASS                 PASS
======================  ==============  ===================  ===================

The frozen RTL fails each new set at its first changed word, for example::

  saturation     FAIL    0.4 s  BENCH FAIL 2644.177 ns, cycle 2248: codeword 0
    word 46: data 8007c3a3ac83ccad last 0 status 0000, expected 800741e3ac87ccad
  hard_decision_ties FAIL    0.4 s  BENCH FAIL 2209.057 ns, cycle 1878:
    codeword 0 word 10: data c86bc3cffed9ff9f ..., expected c86bc3cf7ef9ff9e

``ties`` and ``overflow`` also decode otherwise after the ECO, as their
``expect_eco.hex`` already said. On the ECO's RTL all 14 tests pass
(``total 11.9 s, 0 of 14 tests failed``), and the workload still measures
``FIGURE codeword_cycles 920``. The frozen bench with its own 12 tests and
``expect.hex`` passes as before (``0 of 12 tests failed``), with the
changed ``scripts/bench.sh``. The model tests pass (``python3 -m pytest -q
tests``).

One set for the sign-off bench (2026-12-24)
-------------------------------------------

The sign-off bench takes twelve runs at most, and the ECO's bench with the
two new tests had fourteen, so sign-off of the ECO row failed its design
check (``bench/runs: 14 runs (at most 12)``). The ECO's sign-off bench
(``designs/gcd_row_eco.json`` and ``designs/garonne_gcd_eco.json``, written by
``flow/design_files.py``) now runs the list rule's three sets as one set,
``list_rule``, in place of ``ties``: twelve runs. ``model/make_vectors.py``
makes ``list_rule`` from the ``ties``, ``saturation`` and
``hard_decision_ties`` sets' own seeds, with ring writes that set the tie
weights first and the reset weights and then ``WEIGHT23 = 0x0404`` before
the last two codewords, and requires each of its eight codewords to decode
to the same rows, words and status (sequence number aside) as in its own
set, frozen and after the ECO. That requirement failed, as it should, when
the reset-weight writes were left out (``codeword 6 (frozen) differs from
its own set``). The three sets stay in ``tests/cases`` and in ``make
eco-bench`` and ``make eco-cases-frozen``::

  make eco-cases-frozen   frozen RTL: 0 of 3 tests failed against expect.hex;
                          against expect_eco.hex
    saturation     FAIL  codeword 0 word 46
    hard_decision_ties FAIL  codeword 0 word 10
    list_rule      FAIL  codeword 0 word 40 (the first ties codeword)
  make eco-bench          ECO RTL: total 10.9 s, 0 of 15 tests failed
                          (list_rule PASS 1.0 s; workload codeword_cycles 920)

``python3 -m pytest -q tests/test_model.py -k vectors_match_model`` checks the
committed ``list_rule`` files against the model too (12 passed).

Not run: the row partition's unit test with the model's ECO rule, timing of
the patched stage-one sum (the physical ECO will show it), sign-off on the
patched RTL, and gate-level simulation.

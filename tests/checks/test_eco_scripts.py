"""The late ECO's own checks fail on bad input: the cone patch's proof
(flow/eco/functions.py, ABC's cec) and the sign-off configuration's except
list (flow/eco/except_list.py)."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "eco"))

import functions  # noqa: E402


def truth(text, pins):
    tree = functions.parse(text)
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        rows.append(functions.evaluate(tree, values, 1))
    return rows


def test_liberty_functions():
    assert truth("(A1 * A2) + (B)", ["A1", "A2", "B"]) == [0, 0, 0, 1, 1, 1, 1, 1]
    assert truth("(!A1 * !B) + (!A2 * !B) + (!C)", ["A1", "A2", "B", "C"])[:4] == [1, 1, 1, 1]
    assert truth("(A ^ B)'", ["A", "B"]) == [1, 0, 0, 1]
    assert truth("A B | C", ["A", "B", "C"]) == [0, 0, 0, 1, 1, 1, 1, 1]


def model(tree_text, pins):
    tree = functions.parse(tree_text)
    inputs = {f"in:{pin}": f"n_{pin}" for pin in pins}
    gates = [(tree, {pin: f"n_{pin}" for pin in pins}, "n_out")]
    return gates, inputs, {"d:q:D": "n_out"}, {}


@pytest.mark.skipif(subprocess.run(["which", "yosys-abc"], capture_output=True).returncode != 0,
                    reason="yosys-abc is not installed")
def test_cec_proves_and_refutes(tmp_path):
    roles = {"in:A", "in:B"}
    functions.write_blif(tmp_path / "a.blif", *model("!(A * B)", ["A", "B"]), roles=roles)
    functions.write_blif(tmp_path / "b.blif", *model("(!A) + (!B)", ["A", "B"]), roles=roles)
    functions.write_blif(tmp_path / "c.blif", *model("(!A) * (!B)", ["A", "B"]), roles=roles)
    assert functions.cec(tmp_path / "a.blif", tmp_path / "b.blif", tmp_path / "ab.log") is None
    counterexample = functions.cec(tmp_path / "a.blif", tmp_path / "c.blif", tmp_path / "ac.log")
    assert counterexample is not None
    # NAND and NOR differ exactly where A and B differ
    assert counterexample.get("in:A", 0) != counterexample.get("in:B", 0)


def run_except(removed, names, tmp_path):
    (tmp_path / "removed.txt").write_text("\n".join(removed) + "\n")
    listed = "\n".join(f'  "{name}",' for name in names)
    (tmp_path / "c.toml").write_text(f'[frozen]\nstart = "x"\nexcept = [\n{listed}\n]\n\n[files]\n')
    return subprocess.run([sys.executable, str(ROOT / "flow/eco/except_list.py"), str(tmp_path / "removed.txt"),
                           str(tmp_path / "c.toml"), "--check"], capture_output=True, text=True)


def test_except_list(tmp_path):
    assert run_except(["u/a", "u/b"], ["u/b", "u/a"], tmp_path).returncode == 0
    bad = run_except(["u/a", "u/b"], ["u/a", "u/c"], tmp_path)
    assert bad.returncode == 1
    assert "1 removed cells not listed" in bad.stdout

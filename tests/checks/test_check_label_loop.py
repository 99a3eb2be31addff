"""The label loop check on small bench logs, and the bench's monitor behind stations of chosen depth."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/check_label_loop.py"

LOG = """test clean, vectors clean (4 codewords, 0 ring writes), seed 1
clk 1.176 ns, rr_clk 9.99950 ns from 0.374 ns
label loop: 768 label beats arrived at row partitions, 1536 reports at the outer
label beats to row partitions 0 to 3: at most 2 1 1 2 cycles
reports from row partitions 0 to 3: at most 2 1 1 2 cycles
FIGURE label_forward_cycles {forward}
FIGURE reliability_return_cycles 2
4 codewords checked (1024 words), 10 ring frames, 5 junk words, 1 core and 1 ring resets
{verdict}
- tb/garonne_gcd_tb.sv:1141: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
"""


def run(*logs):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, logs)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def write(tmp_path, name, text):
    path = tmp_path / f"{name}.log"
    path.write_text(text)
    return path


# Logs

def test_loop_within_limit_passes(tmp_path):
    result = run(write(tmp_path, "clean", LOG.format(forward=2, verdict="BENCH PASS")),
                 write(tmp_path, "workload", LOG.format(forward=5, verdict="BENCH PASS")))
    assert result.returncode == 0
    assert "label_forward_cycles 5, reliability_return_cycles 2 (limit 5)" in result.stdout
    assert "LABEL LOOP PASS" in result.stdout


def test_loop_over_limit_fails(tmp_path):
    result = run(write(tmp_path, "clean", LOG.format(forward=2, verdict="BENCH PASS")),
                 write(tmp_path, "workload", LOG.format(forward=6, verdict="BENCH PASS")))
    assert result.returncode == 1
    assert "label_forward_cycles 6 is over the specification's limit" in result.stdout


def test_missing_figure_fails(tmp_path):
    text = LOG.format(forward=2, verdict="BENCH PASS").replace("FIGURE reliability_return_cycles 2\n", "")
    result = run(write(tmp_path, "clean", text))
    assert result.returncode == 1
    assert "no FIGURE reliability_return_cycles" in result.stdout


def test_unreadable_figure_fails(tmp_path):
    result = run(write(tmp_path, "clean", LOG.format(forward="two", verdict="BENCH PASS")))
    assert result.returncode == 1


def test_failed_run_fails(tmp_path):
    result = run(write(tmp_path, "clean", LOG.format(forward=2, verdict="BENCH FAIL: 1 errors")))
    assert result.returncode == 1
    assert "did not pass" in result.stdout


def test_missing_log_fails(tmp_path):
    result = run(tmp_path / "clean.log")
    assert result.returncode == 1
    assert "no log at" in result.stdout


# The monitor, between sending registers and receiving ports

@pytest.fixture(scope="module")
def monitor(tmp_path_factory):
    folder = tmp_path_factory.mktemp("monitor")
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--build-jobs", "2", "--top-module", "tb_label_loop_monitor",
                            "-Mdir", str(folder / "obj"), "-o", "sim", str(ROOT / "tb/label_loop_monitor.sv"),
                            str(ROOT / "tests/checks/tb_label_loop_monitor.sv")], capture_output=True, text=True)
    assert build.returncode == 0, build.stdout[-2000:] + build.stderr[-2000:]
    return folder


def simulate(monitor, name, *plusargs):
    log = monitor / f"{name}.log"
    with open(log, "w") as stream:
        subprocess.run([str(monitor / "obj/sim"), *plusargs], stdout=stream, stderr=subprocess.STDOUT, timeout=120)
    return log


def test_monitor_one_station_passes(monitor):
    log = simulate(monitor, "one_station")
    result = run(log)
    assert result.returncode == 0
    assert "label_forward_cycles 2, reliability_return_cycles 2" in result.stdout


def test_monitor_wires_count_one_cycle(monitor):
    result = run(simulate(monitor, "wires", "+label_stages=0", "+report_stages=0"))
    assert "label_forward_cycles 1, reliability_return_cycles 1" in result.stdout


def test_monitor_five_stations_fail(monitor):
    result = run(simulate(monitor, "five_stations", "+label_stages=5", "+report_stages=4"))
    assert result.returncode == 1
    assert "label_forward_cycles 6, reliability_return_cycles 5" in result.stdout


def test_monitor_lost_beat_fails(monitor):
    log = simulate(monitor, "lost_beat", "+drop")
    assert "BENCH FAIL label loop" in log.read_text()
    assert run(log).returncode == 1


def test_monitor_altered_report_fails(monitor):
    log = simulate(monitor, "altered_report", "+alter")
    assert "the outer sees report" in log.read_text()
    assert run(log).returncode == 1

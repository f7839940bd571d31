# ============================================================================
# test_scripts.py
# The project's own check scripts on good and damaged inputs
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_combined"
SCRIPT = ROOT / "scripts" / "ir_combined.py"


def run(*names):
    paths = [str(CASES / name) for name in names]
    return subprocess.run([sys.executable, str(SCRIPT), *paths],
                          capture_output=True, text=True, check=False)


def test_within_limit():
    result = run("partition_ok.json", "top_ok.json")
    assert result.returncode == 0, result.stdout
    # 1.25 x (0.6 + 1.2) = 2.25
    assert "PASS 2.250 %" in result.stdout


def test_over_limit():
    result = run("partition_ok.json", "top_high.json")
    assert result.returncode == 1
    # 1.25 x (0.6 + 1.9) = 3.125
    assert "FAIL 3.125 %" in result.stdout


@pytest.mark.parametrize("damaged", ["no_ir.json", "no_figure.json", "text_figure.json",
                                     "truncated.json", "missing.json"])
def test_damaged_input_fails(damaged):
    result = run("partition_ok.json", damaged)
    assert result.returncode == 1
    assert "ir_combined FAIL" in result.stdout


def run_spread(*names):
    paths = [str(CASES / name) for name in names]
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / "partition_ok.json"),
                           str(CASES / "top_high.json"), "--top-figures", *paths],
                          capture_output=True, text=True, check=False)


def test_top_figures_replace_the_report():
    result = run_spread("top_spread_vdd.txt", "top_spread_vss.txt")
    assert result.returncode == 0, result.stdout
    # 1.25 x (0.6 + max(0.9, 1.1)) = 2.125; the report's 1.9 is not read
    assert "PASS 2.125 %" in result.stdout


@pytest.mark.parametrize("damaged", ["top_spread_text.txt", "missing.txt"])
def test_damaged_top_figure_fails(damaged):
    result = run_spread("top_spread_vdd.txt", damaged)
    assert result.returncode == 1
    assert "ir_combined FAIL" in result.stdout

# =============================================================================
# test_views_compare.py : the table of the models' arcs against flat timing
# =============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "views_compare.py"
CASES = ROOT / "tests" / "cases" / "views_compare"


def run(*runs):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES), *runs],
                          capture_output=True, text=True, check=False)


def test_complete_run_gives_differences():
    result = run("o1_SS")
    assert result.returncode == 0, result.stdout
    assert "setup    ing_data[0]    pkt_clk     -256.25   -250.64    +5.61" in result.stdout
    assert "views-compare: PASS, every arc timed on both sides, 3 arcs in 1 runs" in result.stdout


def test_arc_on_one_side_only_fails():
    result = run("o1_SS", "lost_arc")
    assert result.returncode == 1
    assert "FAIL  lost_arc: arcs on one side only: hold ing_data[0] pkt_clk" in result.stdout


def test_unreadable_line_fails():
    result = run("bad_line")
    assert result.returncode == 1
    assert "bad_line_model.txt:2: line not understood" in result.stdout


def test_missing_file_fails():
    result = run("o0_FF")
    assert result.returncode == 1
    assert "o0_FF_flat.txt: No such file or directory" in result.stdout

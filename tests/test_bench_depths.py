# Depth comparison of the throughput test on canned simulator output

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Stand-in for the simulation hook: prints the lines given for the depth that the wrapper sets
FAKE = r'''
import json, re, sys, time
from pathlib import Path
files = Path(sys.argv[2]).read_text().split()
depth = re.search(r"WINDOW_DEPTH = (\d+)", Path(files[-1]).read_text())[1]
run = json.loads((Path(__file__).parent / "runs.json").read_text())[depth]
time.sleep(run.get("sleep", 0))
print("\n".join(run.get("lines", [])))
sys.exit(run.get("status", 0))
'''


def good(depth, one=750, four=3000):
    return {"lines": [f"[0] cycle 215: window depth {depth}", f"FIGURE picks_one_chain {one}",
                      f"FIGURE picks_four_chains {four}", "BENCH PASS"]}


def run_depths(tmp_path, runs, *options):
    (tmp_path / "runs.json").write_text(json.dumps(runs))
    (tmp_path / "fake.py").write_text(FAKE)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_depths.py"), "--work", str(tmp_path / "work"),
                             "--simulate", f"{sys.executable} {tmp_path / 'fake.py'}", *options],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    found = {line[6:].split(":")[0]: line[:4] for line in result.stdout.splitlines() if line.startswith(("PASS  ", "FAIL  "))}
    return result.returncode, found


def test_equal_rates_pass(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12), "24": good(24, one=740)})
    assert status == 0
    assert set(found.values()) == {"PASS"}


def test_rates_apart_fail(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12, one=700), "24": good(24, one=790)})
    assert status == 1
    assert found["one_chain spread"] == "FAIL"
    assert found["four_chains spread"] == "PASS"


def test_rate_below_bar_fails(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12, four=2650), "24": good(24, four=2650)})
    assert status == 1
    assert found["depth 12 four_chains"] == "FAIL"
    assert found["four_chains spread"] == "PASS"


def test_missing_line_fails(tmp_path):
    short = good(24)
    short["lines"].remove("FIGURE picks_four_chains 3000")
    status, found = run_depths(tmp_path, {"12": good(12), "24": short})
    assert status == 1
    assert found["depth 24 four_chains"] == "FAIL"
    assert found["four_chains spread"] == "FAIL"


def test_wrong_depth_fails(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12), "24": good(12)})
    assert status == 1
    assert found["depth 24 run"] == "FAIL"


def test_crash_fails(tmp_path):
    crash = {"lines": ["[0] cycle 215: window depth 24", "FIGURE picks_one_chain 750"], "status": 139}
    status, found = run_depths(tmp_path, {"12": good(12), "24": crash})
    assert status == 1
    assert found["depth 24 run"] == "FAIL"


def test_time_out_fails(tmp_path):
    slow = dict(good(24), sleep=5)
    status, found = run_depths(tmp_path, {"12": good(12), "24": slow}, "--timeout", "2")
    assert status == 1
    assert found["depth 24 run"] == "FAIL"
    assert found["depth 24 one_chain"] == "FAIL"

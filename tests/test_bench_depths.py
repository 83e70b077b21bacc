# Depth comparison of the throughput and load tests on canned simulator output

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Stand-in for the simulation hook: prints the lines given for the depth that the wrapper sets and the test run
FAKE = r'''
import json, re, sys, time
from pathlib import Path
files = Path(sys.argv[2]).read_text().split()
depth = re.search(r"WINDOW_DEPTH = (\d+)", Path(files[-1]).read_text())[1]
test = [argument[6:] for argument in sys.argv[3:] if argument.startswith("+test=")][0]
run = json.loads((Path(__file__).parent / "runs.json").read_text())[depth][test]
time.sleep(run.get("sleep", 0))
print("\n".join(run.get("lines", [])))
sys.exit(run.get("status", 0))
'''


def good(depth, one=750, four=3000, missed=8800, late=8800, slow=8800, fmas=5000):
    runs = {"throughput": {"lines": [f"[0] cycle 215: window depth {depth}", f"FIGURE picks_one_chain {one}",
                                     f"FIGURE picks_four_chains {four}", "BENCH PASS"]}}
    for test, picks in (("missed_loads", missed), ("late_loads", late), ("slow_data", slow), ("late_fmas", fmas)):
        runs[test] = {"lines": [f"[0] cycle 215: window depth {depth}", f"FIGURE picks_{test} {picks}", "BENCH PASS"]}
    return runs


def run_depths(tmp_path, runs, *options, pending=""):
    (tmp_path / "runs.json").write_text(json.dumps(runs))
    (tmp_path / "fake.py").write_text(FAKE)
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_depths.py"), "--work", str(tmp_path / "work"),
                             "--simulate", f"{sys.executable} {tmp_path / 'fake.py'}",
                             "--pending", str(tmp_path / "pending"), *options],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    found = {line[6:].split(":")[0]: line[:4] for line in result.stdout.splitlines()
             if line.startswith(("PASS  ", "FAIL  ", "MISS  "))}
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
    assert found["missed_loads spread"] == "PASS"


def test_missed_loads_apart_fail(tmp_path):
    # A window that holds the consumers of a missed load costs picks at the lesser depth
    runs = {"12": good(12, missed=6440), "24": good(24, missed=8810)}
    runs["12"]["missed_loads"]["lines"][-1] = "BENCH FAIL"
    runs["12"]["missed_loads"]["status"] = 1
    status, found = run_depths(tmp_path, runs)
    assert status == 1
    assert found["depth 12 missed_loads run"] == "FAIL"
    assert found["depth 12 missed_loads"] == "FAIL"
    assert found["depth 24 missed_loads"] == "PASS"
    assert found["missed_loads spread"] == "FAIL"
    assert found["depth 12 throughput run"] == "PASS"
    assert found["one_chain spread"] == "PASS"


def test_late_loads_and_slow_data_apart_fail(tmp_path):
    # Consumers that wait on a late wakeup or come back before the data hold the lesser window
    runs = {"12": good(12, late=6562, slow=8156), "24": good(24, late=8900, slow=9070)}
    for test in ("late_loads", "slow_data"):
        runs["12"][test]["lines"][-1] = "BENCH FAIL"
        runs["12"][test]["status"] = 1
    status, found = run_depths(tmp_path, runs)
    assert status == 1
    for test in ("late_loads", "slow_data"):
        assert found[f"depth 12 {test} run"] == "FAIL"
        assert found[f"depth 12 {test}"] == "FAIL"
        assert found[f"depth 24 {test}"] == "PASS"
        assert found[f"{test} spread"] == "FAIL"
    assert found["depth 12 missed_loads"] == "PASS"
    assert found["missed_loads spread"] == "PASS"


def test_late_fmas_apart_fail(tmp_path):
    # Long FMA chains lose most of their picks at the lesser depth
    runs = {"12": good(12, fmas=903), "24": good(24, fmas=5005)}
    runs["12"]["late_fmas"]["lines"][-1] = "BENCH FAIL"
    runs["12"]["late_fmas"]["status"] = 1
    status, found = run_depths(tmp_path, runs)
    assert status == 1
    assert found["depth 12 late_fmas run"] == "FAIL"
    assert found["depth 12 late_fmas"] == "FAIL"
    assert found["depth 24 late_fmas"] == "PASS"
    assert found["late_fmas spread"] == "FAIL"
    assert found["late_loads spread"] == "PASS"


def test_rate_below_bar_fails(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12, four=2650, missed=8200), "24": good(24, four=2650, missed=8200)})
    assert status == 1
    assert found["depth 12 four_chains"] == "FAIL"
    assert found["four_chains spread"] == "PASS"
    assert found["depth 24 missed_loads"] == "FAIL"
    assert found["missed_loads spread"] == "PASS"


def test_missing_line_fails(tmp_path):
    short = good(24)
    short["throughput"]["lines"].remove("FIGURE picks_four_chains 3000")
    status, found = run_depths(tmp_path, {"12": good(12), "24": short})
    assert status == 1
    assert found["depth 24 four_chains"] == "FAIL"
    assert found["four_chains spread"] == "FAIL"
    assert found["missed_loads spread"] == "PASS"


def test_wrong_depth_fails(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12), "24": good(12)})
    assert status == 1
    assert found["depth 24 throughput run"] == "FAIL"
    assert found["depth 24 missed_loads run"] == "FAIL"


def test_crash_fails(tmp_path):
    crash = good(24)
    crash["throughput"] = {"lines": ["[0] cycle 215: window depth 24", "FIGURE picks_one_chain 750"], "status": 139}
    status, found = run_depths(tmp_path, {"12": good(12), "24": crash})
    assert status == 1
    assert found["depth 24 throughput run"] == "FAIL"
    assert found["depth 24 missed_loads run"] == "PASS"


def test_time_out_fails(tmp_path):
    slow = good(24)
    slow["throughput"]["sleep"] = 5
    status, found = run_depths(tmp_path, {"12": good(12), "24": slow}, "--timeout", "2")
    assert status == 1
    assert found["depth 24 throughput run"] == "FAIL"
    assert found["depth 24 one_chain"] == "FAIL"
    assert found["depth 24 missed_loads"] == "PASS"


def listed_miss_runs():
    runs = {"12": good(12, missed=8145), "24": good(24, missed=9062)}
    runs["12"]["missed_loads"]["lines"][-1] = "BENCH FAIL"
    runs["12"]["missed_loads"]["status"] = 1
    return runs


def test_listed_miss_is_shown_and_passes(tmp_path):
    status, found = run_depths(tmp_path, listed_miss_runs(),
                               pending="placed-figures:utilization  other check\nbench-depths:missed_loads  known\n")
    assert status == 0
    assert found["depth 12 missed_loads run"] == "MISS"
    assert found["depth 12 missed_loads"] == "MISS"
    assert found["missed_loads spread"] == "MISS"
    assert found["depth 24 missed_loads"] == "PASS"
    assert found["one_chain spread"] == "PASS"


def test_listed_row_without_miss_fails(tmp_path):
    status, found = run_depths(tmp_path, {"12": good(12), "24": good(24)}, pending="bench-depths:missed_loads  known\n")
    assert status == 1
    assert found["listed missed_loads"] == "FAIL"


def test_listed_row_of_no_case_fails(tmp_path):
    status, found = run_depths(tmp_path, listed_miss_runs(),
                               pending="bench-depths:missed_loads  known\nbench-depths:two_chains  none such\n")
    assert status == 1
    assert found["pending list"] == "FAIL"


def test_unlisted_case_still_fails(tmp_path):
    status, found = run_depths(tmp_path, listed_miss_runs(), pending="bench-depths:one_chain  other case\n")
    assert status == 1
    assert found["depth 12 missed_loads"] == "FAIL"
    assert found["listed one_chain"] == "FAIL"

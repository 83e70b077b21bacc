# Own checks on their bad cases

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/missing')}/platforms/asap7"


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def verdicts(lines):
    """Each item's verdict by its name."""
    return {line[6:].split(":")[0]: line[:4] for line in lines if line.startswith(("PASS  ", "FAIL  "))}


def test_scan_shift_finds_swapped_enables_and_flops(tmp_path):
    case = CASES / "scan_shift_bad"
    status, lines = run_check("scan_shift.py", "--netlist", case / "fps.v", "--chains", case / "scan_chains.json",
                              "--platform", PLATFORM, "--work", tmp_path)
    found = verdicts(lines)
    assert status == 1
    for kind in ("zero", "random"):
        assert found[f"{kind} phase counter"] == "PASS"
        assert found[f"{kind} chain outputs"] == "PASS"
        assert found[f"{kind} stagger"] == "FAIL"
        assert found[f"{kind} chain order"] == "FAIL"
    assert any("group 2 switched" in line and "phase 01" in line for line in lines)
    assert any("chain 0 position 1 (chain0_stage2)" in line for line in lines)


def test_reset_x_finds_missing_window_reset(tmp_path):
    status, lines = run_check("reset_x.py", "--rtl", "--replace", CASES / "reset_x_bad" / "fps_window.sv",
                              "--platform", PLATFORM, "--work", tmp_path)
    found = verdicts(lines)
    assert status == 1
    assert found["rtl iss_valid"] == "FAIL"
    assert found["rtl lsu_std_valid"] == "FAIL"
    assert found["rtl ren_stall"] == "PASS"
    assert found["rtl reg_ack"] == "PASS"


def test_placed_figures_finds_crowding_skew_and_slvt():
    case = CASES / "figures_bad"
    status, lines = run_check("placed_figures.py", "--platform", PLATFORM, "--def", case / "placed.def",
                              "--chains", case / "scan_chains.json", "--limits", ROOT / "signoff" / "fps.limits.toml")
    found = verdicts(lines)
    assert status == 1
    assert found == {
        "utilization": "FAIL",
        "group clocks": "PASS",
        "group 0 share": "FAIL",
        "group 1 share": "FAIL",
        "group 2 share": "PASS",
        "group 3 share": "PASS",
        "SLVT share": "FAIL",
        "placed cells": "PASS",
        "bank places": "FAIL",
        "spare islands": "FAIL",
        "spare reach": "FAIL",
    }


def test_placed_figures_bars_placed_cells_unless_told_not_to(tmp_path):
    # A planned figure of ten cells: the 850 MHz part's bar fails, and a speed grade's run reports the figure only
    case = CASES / "figures_bad"
    limits = tmp_path / "limits.toml"
    limits.write_text("cells = 10\n")
    common = ("--platform", PLATFORM, "--def", case / "placed.def", "--chains", case / "scan_chains.json",
              "--limits", limits)
    status, lines = run_check("placed_figures.py", *common)
    assert status == 1
    assert verdicts(lines)["placed cells"] == "FAIL"
    status, lines = run_check("placed_figures.py", *common, "--cells-without-bar")
    assert "placed cells" not in verdicts(lines)
    assert any(line.startswith("FIGURE placed cells: ") and "not judged here" in line for line in lines)


def test_placed_figures_finds_a_bank_away_from_its_sram():
    case = CASES / "banks_bad"
    status, lines = run_check("placed_figures.py", "--platform", PLATFORM, "--def", case / "placed.def",
                              "--chains", case / "scan_chains.json", "--limits", ROOT / "signoff" / "fps.limits.toml")
    found = verdicts(lines)
    assert status == 1
    assert {name: verdict for name, verdict in found.items() if name.startswith("u_bank")} == {
        f"u_bank{bank} place": "FAIL" if bank == 3 else "PASS" for bank in range(8)}
    assert "bank places" not in found


def test_placed_figures_finds_a_cell_out_of_spare_reach():
    case = CASES / "spares_bad"
    status, lines = run_check("placed_figures.py", "--platform", PLATFORM, "--def", case / "placed.def",
                              "--chains", case / "scan_chains.json", "--limits", ROOT / "signoff" / "fps.limits.toml")
    found = verdicts(lines)
    assert status == 1
    assert found["spare islands"] == "PASS"
    assert found["spare reach"] == "FAIL"
    assert any("(60.1, 55.1) is 53.1 um" in line for line in lines)


def test_scan_shift_finds_swapped_flops_in_the_handoff_chain_file(tmp_path):
    case = CASES / "scan_file_bad"
    status, lines = run_check("scan_shift.py", "--netlist", case / "fps.v", "--chains", case / "fps_scan_chains.json",
                              "--platform", PLATFORM, "--work", tmp_path)
    found = verdicts(lines)
    assert status == 1
    assert found["chain file"] == "PASS"
    assert found["unscanned flops"] == "PASS"
    for kind in ("zero", "random"):
        assert found[f"{kind} phase counter"] == "PASS"
        assert found[f"{kind} stagger"] == "PASS"
        assert found[f"{kind} chain outputs"] == "PASS"
        assert found[f"{kind} chain order"] == "FAIL"
    assert any("chain 5 position 0 (chain5_stage1)" in line for line in lines)


def test_compare_pins_finds_a_moved_and_a_renamed_pin():
    case = CASES / "pins_bad"
    status, lines = run_check("compare_pins.py", "--lef", case / "moved.lef", "--reference", case / "reference.lef")
    found = verdicts(lines)
    assert status == 1
    assert found == {"pin names": "FAIL", "pin shapes": "FAIL"}
    assert any("ren_stall: shapes" in line for line in lines)


def test_route_changes_counts_rerouted_nets_and_finds_a_supply_net(tmp_path):
    case = CASES / "route_changes_bad"
    found = {}
    for bound in (2, 3):
        out = tmp_path / f"changes_{bound}.txt"
        status, lines = run_check("route_changes.py", "--base", case / "base.def", "--changed", case / "changed.def",
                                  "--max-nets", bound, "--out", out)
        assert status == 1
        found[bound] = verdicts(lines)
        assert out.read_text().split("\n")[:-1] == ["added NETS added", "rerouted NETS moved",
                                                     "rerouted SPECIALNETS VDD"]
    assert found[2] == {"rerouted nets": "FAIL", "supply nets": "FAIL"}
    assert found[3] == {"rerouted nets": "PASS", "supply nets": "FAIL"}


def run_crossing_sources(config, tmp_path):
    cases = ROOT / "tests" / "cases" / "crossing_sources"
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "crossing_sources.py"), "--config",
                           str(cases / config), "--design", str(cases / "design.json"), "--models", "none/*.sv",
                           "--top", "held", "--work", str(tmp_path)], cwd=ROOT, capture_output=True, text=True)


@pytest.mark.parametrize("config, status", [("reset.toml", 1), ("missing.toml", 1), ("plain.toml", 0)])
def test_crossing_sources(config, status, tmp_path):
    result = run_crossing_sources(config, tmp_path)
    print(result.stdout, result.stderr)
    assert result.returncode == status

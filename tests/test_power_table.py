"""Power table sums, kinds, duties and stops, on a small sign-off run folder."""
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power_table"
SCRIPT = ROOT / "scripts" / "power_table.py"


def power_table(run, limits=CASE / "limits.toml"):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--limits", str(limits)],
                          capture_output=True, text=True)


def row(text, label):
    """Cells of the table row that starts with label, split at runs of two or more spaces."""
    for line in text.splitlines():
        if line.startswith(label + " "):
            return re.split(r"\s{2,}", line.strip())[1:]
    raise AssertionError(f"no row {label}")


@pytest.fixture
def run(tmp_path):
    copy = tmp_path / "run"
    shutil.copytree(CASE / "run", copy)
    return copy


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


# Good case
def test_sums_by_unit_and_kind():
    result = power_table(CASE / "run")
    assert result.returncode == 0, result.stderr
    # macro, macro analysis, register, clock gate, clock tree, other, total
    assert row(result.stdout, "``u_buffer``") == ["3.70", "4.00", "0.02", "-", "-", "-", "7.72"]
    assert row(result.stdout, "``u_despread``") == ["-", "-", "0.50", "0.05", "-", "-", "0.55"]
    assert row(result.stdout, "``u_gate_buffer``") == ["-", "-", "-", "0.03", "-", "-", "0.03"]
    assert row(result.stdout, "``u_lane[0].u_unit``") == ["3.60", "2.00", "1.00", "-", "-", "-", "6.60"]
    assert row(result.stdout, "total") == ["7.30", "6.00", "1.53", "0.08", "0.30", "0.30", "15.51"]


def test_flat_names_keep_their_own_row():
    result = power_table(CASE / "run")
    # the lockup latch is a register, clkbuf_ the tree, the gate and the repair buffer other
    assert row(result.stdout, "flat names, not split by unit") == ["-", "-", "0.01", "-", "0.30", "0.30", "0.61"]
    assert "``_102776_``" not in result.stdout
    assert "(``_N_``, 1 of them) take 0.20 mW" in result.stdout


def test_gate_and_macro_duties():
    result = power_table(CASE / "run")
    assert row(result.stdout, "``u_despread/clockgate$_2``") == ["ICGx3_ASAP7_75t_SL", "5.0", "0.500", "0.100"]
    assert row(result.stdout, "``u_gate_buffer/u_cell``") == ["ICGx8DC_ASAP7_75t_SL", "90.0", "0.900", "0.900"]
    assert row(result.stdout, "``u_buffer/g_macro[0].u_ram/u_macro``") == [
        "fakeram_256x128", "ce_in 25.0", "clk 0.900", "3.70", "4.00"]
    assert row(result.stdout, "``u_lane[0].u_unit/u_store/u_low/u_macro``") == [
        "fakeregfile_128x64", "ren_in 30.0, wen_in 20.0", "rclk 0.500, wclk 0.500", "3.60", "2.00"]
    assert "clocked 1.90 times a ``clk`` cycle" in result.stdout


def test_total_within_rounding(run):
    edit(run / "report.json", "15.51", "15.555")
    assert power_table(run).returncode == 0


# Bad inputs
def test_total_mismatch_fails(run):
    edit(run / "report.json", "15.51", "15.6")
    result = power_table(run)
    assert result.returncode == 1
    assert "differs from sign-off's power_mw 15.600 mW by -0.090 mW" in result.stderr


def test_missing_macro_analysis_fails(run, tmp_path):
    limits = tmp_path / "limits.toml"
    limits.write_text((CASE / "limits.toml").read_text().replace("macro_mw.fakeram_256x128 = 4.0\n", ""))
    result = power_table(run, limits)
    assert result.returncode == 1
    assert "fakeram_256x128 has no macro_mw" in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("\t0.0037\n", "\n", "5 columns, expected 6"),
    ("0.0035\t", "0,0035\t", "'0,0035' is not a number"),
    ("\t0.0037\n", "\t0.0038\n", "do not add up to total_w"),
    ("INVx2_ASAP7_75t_R", "INVx2_OTHERKIT", "matches no kind"),
    ("total_w\n", "total\n", "header"),
])
def test_bad_instance_row_fails(run, old, new, message):
    edit(run / "power" / "instances.tsv", old, new)
    result = power_table(run)
    assert result.returncode == 1
    assert message in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("{2e+08 0.25}", "{2e+08}", "line of another form"),
    ("{1e+09 0.25}", "{1e+09 0.2.5}", "is not a number"),
    ("{4.6e+06 0.3}", "{4.6e+06 1.3}", "out of range"),
    ("set \"::so::activity(u_despread.clockgate\\$_2.ENA)\"", "# ENA", "line of another form"),
    ("u_despread.clockgate\\$_2.ENA", "u_despread.clockgate\\$_2.EN", "no activity for u_despread.clockgate$_2.ENA"),
    ("    }\n}\n", "", "cut short"),
])
def test_bad_activity_fails(run, old, new, message):
    edit(run / "activity" / "activity.tcl", old, new)
    result = power_table(run)
    assert result.returncode == 1
    assert message in result.stderr


@pytest.mark.parametrize("path", ["power/instances.tsv", "activity/activity.tcl", "report.json"])
def test_missing_file_fails(run, path):
    (run / path).unlink()
    result = power_table(run)
    assert result.returncode == 1
    assert "is missing" in result.stderr


def test_missing_power_figure_fails(run):
    edit(run / "report.json", '"power_mw"', '"energy_nj"')
    result = power_table(run)
    assert result.returncode == 1
    assert "no figure power_mw" in result.stderr

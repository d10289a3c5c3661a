"""The generated tables in rtl/gen and flow/ equal what their generators write."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
GENERATED = [
    ("scripts/gen_phase_rom.py", "rtl/gen/phase_rom.sv"),
    ("scripts/gen_lane_phase_table.py", "rtl/gen/lane_phase_table.sv"),
]


@pytest.mark.parametrize("generator, committed", GENERATED)
def test_generated_file_is_current(tmp_path, generator, committed):
    output = tmp_path / Path(committed).name
    subprocess.run([sys.executable, str(ROOT / generator), "-o", str(output)], check=True, cwd=ROOT)
    assert output.read_text() == (ROOT / committed).read_text(), f"{committed} differs from {generator}'s output"


def test_pin_table_is_current(tmp_path):
    # The layout places every pin from the table, so the hand-off LEF written from it
    # must give the same table back.
    output = tmp_path / "pin_table.tcl"
    subprocess.run([sys.executable, str(ROOT / "scripts/pin_table.py"), "views/chest.lef", "-o", str(output)],
                   check=True, cwd=ROOT)
    assert output.read_text() == (ROOT / "flow/pin_table.tcl").read_text(), \
        "flow/pin_table.tcl differs from scripts/pin_table.py's output for views/chest.lef"


def test_grade_design_file_is_current(tmp_path):
    output = tmp_path / "design_1500.json"
    subprocess.run([sys.executable, str(ROOT / "scripts/grade_design.py"), "design.json", "--grade", "1500",
                    "-o", str(output)], check=True, cwd=ROOT)
    assert output.read_text() == (ROOT / "design_1500.json").read_text(), \
        "design_1500.json differs from scripts/grade_design.py's output"


def test_grade_design_refuses_a_second_core_clock(tmp_path):
    import json
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"].append(dict(design["clocks"][0]))
    source = tmp_path / "design.json"
    source.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/grade_design.py"), str(source), "--grade", "1500",
                             "-o", str(tmp_path / "out.json")], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0 and "2 clocks on port clk" in result.stderr

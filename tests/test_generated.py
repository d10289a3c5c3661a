"""The generated tables in rtl/gen equal what their generators write."""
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

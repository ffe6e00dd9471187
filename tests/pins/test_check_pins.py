import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_pins.py"
LPF = ROOT / "constraints" / "fritillary.lpf"


def run(*args, env=None):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, env=env)


def edited(tmp_path, old, new):
    text = LPF.read_text()
    assert text.count(old) == 1, old
    path = tmp_path / "edited.lpf"
    path.write_text(text.replace(old, new))
    return path


def test_committed_constraints_pass():
    result = run("--lpf", LPF)
    assert result.returncode == 0, result.stderr
    assert "PASS, 79 ports" in result.stdout


def test_pixel_clock_off_its_clock_pin_fails(tmp_path):
    # swap the pixel clock and data bit 0, both stay in bank 6
    text = LPF.read_text()
    text = text.replace('"CAM_PCLK" SITE "H2"', '"CAM_PCLK" SITE "XX"')
    text = text.replace('"CAM_D[0]" SITE "H3"', '"CAM_D[0]" SITE "H2"')
    text = text.replace('"CAM_PCLK" SITE "XX"', '"CAM_PCLK" SITE "H3"')
    path = tmp_path / "swapped.lpf"
    path.write_text(text)
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "CAM_PCLK must be on PCLKT6_0" in result.stderr


def test_pin_in_wrong_bank_fails(tmp_path):
    # B24 is a spare bank 2 pin
    path = edited(tmp_path, '"SPI_MOSI" SITE "AB24"', '"SPI_MOSI" SITE "B24"')
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "SPI_MOSI (host) is in bank" in result.stderr


def test_wrong_standard_fails(tmp_path):
    path = edited(tmp_path, 'PORT "CAM_D[5]" IO_TYPE=LVCMOS18',
                  'PORT "CAM_D[5]" IO_TYPE=LVCMOS33')
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "bank 6 mixes VCCIO levels" in result.stderr
    assert "CAM_D[5] (camera) uses LVCMOS33" in result.stderr


def test_pin_used_twice_fails(tmp_path):
    path = edited(tmp_path, '"IRQ_N" SITE "AB25"', '"IRQ_N" SITE "AA25"')
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "AA25 is used by both" in result.stderr


def test_missing_location_fails(tmp_path):
    path = edited(tmp_path, 'LOCATE COMP "LIST_STROBE" SITE "AD25";\n', "")
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "LIST_STROBE has no LOCATE" in result.stderr


def test_missing_standard_fails(tmp_path):
    path = edited(tmp_path, 'IOBUF PORT "PHY_INT_N" IO_TYPE=LVCMOS25;\n', "")
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "PHY_INT_N has no IO_TYPE" in result.stderr


def test_unparsed_line_fails(tmp_path):
    path = edited(tmp_path, 'FREQUENCY PORT "CLK25" 25 MHz;', 'FREQUENCY PORT "CLK25" fast;')
    result = run("--lpf", path)
    assert result.returncode == 1
    assert "cannot parse" in result.stderr


def test_missing_database_fails(tmp_path):
    result = run("--lpf", LPF, "--db", tmp_path)
    assert result.returncode == 1
    assert "device database not found" in result.stderr


def test_missing_constraints_fail(tmp_path):
    result = run("--lpf", tmp_path / "absent.lpf")
    assert result.returncode == 1
    assert "file not found" in result.stderr


@pytest.mark.parametrize("port", ["CAM_LOCK", "SPI_MISO"])
def test_port_missing_from_top_fails(tmp_path, port):
    source = (ROOT / "rtl" / "fritillary_top.sv").read_text()
    lines = [line for line in source.splitlines() if not line.rstrip().endswith(port + ",")]
    assert len(lines) == len(source.splitlines()) - 1
    top = tmp_path / "top.sv"
    top.write_text("\n".join(lines) + "\n")
    result = run("--lpf", LPF, "--sv", top)
    assert result.returncode == 1
    assert f"LOCATE for {port}, which is not a top-level port" in result.stderr

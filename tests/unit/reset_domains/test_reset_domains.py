import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
CHECK = ROOT / "flow" / "reset_domains.py"


VARIANTS = {
    "direct": {"CAPTURE": 0},
    "capture": {"CAPTURE": 1},
    "or_reset": {"CAPTURE": 0, "DEST_RESET": 1},
    "gated_reset": {"CAPTURE": 0, "DEST_RESET": 2},
    "synchronizer": {"CAPTURE": 1, "SYNC": 1},
    "reader_one": {"CAPTURE": 1, "READER": 1},
    "reader_two": {"CAPTURE": 1, "READER": 2},
}


SPLIT_SOURCES = "rtl/reset_sync.sv tests/cases/reset_reader.sv tests/cases/reset_split.sv"


def synthesize(netlist, parameters, sources=SPLIT_SOURCES, top="reset_split"):
    settings = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    script = (f"read_slang {sources} --top {top} {settings}; "
              f"synth_ecp5 -top {top} -abc9 -nowidelut -json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=ROOT)
    return netlist


def run(netlist, top="reset_split"):
    result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--top", top],
                            capture_output=True, text=True)
    return result.returncode, result.stdout



@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("reset_split")
    found = {name: synthesize(folder / f"reset_split_{name}.json", parameters)
             for name, parameters in VARIANTS.items()}
    for clear in (0, 1):
        found[f"spi_clear{clear}"] = synthesize(folder / f"spi_quiet_clear{clear}.json", {"CLEAR": clear},
                                                sources="tests/cases/spi_quiet.sv", top="spi_quiet")
    found["folder"] = folder
    return found


def edited(netlists, name, change, base="direct", top=None):
    design = json.loads(netlists[base].read_text())
    module = next(key for key, value in design["modules"].items() if value.get("attributes", {}).get("top"))
    change(design["modules"][module])
    if top:
        design["modules"][top] = design["modules"].pop(module)
    path = netlists["folder"] / f"{name}.json"
    path.write_text(json.dumps(design))
    return path


def q_names(module, prefix):
    bits = {b for n, net in module["netnames"].items() if n.startswith(prefix) for b in net["bits"]}
    return [c for c in module["cells"].values() if c["type"] == "TRELLIS_FF" and c["connections"]["Q"][0] in bits]


def test_direct_pulse_fails(netlists):
    status, text = run(netlists["direct"])
    assert status == 1, text
    assert "rst_side: 1 flip-flop, asserted by request, " in text
    assert "  done (" in text and "rst_side to rst_count = rst_main on clk, 8 flip-flops" in text
    assert "    count (4 bits)" in text and "    total (4 bits)" in text
    assert "reset_domains: FAIL, 1 failing source flip-flop" in text


def test_capture_register_passes(netlists):
    status, text = run(netlists["capture"])
    assert status == 0, text
    assert "rst_side to rst_count = rst_main on clk: 1 source, 1 capture register, 0 failing, 1 flip-flop" in text
    assert "reset_domains: PASS" in text


def test_or_of_resets_passes(netlists):
    # the counters are reset by rst_main || !running, so also with the side reset
    status, text = run(netlists["or_reset"])
    assert status == 0, text
    assert "rst_count: 8 flip-flops, asserted by request, reset_n" in text
    assert "reset_domains: PASS" in text


def test_gated_reset_fails(netlists):
    # rst_main || (!running && hold) is not an OR of its inputs, so it is an event of its own
    status, text = run(netlists["gated_reset"])
    assert status == 1, text
    assert "rst_count: 8 flip-flops, asserted by rst_count" in text
    assert "rst_side to rst_count on clk, 8 flip-flops" in text


def test_synchronizer_passes(netlists):
    # the pulse enters one capture flop and an async_reg stage, which is listed apart
    status, text = run(netlists["synchronizer"])
    assert status == 0, text
    assert "rst_side to rst_count = rst_main on clk: 1 source, 1 capture register, 0 failing, 1 flip-flop" in text
    assert "rst_side to rst_count = rst_main on clk, synchronizers: 1 source, 1 flip-flop" in text
    assert "reset_domains: PASS" in text


def test_stage_without_async_reg_fails(netlists):
    def plain(module):
        for net in module["netnames"].values():
            net["attributes"].pop("async_reg", None)

    status, text = run(edited(netlists, "plain", plain, base="synchronizer"))
    assert status == 1, text
    assert "rst_side to rst_count = rst_main on clk, 2 flip-flops" in text


def test_one_flop_per_module_passes(netlists):
    # the capture flop and a one-bit counter in reset_reader are capture registers of two modules
    status, text = run(netlists["reader_one"])
    assert status == 0, text
    assert "rst_side to rst_count = rst_main on clk: 1 source, 2 capture registers, 0 failing, 2 flip-flops" in text


def test_two_flops_of_one_module_fail(netlists):
    status, text = run(netlists["reader_two"])
    assert status == 1, text
    assert "rst_side to rst_count = rst_main on clk, 2 flip-flops in tests/cases/reset_reader.sv" in text
    assert "rst_side to rst_count = rst_main on clk: 1 source, 1 capture register, 1 failing, 3 flip-flops" in text


def test_flop_of_unknown_module_counts_everywhere(netlists):
    # the reader's flop with its source line and names removed joins the capture flop's module
    def anonymous(module):
        for cell in module["cells"].values():
            if "reset_reader.sv" in cell["attributes"].get("src", ""):
                cell["attributes"]["src"] = ""
                bit = cell["connections"]["Q"][0]
                for name in [n for n, net in module["netnames"].items() if bit in net["bits"]]:
                    del module["netnames"][name]

    status, text = run(edited(netlists, "anonymous", anonymous, base="reader_one"))
    assert status == 1, text
    assert "rst_side to rst_count = rst_main on clk, 2 flip-flops in tests/cases/reset_split.sv" in text


def unchanged(module):
    pass


def test_quiet_clock_passes(netlists):
    # SPI_SCK has no edge while SPI_CS_N clears the bit counter and shift register, as
    # declared for fritillary_top
    status, text = run(edited(netlists, "spi_top", unchanged, "spi_clear0", "fritillary_top"), "fritillary_top")
    assert status == 0, text
    assert "SPI_CS_N = cs_clear to rst on SPI_SCK, quiet clock: 10 sources, 9 flip-flops" in text
    assert "    to command (8 bits)" in text

    status, text = run(netlists["spi_clear0"], "spi_quiet")
    assert status == 1, text


def test_clear_of_another_event_fails(netlists):
    status, text = run(edited(netlists, "spi_clear_top", unchanged, "spi_clear1", "fritillary_top"), "fritillary_top")
    assert status == 1, text
    assert "cs_clear: 10 flip-flops, asserted by SPI_CS_N, clear" in text
    assert "cs_clear to rst on SPI_SCK, 9 flip-flops in tests/cases/spi_quiet.sv" in text


def test_falling_edge_is_not_quiet(netlists):
    # the hold registers moved to the falling edge of SCK
    def falling(module):
        rst = module["ports"]["rst"]["bits"]
        for cell in module["cells"].values():
            if cell["type"] == "TRELLIS_FF" and cell["connections"]["LSR"] == rst:
                cell["parameters"]["CLKMUX"] = "INV"

    status, text = run(edited(netlists, "spi_falling", falling, "spi_clear0", "fritillary_top"), "fritillary_top")
    assert status == 1, text
    assert "SPI_CS_N = cs_clear to rst on SPI_SCK, 9 flip-flops in tests/cases/spi_quiet.sv" in text


def test_stale_declaration_stops(netlists):
    status, text = run(edited(netlists, "stale", unchanged, "direct", "fritillary_top"), "fritillary_top")
    assert status == 2, text
    assert "quiet clock SPI_SCK for SPI_CS_N matches no flip-flop" in text


def test_reset_through_dcca(netlists):
    # the main reset moved onto a global buffer, as in the synthesis stage
    def through_dcca(module):
        source = module["netnames"]["rst_main"]["bits"][0]
        moved = max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)) + 1
        for cell in module["cells"].values():
            if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR") == [source]:
                cell["connections"]["LSR"] = [moved]
        module["cells"]["global_rst_main"] = {
            "type": "DCCA", "parameters": {}, "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [source], "CE": ["1"], "CLKO": [moved]}}
        module["netnames"]["rst_main_global"] = {"hide_name": 0, "bits": [moved], "attributes": {}}

    status, text = run(edited(netlists, "dcca", through_dcca))
    assert status == 1, text
    assert "rst_side to rst_count = rst_main on clk, 8 flip-flops" in text


def test_data_registers_pass(netlists):
    # count and total without a reset are data registers, listed but not failing
    def no_reset(module):
        for cell in q_names(module, "count") + q_names(module, "total"):
            cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
            cell["connections"]["LSR"] = ["0"]

    status, text = run(edited(netlists, "data", no_reset))
    assert status == 0, text
    assert "rst_side to data registers on clk: 1 source, 8 flip-flops" in text
    assert "done (tests/cases/reset_split.sv:34.3), rst_side, 8 data flip-flops" in text


def test_unknown_cell_fails(netlists):
    def add_cell(module):
        module["cells"]["mystery"] = {"type": "EXTREFB", "parameters": {}, "attributes": {},
                                      "port_directions": {}, "connections": {}}

    status, text = run(edited(netlists, "unknown", add_cell))
    assert status == 2, text
    assert "unknown type EXTREFB" in text


def test_no_reset_nets_fails(netlists):
    def synchronous(module):
        for cell in module["cells"].values():
            if cell["type"] == "TRELLIS_FF":
                cell["parameters"]["SRMODE"] = "LSR_OVER_CE"

    status, text = run(edited(netlists, "synchronous", synchronous))
    assert status == 2, text
    assert "no asynchronous reset nets" in text


def test_unparsed_netlist_fails(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text('{"modules": {"reset_split": ')
    status, text = run(broken)
    assert status == 2, text
    assert "cannot check" in text

    status, text = run(tmp_path / "missing.json")
    assert status == 2, text

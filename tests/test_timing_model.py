"""Tests of flow/timing_model.py on small Liberty files written here."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "timing_model.py"
sys.path.insert(0, str(SCRIPT.parent))
import timing_model  # noqa: E402

KIT = """library (kit) {
  lu_table_template (t) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
  }
  cell (BUFx2_TEST) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (t) { index_1 ("5, 10"); index_2 ("1, 3"); values ("10, 20", "12, 22"); }
        rise_transition (t) { index_1 ("5, 10"); index_2 ("1, 3"); values ("4, 8", "6, 10"); }
        cell_fall (t) { index_1 ("5, 10"); index_2 ("1, 3"); values ("10, 20", "12, 22"); }
        fall_transition (t) { index_1 ("5, 10"); index_2 ("1, 3"); values ("3, 7", "5, 9"); }
      }
    }
  }
}
"""

MODEL = """library (bru_test) {
  cell ("bru") {
    pin("clk") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("5.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          index_1("1.00000,  3.00000");
          values("100.00000,120.00000");
        }
        rise_transition(template_2) {
          index_1("1.00000,  3.00000");
          values("10.00000,30.00000");
        }
        cell_fall(template_2) {
          index_1("1.00000,  3.00000");
          values("200.00000,240.00000");
        }
        fall_transition(template_2) {
          index_1("1.00000,  3.00000");
          values("11.00000,31.00000");
        }
      }
    }
  }
}
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


@pytest.fixture
def files(tmp_path):
    kit = tmp_path / "kit.lib"
    kit.write_text(KIT)
    model = tmp_path / "model.lib"
    model.write_text(MODEL)
    return tmp_path, kit, model


def test_interpolate_extrapolates_from_the_end_segments():
    assert timing_model.interpolate([1, 3], [10, 20], 2) == pytest.approx(15)
    assert timing_model.interpolate([1, 3], [10, 20], 0) == pytest.approx(5)
    assert timing_model.interpolate([1, 3, 5], [10, 20, 40], 7) == pytest.approx(60)


def test_slews_look_up_the_driver_at_the_pin_capacitance(files):
    folder, kit, model = files
    drivers = folder / "drivers.txt"
    drivers.write_text("d BUFx2_TEST Y\n")
    out = folder / "slews.tcl"
    result = run("slews", "--model", model, "--drivers", drivers, "--out", out, kit)
    assert result.returncode == 0, result.stderr
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    # At 2 fF: 6 at 5 ps and 8 at 10 ps, so 4 at 0 ps (rise); 5 and 7, so 3 (fall)
    assert lines == ["set_input_transition -rise 4.0000 [get_ports {d}]",
                     "set_input_transition -fall 3.0000 [get_ports {d}]"]


@pytest.mark.parametrize("line, message", [
    ("d BUFx9_NONE Y\n", "not found"),
    ("q BUFx2_TEST Y\n", "no input pin"),
    ("d BUFx2_TEST\n", "expected PORT CELL PIN"),
    ("", "lists no driver"),
])
def test_slews_fail_on_bad_input(files, line, message):
    folder, kit, model = files
    drivers = folder / "drivers.txt"
    drivers.write_text(line)
    result = run("slews", "--model", model, "--drivers", drivers, "--out", folder / "slews.tcl", kit)
    assert result.returncode == 1
    assert message in result.stderr


def test_calibrate_moves_each_table_to_the_arrival_at_the_load(files):
    folder, _, model = files
    arrivals = folder / "arrivals.txt"
    # Net capacitance 2.5 fF: the tables give 115 (rise) and 230 (fall) there
    arrivals.write_text("q 110.0 233.0 2.5\n")
    out = folder / "out.lib"
    result = run("calibrate", "--model", model, "--arrivals", arrivals, "--out", out)
    assert result.returncode == 0, result.stderr
    # Only the two delay tables change; transitions and checks stay as written
    expected = MODEL.replace('values("100.00000,120.00000")', 'values("95.00000,115.00000")')
    expected = expected.replace('values("200.00000,240.00000")', 'values("203.00000,243.00000")')
    assert out.read_text() == expected


@pytest.mark.parametrize("line, message", [
    ("", "no arrival"),
    ("q 110.0 233.0 0.1\n", "below the pin"),
    ("q 110.0 233.0\n", "expected PORT RISE FALL LOAD"),
    ("q none 233.0 2.5\n", "expected PORT RISE FALL LOAD"),
])
def test_calibrate_fails_on_bad_input(files, line, message):
    folder, _, model = files
    arrivals = folder / "arrivals.txt"
    arrivals.write_text(line)
    result = run("calibrate", "--model", model, "--arrivals", arrivals, "--out", folder / "out.lib")
    assert result.returncode == 1
    assert message in result.stderr


def test_calibrate_fails_on_an_output_with_two_arcs(files):
    folder, _, model = files
    text = model.read_text()
    arc = text[text.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : rising_edge;"):]
    arc = arc[:arc.index("\n      }\n") + 9]
    model.write_text(text.replace(arc, arc + arc))
    arrivals = folder / "arrivals.txt"
    arrivals.write_text("q 110.0 233.0 2.5\n")
    result = run("calibrate", "--model", model, "--arrivals", arrivals, "--out", folder / "out.lib")
    assert result.returncode == 1
    assert "expected one timing arc" in result.stderr

"""Tests of scripts/def_path_ends.py on small DEF and LEF texts."""

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "def_path_ends.py"

LEF = """LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3
VIA VIA12 Default
  LAYER M1 ;
  LAYER V1 ;
  LAYER M2 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ;
  LAYER V2 ;
  LAYER M3 ;
END VIA23
"""

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def run(tmp_path, nets, text=None):
    (tmp_path / "t.lef").write_text(LEF)
    if text is None:
        text = HEAD + "NETS %d ;\n%s\nEND NETS\nEND DESIGN\n" % (len(nets), "\n".join(nets))
    (tmp_path / "in.def").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "in.def"), str(tmp_path / "t.lef"),
                             str(tmp_path / "out.def")], capture_output=True, text=True)
    out = (tmp_path / "out.def").read_text() if result.returncode == 0 else ""
    return result, out


def test_short_end_point_dropped(tmp_path):
    net = "- a ( u1 Y ) ( u2 A )\n  + ROUTED M2 ( 36837 21375 ) ( 37050 * ) ( 37053 * 0 )\n  NEW M3 ( 36837 21285 ) VIA23 ;"
    result, out = run(tmp_path, [net])
    assert result.returncode == 0, result.stderr
    assert "1 end points mended" in result.stdout
    assert "( 37050 * ) NEW M3" in out
    assert "37053" not in out


def test_long_end_kept_and_text_unchanged(tmp_path):
    long_end = "- b ( u1 Y ) ( u2 A )\n  + ROUTED M2 ( 1000 2000 ) ( 1200 * ) ( 1210 * 0 ) ;"
    turn_via = "- c ( u1 Y ) ( u2 A )\n  + ROUTED M2 ( 1000 2000 ) ( 1200 * ) ( * 2003 0 ) VIA23 ;"
    result, out = run(tmp_path, [long_end, turn_via])
    assert result.returncode == 0, result.stderr
    assert "0 end points mended" in result.stdout
    assert long_end in out and turn_via in out


def test_short_point_before_via_extended(tmp_path):
    net = "- f ( u1 Y ) ( u2 A )\n  + ROUTED M1 ( 60669 17667 ) VIA12 ( 60990 * ) ( 60993 * 0 ) VIA23 ( * 18588 ) ;"
    result, out = run(tmp_path, [net])
    assert result.returncode == 0, result.stderr
    assert "1 end points mended" in result.stdout
    assert "( 60990 * ) ( 60993 * 6 ) VIA23 ( * 18588 ) ;" in out


def test_short_begin_point_dropped(tmp_path):
    net = "- d ( u1 Y ) ( u2 A )\n  + ROUTED M2 ( 1000 2000 0 ) ( 1004 * ) ( 1300 * ) VIA23 ;"
    result, out = run(tmp_path, [net])
    assert result.returncode == 0, result.stderr
    assert "+ ROUTED M2 ( 1004 2000 ) ( 1300 * ) VIA23 ;" in out


def test_unknown_layer_fails(tmp_path):
    net = "- e ( u1 Y ) ( u2 A )\n  + ROUTED M9 ( 1000 2000 ) ( 1200 * ) ( 1203 * 0 ) ;"
    result, _ = run(tmp_path, [net])
    assert result.returncode != 0
    assert "M9 has no width" in result.stderr


def test_missing_nets_section_fails(tmp_path):
    result, _ = run(tmp_path, [], text=HEAD + "END DESIGN\n")
    assert result.returncode != 0

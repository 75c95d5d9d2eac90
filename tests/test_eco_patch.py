"""Checks of the ECO's logic patch on small netlists of the kit's cells."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "eco_patch.py")
LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# Two flops: r0 takes a AND b, r1 keeps its value unless the enable is high. The routed copy has a buffer
# on a and a hold cell in front of r0.
ROUTED = """
module top (clk, a, b, en, y);
  input clk; input a; input b; input en; output y;
  wire a_buf, ab, ab_late, r0_q, r1_d, r1_q;
  sg13g2_buf_2 fanout1 (.A(a), .X(a_buf));
  sg13g2_and2_1 g1 (.A(a_buf), .B(b), .X(ab));
  sg13g2_dlygate4sd3_1 hold1 (.A(ab), .X(ab_late));
  sg13g2_dfrbpq_1 \\r0$_DFF_  (.CLK(clk), .D(ab_late), .RESET_B(en), .Q(r0_q));
  sg13g2_mux2_1 g2 (.A0(r1_q), .A1(r0_q), .S(en), .X(r1_d));
  sg13g2_dfrbpq_1 \\r1$_DFF_  (.CLK(clk), .D(r1_d), .RESET_B(en), .Q(r1_q));
  sg13g2_buf_1 out1 (.A(r1_q), .X(y));
endmodule
"""

# The change: r1 loads r0 XOR (a AND b) in place of r0, and NOT b drives the output.
CHANGED = """
module top (clk, a, b, en, y);
  input clk; input a; input b; input en; output y;
  wire ab, r0_q, mixed, r1_d, r1_q;
  sg13g2_and2_1 n1 (.A(a), .B(b), .X(ab));
  sg13g2_dfrbpq_1 \\r0$_DFF_  (.CLK(clk), .D(ab), .RESET_B(en), .Q(r0_q));
  sg13g2_xor2_1 n3 (.A(r0_q), .B(ab), .X(mixed));
  sg13g2_mux2_1 n4 (.A0(r1_q), .A1(mixed), .S(en), .X(r1_d));
  sg13g2_dfrbpq_1 \\r1$_DFF_  (.CLK(clk), .D(r1_d), .RESET_B(en), .Q(r1_q));
  sg13g2_buf_1 n5 (.A(r1_q), .X(y));
endmodule
"""


def run(tmp_path, routed, changed):
    (tmp_path / "routed.v").write_text(routed)
    (tmp_path / "changed.v").write_text(changed)
    out = tmp_path / "patch.json"
    result = subprocess.run([sys.executable, SCRIPT, "--old", str(tmp_path / "routed.v"), "--new",
                             str(tmp_path / "changed.v"), "--lib", LIB, "--out", str(out)],
                            capture_output=True, text=True)
    return result, (json.loads(out.read_text()) if result.returncode == 0 else None)


def test_patch_of_one_register(tmp_path):
    result, patch = run(tmp_path, ROUTED, CHANGED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert patch["changed_registers"] == ["r1$_DFF_"]
    # The new mux and XOR are copied, a AND b is the routed gate's output (not its hold cell's), and the
    # old mux goes.
    assert sorted(entry["master"] for entry in patch["added"]) == ["sg13g2_mux2_1", "sg13g2_xor2_1"]
    assert patch["removed"] == ["g2"]
    assert patch["reused"]["ab"] == "ab"
    assert patch["reused"]["r0_q"] == "r0_q"


def test_unchanged_design_needs_no_patch(tmp_path):
    result, patch = run(tmp_path, ROUTED, ROUTED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert patch["changed_registers"] == [] and patch["added"] == [] and patch["removed"] == []


def test_changed_output_is_refused(tmp_path):
    changed = CHANGED.replace("sg13g2_buf_1 n5 (.A(r1_q), .X(y));", "sg13g2_inv_1 n5 (.A(r1_q), .Y(y));")
    result, _ = run(tmp_path, ROUTED, changed)
    assert result.returncode != 0
    assert "outputs changed" in result.stdout + result.stderr


def test_missing_register_is_refused(tmp_path):
    changed = CHANGED.replace("\\r1$_DFF_ ", "\\r1_renamed ")
    result, _ = run(tmp_path, ROUTED, changed)
    assert result.returncode != 0
    assert "is not in the routed one" in result.stdout + result.stderr


def test_wrong_patch_is_caught(tmp_path, monkeypatch):
    """A patch that takes the wrong routed net fails the script's own simulation of the result."""
    sys.path.insert(0, os.path.dirname(SCRIPT))
    import eco_patch

    (tmp_path / "routed.v").write_text(ROUTED)
    (tmp_path / "changed.v").write_text(CHANGED)
    real = eco_patch.simulate
    calls = []

    def swapped(netlist, draws):
        values = real(netlist, draws)
        calls.append(1)
        # On the routed netlist, make a_buf look like a AND b, so that the copy takes the wrong net.
        if len(calls) == 1:
            values["a_buf"], values["ab"], values["ab_late"] = values["ab"], values["a_buf"], values["a_buf"]
        return values

    monkeypatch.setattr(eco_patch, "simulate", swapped)
    monkeypatch.setattr(sys, "argv", ["eco_patch.py", "--old", str(tmp_path / "routed.v"), "--new",
                                      str(tmp_path / "changed.v"), "--lib", LIB, "--out", str(tmp_path / "p.json")])
    with pytest.raises(SystemExit) as stop:
        eco_patch.main()
    assert "does not give" in str(stop.value) or "changes" in str(stop.value)

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "power_breakdown.py")

NETLIST = """module ptk (clk_core, d, q);
 input clk_core;
 input d;
 output q;
 wire n1;
 sg13g2_buf_4 clkbuf_0_clk_core (.X(clknet_0_clk_core),
    .A(clk_core));
 sg13g2_slgcp_1 \\u_unit.u_gate.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clknet_0_clk_core),
    .GCLK(gated));
 sg13g2_sdfrbpq_1 \\u_unit.held[0]$_DFF_P_  (.Q(\\u_unit.held[0] ),
    .CLK(clknet_0_clk_core),
    .D(n1),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 sg13g2_sdfrbpq_1 \\u_unit.loaded[0]$_DFF_P_  (.Q(q),
    .CLK(gated),
    .D(\\u_unit.held[0] ),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 sg13g2_inv_1 _1_ (.Y(n1),
    .A(d));
endmodule
"""

INSTANCES = [
    ("clkbuf_0_clk_core", "sg13g2_buf_4", 2e-6, 1e-6, 1e-9),
    ("u_unit.u_gate.u_cell", "sg13g2_slgcp_1", 1e-6, 5e-7, 1e-9),
    ("u_unit.held[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 4e-6, 1e-7, 1e-9),
    ("u_unit.loaded[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 1e-6, 1e-7, 1e-9),
    ("_1_", "sg13g2_inv_1", 2e-7, 1e-7, 1e-9),
]

ACTIVITY = """set "::so::activity(clk_core)" {2.35294e+08 0.5}
set "::so::activity(u_unit.held\\[0\\]\\$_DFF_P_.CLK)" {2.35294e+08 0.5}
set "::so::activity(u_unit.loaded\\[0\\]\\$_DFF_P_.CLK)" {2.35294e+07 0.05}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
"""

GROUPS = """set\tclock\tclk_core
set\tscope\tptk_tb.dut
set\tframes\t1
register\tR1\theld register\theld\t^u_unit\\.held\\[
"""


def make_run(folder, instances=None, activity=ACTIVITY, power_mw=None):
    for sub in ("power", "activity", "layout"):
        os.makedirs(os.path.join(folder, sub), exist_ok=True)
    rows = instances if instances is not None else [
        "\t".join([name, cell] + [repr(value) for value in (internal, switching, leakage, internal + switching + leakage)])
        for name, cell, internal, switching, leakage in INSTANCES]
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(rows) + "\n")
    if activity is not None:
        with open(os.path.join(folder, "activity", "activity.tcl"), "w") as handle:
            handle.write(activity)
    with open(os.path.join(folder, "layout", "final.v"), "w") as handle:
        handle.write(NETLIST)
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in INSTANCES) * 1e3
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"figures": {"power_mw": total if power_mw is None else power_mw, "workload_ns": 1000.0}}, handle)
    with open(os.path.join(folder, "groups.tsv"), "w") as handle:
        handle.write(GROUPS)
    return folder


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, folder, "--groups", os.path.join(folder, "groups.tsv"),
                           "--rst", os.path.join(folder, "out.rst"), "--tsv", os.path.join(folder, "out.tsv")],
                          capture_output=True, text=True)


def test_small_run(tmp_path):
    folder = make_run(str(tmp_path))
    done = run(folder)
    assert done.returncode == 0, done.stderr
    text = open(os.path.join(folder, "out.rst")).read()
    assert "held register" in text
    assert "u_unit.loaded" in text
    assert "0.1000" in text


def test_truncated_line(tmp_path):
    rows = ["\t".join([name, cell, repr(internal), repr(switching)]) for name, cell, internal, switching, _ in INSTANCES[:1]]
    folder = make_run(str(tmp_path), instances=rows)
    done = run(folder)
    assert done.returncode == 1
    assert "FAIL power breakdown" in done.stderr and "4 fields, expected 6" in done.stderr


def test_missing_activity(tmp_path):
    folder = make_run(str(tmp_path), activity=None)
    done = run(folder)
    assert done.returncode == 1
    assert "missing file" in done.stderr and "activity.tcl" in done.stderr


def test_unparsed_activity(tmp_path):
    folder = make_run(str(tmp_path), activity=ACTIVITY.replace("{2.35294e+07 0.05}", "{fast}"))
    done = run(folder)
    assert done.returncode == 1
    assert "unparsed line" in done.stderr


def test_total_off(tmp_path):
    folder = make_run(str(tmp_path), power_mw=1.0)
    done = run(folder)
    assert done.returncode == 1
    assert "differ from power_mw" in done.stderr

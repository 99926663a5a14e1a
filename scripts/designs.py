#!/usr/bin/env python3
"""Writes designs/lsp_{top,lane,fit}.json from rtl/ and tb/runs.txt (make designs)."""
import glob
import json
import os

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
os.chdir(root)

rtl = sorted(glob.glob("rtl/*.sv"))
rtl.remove("rtl/lsp_pkg.sv")
common = ["rtl/lsp_pkg.sv"]
wrappers = ["rtl/lsp_sync.sv", "rtl/lsp_clock_gate.sv", "rtl/lsp_sram_256x128.sv",
            "rtl/lsp_sram_256x64.sv", "rtl/lsp_ring_node.sv"]
lane = [f for f in rtl if os.path.basename(f).startswith("lsp_lane")]
fit = [f for f in rtl if os.path.basename(f).startswith("lsp_fit")]
top = [f for f in rtl if f not in lane + fit + wrappers]
runs = [line.strip() for line in open("tb/runs.txt") if line.strip()]


def design(name, files, bench_rest, instance, macros):
    # Partitions register their resets once at their edge; the top's reset
    # synchronizer is its own logic
    partition = name != "lsp_top"
    entry = {
        "top": name, "files": files, "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
                   {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": partition},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": partition}],
        "bench": {"top": "lsp_top_tb", "files": bench_rest + ["tb/lsp_top_tb.sv"], "inc": [],
                  "data": ["tests/cases"], "seconds": 40, "plusargs": runs},
        "spec": "doc/interface.rst", "model": "model/lsp_model.py", "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{name}/config.mk", "sdc": [f"constraints/{name}.func.sdc"]},
        "goal": {"figure": "bench_line_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if instance:
        entry["bench"]["instance"] = instance
    return entry


def write(name, entry):
    with open(f"designs/{name}.json", "w") as out:
        json.dump(entry, out, indent=1)


everything = common + wrappers + lane + fit + top
write("lsp_top", design("lsp_top", everything, [], None,
                        ["fakeram_256x128", "fakeram_256x64", "lsp_lane", "lsp_fit"]))
lane_files = common + wrappers + lane
write("lsp_lane", design("lsp_lane", lane_files, [f for f in everything if f not in lane_files],
                         "dut.u_lane0", ["fakeram_256x128", "fakeram_256x64"]))
fit_files = common + wrappers + fit
write("lsp_fit", design("lsp_fit", fit_files, [f for f in everything if f not in fit_files],
                        "dut.u_fit", ["fakeram_256x64", "fakeram_256x128"]))

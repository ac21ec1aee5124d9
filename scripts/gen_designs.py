#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_designs.py : writes designs/hist_part.json and designs/hist_top.json
# -----------------------------------------------------------------------------
"""Regenerate the sign-off design descriptions from the RTL tree, and that of
the ECO'd top, whose RTL, bench, cases and model are the patched copies that
make writes under build/eco/src.

The JSON files are generated; run this script after adding or removing an
RTL file and commit its output with it.
"""
import glob
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
PACKAGE = ["rtl/common/hist_pkg.sv"]


def sources(folder):
    names = sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    paths = [os.path.relpath(name, ROOT) for name in names]
    return [path for path in paths if path not in PACKAGE]


common = PACKAGE + sources("rtl/common")
part = sources("rtl/part")
top = sources("rtl/top")
bench = sorted(os.path.relpath(name, ROOT) for name in glob.glob(os.path.join(ROOT, "tb", "*.sv")))

RUNS = ["+test=workload", "+test=shapes", "+test=directed", "+test=staging",
        "+test=protocol", "+test=link", "+test=regs", "+test=resets",
        "+test=model_cases", "+test=gap_end"]

CLOCKS = [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
          {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}]

MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]


def design(top_name, files, bench_files, clocks, more_resets, instance, flow, macros):
    bench_entry = {"top": "hist_tb", "files": bench_files, "inc": ["tb"],
                   "data": ["tests/cases"], "seconds": 40, "plusargs": RUNS}
    if instance:
        bench_entry["instance"] = instance
    return {
        "top": top_name,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": more_resets,
        "bench": bench_entry,
        "spec": "doc/spec.rst",
        "model": "model/hist_model.py",
        "macros": macros,
        "platform": "ihp-sg13g2",
        "flow": flow,
        "goal": {"figure": "bench_updates_per_cycle", "claimed": 16},
        "lineage": {"kind": "own", "documents": []},
    }


# ----------------------------------------------------------------------------
# Partition: tested where it stands, inside the top's bench
# ----------------------------------------------------------------------------
part_design = design(
    "hist_part", common + part, top + bench, [CLOCKS[0]], [], "dut.u_part0",
    {"config": "flow/part/config.mk",
     "sdc": ["constraints/hist_part_func.sdc"]}, MACROS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top_design = design(
    "hist_top", common + part + top, bench, CLOCKS,
    [{"port": "hresetn", "active": "low", "sync": False}], None,
    {"config": "flow/top/config.mk",
     "sdc": ["constraints/hist_top_func.sdc"]}, MACROS + ["hist_part"])

# ----------------------------------------------------------------------------
# ECO 1 on the top: the patched copies, and the new test
# ----------------------------------------------------------------------------
ECO_SOURCE = "build/eco/src/"
eco_design = json.loads(json.dumps(top_design))
eco_design["files"] = [ECO_SOURCE + path for path in top_design["files"]]
eco_design["bench"]["files"] = [ECO_SOURCE + path for path in bench]
eco_design["bench"]["inc"] = [ECO_SOURCE + "tb"]
eco_design["bench"]["data"] = [ECO_SOURCE + "tests/cases"]
eco_design["bench"]["plusargs"] = RUNS + ["+test=hot_irq"]
eco_design["model"] = ECO_SOURCE + "model/hist_model.py"

for name, content in (("hist_part", part_design), ("hist_top", top_design), ("hist_top_eco_hot", eco_design)):
    path = os.path.join(ROOT, "designs", name + ".json")
    with open(path, "w") as handle:
        json.dump(content, handle, indent=2)
        handle.write("\n")
    print("wrote", os.path.relpath(path, ROOT))

#!/usr/bin/env python3
"""Write design.json and designs/*.json from the RTL that is in rtl/ now."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODELS = {
    "fakeram_256x64": "rtl/models/fakeram_256x64.sv",
    "fakeram7_64x28": "rtl/models/fakeram7_64x28.sv",
    "fakeram7_128x64": "rtl/models/fakeram7_128x64.sv",
}

PLUSARGS = [
    "+test=clean", "+test=workload", "+test=levels", "+test=novalid",
    "+test=uncorrectable", "+test=ties", "+test=overflow", "+test=ring",
    "+test=backpressure", "+test=reset_core", "+test=reset_ring", "+test=reset_both",
]


def sources(*folders):
    """Packages first, then every other file of the folders, models left out."""
    files = []
    for folder in ("common",) + folders:
        files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / folder).glob("*.sv"))
    packages = sorted(path for path in set(files) if path.endswith("_pkg.sv"))
    common_package = "rtl/common/gcd_pkg.sv"
    packages.sort(key=lambda path: path != common_package)
    return packages + [path for path in files if not path.endswith("_pkg.sv")]


def macros(*names):
    return [{"name": name, "model": MODELS[name]} if name in MODELS else {"name": name} for name in names]


def design(top, files, bench, macro_list):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}]
        + ([{"port": "rr_clk", "period_ns": 10.0, "target_ns": 10.0}] if top == "garonne_gcd" else []),
        "reset": {"port": "rst_n", "active": "low", "sync": top != "garonne_gcd"},
        **({"more_resets": [{"port": "rr_rst_n", "active": "low", "sync": False}]} if top == "garonne_gcd" else {}),
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/gcdmodel/engine.py",
        "macros": macro_list,
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": [f"constraints/{top}.sdc"]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    everything = sources("row", "outer", "top")
    bench = {
        "top": "garonne_gcd_tb",
        "files": ["tb/garonne_gcd_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "plusargs": PLUSARGS,
    }
    levels = {
        "design.json": design("garonne_gcd", everything, bench,
                              macros("gcd_row", "gcd_outer", *MODELS)),
    }

    # A partition is tested where it stands, by the top's bench
    for top, folder, instance, own in (("gcd_row", "row", "dut.u_row0", ("fakeram_256x64", "fakeram7_64x28")),
                                       ("gcd_outer", "outer", "dut.u_outer", ("fakeram7_128x64",))):
        files = sources(folder)
        rest = [path for path in everything if path not in files]
        partition_bench = dict(bench, files=rest + bench["files"], instance=instance)
        levels[f"designs/{top}.json"] = design(top, files, partition_bench, macros(*MODELS))

    # The late ECO's row: the patched copy that make eco-rtl writes, tested
    # by the patched top-level bench against the ECO's expectations. The
    # sign-off bench takes twelve runs at most, so the list rule's three sets
    # (ties, saturation, hard_decision_ties) run as the one set list_rule,
    # whose codewords are theirs (model/make_vectors.py), in place of ties.
    eco_root = "build/eco/"
    row = levels["designs/gcd_row.json"]
    eco_plusargs = [plusarg for plusarg in PLUSARGS if plusarg != "+test=ties"] + ["+test=list_rule"]
    if len(eco_plusargs) != len(PLUSARGS):
        sys.exit("design_files: the ECO bench's runs are not the frozen bench's with ties replaced")
    eco_bench = dict(row["bench"],
                     files=[eco_root + path for path in row["bench"]["files"]],
                     plusargs=[f"{plusarg} +expect=expect_eco.hex" for plusarg in eco_plusargs])
    eco = dict(row, files=[eco_root + path for path in row["files"]], bench=eco_bench)
    levels["designs/gcd_row_eco.json"] = eco

    # The top with the ECO's row, for its sign-off on the ECO row's views
    top = levels["design.json"]
    eco_top_bench = dict(top["bench"],
                         files=[eco_root + path for path in top["bench"]["files"]],
                         plusargs=eco_bench["plusargs"])
    levels["designs/garonne_gcd_eco.json"] = dict(
        top, files=[eco_root + path for path in top["files"]], bench=eco_top_bench)

    for name, content in levels.items():
        path = ROOT / name
        path.parent.mkdir(exist_ok=True)
        path.write_text(json.dumps(content, indent=2) + "\n")
        print(f"wrote {name}: {len(content['files'])} RTL files")


if __name__ == "__main__":
    main()

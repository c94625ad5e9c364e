#!/usr/bin/env python3
"""Write the design files of the 1 GHz grade from the 850 MHz levels'.

designs/tsd_top_ghz.json comes from design.json and designs/tsd_slice_ghz.json from
designs/tsd_slice.json: the same sources and bench, core_clk at the grade's period, and
+period_ns at that period on every bench run, so that the workload's activity, power and drop
are those of 1 GHz (plan, section 1 GHz grade). The output files are generated:
edit this script or the base files, never the outputs. --check compares instead of writing
and fails on a difference.
"""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_NS = 1.0
PAIRS = [("design.json", "designs/tsd_top_ghz.json"),
         ("designs/tsd_slice.json", "designs/tsd_slice_ghz.json")]


def grade(design):
    out = json.loads(json.dumps(design))
    for clock in out["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    out["bench"]["plusargs"] = [f"{args} +period_ns={PERIOD_NS}" for args in out["bench"]["plusargs"]]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    args = parser.parse_args()
    status = 0
    for base, target in PAIRS:
        text = json.dumps(grade(json.loads((ROOT / base).read_text())), indent=1) + "\n"
        path = ROOT / target
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"grade_designs: {target} differs from what {base} gives")
                status = 1
            else:
                print(f"grade_designs: {target} matches {base}")
        else:
            path.write_text(text)
            print(f"grade_designs: wrote {target}")
    return status


if __name__ == "__main__":
    sys.exit(main())

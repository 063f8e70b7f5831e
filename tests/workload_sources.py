#!/usr/bin/env python3
"""Sources, top, scope and plusargs of the bench's workload run on the final netlists."""

import argparse
import json
import os
import re
import sys

# The helpers come from the scan test, and no byte code is left beside it.
sys.dont_write_bytecode = True
from scan_shift import cells_used, write_cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the design's JSON, with its bench")
    parser.add_argument("--netlist", action="append", required=True, help="a final netlist, the top's first")
    parser.add_argument("--test", default="workload", help="the bench test whose run is kept")
    parser.add_argument("--work", required=True, help="folder for the models and lists")
    arguments = parser.parse_args()

    for path in [arguments.design] + arguments.netlist:
        if not os.path.isfile(path):
            print(f"WORKLOAD FAIL: {path} does not exist")
            return 1
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if f"+test={arguments.test}" in plusargs.split()]
    if len(runs) != 1:
        print(f"WORKLOAD FAIL: {len(runs)} bench runs of +test={arguments.test} in {arguments.design}")
        return 1
    periods = {clock["period_ns"] for clock in design["clocks"]}
    if len(periods) != 1:
        print(f"WORKLOAD FAIL: clocks of several periods {sorted(periods)}")
        return 1

    # the instance of the top in the bench
    top_file = next((path for path in bench["files"] if re.search(r"\b%s\b" % bench["top"], open(path).read())), None)
    instance = None
    if top_file:
        found = re.search(r"^\s*%s\s+(\w+)\s*\(" % design["top"], open(top_file).read(), re.M)
        instance = found.group(1) if found else None
    if not instance:
        print(f"WORKLOAD FAIL: no instance of {design['top']} in the bench")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = write_cell_models(cells_used(arguments.netlist), os.path.join(flow_home, "platforms/asap7/verilog/stdcell"),
                               arguments.work)
    with open(os.path.join(arguments.work, "sources.f"), "w") as handle:
        for path in bench["files"] + arguments.netlist + models:
            handle.write(os.path.abspath(path) + "\n")
    settings = {"top": bench["top"], "scope": f"{bench['top']}.{instance}",
                "plusargs": f"{runs[0]} +period_ns={periods.pop()}", "timescale": bench.get("timescale", "1ns/1ps")}
    for name, value in settings.items():
        with open(os.path.join(arguments.work, name), "w") as handle:
            handle.write(value + "\n")
    print(f"workload: {settings['top']}, scope {settings['scope']}, {settings['plusargs']}, "
          f"{len(models)} model files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# window_probe.py: a top's power configuration on the sustained window
# ----------------------------------------------------------------------
#
# Releases 1.0 to 1.3 were signed off on power averaged over the whole
# workload run, and their benches mark no sustained window. This probe
# writes a copy of a top's sign-off configuration and design file whose
# bench is a maintenance release's, which marks the window, and whose
# power is averaged over it, so that a released top's power can be set
# beside a maintenance release's on the same window. The copies are
# generated files under build/ and are never committed.
#
#   window_probe.py CONFIG DESIGN BENCH_DIR OUT_DIR

import json
import os
import re
import sys


def fail(message):
    sys.stderr.write("window_probe: %s\n" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: window_probe.py CONFIG DESIGN BENCH_DIR OUT_DIR")
    config_path, design_path, bench_dir, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    # design: the same sources, the maintenance bench and model
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench or "files" not in bench:
        fail("%s has no bench files" % design_path)
    names = [os.path.basename(path) for path in bench["files"]]
    if names != ["txc_model.sv", "txc_tb.sv"]:
        fail("unexpected bench files in %s: %s" % (design_path, ", ".join(bench["files"])))
    bench["files"] = [os.path.join(bench_dir, "tb", name) for name in names]
    for path in bench["files"]:
        if not os.path.isfile(path):
            fail("no bench file %s" % path)
    design["model"] = os.path.join(bench_dir, "tb", "txc_model.sv")
    out_design = os.path.join(out_dir, "design.json")
    with open(out_design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # configuration: that design, and power over the window
    with open(config_path) as handle:
        text = handle.read()
    if re.search(r"^\[power\]", text, re.M):
        fail("%s already has a [power] table" % config_path)
    text, count = re.subn(r'^design\s*=\s*"[^"]*"', 'design   = "%s"' % out_design, text, flags=re.M)
    if count != 1:
        fail("%s has no single design line" % config_path)
    text += '\n[power]\nfrom_ns = "workload_start_ns"\nto_ns   = "workload_end_ns"\n'
    out_config = os.path.join(out_dir, "txc_top_window.toml")
    with open(out_config, "w") as handle:
        handle.write(text)
    print(out_config)


if __name__ == "__main__":
    main()

import json
import os
import sys

source, period = sys.argv[1], float(sys.argv[2])
with open(os.path.join(source, "design.json")) as file:
    design = json.load(file)


def moved(path):
    return os.path.join(source, path) if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

# CLOCK
# The grade's bench has no period of its own. Sign-off hands it +period_ns
# from the clock, and each run names it too, for runs made by hand.
for clock in design["clocks"]:
    if clock["port"] == "clk_acq":
        clock["period_ns"] = period
        clock["target_ns"] = period
design["bench"]["plusargs"] = [f"{args} +period_ns={period}" for args in design["bench"]["plusargs"]]
design["flow"] = {"config": "g117/settings.tcl", "sdc": ["g117/acq.sdc"]}

json.dump(design, sys.stdout, indent=2)
print()

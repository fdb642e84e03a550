import json
import sys
import tomllib

design = json.load(open("design.json"))
kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"

if kind == "rtl":
    print(" ".join(design["files"]))
elif kind == "bench":
    print(" ".join(design["bench"]["files"]))
elif kind == "models":
    config = tomllib.load(open("signoff/lammergeier_sfe.design.toml", "rb"))
    print(" ".join(file for macro in config["macro"] for file in macro["model"]))
else:
    sys.exit(f"unknown list {kind}")

"""Copy the frozen RTL, bench and design.json into a folder and apply an ECO's patches to the copy.

Files whose content is unchanged keep their dates, so that a change of the bench alone leaves the
synthesis of the copy standing. rtl.json holds only the RTL's part of design.json, for the flow.
"""

import filecmp
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

root = pathlib.Path(__file__).resolve().parents[1]
target = pathlib.Path(sys.argv[1])
patches = [pathlib.Path(name).resolve() for name in sys.argv[2:]]
prefix = pathlib.Path(os.path.abspath(target)).relative_to(root)

with tempfile.TemporaryDirectory() as scratch:
    fresh = pathlib.Path(scratch) / "copy"
    fresh.mkdir()
    for folder in ["rtl", "tb"]:
        shutil.copytree(root / folder, fresh / folder)
    shutil.copy(root / "design.json", fresh / "design.json")
    for patch in patches:
        subprocess.run(["patch", "--quiet", "--forward", "--strip=1", "--directory", str(fresh), "--input", str(patch)],
                       check=True)

    # paths stay relative to the project's root, where the flow and the bench run
    design = json.load(open(fresh / "design.json"))
    design["files"] = [str(prefix / name) if name.startswith("rtl/") else name for name in design["files"]]
    design["bench"]["files"] = [str(prefix / name) if name.startswith("tb/") else name
                                for name in design["bench"]["files"]]
    with open(fresh / "design.json", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    with open(fresh / "rtl.json", "w") as stream:
        json.dump({"top": design["top"], "files": design["files"], "inc": design["inc"]}, stream, indent=2)
        stream.write("\n")

    # bring the target up to the fresh copy
    target.mkdir(parents=True, exist_ok=True)
    wanted = {path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file()}
    for path in sorted(target.rglob("*"), reverse=True):
        relative = path.relative_to(target)
        if path.is_file() and relative not in wanted:
            path.unlink()
    for relative in sorted(wanted):
        source = fresh / relative
        destination = target / relative
        if destination.is_file() and filecmp.cmp(source, destination, shallow=False):
            continue
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, destination)

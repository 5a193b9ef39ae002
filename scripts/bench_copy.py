import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the testbench, apply patches to the copy, and write a design.json "
                                 "that names the RTL in place and the copy's bench files")
parser.add_argument("--patch", required=True, action="append", help="applied in the order given; may repeat")
parser.add_argument("--out", required=True, help="folder of the copy, under the project root")
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
shutil.copytree("tb", out / "tb", copy_function=shutil.copy)

for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        print(result.stderr, end="")
        sys.exit("bench copy: %s does not apply cleanly" % patch)

# Paths in design.json count from the project root.
design = json.load(open("design.json"))
design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
design["model"] = str(out / design["model"])
json.dump(design, open(out / "design.json", "w"), indent=2)
open(out / "design.json", "a").write("\n")

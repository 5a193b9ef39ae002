import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the design and its benches, apply the ECO patches to the copy "
                                 "in order, and point the copy's design.json at it")
parser.add_argument("--patch", required=True, action="append")
parser.add_argument("--out", required=True, help="folder of the copy, under the project root")
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "tests"):
    shutil.copytree(folder, out / folder, copy_function=shutil.copy)
shutil.copy("design.json", out / "design.json")

for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        print(result.stderr, end="")
        sys.exit("prepare: %s does not apply cleanly" % patch)

# Paths in design.json count from the project root, so the copy's own files get the copy's folder.
design = json.load(open(out / "design.json"))
design["files"] = [str(out / name) for name in design["files"]]
design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
design["model"] = str(out / design["model"])
json.dump(design, open(out / "design.json", "w"), indent=2)
open(out / "design.json", "a").write("\n")

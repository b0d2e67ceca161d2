#!/bin/sh
# apply.sh SRC DESIGN [PERIOD]: copies the frozen sources into SRC, patches them there and writes the revision's design.json,
# with the core period of PERIOD (constraints/period_LEVEL.sdc) where given
set -eu
src=$1
design=$2
period=${3:-}

rm -rf "$src"
mkdir -p "$src"
cp -R rtl tb tests constraints design.json "$src"/

# the bench patch is optional until the revision's bench run lands
patch -p1 --batch --forward --no-backup-if-mismatch -s -d "$src" < eco/rtl.patch
if [ -f eco/tb.patch ]; then
  patch -p1 --batch --forward --no-backup-if-mismatch -s -d "$src" < eco/tb.patch
else
  echo "eco/tb.patch not found: tb/ is the frozen bench, so the run +test=wall_margin fails"
fi

python3 - "$src" "$design" <<'PYTHON'
import json
import sys

src, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{src}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"].append("+test=wall_margin")
with open(output, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
PYTHON
if [ -n "$period" ]; then
  python3 scripts/level_design.py "$design" "$period" "$design"
fi

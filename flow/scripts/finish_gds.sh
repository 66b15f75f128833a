#!/bin/sh
# seal ring and fill on the merged GDS
set -eu
merged=$1
final=$2
work=$3
top=${4:-camborne_demod}
python=${PYTHON_EXE:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
mkdir -p "$work"

# the seal ring's outer edge is the die's
die=$("$python" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
box = layout.cell(sys.argv[2]).dbbox()
print(box.left, box.bottom, box.width(), box.height())' "$merged" "$top")
set -- $die
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd offset_x="$1" -rd offset_y="$2" -rd width="$3" -rd height="$4" -rd output="$work/sealring.gds"

"$python" "$(dirname "$0")/finish_gds.py" --input "$merged" --seal "$work/sealring.gds" --output "$final" --top "$top"

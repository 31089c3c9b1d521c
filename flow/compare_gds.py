# Geometric comparison of two GDS files (cells, layers and shapes), ignoring header dates
# Usage: $PYTHON_EXE flow/compare_gds.py A.gds B.gds; exits 1 when they differ
import sys

import klayout.db as db

first = db.Layout()
first.read(sys.argv[1])
second = db.Layout()
second.read(sys.argv[2])
equal = db.LayoutDiff().compare(first, second, 0)
print(f"compare_gds: {sys.argv[1]} and {sys.argv[2]} {'equal' if equal else 'differ'}")
sys.exit(0 if equal else 1)

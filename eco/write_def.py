"""Writes the DEF of a routed database for the second pass of the clock trunk ECO."""
import sys

import odb

if len(sys.argv) < 3:
    sys.exit("usage: write_def.py DATABASE.odb OUT.def")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
if database.getChip() is None:
    sys.exit(f"write_def: FAIL cannot read {sys.argv[1]}")
if not odb.write_def(database.getChip().getBlock(), sys.argv[2]):
    sys.exit(f"write_def: FAIL cannot write {sys.argv[2]}")
print(f"write_def: {sys.argv[2]}")

"""A routed database's DEF, for the clock trunk ECO's second pass (its scratch session reads a DEF).

Usage: openroad -python eco/write_def.py DATABASE.odb OUT.def
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
if database.getChip() is None:
    sys.exit(f"write_def: FAIL cannot read {sys.argv[1]}")
if not odb.write_def(database.getChip().getBlock(), sys.argv[2]):
    sys.exit(f"write_def: FAIL cannot write {sys.argv[2]}")
print(f"write_def: {sys.argv[2]}")

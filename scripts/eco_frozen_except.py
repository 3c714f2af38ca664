#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_frozen_except.py : frozen placement exceptions from eco.rpt
# ------------------------------------------------------------------

# scripts/eco_frozen_except.py ECO_RPT TOML
#
# Writes the exception list that eco.rpt gives (the start cells that the
# ECO removed or moved) into the except line of the [frozen] table of
# TOML, and fails if the report has no such list or the table no such
# line.

import re
import sys


def fail(message):
    sys.exit(f"eco_frozen_except: {message}")


if len(sys.argv) != 3:
    fail("usage: eco_frozen_except.py ECO_RPT TOML")

with open(sys.argv[1]) as channel:
    report = channel.read()
found = re.findall(r"^Frozen placement exceptions of this run.*\n  except = (\[.*\])$", report, re.MULTILINE)
if len(found) != 1:
    fail(f"{sys.argv[1]} has {len(found)} exception lists, not one")
names = re.findall(r'"([^"]*)"', found[0])
if not names:
    fail(f"{sys.argv[1]} lists no exception")

with open(sys.argv[2]) as channel:
    toml = channel.read()
table = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", toml, re.MULTILINE | re.DOTALL)
if table is None:
    fail(f"{sys.argv[2]} has no [frozen] table")
body = table.group(1)
line = re.search(r"^except *= *\[.*?\]\n", body, re.MULTILINE | re.DOTALL)
if line is None:
    fail(f"the [frozen] table of {sys.argv[2]} has no except line")

rows = ["except = ["]
rows += [f'    "{name}",' for name in names]
rows.append("]\n")
body = body[:line.start()] + "\n".join(rows) + body[line.end():]
toml = toml[:table.start(1)] + body + toml[table.end(1):]

with open(sys.argv[2], "w") as channel:
    channel.write(toml)
print(f"eco_frozen_except: {len(names)} exceptions written to {sys.argv[2]}")

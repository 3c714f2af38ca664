#!/usr/bin/env python3
"""One SPEF file from an extraction and the estimates of some nets.

Usage: spef_merge.py BASE.spef ESTIMATE.spef NETS.txt OUT.spef

BASE is an extraction of the routed database, ESTIMATE the file that
OpenROAD's estimate_parasitics -spef_file writes for one corner, and
NETS.txt one net name a line, as the database names it. OUT holds every
net of BASE, except that each listed net has its estimate in place of
its extraction (or in addition to it, for a net that BASE lacks).

OpenSTA's read_spef drops the parasitics of every net that the file it
reads lacks, estimates included, so a stage that has changed some nets
of a routed database reads one complete file, and this script writes it.

Names are compared without SPEF escapes, with each file's hierarchy
divider read as '.'. The estimate's values are scaled to BASE's units of
capacitance and resistance, and name map references in either file are
kept apart: the estimate's blocks are written with full names.

The script stops with an error on a file without *D_NET, a *D_NET
without *END, a name map reference that its map lacks, a unit it does not
know, an empty list, and a listed net that ESTIMATE does not hold. The
last line printed gives the counts.
"""

import re
import sys

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    sys.exit(f"spef_merge: {message}")


def plain(name, divider):
    name = re.sub(r"\\(.)", r"\1", name)
    if divider and divider != ".":
        name = name.replace(divider, ".")
    return name


class Spef:
    """Header, name map and *D_NET blocks of a SPEF file."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.divider = "/"
        self.cap_unit = None
        self.res_unit = None
        self.nets = []
        block = None
        in_map = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if block is not None:
                    block.append(line)
                    if words[:1] == ["*END"]:
                        self.nets.append(block)
                        block = None
                    continue
                if words[:1] == ["*D_NET"]:
                    if len(words) < 3:
                        fail(f"{path}:{number}: *D_NET without name and capacitance")
                    block = [line]
                    continue
                if self.nets:
                    # text between blocks is blank or a comment
                    if words and not line.startswith("//"):
                        fail(f"{path}:{number}: text between *D_NET blocks")
                    continue
                self.header.append(line)
                if words[:1] == ["*DIVIDER"] and len(words) == 2:
                    self.divider = words[1]
                elif words[:1] == ["*C_UNIT"] and len(words) == 3:
                    self.cap_unit = self.unit(words, CAP_UNITS, number)
                elif words[:1] == ["*R_UNIT"] and len(words) == 3:
                    self.res_unit = self.unit(words, RES_UNITS, number)
                elif words[:1] == ["*NAME_MAP"]:
                    in_map = True
                elif in_map and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    self.names[words[0]] = words[1]
                elif words and words[0].startswith("*"):
                    in_map = False
        if block is not None:
            fail(f"{path}: a *D_NET has no *END")
        if not self.nets:
            fail(f"{path} holds no *D_NET")
        if self.cap_unit is None or self.res_unit is None:
            fail(f"{path} gives no *C_UNIT or *R_UNIT")

    def unit(self, words, table, number):
        key = words[2].upper()
        if key not in table:
            fail(f"{self.path}:{number}: unknown unit {words[2]}")
        return float(words[1]) * table[key]

    def resolve(self, token, number=0):
        """A node or net token with its name map reference replaced."""
        found = re.match(r"(\*\d+)(.*)", token)
        if not found:
            return token
        if found.group(1) not in self.names:
            fail(f"{self.path}: {found.group(1)} is not in the name map")
        return self.names[found.group(1)] + found.group(2)

    def net_name(self, block):
        return plain(self.resolve(block[0].split()[1]), self.divider)


def scaled(text, factor):
    return f"{float(text) * factor:.6g}"


def rewrite(spef, block, cap_factor, res_factor):
    """An estimate's block with full names and the base's units."""
    out = []
    section = None
    for line in block:
        words = line.split()
        if not words:
            out.append(line)
            continue
        head = words[0]
        if head == "*D_NET":
            out.append(f"*D_NET {spef.resolve(words[1])} {scaled(words[2], cap_factor)}\n")
            continue
        if head in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            section = head
            out.append(line)
            continue
        if section == "*CONN" and head in ("*I", "*P"):
            words[1] = spef.resolve(words[1])
            out.append(" ".join(words) + "\n")
        elif section in ("*CAP", "*RES"):
            factor = cap_factor if section == "*CAP" else res_factor
            nodes = [spef.resolve(word) for word in words[1:-1]]
            out.append(" ".join([words[0]] + nodes + [scaled(words[-1], factor)]) + "\n")
        else:
            fail(f"{spef.path}: line '{line.strip()}' in {section} is not read")
    return out


def main(argv):
    if len(argv) != 5:
        fail("usage: spef_merge.py BASE.spef ESTIMATE.spef NETS.txt OUT.spef")
    base_path, estimate_path, listing, target = argv[1:]
    with open(listing) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    if not wanted:
        fail(f"{listing} names no net")
    wanted_plain = {plain(name, ".") for name in wanted}

    base = Spef(base_path)
    estimate = Spef(estimate_path)
    cap_factor = estimate.cap_unit / base.cap_unit
    res_factor = estimate.res_unit / base.res_unit

    estimated = {}
    for block in estimate.nets:
        name = estimate.net_name(block)
        if name in wanted_plain:
            estimated[name] = block
    missing = sorted(wanted_plain - set(estimated))
    if missing:
        fail(f"{len(missing)} listed nets are not in {estimate_path}, first {missing[0]}")

    kept = 0
    replaced = 0
    with open(target, "w") as out:
        out.writelines(base.header)
        for block in base.nets:
            if base.net_name(block) in wanted_plain:
                replaced += 1
                continue
            out.writelines(block)
            out.write("\n")
            kept += 1
        for name in sorted(estimated):
            out.writelines(rewrite(estimate, estimated[name], cap_factor, res_factor))
            out.write("\n")
    print(f"spef_merge: {kept} nets of {base_path} kept, {replaced} replaced and "
          f"{len(estimated) - replaced} added from {estimate_path}")


if __name__ == "__main__":
    main(sys.argv)

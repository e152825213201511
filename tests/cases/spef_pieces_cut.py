#!/usr/bin/env python3
"""Cuts one net, with the names that it uses, out of a SPEF for the cases of
eco/spef_pieces.py: spef_pieces_cut.py SPEF NET OUT."""
import pathlib
import re
import sys

source, net, out = sys.argv[1:4]
text = pathlib.Path(source).read_text()
head = text.partition("\n*D_NET")[0]
header = head.split("*NAME_MAP")[0]
ids = {name: key for key, name in re.findall(r"^(\*\d+) (\S+)$", head, re.M)}
block = re.search(r"^\*D_NET %s .*?^\*END$" % re.escape(ids[net]), text, re.M | re.S).group(0)
names = {key: name for name, key in ids.items()}
used = sorted(set(re.findall(r"\*\d+", block)) & set(names), key=lambda key: int(key[1:]))
note = f"// Cut from {source} by tests/cases/spef_pieces_cut.py\n"
mapping = "".join(f"{key} {names[key]}\n" for key in used)
pathlib.Path(out).write_text(header + note + "*NAME_MAP\n" + mapping + "\n" + block + "\n")

"""Writes the KLayout technology for streaming a DEF: the platform's .lyt with
its LEF list replaced by the LEFs that the layout was made with, as absolute
paths, since relative ones count from the DEF's folder."""

import os
import re
import sys

source, target, *lefs = sys.argv[1:]
if not lefs:
    sys.exit("stream_tech.py: no LEF files given")
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"stream_tech.py: no file {lef}")

with open(source) as stream:
    text = stream.read()
entries = re.findall(r"<lef-files>[^<]*</lef-files>", text)
if not entries:
    sys.exit(f"stream_tech.py: {source} has no lef-files entry")

# All LEFs in place of the first entry, the platform's other entries dropped
ours = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
head, tail = text.split(entries[0], 1)
tail = re.sub(r"<lef-files>[^<]*</lef-files>", "", tail)
with open(target, "w") as stream:
    stream.write(head + ours + tail)

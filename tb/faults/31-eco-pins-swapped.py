#!/usr/bin/env python3
# deliberate test bug: in 2.1's final DEF, the hold mux of type bit 0 of lane 0 takes the stored bit
# where the window's type belongs, and the window's type where the stored bit belongs
import re
import sys

used = open("build/eco2/pnr/eco2.spares_used.txt").read()
spare = re.search(r"^eco2_type_mux_n_0_0\s+\S+\s+\S+\s+(\S+)", used, re.M).group(1)
path = "build/final/mazurka_ofd.def"
text = open(path).read()
first, second = f"( {spare} A2 )", f"( {spare} B2 )"
if text.count(first) != 1 or text.count(second) != 1:
    sys.exit(f"{spare}: pins A2 and B2 not found once each in {path}")
text = text.replace(first, "@@A2@@").replace(second, first).replace("@@A2@@", second)
open(path, "w").write(text)
print(f"swapped A2 and B2 of {spare}")

#!/usr/bin/env python3
"""Drop the parameter values that synthesis writes on hardened partition instances.

usage: unparameterize.py NETLIST MODULE...

A partition is hardened with its parameter defaults, and the synthesized top still spells
them out on each black-box instance, which the layout tools' netlist reader rejects.
"""

import re
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit(__doc__)
path = Path(sys.argv[1])
text = path.read_text()
modules = "|".join(re.escape(name) for name in sys.argv[2:])
pattern = re.compile(rf"^(\s*)({modules})\s+#\(\s*((?:\.\w+\([^()]*\)\s*,?\s*)*)\)\s*", re.M)
found = pattern.findall(text)
for indent, module, values in found:
    print(f"unparameterize.py: {module} {' '.join(values.split())}")
result = pattern.sub(r"\1\2 ", text)
# leave the file and its date alone when nothing changes, so the flow does not rerun
if result != text:
    path.write_text(result)

#!/usr/bin/env python3
"""Damaged copies of the slow model and the abstract"""

import re
import sys
from pathlib import Path

handoff, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# Remove the setup arc of s_pix_tvalid from the slow model.
library = (handoff / "barinas_ltm_SS.lib").read_text()
pin = re.search(r'pin\("s_pix_tvalid"\) \{.*?\n    \}\n', library, re.S)
arc = re.search(r'\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;.*?\n      \}', pin.group(0), re.S)
if not arc:
    sys.exit("handoff_context_bad: no setup arc of s_pix_tvalid to remove")
damaged = pin.group(0).replace(arc.group(0), "")
(out / "barinas_ltm_SS.lib").write_text(library.replace(pin.group(0), damaged))
print("handoff_context_bad: removed the setup arc of s_pix_tvalid from barinas_ltm_SS.lib")

# Move m_gain_tvalid from the south edge to the north edge.
abstract = (handoff / "barinas_ltm.lef").read_text()
height = re.search(r'SIZE \S+ BY (\S+) ;', abstract).group(1)
block = re.search(r'  PIN m_gain_tvalid\n.*?  END m_gain_tvalid\n', abstract, re.S).group(0)
rect = re.search(r'RECT  (\S+) 0 (\S+) (\S+) ;', block)
if not rect:
    sys.exit("handoff_context_bad: m_gain_tvalid is not on the south edge")
depth = float(rect.group(3))
moved = block.replace(rect.group(0), f"RECT  {rect.group(1)} {float(height) - depth:.3f} {rect.group(2)} {height} ;")
(out / "barinas_ltm.lef").write_text(abstract.replace(block, moved))
print("handoff_context_bad: moved m_gain_tvalid to the north edge of barinas_ltm.lef")
